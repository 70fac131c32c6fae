# Clock tree and routing settings

# Clock tree
# The tree is built of the strong clock buffers of the technology set-up, so that its wires can run long on M5.
# The skew bound of 25 ps keeps the port registers well inside the 58.8 ps (5% of the period) that sign-off
# allows around their mean arrival.
CLOCK_TREE_BUFFERS = $(filter BUFx12% BUFx16%,$(TECH_CLOCK_BUFFERS))
export CTS_ARGS = -buf_list {$(CLOCK_TREE_BUFFERS)} -root_buf $(lastword $(CLOCK_TREE_BUFFERS)) \
	-sink_clustering_enable -repair_clock_nets -max_skew 25
export OCE_CLOCK_LEAF_BUFFER = $(firstword $(CLOCK_TREE_BUFFERS))
export PRE_CTS_TCL = $(OCE_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(OCE_ROOT)/flow/cts_post.tcl

# Timing repair
# The tree stage repairs in its own hook, after the constraints are read again with propagated clocks. The stock
# flow unsets SDC_FILE by then, so the path travels under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export OCE_SDC_FILE := $(SDC_FILE)
export OCE_SETUP_MARGIN_CTS = $(TECH_SETUP_MARGIN_CTS)
export OCE_SETUP_MARGIN_GRT = $(TECH_SETUP_MARGIN_GRT)
export HOLD_SLACK_MARGIN = 15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(OCE_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(OCE_ROOT)/flow/global_route_post.tcl

# Detailed route
export OR_SEED = 1

# Final report
export POST_FINAL_REPORT_TCL = $(OCE_ROOT)/flow/final_report.tcl
