# CLOCK TREE
# Port budgets count from the built tree, so timing is repaired in flow/cts.tcl once the SDC is
# read again.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_wires.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
# Setup margin in ps over the placement estimates, and the bound on the repair's setup iterations.
export PSCH_CTS_SETUP_MARGIN     = 40
export PSCH_CTS_SETUP_ITERATIONS = 600

# SLEW
# Routed run t6 left 26 pins up to 346 ps against the 320 ps limit, all repaired to the limit on
# estimated wires: every repair_design step now keeps 20% under it.
export SLEW_MARGIN = 20

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
