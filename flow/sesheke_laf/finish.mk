# Settings of the clock tree, routing and finishing stages. They are kept
# out of config.mk, which keys synthesis, so that a change here reruns only
# the stages from the clock tree on.
include $(LAF_ROOT)/flow/sesheke_laf/config.mk

# clock tree, held to the library's fanout of 8
export PRE_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# ORFS unsets SDC_FILE before the tree stage, which reads the constraints again
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_MARGIN_CTS = 0.10

# global route, with the antenna cells at the partitions' edges
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
# The global router takes a gcell's tracks as blocked where part of a
# block's obstruction lies in it, so the gcells across the partitions' north
# edge have no vertical track at the pins there, and 53 of them overflowed
# by one (run 13). The global route may end congested there (global_route.tcl)
# and the detailed route must end clean.
# No repair on the global routes. With the partitions' pins opened in their
# LEF, the stock repair put long-wire buffers where no row is in reach and
# legalization stopped (DPL-0036, run 13).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LAF_ROOT)/flow/lib/grt_unhold.tcl
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.08

# ECO on the extracted routed design, in the router's session
# It is off. In run 12 it took the partition's slow setup slack from -0.114
# to -0.333 ns after extraction, though its own estimate read +0.059, and
# the cause is not yet found. Set POST_DETAIL_ROUTE_TCL to flow/lib/eco.tcl
# to run it.
export ECO_DIR = $(WORK_HOME)/eco
export SPEF_SCALES = slow 1.12 fast 0.88
export PYTHON_BIN = python3
export ECO_ELECTRICAL_MARGIN = 5
export SETUP_MARGIN_ECO = 0.03
export HOLD_MARGIN_ECO = 0.03

# No antenna repair by the flow. Its repair needs an incremental global route
# without overflow and stopped on the partitions' north edge (GRT-0232, run
# 13), so the top keeps only the antenna cells at the partitions' pins.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# detailed route and finishing, with the routed partition's layout merged in
export ADDITIONAL_GDS += $(LAF_ROOT)/build/link_partition/final.gds
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
