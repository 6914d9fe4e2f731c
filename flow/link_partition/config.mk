export DESIGN_NAME = link_partition
include $(LAF_ROOT)/flow/common.mk

LEVEL_DIR = $(LAF_ROOT)/flow/link_partition

# floorplan, outline from flow/lib/outline.py
-include $(LAF_ROOT)/build/link_partition/outline.mk
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
