# Engine layout settings, 1,200 MHz grade (release 2.0)
#
# Release 1.1's settings, outline, pins and feed points, with the grade's
# functional constraints. Every change below names the path that it serves.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/gce_engine_1200_func.sdc

# Port registers
# The ingress inputs have 193.3 ps inside the block, less about 45 ps that the
# 5% derates take from the tree's latency between the reference register and
# the port register, so each ingress register and the s_axis_tready register
# sit at their pins with a port buffer beside them.
export PORT_REGISTER_INSET = 1.5
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers_place.tcl
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L

# Clock tree (release 2.1)
# The specification's designed tree (flow/clock_trunk.tcl): the clock port's
# buffer at the port, the mux at the middle of the core, one trunk buffer
# beside it, eight taps routed on M6 and M7, the clock gates at their
# registers' centroids on the taps, the free registers behind middle buffers
# in groups of up to 128, and cluster buffers of up to 24 registers, at most
# eight under a clock gate, the clock gates sized by the clusters that they
# drive. The port registers hang on a port tap beside the mux, a BUFx2 whose
# delay falls from SS to FF more than the taps' do, through their clock gate
# or a middle delay cell, a branch buffer for each of their two groups along
# the edge and clusters of up to 16 (run r18).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare_1200.tcl
# The trunk layers are set at the tree and at global routing only: the
# platform's MIN_CLK_ROUTING_LAYER also steers the floorplan's routing model,
# and so the placement, which stays release 2.0's
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_MUX_CELL = AO22x2_ASAP7_75t_SL
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
export CLOCK_TAP_CELL = BUFx24_ASAP7_75t_L
export CLOCK_TAPS = 8
export CLOCK_MIDDLE_CELL = BUFx8_ASAP7_75t_L
export CLOCK_FREE_GROUP = 128
export CLOCK_CLUSTER_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE = 24
export CLOCK_CLUSTERS_MOST = 8
export CLOCK_GATE_CELLS = 1 ICGx2_ASAP7_75t_L 3 ICGx4_ASAP7_75t_L 1000 ICGx8DC_ASAP7_75t_L
export CLOCK_PORT_TAP_CELL = BUFx2_ASAP7_75t_L
export CLOCK_PORT_MIDDLE_CELL = HB4xp67_ASAP7_75t_SL
export CLOCK_PORT_BRANCHES = 2
export CLOCK_PORT_BRANCH_CELL = BUFx6f_ASAP7_75t_L
export CLOCK_PORT_CLUSTER_SIZE = 16
export CLOCK_PORT_CLUSTERS_MOST = 16
# The SRAMs hang on a tap, middle or cluster net, never on the mux's own net
export SRAM_CLOCK_SKIP_ROOT = 1
export SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
# Hold repair keeps 10 ps in hand after the tree, as release 1.0's flow does
export HOLD_SLACK_MARGIN = 10
# Delay cells in every threshold, for finer steps and, in SLVT, less setup
# lost at SS for each ps of hold gained at FF
export HOLD_DELAY_CELLS = $(foreach size,1 2 3 4,$(foreach flavor,R L SL,HB$(size)xp67_ASAP7_75t_$(flavor)))
