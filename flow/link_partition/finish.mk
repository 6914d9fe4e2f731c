# Settings of the clock tree, routing and finishing stages. They are kept
# out of config.mk, which keys synthesis, so that a change here reruns only
# the stages from the clock tree on.
include $(LAF_ROOT)/flow/link_partition/config.mk

# A hold margin of 0.03 ns after the tree left -19 ps at the fast corner at
# sign-off (run 10).
export HOLD_MARGIN_CTS = 0.10
export CLOCK_PIN_BUFFER = sg13g2_buf_16

# clock tree from the reach (the plan's Clocking section)
# The builder's flags replace CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so the
# leaf clusters of 8 are repeated here. Clock gates are clustered within
# 150 um, since the builder's own clusters gave leaves 1.4 mm wide.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-buf_list "sg13g2_buf_8 sg13g2_buf_16" -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 \
	-sink_clustering_buffer sg13g2_buf_8 -distance_between_buffers 600 \
	-macro_clustering_size 8 -macro_clustering_max_diameter 150
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# repair on the global routes
# The placement estimate runs a net in a straight line through the SRAMs,
# where the global route goes round their west end. In run 10 nets from
# registers south of u_store1 to its pins in the channel reached 274 fF and
# 2.4 ns of slew after extraction, none of them seen before routing, so the
# stock repair on the global routes is on.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(LAF_ROOT)/flow/link_partition/global_route_post.tcl
# Clock pins read about 1.3 times their global-route slew after extraction,
# so nets over 0.16 ns there are named in the log (clock_slew_report.tcl).
export CLOCK_SLEW_TARGET = 0.16
# The SRAM data inputs' slews read up to 20% higher after extraction than
# on their global routes, three of them over the macro's 0.595 ns (run 16),
# so the repair keeps 30% in hand. The margin applies to every pin, and
# binds mostly at the macros' inputs, whose limit is the lowest.
export SLEW_MARGIN = 30
export CAP_MARGIN = 15
# Sign-off's slow corner read 0.35 ns less setup slack than the flow's final
# report of run 10 and 0.11 ns less than its global route: its slow
# extraction is the nominal one with capacitance times 1.12. In run 12 the
# worst path (crossing_count to g_link[22].u_delay/frame_out) lost 0.44 ns
# from the global route to extraction, about a third of it from the layer
# table, which is now fitted to extraction, and the rest from detours and
# weak gates on long nets that repair left alone at a margin of 0.15 ns.
export SETUP_SLACK_MARGIN = 0.30
# Scan stitches into the error counters behind clock_split_14 held +0.11 ns
# on the global routes and -0.022 ns on sign-off's extraction at the fast
# corner (run 54), since that branch's clock comes later once extracted. A
# margin of 0.15 covers that loss and buffers about 340 endpoints, most of
# them scan stitches, against 8 at 0.08.
export HOLD_SLACK_MARGIN = 0.15

# detailed route, with different nets' vias held clear of the
# extractor's via merge (flow/lib/cut_spacing.tcl)
export PRE_DETAIL_ROUTE_TCL = $(LAF_ROOT)/flow/lib/cut_spacing.tcl
