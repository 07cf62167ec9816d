# Engine build

SHELL := /bin/bash
DESIGN := gce_engine
NUM_CORES := 8
KIT := build/kit

# Grade: 1066 builds release 1.2 at 1,066.7 MHz; 1200 builds the grade's
# sources at 1,200 MHz with the same rules, in a folder of its own, as the
# first stage of release 2.5. The targets g1200-NAME run NAME for that grade.
GRADE ?= 1066
ifeq ($(GRADE),1200)
GRADE_DIR ?= build/g1200
BUILD := $(GRADE_DIR)/flow
FLOW_CONFIG := flow/config_1200.mk
# The timing ECO keeps 8 ps of hold in hand for the chip, as release 1.0's
# does, gives the port registers SLVT flops and hold repair the delay cells
# of every threshold first, and aims the ingress hold step at 9 ps
ECO_SETUP_MARGIN := 2.0
ECO_HOLD_MARGIN := 8.0
export ECO_INGRESS_HOLD_AIM := 9.0
TUNE_SETUP_AIM := 1.7
TUNE_HOLD_AIM := 9.0
ECO_PRE_REPAIR_TCL := flow/eco_1200.tcl
ECO_POST_REPAIR_TCL := flow/eco_1200_hold.tcl
# and gives spare setup slack back for power by other thresholds, keeping
# 10 ps of setup in hand
ECO_RECOVER_POWER := flow/eco_recover_vt.tcl
ECO_RECOVER_SETUP_MARGIN := 10.0
ECO_TUNE := 1
VIEWS := $(GRADE_DIR)/views
DFT_DIR := $(GRADE_DIR)/dft
else ifeq ($(GRADE),1066)
BUILD := build/flow
FLOW_CONFIG := flow/config.mk
VIEWS := build/views
else
$(error GRADE is 1066 or 1200, not $(GRADE))
endif

include tools/tools.mk
include tools/sim.mk

# Own checks, on the detailed-placed DEF until there is a routed one
PLACED_DEF := $(BUILD)/results/asap7/gce_engine/base/3_place.def
CHECK_RESULTS := $(BUILD)/results/asap7/gce_engine/base
SCAN_DB := $(CHECK_RESULTS)/6_final.odb
include scripts/checks.mk
include scripts/dft.mk
include scripts/views.mk
include scripts/drop.mk
include scripts/duty.mk
include scripts/spare.mk

# Sources, packages first
RELEASE_RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifeq ($(GRADE),1200)
RTL_FILES := $(addprefix build/g1200/src/,$(RELEASE_RTL_FILES))
SDC_FUNC := constraints/gce_engine_1200_func.sdc
else
RTL_FILES := $(addprefix build/r12/src/,$(RELEASE_RTL_FILES))
SDC_FUNC := constraints/gce_engine_func.sdc
endif
SDC_SHIFT := constraints/gce_engine_shift.sdc

# Kit and reduced stack
export FLOW_HOME ?= /opt/orfs/flow
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(KIT)/asap7
TECH_LEF := $(KIT)/asap7_tech_m7.lef
# V9 and the pad layer go too: with M9 gone they join nothing, and the
# router's checker stops on a cut layer without vias (DRT-0233)
REMOVED_LAYERS := M8 M9 V7 V8 V9 Pad

# Liberty at the slow corner, every threshold, SRAMs last
LIB_DIR := $(KIT_SOURCE)/lib/NLDM
THRESHOLDS := LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(THRESHOLDS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach name,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(LIB_DIR)/$(name).lib)

# Each corner's Liberty, for the reports and views that load one corner at a time
CORNER_NAMES := slow fast typical
CORNER_LIBS_slow := $(SYNTH_LIBS) $(MACRO_LIBS)
CORNER_LIBS_fast := $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MACRO_LIBS)
CORNER_LIBS_typical := $(subst _SS_,_TT_,$(SYNTH_LIBS)) $(MACRO_LIBS)

# The platform's barred cells, and DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
EQUIV_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equiv
EQUIV_STAGE ?= 3_place
EQUIV_WALL ?= 1800

# The stock flow, on the reduced platform, with the synthesized netlist taken
# as done. Its steps run one at a time: under make -j its floorplan step
# stops on a file that another step writes.
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	PLATFORM_DIR=$(CURDIR)/$(PLATFORM_DIR) \
	TECH_LEF=$(CURDIR)/$(TECH_LEF) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
	OPENROAD_EXE=$(ROUTER) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	-o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

# Path groups
.PHONY: path-groups path-groups-final

.PHONY: signoff-layouts signoff-1066
.PHONY: all stack synth floorplan place check-place place-defs equiv-synth equiv-place flow-ci equivalence-ci cts route eco gds picture views signoff signoff-quick clock-report clean

all: place

# Reduced stack: the kit's technology LEF without M8, M9, V7, V8 and what
# lies above them, and a platform copy that uses it, with the kit's own
# files linked
stack: $(PLATFORM_DIR)/.made

$(TECH_LEF): scripts/reduce_stack.tcl
	mkdir -p $(KIT)
	tclsh scripts/reduce_stack.tcl $(KIT_SOURCE)/lef/asap7_tech_1x_201209.lef $@ $(REMOVED_LAYERS)

$(PLATFORM_DIR)/.made: $(TECH_LEF) scripts/reduce_stack.tcl
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(PLATFORM_DIR)/lef $(PLATFORM_DIR)/openRoad
	for entry in $(KIT_SOURCE)/*; do \
		case $$(basename $$entry) in lef|openRoad|KLayout|setRC.tcl) ;; *) ln -s $$entry $(PLATFORM_DIR)/ ;; esac; \
	done
	cp -r $(KIT_SOURCE)/KLayout $(PLATFORM_DIR)/
	for lef in $(KIT_SOURCE)/lef/*.lef; do ln -s $$lef $(PLATFORM_DIR)/lef/; done
	ln -sf $(CURDIR)/$(TECH_LEF) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	ln -s $(KIT_SOURCE)/openRoad/pdn $(KIT_SOURCE)/openRoad/tapcell.tcl $(PLATFORM_DIR)/openRoad/
	tclsh scripts/reduce_stack.tcl $(KIT_SOURCE)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(REMOVED_LAYERS)
	tclsh scripts/reduce_stack.tcl $(KIT_SOURCE)/setRC.tcl $(PLATFORM_DIR)/setRC.tcl $(REMOVED_LAYERS)
	touch $@

# Synthesis at the slow corner, then the flow's database of the netlist
synth: $(RESULTS)/1_synth.odb

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	NUM_CORES=$(NUM_CORES) DESIGN=$(DESIGN) \
		$(SYNTHESIZE) $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -A7 '^cells' $(SYNTH_DIR)/synth.log

$(RESULTS)/1_synth.odb: $(NETLIST) $(SDC_FUNC) $(PLATFORM_DIR)/.made
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(NETLIST) $(RESULTS)/1_synth.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# Floorplan, macros, pins, taps and power grid
floorplan: synth
	$(FLOW) floorplan

# Global placement with scan stitching, resizing and detailed placement
place: floorplan
	$(FLOW) place

# The flow's checks after global placement, in each mode
check-place: synth
	$(FLOW) 3_3_place_gp
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
		log=$(BUILD)/check_place_$$(basename $$sdc .sdc).log; \
		CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$$sdc CHECK_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" \
		CHECK_LOG=$$log PLATFORM_DIR=$(PLATFORM_DIR) \
			$(LAYOUT_SESSION) flow/check_place.tcl 2>&1 | tee $$log; \
		test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# DEFs of the floorplan, global placement and detailed placement, for
# sign-off's early run and the own checks
place-defs: place
	$(MAKE) --no-print-directory $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	for stage in 2_floorplan 3_3_place_gp 3_place; do \
		DEF_DB=$(RESULTS)/$$stage.odb DEF_OUT=$(RESULTS)/$$stage.def \
			$(LAYOUT_SESSION) flow/write_def.tcl > $(BUILD)/write_def_$$stage.log 2>&1 || exit 1; \
	done

# Equivalence of the synthesized netlist with the RTL. The checker refuses
# paths through links, so it runs in the real folder.
equiv-synth: $(NETLIST)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/synth/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/synth/reference.log 2>&1
	cp $(NETLIST) $(EQUIV_DIR)/synth/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	$(call equiv_job,$(EQUIV_RTL_JOB),$(EQUIV_DIR)/synth)
	cd $(EQUIV_DIR)/synth && $(EQUIV_CHECK) job.yaml

# Equivalence of the last placed netlist with the synthesized one, register by
# register, which equiv-synth ties to the RTL. The scan outputs come off both,
# since the chains are stitched in the layout.
equiv-place: synth equiv-synth
	$(FLOW) $(CURDIR)/$(RESULTS)/$(EQUIV_STAGE).odb
	rm -rf $(EQUIV_DIR)/place
	mkdir -p $(EQUIV_DIR)/place/in
	NETLIST_DB=$(RESULTS)/1_synth.odb NETLIST_OUT=$(EQUIV_DIR)/place/in/synthesized.v DROP_PORTS=scan_out \
		$(LAYOUT_SESSION) flow/write_netlist.tcl > $(EQUIV_DIR)/place/synthesized.log 2>&1
	NETLIST_DB=$(RESULTS)/$(EQUIV_STAGE).odb NETLIST_OUT=$(EQUIV_DIR)/place/in/netlist.v DROP_PORTS=scan_out \
		$(LAYOUT_SESSION) flow/write_netlist.tcl > $(EQUIV_DIR)/place/netlist.log 2>&1
	$(call equiv_job,$(EQUIV_GATES_JOB),$(EQUIV_DIR)/place)
	cd $(EQUIV_DIR)/place && $(EQUIV_CHECK) job.yaml

equiv_job = sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	-e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),'$(lib)',)|" -e 's|,]|]|' $(1) > $(2)/job.yaml

# Through global placement and its checks, as CI runs it, then detailed
# placement for the DEFs
flow-ci: stack
	$(MAKE) synth
	$(MAKE) check-place
	$(MAKE) place-defs

# Both equivalence jobs, RTL to synthesis and synthesis to the placed netlist
equivalence-ci: equiv-place

# Clock tree, routing and the final views
cts: place
	$(FLOW) cts

route: cts
	$(FLOW) route

# Timing ECO on the routed design, on extracted parasitics. Its database
# takes the place of the routed one, so the final stage starts from it.
LOGS := $(BUILD)/logs/asap7/$(DESIGN)/base
ECO_IN := $(RESULTS)/5_3_fillcell.odb
ECO_OUT := $(RESULTS)/5_4_eco.odb
FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

eco: route
	$(MAKE) --no-print-directory $(ECO_OUT) $(if $(ECO_TUNE),$(TUNE_OUT))

$(ECO_OUT): $(ECO_IN) flow/eco.tcl $(ECO_PRE_REPAIR_TCL) $(ECO_POST_REPAIR_TCL) $(ECO_RECOVER_POWER) $(if $(ECO_POST_REPAIR_TCL),$(ECO_HOOKS)) $(SDC_FUNC) $(SDC_SHIFT)
	ECO_IN=$(ECO_IN) ECO_OUT=$@ ECO_SDC_FUNC=$(SDC_FUNC) ECO_SDC_SHIFT=$(SDC_SHIFT) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_LIBS_SLOW="$(CORNER_LIBS_slow)" ECO_LIBS_FAST="$(CORNER_LIBS_fast)" ECO_MACRO_LIBS=$(words $(MACRO_LIBS)) \
	DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PRE_REPAIR_TCL=$(ECO_PRE_REPAIR_TCL) ECO_POST_REPAIR_TCL=$(ECO_POST_REPAIR_TCL) ECO_HOOKS=$(ECO_HOOKS) \
	$(if $(ECO_RECOVER_POWER),ECO_RECOVER_POWER=$(ECO_RECOVER_POWER) ECO_RECOVER_SETUP_MARGIN=$(ECO_RECOVER_SETUP_MARGIN)) \
		$(LAYOUT_SESSION) flow/eco.tcl > $(LOGS)/5_4_eco.log 2>&1 || (tail -30 $(LOGS)/5_4_eco.log; exit 1)
	grep -A1 -E '^eco: |worst slack|^tns' $(LOGS)/5_4_eco.log
	cp $@ $(RESULTS)/5_route.odb

# Ingress tuning after the timing ECO: thresholds of the cells on the ingress
# input paths, chosen on OpenROAD's extraction and OpenSTA's timing at SS, TT
# and FF, each corner in a session of its own as sign-off reads them (the
# three side by side), for setup and hold at every corner, in two rounds. The
# swaps keep every footprint, so the routing stands. The ingress registers'
# worst setup and hold are then read with the swaps in both modes at SS, TT
# and FF.
TUNE_DIR := $(BUILD)/tune
TUNE_OUT := $(RESULTS)/5_5_tune.odb
TUNE_SETUP_AIM ?= 1.0
TUNE_HOLD_AIM ?= 1.0
TUNE_LEFS = $(FINAL_LEFS)
EXTRACTION_SESSION = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIMING_SESSION = sta -no_splash -threads $(NUM_CORES) -exit
TUNE_ROUNDS := 1 2

# The tuning itself, from database $(1) to database $(2) in folder $(3), with
# the setup aim $(4)
define ingress_tune
rm -rf $(3)
mkdir -p $(3)
DEF_DB=$(1) DEF_OUT=$(3)/eco.def $(LAYOUT_SESSION) flow/write_def.tcl > $(3)/write_def.log 2>&1
NETLIST_DB=$(1) NETLIST_OUT=$(3)/eco.v DROP_PORTS= \
	$(LAYOUT_SESSION) flow/write_netlist.tcl > $(3)/write_netlist.log 2>&1
SPEF_LEFS="$(TUNE_LEFS)" SPEF_DEF=$(3)/eco.def SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
SPEF_OUT=$(3)/eco.spef $(EXTRACTION_SESSION) flow/extract_spef.tcl > $(3)/extract.log 2>&1 \
	|| (tail -20 $(3)/extract.log; exit 1)
touch $(3)/swaps.txt
for round in $(TUNE_ROUNDS) check; do \
	pids=; \
	for corner in slow typical fast; do \
		TUNE_CORNER=$$corner TUNE_LIBS="$$(case $$corner in slow) echo '$(CORNER_LIBS_slow)';; fast) echo '$(CORNER_LIBS_fast)';; *) echo '$(CORNER_LIBS_typical)';; esac)" \
		TUNE_NETLIST=$(3)/eco.v TUNE_DESIGN=$(DESIGN) TUNE_SPEF=$(3)/eco.spef TUNE_SDC=$(SDC_FUNC) \
		TUNE_SWAPS=$(3)/swaps.txt TUNE_OUT=$(3)/$${round}_$$corner.txt \
			$(TIMING_SESSION) flow/ingress_tune.tcl > $(3)/$${round}_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { tail -20 $(3)/$${round}_*.log; exit 1; }; done; \
	grep '^worst slack' $(3)/$${round}_slow.log $(3)/$${round}_typical.log $(3)/$${round}_fast.log; \
	$(CHECK_PYTHON) flow/ingress_tune.py --slow $(3)/$${round}_slow.txt --typical $(3)/$${round}_typical.txt \
		--fast $(3)/$${round}_fast.txt \
		--setup-aim $(4) --hold-aim $(TUNE_HOLD_AIM) \
		--swaps $(3)/$$(test $$round = check && echo unused || echo swaps).txt > $(3)/$${round}_choice.log || exit 1; \
	tail -1 $(3)/$${round}_choice.log; \
done
pids=; \
for mode in func shift; do \
	for corner in slow typical fast; do \
		TUNE_READING=$$mode TUNE_CORNER=$$corner TUNE_LIBS="$$(case $$corner in slow) echo '$(CORNER_LIBS_slow)';; fast) echo '$(CORNER_LIBS_fast)';; *) echo '$(CORNER_LIBS_typical)';; esac)" \
		TUNE_NETLIST=$(3)/eco.v TUNE_DESIGN=$(DESIGN) TUNE_SPEF=$(3)/eco.spef \
		TUNE_SDC=$$(test $$mode = func && echo $(SDC_FUNC) || echo $(SDC_SHIFT)) TUNE_SWAPS=$(3)/swaps.txt TUNE_OUT=/dev/null \
			$(TIMING_SESSION) flow/ingress_tune.tcl > $(3)/reading_$${mode}_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
done; \
for pid in $$pids; do wait $$pid || { tail -20 $(3)/reading_*.log; exit 1; }; done; \
for mode in func shift; do \
	for corner in slow typical fast; do \
		grep '^ingress reading:' $(3)/reading_$${mode}_$$corner.log || exit 1; \
	done; \
done
SWAPS_DB=$(1) SWAPS_FILE=$(3)/swaps.txt SWAPS_OUT=$(2) \
	$(LAYOUT_SESSION) flow/apply_swaps.tcl > $(3)/apply.log 2>&1 || (tail -20 $(3)/apply.log; exit 1)
grep '^swaps:' $(3)/apply.log
endef

$(TUNE_OUT): $(ECO_OUT) flow/extract_spef.tcl flow/ingress_tune.tcl flow/ingress_tune.py flow/apply_swaps.tcl $(SDC_FUNC)
	$(call ingress_tune,$(ECO_OUT),$@,$(TUNE_DIR),$(TUNE_SETUP_AIM))
	cp $@ $(RESULTS)/5_route.odb

# Final database, DEF and GDS merged from it, and the own layer check. The
# flow's finish step merges the GDS again whenever it runs, so it runs only
# when the routed database is newer than the final GDS.
gds: eco
	$(MAKE) --no-print-directory $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(FLOW) finish
	$(MAKE) --no-print-directory check-gds-layers


# Hand-off views: GDS, LEF abstract, netlist, SDC, and Liberty and SPEF at each
# corner, each corner in a session of its own
VIEW_SDC := $(VIEWS)/$(DESIGN)_views.sdc

# The views are written once for each final GDS, so that make signoff's
# second pass finds them made
VIEW_INPUTS := flow/write_views.tcl $(SDC_FUNC) $(SDC_SHIFT)

views: gds
	$(MAKE) --no-print-directory $(VIEWS)/.made

$(VIEWS)/.made: $(RESULTS)/6_final.gds $(VIEW_INPUTS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS)/
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEW_SDC)
	$(foreach corner,$(CORNER_NAMES),$(call write_views,$(corner),$(if $(filter slow,$(corner)),1,0)))
	ls -l $(VIEWS)
	touch $@

# Arguments: corner, whether to write the corner-free views, and optionally
# the views folder and the results folder
define write_views
VIEW_DESIGN=$(DESIGN) VIEW_CORNER=$(1) VIEW_SHARED=$(2) VIEW_DIR=$(or $(3),$(VIEWS)) VIEW_DB=$(or $(4),$(RESULTS))/6_final.odb \
	VIEW_SDC=$(or $(3),$(VIEWS))/$(DESIGN)_views.sdc VIEW_LIBS="$(CORNER_LIBS_$(1))" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_SESSION) flow/write_views.tcl > $(or $(3),$(VIEWS))/views_$(1).log 2>&1 || (tail -20 $(or $(3),$(VIEWS))/views_$(1).log; exit 1)

endef

# Sign-off: the whole command, then the own scripts on the final layout, for
# release 1.2 and for release 2.5
SIGNOFF_OUT := build/signoff/rel12

# The grid check reads the final DEF with the reduced stack, whose clock
# non-default rule names no layer above M7
FINAL_LEFS := $(TECH_LEF) $(sort $(wildcard $(KIT_SOURCE)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(foreach name,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(KIT_SOURCE)/lef/$(name).lef)

# The two layouts are built side by side, then signed off side by side. Two
# sign-offs at once share the cores, which can make a gate-level run take
# about twice as long as alone: each configuration's patience allows for
# that. Each sign-off runs in full and make fails when either fails.
signoff:
	$(MAKE) --no-print-directory -j2 signoff-layouts
	$(MAKE) --no-print-directory -k -j2 g1200-rel25-signoff signoff-1066

signoff-layouts: views place-defs g1200-rel25-layout

signoff-1066: views place-defs
	status=0; \
	signoff run signoff/$(DESIGN)_rel12.toml --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k scan-sim reset-sim check-floorplan check-feed-points RESET_RTL_DIR=$(R12_SRC)/rtl || status=1; \
	$(MAKE) --no-print-directory -k clock-report check-slvt check-gds-layers check-views \
		CLOCK_REPORT_DB=$(RESULTS)/6_final.odb CLOCK_SPEF_slow=$(VIEWS)/$(DESIGN)_slow.spef \
		CLOCK_SPEF_fast=$(VIEWS)/$(DESIGN)_fast.spef || status=1; \
	scripts/check_grid_tracks.tcl --def $(RESULTS)/6_final.def $(foreach lef,$(FINAL_LEFS),--lef $(lef)) || status=1; \
	exit $$status

signoff-quick:
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks --out build/signoff/quick

# Skew and insertion delay at registers and macro clock pins, corner by
# corner, the tree's buffers and clock gates by unit, and the ingress
# registers' signed offsets; the aims CLOCK_AIM_*_slow and _fast, where a
# configuration sets them, fail the report when missed
CLOCK_REPORT_DB ?= $(RESULTS)/4_cts.odb
CLOCK_REPORT_DIR ?= $(BUILD)
clock-report:
	status=0; \
	$(foreach corner,slow fast,$(call clock_report,$(corner))) \
	exit $$status

define clock_report
CLOCK_DB=$(CLOCK_REPORT_DB) CLOCK_SDC=$(SDC_FUNC) CLOCK_CORNER=$(1) CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl \
	CLOCK_LIBS="$(CORNER_LIBS_$(1))" CLOCK_SPEF=$(CLOCK_SPEF_$(1)) CLOCK_TABLE=$(CLOCK_REPORT_DIR)/clock_registers_$(1).tsv \
	CLOCK_AIM_MEAN="$(CLOCK_AIM_MEAN_$(1))" CLOCK_AIM_SKEW="$(CLOCK_AIM_SKEW_$(1))" \
	CLOCK_AIM_PORT_OFFSET="$(CLOCK_AIM_PORT_OFFSET_$(1))" CLOCK_AIM_SRAM_ADVANCE="$(CLOCK_AIM_SRAM_ADVANCE_$(1))" \
	CLOCK_PENDING="$(CLOCK_PENDING)" $(LAYOUT_SESSION) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_report_$(1).log 2>&1 || status=1; \
	grep '^clock report:' $(CLOCK_REPORT_DIR)/clock_report_$(1).log || status=1;
endef

# Worst path of each path group at one corner, on a placed or routed
# database, with placement estimates unless GROUPS_SPEF names parasitics
GROUPS_DB ?= $(RESULTS)/3_place.odb
GROUPS_CORNER ?= slow
GROUPS_TREE ?= 0
GROUPS_SPEF ?=
GROUPS_OUT ?= $(BUILD)/path_groups_$(notdir $(basename $(GROUPS_DB)))_$(GROUPS_CORNER).txt
path-groups:
	GROUPS_DB=$(GROUPS_DB) GROUPS_SDC=$(SDC_FUNC) GROUPS_LIBS="$(CORNER_LIBS_$(GROUPS_CORNER))" \
	GROUPS_RC=$(PLATFORM_DIR)/setRC.tcl GROUPS_TREE=$(GROUPS_TREE) GROUPS_SPEF=$(GROUPS_SPEF) GROUPS_OUT=$(GROUPS_OUT) \
		$(LAYOUT_SESSION) scripts/path_groups.tcl > $(GROUPS_OUT:.txt=.log) 2>&1 \
		|| (tail -20 $(GROUPS_OUT:.txt=.log); exit 1)
	grep -E '^path group|^tns' $(GROUPS_OUT:.txt=.log)

# The same groups on the final layout as sign-off reads it: OpenROAD's
# extraction and OpenSTA (run r15)
GROUPS_FINAL := $(BUILD)/path_groups_final
path-groups-final:
	mkdir -p $(GROUPS_FINAL)
	SPEF_LEFS="$(TUNE_LEFS)" SPEF_DEF=$(RESULTS)/6_final.def SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	SPEF_OUT=$(GROUPS_FINAL)/final.spef $(EXTRACTION_SESSION) flow/extract_spef.tcl > $(GROUPS_FINAL)/extract.log 2>&1 \
		|| (tail -20 $(GROUPS_FINAL)/extract.log; exit 1)
	GROUPS_NETLIST=$(RESULTS)/6_final.v GROUPS_SDC=$(SDC_FUNC) GROUPS_LIBS="$(CORNER_LIBS_slow)" \
	GROUPS_TREE=1 GROUPS_SPEF=$(GROUPS_FINAL)/final.spef GROUPS_OUT=$(GROUPS_FINAL)/paths_slow.txt \
		$(TIMING_SESSION) scripts/path_groups.tcl > $(GROUPS_FINAL)/paths_slow.log 2>&1 \
		|| (tail -20 $(GROUPS_FINAL)/paths_slow.log; exit 1)
	grep -E '^path group|^tns' $(GROUPS_FINAL)/paths_slow.log

clean:
	rm -rf $(BUILD) $(KIT) build/eco1 build/r12 build/g1200 build/g1200_eco1 build/g1200_eco2

# Sources of releases 1.2 and 2.5, and their sign-off
include eco/port_faults.mk

# The grade's layout, then its SRAM clock gates and spare cells
include g1200/g1200.mk
include eco/g1200_eco1.mk
include eco/g1200_eco2.mk
