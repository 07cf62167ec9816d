# The grade's SRAM clocks gated by their access enables, as a power ECO on
# the grade's final layout (first made for release 2.2)

G1200_ECO1 := build/g1200_eco1
G1200_ECO1_PATCH := eco/sram_clock_gate.patch
G1200_ECO1_SRC := $(G1200_ECO1)/src
G1200_ECO1_RTL := $(addprefix $(G1200_ECO1_SRC)/,$(RELEASE_RTL_FILES))
G1200_ECO1_DESIGN := $(G1200_ECO1)/design.json
G1200_ECO1_NETLIST := $(G1200_ECO1)/synth/$(DESIGN).v
G1200_ECO1_RESULTS := $(G1200)/flow/results/asap7/$(DESIGN)/power
G1200_ECO1_LOGS := $(G1200)/flow/logs/asap7/$(DESIGN)/power
G1200_ECO1_VIEWS := $(G1200_ECO1)/views
G1200_SDC_FUNC := constraints/gce_engine_1200_func.sdc

.PHONY: g1200-eco1-src g1200-eco1-synth g1200-eco1 g1200-eco1-gds g1200-eco1-finish g1200-eco1-views \
	g1200-eco1-layout g1200-eco1-checks g1200-eco1-paths

# The grade's sources with the clock gate patch, and the grade's design file
# pointed at them
g1200-eco1-src: $(G1200_ECO1_SRC)/.applied

$(G1200_ECO1_SRC)/.applied: $(G1200_ECO1_PATCH) $(G1200_BASE_SRC)/.applied $(G1200_DESIGN)
	rm -rf $(G1200_ECO1_SRC)
	mkdir -p $(G1200_ECO1_SRC)
	cp -r $(G1200_BASE_SRC)/rtl $(G1200_BASE_SRC)/model $(G1200_BASE_SRC)/tb $(G1200_ECO1_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(G1200_ECO1_SRC) < $(G1200_ECO1_PATCH)
	sed -e 's|"$(G1200_BASE_SRC)/|"$(G1200_ECO1_SRC)/|g' $(G1200_DESIGN) > $(G1200_ECO1_DESIGN)
	! grep -q '"$(G1200_BASE_SRC)/' $(G1200_ECO1_DESIGN)
	touch $@

$(G1200_ECO1_RTL): $(G1200_ECO1_SRC)/.applied ;

# The changed RTL through synthesis at the grade's period, as the reference
# of the ECO's equivalence check
g1200-eco1-synth: $(G1200_ECO1_NETLIST)

$(G1200_ECO1_NETLIST): $(G1200_ECO1_SRC)/.applied $(G1200_SDC_FUNC) tools/synth.tcl
	mkdir -p $(dir $@)
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	NUM_CORES=$(NUM_CORES) DESIGN=$(DESIGN) \
		$(SYNTHESIZE) $(dir $@) $(G1200_SDC_FUNC) $(G1200_ECO1_RTL) > $(dir $@)synth.log 2>&1 \
		|| (tail -20 $(dir $@)synth.log; exit 1)
	grep -A7 '^cells' $(dir $@)synth.log

# The ECO on the grade's final database, as the routed stage of a flow
# variant of the grade, named power so as not to share release 1.1's
# variant name in the grade's flow folders
g1200-eco1: g1200-layout
	$(MAKE) --no-print-directory $(G1200_ECO1_RESULTS)/5_4_sram_clock_gate.odb
	$(MAKE) --no-print-directory GRADE=1200 $(G1200_ECO1_RESULTS)/5_route.odb

$(G1200_ECO1_RESULTS)/5_4_sram_clock_gate.odb: $(G1200_RESULTS)/6_final.odb eco/sram_clock_gate.tcl $(ECO_HOOKS) \
		$(G1200_SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(G1200_ECO1_RESULTS) $(G1200_ECO1_LOGS)
	ECO_START=$(G1200_RESULTS)/6_final.odb ECO_OUT=$@ ECO_REPORTS=$(G1200_ECO1_LOGS) \
	ECO_SDC_FUNC=$(G1200_SDC_FUNC) ECO_SDC_SHIFT=$(SDC_SHIFT) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_LIBS_SLOW="$(CORNER_LIBS_slow)" ECO_LIBS_FAST="$(CORNER_LIBS_fast)" ECO_MACRO_LIBS=$(words $(MACRO_LIBS)) \
	DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" ECO_HOOKS=$(ECO_HOOKS) \
		$(LAYOUT_SESSION) eco/sram_clock_gate.tcl > $(G1200_ECO1_LOGS)/5_sram_clock_gate.log 2>&1 \
		|| (tail -30 $(G1200_ECO1_LOGS)/5_sram_clock_gate.log; exit 1)
	cp $(G1200_RESULTS)/5_route.sdc $(G1200_ECO1_RESULTS)/5_route.sdc
	grep -E '^sram clock gate: |^worst slack|^tns' $(G1200_ECO1_LOGS)/5_sram_clock_gate.log

# Release 2.1's ingress tuning stage again on the gated layout, aiming at
# release 2.1's sign-off setup of +3.7 ps. The ECO reroutes the nets at the
# SRAM clock buffers, and the port tap beside three of them loses 0.4 fF of
# coupling, so the ingress registers' clock comes 1.4 ps earlier at SS and
# the worst ingress input gives up 1.9 ps of setup (run r20, layout D). The
# stage reads the worst ingress setup at SS 0.72 to 0.82 ps above sign-off on
# the same layout, whose constraints choose another reference register, so
# its aim is release 2.1's +3.74 ps plus the larger difference, 0.82 ps,
# rounded up.
G1200_ECO1_TUNE_SETUP_AIM := 4.6

$(G1200_ECO1_RESULTS)/5_route.odb: $(G1200_ECO1_RESULTS)/5_4_sram_clock_gate.odb flow/extract_spef.tcl \
		flow/ingress_tune.tcl flow/ingress_tune.py flow/apply_swaps.tcl $(G1200_SDC_FUNC) eco/g1200_eco1.mk
	test "$(GRADE)" = 1200
	$(call ingress_tune,$<,$@,$(G1200_ECO1)/tune,$(G1200_ECO1_TUNE_SETUP_AIM))

# Final database, DEF, netlist and GDS through the flow's last steps, in the
# grade's flow
g1200-eco1-gds: g1200-eco1
	$(MAKE) --no-print-directory GRADE=1200 g1200-eco1-finish

g1200-eco1-finish: $(G1200_ECO1_RESULTS)/6_final.gds

$(G1200_ECO1_RESULTS)/6_final.gds: $(G1200_ECO1_RESULTS)/5_route.odb
	test "$(GRADE)" = 1200
	$(FLOW) FLOW_VARIANT=power do-finish do-gds
	$(MAKE) --no-print-directory GRADE=1200 check-gds-layers FINAL_GDS=$@

# Hand-off views of the ECO, each corner in a session of its own
g1200-eco1-views: g1200-eco1-gds
	$(MAKE) --no-print-directory GRADE=1200 $(G1200_ECO1_VIEWS)/.made

$(G1200_ECO1_VIEWS)/.made: $(G1200_ECO1_RESULTS)/6_final.gds $(VIEW_INPUTS)
	test "$(GRADE)" = 1200
	rm -rf $(G1200_ECO1_VIEWS)
	mkdir -p $(G1200_ECO1_VIEWS)
	cp $(G1200_ECO1_RESULTS)/6_final.gds $(G1200_ECO1_VIEWS)/$(DESIGN).gds
	cp $(G1200_SDC_FUNC) $(SDC_SHIFT) $(G1200_ECO1_VIEWS)/
	grep -v '^set_driving_cell' $(G1200_SDC_FUNC) > $(G1200_ECO1_VIEWS)/$(DESIGN)_views.sdc
	$(foreach corner,$(CORNER_NAMES),$(call write_views,$(corner),$(if $(filter slow,$(corner)),1,0),$(G1200_ECO1_VIEWS),$(G1200_ECO1_RESULTS)))
	ls -l $(G1200_ECO1_VIEWS)
	touch $@

g1200-eco1-layout: g1200-eco1-src g1200-eco1-views g1200-eco1-synth

# The grade's checks and clock aims on the ECO's layout, the SRAM advance at
# SS and FF among them
g1200-eco1-checks:
	status=0; \
	$(MAKE) --no-print-directory -k GRADE=1200 scan-sim reset-sim check-feed-points \
		SCAN_DB=$(G1200_ECO1_RESULTS)/6_final.odb DFT_DIR=$(G1200_ECO1)/dft RESET_RTL_DIR=$(G1200_ECO1_SRC)/rtl \
		PLACED_DEF=$(G1200_ECO1_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory -k GRADE=1200 clock-report check-slvt check-gds-layers check-views \
		RESULTS=$(G1200_ECO1_RESULTS) VIEWS=$(G1200_ECO1_VIEWS) SLVT_DESIGN=$(G1200_ECO1_RESULTS)/6_final.def \
		FINAL_GDS=$(G1200_ECO1_RESULTS)/6_final.gds CLOCK_REPORT_DB=$(G1200_ECO1_RESULTS)/6_final.odb \
		CLOCK_REPORT_DIR=$(G1200_ECO1) CLOCK_SPEF_slow=$(G1200_ECO1_VIEWS)/$(DESIGN)_slow.spef \
		CLOCK_SPEF_fast=$(G1200_ECO1_VIEWS)/$(DESIGN)_fast.spef $(G1200_CLOCK_AIMS) || status=1; \
	scripts/check_grid_tracks.tcl --def $(G1200_ECO1_RESULTS)/6_final.def $(foreach lef,$(FINAL_LEFS),--lef $(lef)) || status=1; \
	exit $$status

# Path groups and each SRAM's enable slack on the ECO's final layout
g1200-eco1-paths:
	$(MAKE) --no-print-directory GRADE=1200 path-groups-final RESULTS=$(G1200_ECO1_RESULTS) \
		GROUPS_FINAL=$(G1200_ECO1)/path_groups_final
