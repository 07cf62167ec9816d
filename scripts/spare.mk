# Spare cell report

SPARE_DEF ?=
SPARE_NETLIST ?= $(SPARE_DEF:.def=.v)
SPARE_LEFS ?= $(FINAL_LEFS)
SPARE_USED ?= eco/spare_used.txt
SPARE_MODULES ?= 48
SPARE_DISTANCE ?= 25
SPARE_OUT ?= $(dir $(SPARE_DEF))spare_report.txt

.PHONY: spare-report

# Modules by unit, distance from the logic, loads and clock stubs on a final layout
spare-report:
	$(if $(SPARE_DEF),,$(error spare-report: SPARE_DEF names no final DEF))
	$(CHECK_PYTHON) scripts/spare_report.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) \
		$(foreach lef,$(SPARE_LEFS),--lef $(lef)) --used $(SPARE_USED) --modules $(SPARE_MODULES) \
		--distance $(SPARE_DISTANCE) --out $(SPARE_OUT)
