FINISH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PRE_FINAL_REPORT_TCL = $(FINISH_DIR)/scripts/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FINISH_DIR)/scripts/final_post.tcl
