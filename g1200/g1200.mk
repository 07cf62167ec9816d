# The 1,200 MHz grade: its sources laid out afresh at the grade's period

G1200 := build/g1200
G1200_DESIGN := $(G1200)/design.json
G1200_RESULTS := $(G1200)/flow/results/asap7/$(DESIGN)/base
G1200_VIEWS := $(G1200)/views
G1200_STEPS := synth floorplan place check-place place-defs equiv-synth equiv-place cts route eco gds views clock-report

.PHONY: g1200-src g1200-layout g1200-checks g1200-flow-ci g1200-equivalence-ci $(addprefix g1200-,$(G1200_STEPS))

# Design file of the grade: its sources' own, at the grade's period, with the
# grade's flow settings and functional constraints
g1200-src: $(G1200_DESIGN)

$(G1200_DESIGN): $(G1200_BASE_SRC)/.applied g1200/g1200.mk
	mkdir -p $(dir $@)
	sed -e 's/"period_ns": 0.9375/"period_ns": 0.8333/' -e 's/"target_ns": 0.9375/"target_ns": 0.8333/' \
		-e 's|"flow/config.mk"|"flow/config_1200.mk"|' -e 's|"constraints/gce_engine_func.sdc"|"constraints/gce_engine_1200_func.sdc"|' \
		$(G1200_BASE)/base_design.json > $@
	grep -c '"period_ns": 0.8333' $@
	grep -c '"constraints/gce_engine_1200_func.sdc"' $@

# Flow steps of the grade, by the rules of release 1.0 in the grade's folders
$(addprefix g1200-,$(G1200_STEPS)): g1200-%: $(G1200_BASE_SRC)/.applied
	$(MAKE) --no-print-directory GRADE=1200 $*

# Through global placement and its checks, and the equivalence jobs, as CI runs them
g1200-flow-ci:
	$(MAKE) --no-print-directory g1200-src
	$(MAKE) --no-print-directory GRADE=1200 flow-ci

g1200-equivalence-ci:
	$(MAKE) --no-print-directory GRADE=1200 equivalence-ci

# Layout and views of the grade
g1200-layout: g1200-src stack
	$(MAKE) --no-print-directory GRADE=1200 views place-defs

# The clock tree's aims (specification, release 2.1): mean insertion delay,
# skew no more than release 2.0's, the port registers at or ahead of the mean
# at FF, and the SRAMs' advance on their driving registers at SS. An aim
# missed with a row in tb/pending is printed as open and does not fail.
G1200_CLOCK_AIMS := CLOCK_AIM_MEAN_slow=260 CLOCK_AIM_MEAN_fast=165 CLOCK_AIM_SKEW_slow=46.0 CLOCK_AIM_SKEW_fast=32.6 \
	CLOCK_AIM_PORT_OFFSET_fast="-10 0" CLOCK_AIM_SRAM_ADVANCE_slow="30 55" CLOCK_PENDING=tb/pending

g1200-checks:
	status=0; \
	$(MAKE) --no-print-directory -k GRADE=1200 scan-sim reset-sim check-floorplan check-feed-points \
		RESET_RTL_DIR=$(G1200_BASE_SRC)/rtl || status=1; \
	$(MAKE) --no-print-directory -k GRADE=1200 clock-report check-slvt check-gds-layers check-views \
		CLOCK_REPORT_DB=$(G1200_RESULTS)/6_final.odb CLOCK_SPEF_slow=$(G1200_VIEWS)/$(DESIGN)_slow.spef \
		CLOCK_SPEF_fast=$(G1200_VIEWS)/$(DESIGN)_fast.spef $(G1200_CLOCK_AIMS) || status=1; \
	scripts/check_grid_tracks.tcl --def $(G1200_RESULTS)/6_final.def $(foreach lef,$(FINAL_LEFS),--lef $(lef)) || status=1; \
	exit $$status

