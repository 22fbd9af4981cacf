# agc_chain clock tree, routing and finishing settings

# Clock tree
# Liberty limits every net to a fanout of 8, clock nets included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The stock tree gives its root nets double spacing. In chain-route-1 two such
# nets kept two or three shorts through 41 detailed-route iterations, so the
# tree is built without the rule. CTS_ARGS replaces the settings above, which
# are repeated here as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
    -sink_clustering_size 8 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# The flow erases SDC_FILE before the clock tree stage, so the hook gets the
# constraints under a name of its own.
export POST_CTS_TCL = $(CHAIN_FLOW)/post_cts.tcl
export CHAIN_SDC = $(PROJECT_ROOT)/constraints/agc_chain.sdc

# Stage reports
# scan_en gates clocks ahead of the port budgets' reference pin, and the stock
# metrics report never ends on such a path. The hooks print their own slack.
export SKIP_REPORT_METRICS = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(CHAIN_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHAIN_FLOW)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Fill
# Plain fill only. The kit's decap cells break M1.b beside routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(COMMON_FLOW)/connect_supplies.tcl
