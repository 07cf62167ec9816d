# Hand-off view checks

VIEWS ?= build/views
VIEW_CORNERS ?= slow fast
MODEL_TOLERANCE_PS ?= 2.0
VIEW_CHECK_CORES ?= 2
TIMER = sta -no_splash -exit -threads $(VIEW_CHECK_CORES)
KIT_TECH_LEF = $(KIT_SOURCE)/lef/asap7_tech_1x_201209.lef
MODEL_CHECKS := $(foreach corner,$(VIEW_CORNERS),check-timing-model-$(corner))

.PHONY: check-views check-lef check-timing-model $(MODEL_CHECKS) check-netlist check-view-gds view-fault

check-views:
	status=0; \
	for check in check-lef check-timing-model check-netlist check-view-gds; do \
		echo "check-views: $$check on $(VIEWS)"; \
		$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $$check VIEWS=$(VIEWS) || status=1; \
	done; \
	exit $$status

# Abstract: die, pins, layers and feed points
check-lef:
	$(CHECK_PYTHON) scripts/check_view_lef.py $(VIEWS)/$(DESIGN).lef --interface doc/interface.rst \
		--config flow/config.mk --kit-lef $(KIT_TECH_LEF) --tech-lef $(TECH_LEF)

# Timing models against the routed design, one corner per session
check-timing-model: $(MODEL_CHECKS)

$(MODEL_CHECKS): NUM_CORES = $(VIEW_CHECK_CORES)
$(MODEL_CHECKS): check-timing-model-%:
	VIEW_SIDE=layout VIEW_CORNER=$* VIEW_LIBS="$(CORNER_LIBS_$*)" VIEW_DB=$(RESULTS)/6_final.odb \
	VIEW_SDC=$(VIEWS)/$(DESIGN)_views.sdc VIEW_SPEF=$(VIEWS)/$(DESIGN)_$*.spef \
	VIEW_PATHS=$(VIEWS)/model_check_$*_layout.txt \
		$(LAYOUT_SESSION) scripts/check_view_timing.tcl > $(VIEWS)/model_check_$*_layout.log 2>&1 \
		|| (tail -20 $(VIEWS)/model_check_$*_layout.log; exit 1)
	grep '^model check' $(VIEWS)/model_check_$*_layout.log
	VIEW_SIDE=model VIEW_CORNER=$* VIEW_DESIGN=$(DESIGN) VIEW_MODEL=$(VIEWS)/$(DESIGN)_$*.lib \
	VIEW_MACRO_LIBS="$(MACRO_LIBS)" VIEW_SDC=$(VIEWS)/$(DESIGN)_views.sdc \
	VIEW_PATHS=$(VIEWS)/model_check_$*_layout.txt VIEW_WRAPPER=$(VIEWS)/model_check_$*_chip.v \
	VIEW_TABLE=$(VIEWS)/model_check_$*.txt VIEW_TOLERANCE=$(MODEL_TOLERANCE_PS) \
		$(TIMER) scripts/check_view_timing.tcl > $(VIEWS)/model_check_$*_model.log 2>&1; \
	status=$$?; grep -v '^Warning' $(VIEWS)/model_check_$*_model.log; exit $$status

# Netlist: links with the cell and macro libraries, ports of the interface
check-netlist:
	VIEW_DESIGN=$(DESIGN) VIEW_NETLIST=$(VIEWS)/$(DESIGN).v VIEW_INTERFACE=doc/interface.rst \
	VIEW_LIBS="$(CORNER_LIBS_slow)" \
		$(TIMER) scripts/check_view_netlist.tcl > $(VIEWS)/netlist_check.log 2>&1; \
	status=$$?; grep -v '^Warning' $(VIEWS)/netlist_check.log; exit $$status

# Layout: no shape on a removed layer
check-view-gds:
	$(CHECK_PYTHON) scripts/check_gds_layers.py $(VIEWS)/$(DESIGN).gds

# Damaged copy of the views, for showing that a check fails
VIEWS_BAD ?= build/views_bad
FAULT ?=

view-fault:
	$(CHECK_PYTHON) tests/faults/damage_view.py $(FAULT) --views $(VIEWS) --out $(VIEWS_BAD)
