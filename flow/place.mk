PLACE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PLACE_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PLACE_DIR)/scripts/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PLACE_DIR)/scripts/place_repair_pre.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PLACE_DIR)/scripts/place_repair_post.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# spacing for pin access
# Unpadded, the dependency matrix packed its registers edge to edge at the
# full target density, and the detailed router left most of its M2 shorts and
# end-of-line misses there. A site on each side keeps a gap between
# neighbours' M1 pins. The padded cells fill 58% of the free core, so the
# target density is raised to leave the placer room to spread.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY = 0.64
