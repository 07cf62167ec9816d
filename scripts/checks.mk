# Own checks

CHECK_RESULTS ?= build/flow/results/asap7/gce_engine/base
FLOORPLAN_DEF ?= $(CHECK_RESULTS)/2_floorplan.def
PLACED_DEF ?= $(CHECK_RESULTS)/3_3_place_gp.def
FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
FINAL_GDS ?= $(CHECK_RESULTS)/6_final.gds
FLOW_CONFIG ?= flow/config.mk
SLVT_DESIGN ?= $(FINAL_DEF)
GRID_DEF ?= $(FINAL_DEF)
FEED_POINTS ?= signoff/gce_engine.sources.toml
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
PRE_SCAN ?=
DIE_UM ?=

.PHONY: check-floorplan check-slvt check-gds-layers check-grid-tracks feed-points check-feed-points own-checks placed-def-path

# Placement and flow settings against the floorplan and scan targets
check-floorplan:
	scripts/check_floorplan.tcl --def $(PLACED_DEF) --config $(FLOW_CONFIG) $(if $(PRE_SCAN),--pre-scan)

check-slvt:
	$(CHECK_PYTHON) scripts/check_slvt.py $(SLVT_DESIGN)

check-gds-layers:
	$(CHECK_PYTHON) scripts/check_gds_layers.py $(FINAL_GDS)

check-grid-tracks:
	scripts/check_grid_tracks.tcl --def $(GRID_DEF)

# Supply feed points from the floorplan's die, or from DIE_UM="WIDTH HEIGHT" before there is one
DIE_SOURCE = $(firstword $(wildcard $(FLOORPLAN_DEF) $(PLACED_DEF)))

feed-points:
	$(CHECK_PYTHON) scripts/feed_points.py --out $(FEED_POINTS) \
	    $(if $(DIE_SOURCE),--def $(DIE_SOURCE),$(if $(DIE_UM),--die $(DIE_UM),$(error feed-points: there is no floorplan DEF and DIE_UM is not set)))

check-feed-points:
	$(CHECK_PYTHON) scripts/feed_points.py --out $(FEED_POINTS) --check --def $(PLACED_DEF)

own-checks: check-floorplan check-slvt check-gds-layers check-grid-tracks check-feed-points

placed-def-path:
	@echo $(PLACED_DEF)
