# TIMING ECO ON THE ROUTED DATABASE
# Mends the last setup and hold misses of the routed block with the parasitics that sign-off
# extracted from it, one slow and one fast corner, and routes only the nets that the repair touched.
# Input: 5_2_route.odb and 5_1_grt.sdc of the routed run, copied into this variant's results.
# Output: this variant's 5_2_route.odb, from which the flow's fill, final and GDS steps run as usual.
# Run by 'make eco' through the flow's 'run' target, so the flow's variables are set.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(PSCH_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set spef_dir $::env(PSCH_ECO_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    error "eco: $spef_dir/$file not found; run sign-off's parasitics check first"
  }
  log_cmd read_spef -corner $corner $spef_dir/$file
}

proc psch_eco_slack {tag} {
  puts "psch eco $tag:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

psch_eco_slack start

set block [ord::get_db_block]

# Each instance's master and place before the repair, to find what it changed.
array set ::psch_before {}
foreach inst [$block getInsts] {
  set ::psch_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

log_cmd repair_timing -setup -setup_margin $::env(PSCH_ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(PSCH_ECO_SETUP_ITERATIONS) -verbose
log_cmd repair_timing -hold -hold_margin $::env(PSCH_ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move in legalisation.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists ::psch_before($name)] || [lindex $::psch_before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "psch eco: [llength $changed] new or resized instances"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires go from every net on a changed or moved instance; the incremental global route and the
# detailed router then route those nets alone.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists ::psch_before($name)] && $::psch_before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "psch eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

estimate_parasitics -global_routing
psch_eco_slack repaired

# The router's settings are the flow's own (its detailed routing step).
set droute_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var droute_args dbProcessNode -db_process_node 1
append_env_var droute_args OR_SEED -or_seed 1
append_env_var droute_args OR_K -or_k 1
append_env_var droute_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var droute_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var droute_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var droute_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var droute_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$droute_args
# Rerouted nets can break the antenna rules again: repair and route, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  log_cmd detailed_route {*}$droute_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
