ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/scripts/grt_post.tcl

# detailed route
# The gated clock subtrees lose the tree builder's double spacing before the
# router starts (flow/scripts/route_pre.tcl); the core_clk trunk keeps it.
export PRE_DETAIL_ROUTE_TCL = $(ROUTE_DIR)/scripts/route_pre.tcl
# The router is run pass by pass, so that the passes after the first rip up
# only the nets at a violation (flow/scripts/route_steps.tcl).
export DETAILED_ROUTE_ARGS = -single_step_dr -verbose 1
export POST_DETAIL_ROUTE_TCL = $(ROUTE_DIR)/scripts/route_steps.tcl
