# Engine layout settings

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = gce_engine
export DESIGN_NICKNAME = gce_engine
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/gce_engine_func.sdc

# Netlist from synthesis, which runs outside the stock flow
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/gce_engine.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Libraries: LVT gives flops, clock buffers and taps; RVT serves the cells
# that the RTL instantiates; SLVT is held to its share by synthesis.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_NAMES = fakeram_256x128 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Macros: 4 x 16.72 x 84.0 + 4 x 16.72 x 21.6 + 3 x 33.25 x 46.8 = 11,731 um2.
# Standard cells after synthesis: 6,690 um2, then 13,053 flops swapped for their
# scan twins (+0.073 um2 each) and 153 um2 of taps and end caps: 7,795 um2.
# Core at 52% utilization: (11,731 + 7,795) / 0.52 = 37,550 um2, at 1.4:1 about
# 229.3 x 163.8 um. On the grids: 228.744 x 163.35 um (2,118 x 0.108 wide, 605
# rows of 0.27 high), 37,365 um2 and 52.3% at the start of placement.
# The core sits 2.052 x 2.16 um inside the die, on the site and track grids.
export DIE_AREA = 0 0 232.848 167.67
export CORE_AREA = 2.052 2.16 230.796 165.51
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_report.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree
# The tree is built from the clock mux output with LVT buffers alone, and
# timing is repaired in the hook once the SDC has been read with the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export ENGINE_SDC = $(SDC_FILE)
export CTS_MAX_SKEW = 25
# SRAM clocks: aim 40 ps (slow corner) ahead of the registers that drive
# them, through an own buffer fed from a tree net within 120 um
export SRAM_CLOCK_ADVANCE = 40
export SRAM_CLOCK_REACH = 120
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# Hold repair before routing aims 10 ps over the check, which already holds
# the specification's 8 ps of uncertainty, because the ECO aims 8 ps over it on
# extracted parasitics and the global route's estimate read up to 1.6 ps high
# (route6). With 0 here the ECO added 248 hold cells instead of 86 (run hold5).
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export PORT_BUFFER_SKIP = clk scan_clk
export SCAN_ENABLE_SLEW_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.25
export ROUTE_UPPER_LAYER_ADJUSTMENT = 0.15
