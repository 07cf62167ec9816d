# Spare cell modules on the grade's gated final layout (first made for release 2.3)

G1200_ECO2 := build/g1200_eco2
G1200_ECO2_VARIANT ?= spare
G1200_ECO2_RESULTS = $(G1200)/flow/results/asap7/$(DESIGN)/$(G1200_ECO2_VARIANT)
G1200_ECO2_LOGS = $(G1200)/flow/logs/asap7/$(DESIGN)/$(G1200_ECO2_VARIANT)
G1200_ECO2_DIR = $(G1200_ECO2)/$(G1200_ECO2_VARIANT)
G1200_ECO2_VIEWS = $(G1200_ECO2_DIR)/views
G1200_ECO2_START := $(G1200_ECO1_RESULTS)/6_final
G1200_ECO2_CONGESTION := $(G1200)/flow/reports/asap7/$(DESIGN)/base/congestion.rpt

# A trial keeps this many modules of the plan, one a unit first; 0 keeps all
G1200_ECO2_ONLY ?= 0

.PHONY: g1200-eco2-plan g1200-eco2 g1200-eco2-gds g1200-eco2-finish g1200-eco2-views g1200-eco2-layout \
	g1200-eco2-checks g1200-eco2-paths spare-report-eco2

# Clock pin slews of release 2.2 at TT, where sign-off's clock pin limit binds, and its
# registers' setup slack at SS and hold slack at FF
G1200_ECO2_READ = SLEW_NETLIST=$(G1200_ECO2_START).v SLEW_SPEF=$(G1200_ECO2_START).spef SLEW_SDC=$(G1200_SDC_FUNC) SLEW_DESIGN=$(DESIGN)

$(G1200_ECO2)/clock_slews.tsv: $(G1200_ECO2_START).v $(G1200_ECO2_START).spef eco/clock_slews.tcl $(G1200_SDC_FUNC)
	mkdir -p $(dir $@)
	$(G1200_ECO2_READ) SLEW_LIBS="$(CORNER_LIBS_typical)" SLEW_OUT=$@ \
		$(TIMING_SESSION) eco/clock_slews.tcl > $(G1200_ECO2)/clock_slews.log 2>&1 || (tail -20 $(G1200_ECO2)/clock_slews.log; exit 1)
	grep '^clock slews:' $(G1200_ECO2)/clock_slews.log

$(G1200_ECO2)/register_slacks.tsv: $(G1200_ECO2_START).v $(G1200_ECO2_START).spef eco/clock_slews.tcl $(G1200_SDC_FUNC)
	mkdir -p $(dir $@)
	$(G1200_ECO2_READ) SLEW_LIBS="$(CORNER_LIBS_slow)" SLACK_OUT=$@ \
		$(TIMING_SESSION) eco/clock_slews.tcl > $(G1200_ECO2)/register_slacks.log 2>&1 || (tail -20 $(G1200_ECO2)/register_slacks.log; exit 1)
	grep '^register slacks:' $(G1200_ECO2)/register_slacks.log

$(G1200_ECO2)/register_holds.tsv: $(G1200_ECO2_START).v $(G1200_ECO2_START).spef eco/clock_slews.tcl $(G1200_SDC_FUNC)
	mkdir -p $(dir $@)
	$(G1200_ECO2_READ) SLEW_LIBS="$(CORNER_LIBS_fast)" HOLD_OUT=$@ \
		$(TIMING_SESSION) eco/clock_slews.tcl > $(G1200_ECO2)/register_holds.log 2>&1 || (tail -20 $(G1200_ECO2)/register_holds.log; exit 1)
	grep '^register hold slacks:' $(G1200_ECO2)/register_holds.log

# Plan the modules from release 2.2's final DEF
g1200-eco2-plan: $(G1200_ECO2_DIR)/plan.tsv

$(G1200_ECO2_DIR)/plan.tsv: $(G1200_ECO2_START).def $(G1200_ECO2)/clock_slews.tsv $(G1200_ECO2)/register_slacks.tsv \
		$(G1200_ECO2)/register_holds.tsv eco/spare_plan.py \
		$(G1200_ECO2_CONGESTION)
	mkdir -p $(dir $@)
	$(CHECK_PYTHON) eco/spare_plan.py --def $(G1200_ECO2_START).def $(foreach lef,$(filter-out $(TECH_LEF),$(FINAL_LEFS)),--lef $(lef)) \
		--congestion $(G1200_ECO2_CONGESTION) --slews $(G1200_ECO2)/clock_slews.tsv \
		--slacks $(G1200_ECO2)/register_slacks.tsv --holds $(G1200_ECO2)/register_holds.tsv --only $(G1200_ECO2_ONLY) --out $@ > $(dir $@)plan.log 2>&1 \
		|| (tail -20 $(dir $@)plan.log; exit 1)
	grep -E 'modules by unit|coverage|largest|clock nets|wrote' $(dir $@)plan.log

# Setup aim of the ECO's threshold swaps, in this session's reading, which runs 5.6 ps below
# sign-off's on release 2.3's first layout (-8.4 against -2.8 ps at SS)
G1200_ECO2_SETUP_AIM := 2.0

# The ECO on release 2.2's final database, as the routed stage of a flow variant
g1200-eco2: g1200-eco1-gds
	$(MAKE) --no-print-directory GRADE=1200 $(G1200_ECO2_RESULTS)/5_route.odb

$(G1200_ECO2_RESULTS)/5_4_spare_cells.odb: $(G1200_ECO2_DIR)/plan.tsv $(G1200_ECO2_START).odb eco/spare_cells.tcl $(ECO_HOOKS) \
		$(G1200_SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(G1200_ECO2_RESULTS) $(G1200_ECO2_LOGS)
	ECO_START=$(G1200_ECO2_START).odb ECO_OUT=$@ ECO_REPORTS=$(G1200_ECO2_LOGS) SPARE_PLAN=$< SPARE_SETUP_AIM=$(G1200_ECO2_SETUP_AIM) \
	ECO_SDC_FUNC=$(G1200_SDC_FUNC) ECO_SDC_SHIFT=$(SDC_SHIFT) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_LIBS_SLOW="$(CORNER_LIBS_slow)" ECO_LIBS_FAST="$(CORNER_LIBS_fast)" ECO_MACRO_LIBS=$(words $(MACRO_LIBS)) \
	DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" ECO_HOOKS=$(ECO_HOOKS) \
		$(LAYOUT_SESSION) eco/spare_cells.tcl > $(G1200_ECO2_LOGS)/5_spare_cells.log 2>&1 \
		|| (tail -30 $(G1200_ECO2_LOGS)/5_spare_cells.log; exit 1)
	cp $(G1200_ECO1_RESULTS)/5_route.sdc $(G1200_ECO2_RESULTS)/5_route.sdc
	grep -E '^spare cells: [0-9]+ |^spare cells: repair|^worst slack|^tns' $(G1200_ECO2_LOGS)/5_spare_cells.log

# The ingress tuning stage again, at release 2.2's aim: the spares' clock stubs and the reroute
# of their nets took 1.6 ps of the ingress setup at SS (run r22)
$(G1200_ECO2_RESULTS)/5_route.odb: $(G1200_ECO2_RESULTS)/5_4_spare_cells.odb flow/extract_spef.tcl \
		flow/ingress_tune.tcl flow/ingress_tune.py flow/apply_swaps.tcl $(G1200_SDC_FUNC)
	test "$(GRADE)" = 1200
	$(call ingress_tune,$<,$@,$(G1200_ECO2_DIR)/tune,$(G1200_ECO1_TUNE_SETUP_AIM))

# Final database, DEF, netlist and GDS through the flow's last steps
g1200-eco2-gds: g1200-eco2
	$(MAKE) --no-print-directory GRADE=1200 g1200-eco2-finish

g1200-eco2-finish: $(G1200_ECO2_RESULTS)/6_final.gds

$(G1200_ECO2_RESULTS)/6_final.gds: $(G1200_ECO2_RESULTS)/5_route.odb
	test "$(GRADE)" = 1200
	$(FLOW) FLOW_VARIANT=$(G1200_ECO2_VARIANT) do-finish do-gds
	$(MAKE) --no-print-directory GRADE=1200 check-gds-layers FINAL_GDS=$@

# Hand-off views of release 2.3, each corner in a session of its own
g1200-eco2-views: g1200-eco2-gds
	$(MAKE) --no-print-directory GRADE=1200 $(G1200_ECO2_VIEWS)/.made

$(G1200_ECO2_VIEWS)/.made: $(G1200_ECO2_RESULTS)/6_final.gds $(VIEW_INPUTS)
	test "$(GRADE)" = 1200
	rm -rf $(G1200_ECO2_VIEWS)
	mkdir -p $(G1200_ECO2_VIEWS)
	cp $(G1200_ECO2_RESULTS)/6_final.gds $(G1200_ECO2_VIEWS)/$(DESIGN).gds
	cp $(G1200_SDC_FUNC) $(SDC_SHIFT) $(G1200_ECO2_VIEWS)/
	grep -v '^set_driving_cell' $(G1200_SDC_FUNC) > $(G1200_ECO2_VIEWS)/$(DESIGN)_views.sdc
	$(foreach corner,$(CORNER_NAMES),$(call write_views,$(corner),$(if $(filter slow,$(corner)),1,0),$(G1200_ECO2_VIEWS),$(G1200_ECO2_RESULTS)))
	ls -l $(G1200_ECO2_VIEWS)
	touch $@

g1200-eco2-layout: g1200-eco1-layout g1200-eco2-views

# The grade's checks and clock aims on release 2.3's layout, and the spare report
g1200-eco2-checks:
	status=0; \
	$(MAKE) --no-print-directory -k GRADE=1200 spare-report-eco2 || status=1; \
	$(MAKE) --no-print-directory -k GRADE=1200 scan-sim reset-sim check-feed-points \
		SCAN_DB=$(G1200_ECO2_RESULTS)/6_final.odb DFT_DIR=$(G1200_ECO2_DIR)/dft RESET_RTL_DIR=$(G1200_ECO1_SRC)/rtl \
		PLACED_DEF=$(G1200_ECO2_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory -k GRADE=1200 clock-report check-slvt check-gds-layers check-views \
		RESULTS=$(G1200_ECO2_RESULTS) VIEWS=$(G1200_ECO2_VIEWS) SLVT_DESIGN=$(G1200_ECO2_RESULTS)/6_final.def \
		FINAL_GDS=$(G1200_ECO2_RESULTS)/6_final.gds CLOCK_REPORT_DB=$(G1200_ECO2_RESULTS)/6_final.odb \
		CLOCK_REPORT_DIR=$(G1200_ECO2_DIR) CLOCK_SPEF_slow=$(G1200_ECO2_VIEWS)/$(DESIGN)_slow.spef \
		CLOCK_SPEF_fast=$(G1200_ECO2_VIEWS)/$(DESIGN)_fast.spef $(G1200_CLOCK_AIMS) || status=1; \
	scripts/check_grid_tracks.tcl --def $(G1200_ECO2_RESULTS)/6_final.def $(foreach lef,$(FINAL_LEFS),--lef $(lef)) || status=1; \
	exit $$status

# The spare report on release 2.3's final DEF and netlist
spare-report-eco2:
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(G1200_ECO2_RESULTS)/6_final.def \
		SPARE_NETLIST=$(G1200_ECO2_RESULTS)/6_final.v SPARE_USED=/dev/null SPARE_OUT=$(G1200_ECO2_DIR)/spare_report.txt

# Path groups and each SRAM's enable slack on release 2.3's final layout
g1200-eco2-paths:
	$(MAKE) --no-print-directory GRADE=1200 path-groups-final RESULTS=$(G1200_ECO2_RESULTS) \
		GROUPS_FINAL=$(G1200_ECO2_DIR)/path_groups_final

# Picture of release 2.5's placement for the README: macros named, cells by
# unit, and each spare module ringed at its first register
.PHONY: picture
picture: g1200-eco2-gds
	$(MAKE) --no-print-directory doc/layout.png

doc/layout.png: $(G1200_ECO2_RESULTS)/6_final.def scripts/layout_picture.py
	$(CHECK_PYTHON) scripts/layout_picture.py $< $@ --width 800 $(foreach lef,$(FINAL_LEFS),--lef $(lef)) \
		--mark '^spare_.*_sdfh0$$' --mark-label 'spare module'
