# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean clock arrival at the registers, which exists only once
# the tree is built, so it is read again before the flow repairs timing.
set ::clock_tree_built 1
read_sdc $::env(PSCH_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
if {[catch {detailed_placement} message]} {
  save_progress 4_1_error
  error "detailed placement after timing repair failed: $message"
}
check_placement -verbose
