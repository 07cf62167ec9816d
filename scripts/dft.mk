# Scan and reset simulations

DFT_DIR ?= build/dft
FLOW_HOME ?= /opt/orfs/flow
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-sim reset-sim

# Scan shift through every chain of a stitched netlist. The netlist is written
# from the final layout unless SCAN_NETLIST names another one.
SCAN_DB ?= build/flow/results/asap7/gce_engine/base/6_final.odb
SCAN_NETLIST ?= $(DFT_DIR)/$(basename $(notdir $(SCAN_DB))).v

$(DFT_DIR)/$(basename $(notdir $(SCAN_DB))).v: $(SCAN_DB) flow/write_netlist.tcl
	mkdir -p $(DFT_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ DROP_PORTS= \
		$(LAYOUT_SESSION) flow/write_netlist.tcl > $(DFT_DIR)/write_netlist.log 2>&1 \
		|| (tail -20 $(DFT_DIR)/write_netlist.log; exit 1)

scan-sim: $(SCAN_NETLIST)
	mkdir -p $(DFT_DIR)
	scripts/scan_shift_sim.tcl $(SCAN_NETLIST) --work $(DFT_DIR)/scan_sim --cells $(CELL_MODELS) \
		2>&1 | tee $(DFT_DIR)/scan_sim.log; exit $${PIPESTATUS[0]}

# Four-state reset of the RTL from an unknown state. RESET_RTL_DIR can point
# at a changed copy of rtl/.
RESET_RTL_DIR ?= rtl
RESET_SOURCES = $(RESET_RTL_DIR)/gce_pkg.sv \
	$(filter-out %/gce_pkg.sv,$(sort $(wildcard $(RESET_RTL_DIR)/*_pkg.sv))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard $(RESET_RTL_DIR)/*.sv))) \
	$(sort $(wildcard macros/*.v)) \
	tests/cases/reset_xprop_tb.sv
RESET_CELLS = $(addprefix $(CELL_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)

reset-sim:
	$(if $(four_state_sim),,$(error reset-sim: the simulator command four_state_sim is not defined))
	mkdir -p $(DFT_DIR)
	$(call four_state_sim,reset_xprop_tb,$(RESET_SOURCES),$(RESET_CELLS)) \
		2>&1 | tee $(DFT_DIR)/reset_sim.log; exit $${PIPESTATUS[0]}
