# Release 1.1: correction order ECO on the release 1.0 layout

ECO1 := build/eco1
ECO1_PATCH := eco/correction_order.patch
ECO1_SRC := $(ECO1)/src
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RELEASE_RTL_FILES))
ECO1_NETLIST := $(ECO1)/synth/$(DESIGN).v
ECO1_LOGIC := $(ECO1)/logic/gce_eco1_logic.v
ECO1_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco1
ECO1_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/eco1
ECO1_VIEWS := build/views_eco1
ECO1_SIGNOFF_OUT := build/signoff/eco1

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-views eco1-signoff eco1-checks

# Changed RTL, model, testbench and design file: a copy of the release's, with
# the patch, and the design file's paths pointed at the copy
eco1-src: $(ECO1_SRC)/.applied

$(ECO1_SRC)/.applied: $(ECO1_PATCH) $(RELEASE_RTL_FILES) $(wildcard model/*.sv tb/*.sv) design.json
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb design.json $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	sed -e 's|"rtl/|"$(ECO1_SRC)/rtl/|g' -e 's|"model/|"$(ECO1_SRC)/model/|g' -e 's|"tb/|"$(ECO1_SRC)/tb/|g' \
		$(ECO1_SRC)/design.json > $(ECO1)/design.json
	touch $@

$(ECO1_RTL): $(ECO1_SRC)/.applied ;

# The changed RTL through synthesis, as the reference of the ECO's equivalence check
eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_SRC)/.applied $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	NUM_CORES=$(NUM_CORES) DESIGN=$(DESIGN) \
		$(SYNTHESIZE) $(dir $@) $(SDC_FUNC) $(ECO1_RTL) > $(dir $@)synth.log 2>&1 \
		|| (tail -20 $(dir $@)synth.log; exit 1)
	grep -A7 '^cells' $(dir $@)synth.log

# The new logic alone, between the nets of the release 1.0 netlist that it joins
$(ECO1_LOGIC): eco/eco1_logic.sv eco/eco1_logic.sdc tools/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	NUM_CORES=$(NUM_CORES) DESIGN=gce_eco1_logic \
		$(SYNTHESIZE) $(dir $@) eco/eco1_logic.sdc eco/eco1_logic.sv > $(dir $@)synth.log 2>&1 \
		|| (tail -20 $(dir $@)synth.log; exit 1)
	grep -A3 '^cells' $(dir $@)synth.log

# The ECO on release 1.0's final database, as the routed stage of a flow variant
eco1: gds
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/5_route.odb

$(ECO1_RESULTS)/5_route.odb: $(RESULTS)/6_final.odb $(ECO1_LOGIC) eco/eco1.tcl $(ECO_HOOKS) $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	ECO_START=$(RESULTS)/6_final.odb ECO_LOGIC=$(ECO1_LOGIC) ECO_OUT=$@ ECO_REPORTS=$(ECO1_LOGS) \
	ECO_SDC_FUNC=$(SDC_FUNC) ECO_SDC_SHIFT=$(SDC_SHIFT) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_LIBS_SLOW="$(CORNER_LIBS_slow)" ECO_LIBS_FAST="$(CORNER_LIBS_fast)" ECO_MACRO_LIBS=$(words $(MACRO_LIBS)) \
	DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" ECO_HOOKS=$(ECO_HOOKS) \
		$(LAYOUT_SESSION) eco/eco1.tcl > $(ECO1_LOGS)/5_eco1.log 2>&1 || (tail -30 $(ECO1_LOGS)/5_eco1.log; exit 1)
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	grep -E '^eco1: |^worst slack|^tns' $(ECO1_LOGS)/5_eco1.log

# Final database, DEF, netlist and GDS through the flow's last steps
eco1-gds: eco1
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb
	$(FLOW) FLOW_VARIANT=eco1 do-finish do-gds
	$(MAKE) --no-print-directory check-gds-layers FINAL_GDS=$@

# Hand-off views of the ECO, each corner in a session of its own
eco1-views: eco1-gds
	$(MAKE) --no-print-directory $(ECO1_VIEWS)/.made

$(ECO1_VIEWS)/.made: $(ECO1_RESULTS)/6_final.gds $(VIEW_INPUTS)
	rm -rf $(ECO1_VIEWS)
	mkdir -p $(ECO1_VIEWS)
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_VIEWS)/$(DESIGN).gds
	cp $(SDC_FUNC) $(SDC_SHIFT) $(ECO1_VIEWS)/
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(ECO1_VIEWS)/$(DESIGN)_views.sdc
	$(foreach corner,$(CORNER_NAMES),$(call write_views,$(corner),$(if $(filter slow,$(corner)),1,0),$(ECO1_VIEWS),$(ECO1_RESULTS)))
	ls -l $(ECO1_VIEWS)
	touch $@

# Sign-off of the ECO, then the own scripts on its layout
eco1-signoff: eco1-views eco1-synth
	status=0; \
	signoff run signoff/$(DESIGN)_eco1.toml --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

eco1-checks:
	status=0; \
	$(MAKE) --no-print-directory -k scan-sim SCAN_DB=$(ECO1_RESULTS)/6_final.odb DFT_DIR=build/dft_eco1 || status=1; \
	$(MAKE) --no-print-directory -k reset-sim RESET_RTL_DIR=$(ECO1_SRC)/rtl DFT_DIR=build/dft_eco1 || status=1; \
	$(MAKE) --no-print-directory -k check-feed-points PLACED_DEF=$(ECO1_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory -k clock-report check-slvt check-gds-layers check-views \
		RESULTS=$(ECO1_RESULTS) VIEWS=$(ECO1_VIEWS) SLVT_DESIGN=$(ECO1_RESULTS)/6_final.def \
		FINAL_GDS=$(ECO1_RESULTS)/6_final.gds CLOCK_REPORT_DB=$(ECO1_RESULTS)/6_final.odb CLOCK_REPORT_DIR=$(ECO1) \
		CLOCK_SPEF_slow=$(ECO1_VIEWS)/$(DESIGN)_slow.spef CLOCK_SPEF_fast=$(ECO1_VIEWS)/$(DESIGN)_fast.spef || status=1; \
	scripts/check_grid_tracks.tcl --def $(ECO1_RESULTS)/6_final.def $(foreach lef,$(FINAL_LEFS),--lef $(lef)) || status=1; \
	exit $$status
