# Engine layout settings, 1,200 MHz grade (release 2.0)
#
# Release 1.1's settings, outline, pins and feed points, with the grade's
# functional constraints. Every change below names the path that it serves.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/gce_engine_1200_func.sdc
