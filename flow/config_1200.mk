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

# Clock tree
# Hold repair keeps 3 ps in hand rather than 10: the ingress inputs leave a
# window of a few ps between setup at SS and hold at FF (run r14), and the
# timing ECO aims 3 ps over the check on extracted parasitics.
export HOLD_SLACK_MARGIN = 3
# Delay cells in every threshold, for finer steps and, in SLVT, less setup
# lost at SS for each ps of hold gained at FF
export HOLD_DELAY_CELLS = $(foreach size,1 2 3 4,$(foreach flavor,R L SL,HB$(size)xp67_ASAP7_75t_$(flavor)))
