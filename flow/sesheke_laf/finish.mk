# Settings of the clock tree, routing and finishing stages. They are kept
# out of config.mk, which keys synthesis, so that a change here reruns only
# the stages from the clock tree on.
include $(LAF_ROOT)/flow/sesheke_laf/config.mk

# clock tree from the reach (the plan's Clocking section)
# The builder's flags replace CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so the
# leaf clusters of 8 are repeated here. Clustering the clock gates and the
# partitions' pins within 400 um left a gated map slice 0.39 ns early on
# the estimate (run 41), so the builder clusters them itself.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-buf_list "sg13g2_buf_8 sg13g2_buf_16" -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 \
	-sink_clustering_buffer sg13g2_buf_8 -distance_between_buffers 600
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
# ORFS unsets SDC_FILE before the tree stage, which reads the constraints again
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_MARGIN_CTS = 0.10

# global route, with the antenna cells at the partitions' edges
# The partitions' north edge lies on the gcell grid (macros.tcl), and the
# global route of run 16 ended with no overflow, so every call of the stage
# must end without overflow, as in the partition.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# The stock repair on the global routes, whose long-wire buffers the
# legalizer may move far (global_route.tcl). Without it the top missed
# setup by 2.4 ns on long nets that no stage had repaired (run 14).
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_post.tcl
# A long net's slew read 21% higher after extraction than on its global
# route (place8169/A, run 16), so the repair keeps 30% in hand.
export SLEW_MARGIN = 30
export CAP_MARGIN = 15
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.08

# detailed route, with different nets' vias held clear of the
# extractor's via merge (flow/lib/cut_spacing.tcl)
export PRE_DETAIL_ROUTE_TCL = $(LAF_ROOT)/flow/lib/cut_spacing.tcl

# antenna repair on the global routes and again after detailed routing
# Repair on the global routes alone left 34 nets over the rule after
# routing (run 16). With the repair after routing too, a trial of the same
# layout read none at sign-off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0

# detailed route and finishing, with the routed partition's layout merged in
export ADDITIONAL_GDS += $(LAF_ROOT)/build/link_partition/final.gds
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
