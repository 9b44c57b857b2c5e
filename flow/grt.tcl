# TIMING REPAIR AT GLOBAL ROUTE, BOUNDED
# The stock repair at global route (run t5) took each setup violation in turn for about 20 s an
# iteration: after 415 iterations and 2.5 h the worst slack had gone from -54.5 to -19.2 ps, and
# had not moved since iteration 180. The flow therefore skips the stock repair
# (SKIP_INCREMENTAL_REPAIR = 1) and this hook runs the same steps with a bound on the setup
# iterations. Detailed routing gains setup over global route, and what is left after it goes to the
# ECO stage on the routed database.
# Sourced by the flow inside a procedure; shared names carry '::'.

set ::psch_grt_setup_iterations $::env(PSCH_GRT_SETUP_ITERATIONS)
set ::psch_grt_reports $::env(REPORTS_DIR)

proc psch_grt_legalise {tag} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::psch_grt_reports/congestion_post_$tag.rpt
  estimate_parasitics -global_routing
}

proc psch_grt_slack {tag} {
  puts "psch grt $tag:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

estimate_parasitics -global_routing
psch_grt_slack start

# Slew and capacitance first, as in the stock step.
repair_design_helper
psch_grt_legalise repair_design
psch_grt_slack repair_design

# Setup: worst endpoints first, a fixed number of iterations.
log_cmd repair_timing -setup -setup_margin $::env(PSCH_GRT_SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::psch_grt_setup_iterations -verbose
psch_grt_legalise repair_setup
psch_grt_slack repair_setup

# Hold, with the flow's margin; setup violations may not grow. The kit's hold-buffer cells serve first
# (flow/hold_cells.tcl).
source [file join [file dirname [info script]] hold_cells.tcl]
psch_repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
psch_grt_legalise repair_hold
psch_grt_slack repair_hold
