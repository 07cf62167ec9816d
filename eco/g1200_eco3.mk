# Release 2.4: the correction stall as an error, in metal alone on release 2.3's final layout

G1200_ECO3 := build/g1200_eco3
G1200_ECO3_VARIANT ?= stall
G1200_ECO3_RESULTS = $(G1200)/flow/results/asap7/$(DESIGN)/$(G1200_ECO3_VARIANT)
G1200_ECO3_LOGS = $(G1200)/flow/logs/asap7/$(DESIGN)/$(G1200_ECO3_VARIANT)
G1200_ECO3_REPORTS = $(G1200)/flow/reports/asap7/$(DESIGN)/$(G1200_ECO3_VARIANT)
G1200_ECO3_DIR = $(G1200_ECO3)/$(G1200_ECO3_VARIANT)
G1200_ECO3_VIEWS = $(G1200_ECO3_DIR)/views
G1200_ECO3_SIGNOFF_OUT = build/signoff/g1200_eco3_$(G1200_ECO3_VARIANT)

# Release 2.3's final layout and views
G1200_ECO3_BASE := $(G1200)/flow/results/asap7/$(DESIGN)/spare
G1200_ECO3_START := $(G1200_ECO3_BASE)/6_final
G1200_ECO3_BASE_VIEWS := $(G1200_ECO2)/spare/views

# Spare outputs that the change loads; the trial's own are not listed
G1200_ECO3_SPARES = $(if $(filter stall_trial,$(G1200_ECO3_VARIANT)),eco/spare_used_trial.txt,eco/spare_used.txt)

# The patch's commands in the ECO script: the trial variant has its own short list
G1200_ECO3_COMMANDS = $(if $(filter stall_trial,$(G1200_ECO3_VARIANT)),trial,stall)

.PHONY: g1200-eco3-src g1200-eco3-synth g1200-eco3 g1200-eco3-gds g1200-eco3-views g1200-eco3-changes \
	g1200-eco3-clock-report g1200-eco3-layout g1200-eco3-signoff g1200-eco3-checks spare-report-eco3

# The grade's sources with the correction stall change, and the design file pointed at them
G1200_ECO3_CHANGE := eco/correction_stall.patch
G1200_ECO3_SRC := $(G1200_ECO3)/src
G1200_ECO3_RTL := $(addprefix $(G1200_ECO3_SRC)/,$(RELEASE_RTL_FILES))
G1200_ECO3_DESIGN := $(G1200_ECO3)/design.json
G1200_ECO3_NETLIST := $(G1200_ECO3)/synth/$(DESIGN).v

g1200-eco3-src: $(G1200_ECO3_SRC)/.applied

$(G1200_ECO3_SRC)/.applied: $(G1200_ECO3_CHANGE) $(G1200_ECO1_SRC)/.applied
	rm -rf $(G1200_ECO3_SRC)
	mkdir -p $(G1200_ECO3_SRC)
	cp -r $(G1200_ECO1_SRC)/rtl $(G1200_ECO1_SRC)/model $(G1200_ECO1_SRC)/tb $(G1200_ECO3_SRC)/
	patch -p1 -s -d $(G1200_ECO3_SRC) < $(G1200_ECO3_CHANGE)
	sed -e 's|"$(G1200_ECO1_SRC)/|"$(G1200_ECO3_SRC)/|g' $(G1200_ECO1_DESIGN) > $(G1200_ECO3_DESIGN)
	! grep -q '"$(G1200_ECO1_SRC)/' $(G1200_ECO3_DESIGN)
	touch $@

$(G1200_ECO3_RTL): $(G1200_ECO3_SRC)/.applied ;

# The changed RTL through synthesis at the grade's period, as the reference of the
# ECO's equivalence check
g1200-eco3-synth: $(G1200_ECO3_NETLIST)

$(G1200_ECO3_NETLIST): $(G1200_ECO3_SRC)/.applied $(G1200_SDC_FUNC) tools/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	NUM_CORES=$(NUM_CORES) DESIGN=$(DESIGN) \
		$(SYNTHESIZE) $(dir $@) $(G1200_SDC_FUNC) $(G1200_ECO3_RTL) > $(dir $@)synth.log 2>&1 \
		|| (tail -20 $(dir $@)synth.log; exit 1)
	grep -A7 '^cells' $(dir $@)synth.log

# The ECO on release 2.3's final database, written as the filled stage of a flow variant
g1200-eco3: g1200-eco2-gds
	$(MAKE) --no-print-directory GRADE=1200 $(G1200_ECO3_RESULTS)/6_1_fill.odb

$(G1200_ECO3_RESULTS)/6_1_fill.odb: $(G1200_ECO3_START).odb $(G1200_ECO3_START).sdc eco/correction_stall.tcl $(ECO_HOOKS) $(G1200_ECO3_SPARES) \
		$(G1200_SDC_FUNC) $(SDC_SHIFT)
	test "$(GRADE)" = 1200
	mkdir -p $(G1200_ECO3_RESULTS) $(G1200_ECO3_LOGS) $(G1200_ECO3_REPORTS)
	ECO_START=$(G1200_ECO3_START).odb ECO_OUT=$@ ECO_REPORTS=$(G1200_ECO3_REPORTS) STALL_PATCH=$(G1200_ECO3_COMMANDS) \
	ECO_SDC_FUNC=$(G1200_SDC_FUNC) ECO_SDC_SHIFT=$(SDC_SHIFT) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_LIBS_SLOW="$(CORNER_LIBS_slow)" ECO_LIBS_FAST="$(CORNER_LIBS_fast)" ECO_MACRO_LIBS=$(words $(MACRO_LIBS)) \
	ECO_HOOKS=$(ECO_HOOKS) SPARE_USED=$(G1200_ECO3_SPARES) \
		$(LAYOUT_SESSION) eco/correction_stall.tcl > $(G1200_ECO3_LOGS)/6_correction_stall.log 2>&1 \
		|| (tail -30 $(G1200_ECO3_LOGS)/6_correction_stall.log; exit 1)
	cp $(G1200_ECO3_START).sdc $(G1200_ECO3_RESULTS)/6_1_fill.sdc
	grep -E '^correction stall:|^worst slack|^tns|violations = [0-9]+\.$$' $(G1200_ECO3_LOGS)/6_correction_stall.log | tail -40

# Final database, DEF, netlist, parasitics and GDS through the flow's report and merge steps
g1200-eco3-gds: g1200-eco3
	$(MAKE) --no-print-directory GRADE=1200 $(G1200_ECO3_RESULTS)/6_final.gds

$(G1200_ECO3_RESULTS)/6_final.gds: $(G1200_ECO3_RESULTS)/6_1_fill.odb
	test "$(GRADE)" = 1200
	cp $(G1200_ECO3_RESULTS)/6_1_fill.sdc $(G1200_ECO3_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=$(G1200_ECO3_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory GRADE=1200 check-gds-layers FINAL_GDS=$@

# Hand-off views, each corner in a session of its own
g1200-eco3-views: g1200-eco3-gds
	$(MAKE) --no-print-directory GRADE=1200 $(G1200_ECO3_VIEWS)/.made

$(G1200_ECO3_VIEWS)/.made: $(G1200_ECO3_RESULTS)/6_final.gds $(VIEW_INPUTS)
	test "$(GRADE)" = 1200
	rm -rf $(G1200_ECO3_VIEWS)
	mkdir -p $(G1200_ECO3_VIEWS)
	cp $(G1200_ECO3_RESULTS)/6_final.gds $(G1200_ECO3_VIEWS)/$(DESIGN).gds
	cp $(G1200_SDC_FUNC) $(SDC_SHIFT) $(G1200_ECO3_VIEWS)/
	grep -v '^set_driving_cell' $(G1200_SDC_FUNC) > $(G1200_ECO3_VIEWS)/$(DESIGN)_views.sdc
	$(foreach corner,$(CORNER_NAMES),$(call write_views,$(corner),$(if $(filter slow,$(corner)),1,0),$(G1200_ECO3_VIEWS),$(G1200_ECO3_RESULTS)))
	ls -l $(G1200_ECO3_VIEWS)
	touch $@

# Nets whose wiring changed from release 2.3, by layer, and clock nets whose extracted
# capacitance changed at SS
g1200-eco3-changes:
	$(CHECK_PYTHON) scripts/eco_changes.py --def $(G1200_ECO3_START).def $(G1200_ECO3_RESULTS)/6_final.def \
		--spef $(G1200_ECO3_BASE_VIEWS)/$(DESIGN)_slow.spef $(G1200_ECO3_VIEWS)/$(DESIGN)_slow.spef \
		--out $(G1200_ECO3_DIR)/changes.txt

# The clock report on the ECO's layout, with the grade's aims
g1200-eco3-clock-report:
	$(MAKE) --no-print-directory GRADE=1200 clock-report CLOCK_REPORT_DB=$(G1200_ECO3_RESULTS)/6_final.odb \
		CLOCK_REPORT_DIR=$(G1200_ECO3_DIR) CLOCK_SPEF_slow=$(G1200_ECO3_VIEWS)/$(DESIGN)_slow.spef \
		CLOCK_SPEF_fast=$(G1200_ECO3_VIEWS)/$(DESIGN)_fast.spef $(G1200_CLOCK_AIMS)

# Layout of release 2.4 for make signoff, after release 2.3's, so that no two makes
# build release 2.3's files at once
g1200-eco3-layout: g1200-eco2-layout
	$(MAKE) --no-print-directory g1200-eco3-views g1200-eco3-synth

# Sign-off of release 2.4, then the own scripts on its layout
G1200_ECO3_SIGNOFF := build/signoff/g1200_eco3_stall

g1200-eco3-signoff: g1200-eco3-layout
	status=0; \
	signoff run signoff/$(DESIGN)_1200_eco3.toml --out $(G1200_ECO3_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory g1200-eco3-checks || status=1; \
	exit $$status

# The grade's checks and clock aims on release 2.4's layout, and the spare report with
# the spares that the change uses
g1200-eco3-checks:
	status=0; \
	$(MAKE) --no-print-directory -k GRADE=1200 spare-report-eco3 || status=1; \
	$(MAKE) --no-print-directory -k GRADE=1200 scan-sim reset-sim check-feed-points \
		SCAN_DB=$(G1200_ECO3_RESULTS)/6_final.odb DFT_DIR=$(G1200_ECO3_DIR)/dft RESET_RTL_DIR=$(G1200_ECO3_SRC)/rtl \
		PLACED_DEF=$(G1200_ECO3_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory -k GRADE=1200 clock-report check-slvt check-gds-layers check-views \
		RESULTS=$(G1200_ECO3_RESULTS) VIEWS=$(G1200_ECO3_VIEWS) SLVT_DESIGN=$(G1200_ECO3_RESULTS)/6_final.def \
		FINAL_GDS=$(G1200_ECO3_RESULTS)/6_final.gds CLOCK_REPORT_DB=$(G1200_ECO3_RESULTS)/6_final.odb \
		CLOCK_REPORT_DIR=$(G1200_ECO3_DIR) CLOCK_SPEF_slow=$(G1200_ECO3_VIEWS)/$(DESIGN)_slow.spef \
		CLOCK_SPEF_fast=$(G1200_ECO3_VIEWS)/$(DESIGN)_fast.spef $(G1200_CLOCK_AIMS) || status=1; \
	scripts/check_grid_tracks.tcl --def $(G1200_ECO3_RESULTS)/6_final.def $(foreach lef,$(FINAL_LEFS),--lef $(lef)) || status=1; \
	exit $$status

# The spare report on release 2.4's final DEF and netlist
spare-report-eco3:
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(G1200_ECO3_RESULTS)/6_final.def \
		SPARE_NETLIST=$(G1200_ECO3_RESULTS)/6_final.v SPARE_USED=$(G1200_ECO3_SPARES) \
		SPARE_OUT=$(G1200_ECO3_DIR)/spare_report.txt

# Picture of release 2.4's placement for its run record: each spare module ringed
# at its first register, and every spare cell in use ringed apart
.PHONY: picture-eco3
picture-eco3: g1200-eco3-gds
	$(MAKE) --no-print-directory runs/r24_layout.png

runs/r24_layout.png: $(G1200_ECO3_RESULTS)/6_final.def scripts/layout_picture.py $(G1200_ECO3_SPARES)
	$(CHECK_PYTHON) scripts/layout_picture.py $< $@ --width 800 $(foreach lef,$(FINAL_LEFS),--lef $(lef)) \
		--mark '^spare_.*_sdfh0$$' --mark-label 'spare module' --used $(G1200_ECO3_SPARES) --used-label 'spare in use'

# Picture of the head release's placement for the README: macros named, cells by unit,
# each spare module ringed at its first register, and the spare cells in use ringed apart
.PHONY: picture
picture: g1200-eco3-gds
	$(MAKE) --no-print-directory doc/layout.png

doc/layout.png: $(G1200_ECO3_RESULTS)/6_final.def scripts/layout_picture.py $(G1200_ECO3_SPARES)
	$(CHECK_PYTHON) scripts/layout_picture.py $< $@ --width 800 $(foreach lef,$(FINAL_LEFS),--lef $(lef)) \
		--mark '^spare_.*_sdfh0$$' --mark-label 'spare module' --used $(G1200_ECO3_SPARES) --used-label 'spare in use'
