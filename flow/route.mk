ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/scripts/grt_post.tcl

# detailed route
# The first pass over the dependency matrix takes about an hour and leaves
# tens of thousands of violations, which later passes reduce slowly. Until the
# matrix routes, the router stops after its first pass (iteration 0), so that
# fill, GDS and signoff run on its result.
export DETAILED_ROUTE_END_ITERATION = 0
