export DESIGN_NAME = sesheke_laf
include $(LAF_ROOT)/flow/common.mk

LEVEL_DIR = $(LAF_ROOT)/flow/sesheke_laf
PARTITION_VIEWS = $(LAF_ROOT)/build/link_partition/views/link_partition

# the hardened partition, a black box in synthesis
export SYNTH_BLACKBOXES = link_partition
export ADDITIONAL_LEFS += $(PARTITION_VIEWS).lef
export SLOW_LIB_FILES += $(PARTITION_VIEWS)_slow.lib
export FAST_LIB_FILES += $(PARTITION_VIEWS)_fast.lib
export TYP_LIB_FILES += $(PARTITION_VIEWS)_typ.lib

# floorplan, outline from flow/lib/outline.py
-include $(LAF_ROOT)/build/sesheke_laf/outline.mk
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
# how the strip's rows lie, band or spread (rows.tcl)
export STRIP_ROWS = spread
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.64
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_spread.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
# Repeaters every millimetre at most, since the strip's register nets run
# up to 4 mm (flow/lib/setup.tcl). Those that land over a partition are
# legalized out of its shadow.
export MAX_WIRE_LENGTH = 1000
export DETAIL_PLACEMENT_ARGS = -max_displacement {700 1500}
