export PLATFORM = ihp-sg13g2
export DESIGN_NICKNAME = $(DESIGN_NAME)

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# rtl and constraints
export VERILOG_FILES = $(addprefix $(LAF_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LAF_ROOT)/designs/$(DESIGN_NAME).json))
export SDC_FILE = $(LAF_ROOT)/constraints/$(DESIGN_NAME).sdc

# corners and views
export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SRAM).lef
SLOW_CELL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export SLOW_LIB_FILES = $(SLOW_CELL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_CELL_LIBS)
export CORNERS = slow fast
export ADDITIONAL_GDS += $(SRAM_DIR)/gds/$(SRAM).gds

# technology set-up
include $(LAF_ROOT)/flow/tech/tech.mk
# The RC table's path counts from the makefile read last, so it is fixed
# here while that is still tech.mk.
export LAYER_PARASITICS_FILE := $(LAYER_PARASITICS_FILE)
export PLATFORM_TCL = $(LAF_ROOT)/flow/lib/setup.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA = 1
export SYNTH_SCRIPT = $(LAF_ROOT)/flow/lib/synth.tcl
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PLACE_SITE = CoreSite
export MAKE_TRACKS = $(LAF_ROOT)/flow/lib/tracks.tcl

# placement
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(LAF_ROOT)/flow/lib/place_repair.tcl
