# CLOCK TREE
# Port budgets count from the built tree, so timing is repaired in flow/cts.tcl once the SDC is
# read again.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_wires.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
