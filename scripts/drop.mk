# Static drop of grid candidates

FLOW_HOME ?= /opt/orfs/flow
DROP_PYTHON ?= $(or $(PYTHON_EXE),python3)

# A routed or placed database with its grid: an .odb that OpenROAD wrote, or a DEF
DROP_DB ?= build/signoff/full/layout/final.odb
DROP_LEFS ?= $(FINAL_LEFS)
DROP_POWER ?= build/signoff/full/power/instances.tsv
DROP_SOURCES ?= signoff/gce_engine.sources.toml
DROP_EDITS ?=
DROP_OUT ?= build/drop
DROP_THREADS ?= 2

# Maps of a drop run's voltage files, from sign-off's own run by default
DROP_MAP_IR ?= build/signoff/full/ir
DROP_MAP_DEF ?= build/signoff/full/layout/final.def
DROP_MAP_TITLE ?= sign-off ir of $(DROP_MAP_DEF)
DROP_MAP_OUT ?= $(DROP_OUT)
DROP_MAP_PREFIX ?= drop_
DROP_MACRO_LEFS ?= $(foreach name,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)

.PHONY: drop-try drop-maps

drop-try:
	mkdir -p $(DROP_OUT)
	DROP_THREADS=$(DROP_THREADS) scripts/drop_try.tcl \
		$(if $(filter %.def,$(DROP_DB)),--def $(DROP_DB) $(foreach lef,$(DROP_LEFS),--lef $(lef)),--odb $(DROP_DB)) \
		--power $(DROP_POWER) --sources $(DROP_SOURCES) $(foreach edit,$(DROP_EDITS),--edit $(edit)) --out $(DROP_OUT) \
		2>&1 | tee $(DROP_OUT)/drop_try.log; exit $${PIPESTATUS[0]}

drop-maps:
	mkdir -p $(DROP_MAP_OUT)
	for net in VDD VSS; do \
		$(DROP_PYTHON) scripts/drop_map.py $(DROP_MAP_IR)/$$net.voltage.csv --net $$net --def $(DROP_MAP_DEF) \
			$(foreach lef,$(DROP_MACRO_LEFS),--lef $(lef)) --title "$(DROP_MAP_TITLE)" \
			--out $(DROP_MAP_OUT)/$(DROP_MAP_PREFIX)$$net.png || exit 1; \
	done
