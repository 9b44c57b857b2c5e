# TIMING ECO ON THE ROUTED DATABASE
# Mends the last setup, hold and slew misses of the routed block with parasitics extracted from its
# wires, and routes only the nets that the repair touched.
# Input: 5_2_route.odb and 5_1_grt.sdc of the routed run, copied into this variant's results, and the SPEF of
# flow/eco_extract.tcl.
# Output: this variant's 5_2_route.odb, from which the flow's fill, final and GDS steps run as usual.
# Run by 'make eco' through the flow's 'run' target, so the flow's variables are set.
# With PSCH_ECO_PASS = shift_hold the same steps mend hold in scan shift alone, in a session with only the fast
# corner loaded and the shift mode's own SDC (see SHIFT HOLD below). With PSCH_ECO_PASS = hold they mend hold
# alone, as the first pass does, on an extraction of the nets that the earlier passes routed. With
# PSCH_ECO_PASS = setup_hold they mend setup and then hold on an extraction of the result, since the first pass
# times the wires that its full route redraws on estimates.

source $::env(SCRIPTS_DIR)/load.tcl
set shift_pass [env_var_equals PSCH_ECO_PASS shift_hold]
set first_pass [expr {![env_var_exists_and_non_empty PSCH_ECO_PASS]}]
set setup_pass [expr {$first_pass || [env_var_equals PSCH_ECO_PASS setup_hold]}]
if {!$first_pass && $::env(PSCH_ECO_PASS) ni {shift_hold hold setup_hold}} {
  error "eco: unknown pass $::env(PSCH_ECO_PASS)"
}
if {$shift_pass} {
  # SHIFT HOLD
  # The shift clocks are generated at the clock gates of the shift clock generator. With the slow and the fast
  # corner in one session, the fast corner takes the slow corner's latency up to the gate, so the flow's timer
  # read the scan_in[13] input 12.4 ps clear of hold at FF where sign-off read 2.0 ps (run t8). This pass loads
  # the fast corner alone (CORNERS = fast on make's command line) and the shift mode's SDC, as sign-off times it.
  if {$::env(CORNERS) ne "fast"} {
    error "eco: the shift hold pass needs CORNERS = fast, not $::env(CORNERS)"
  }
  set empty_sdc $::env(RESULTS_DIR)/5_2_eco_empty.sdc
  close [open $empty_sdc w]
  load_design 5_2_route.odb [file tail $empty_sdc]
} else {
  load_design 5_2_route.odb 5_1_grt.sdc
  set ::clock_tree_built 1
  read_sdc $::env(PSCH_SDC)
  set_propagated_clock [all_clocks]
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# Sign-off's SPEF when PSCH_ECO_SPEF_DIR names its folder (SS.spef and FF.spef); else the flow's own
# extraction of the routed wires from flow/eco_extract.tcl, as in its final report, which read 1.2 ps more
# setup violation than sign-off on run t6. The one extraction serves both corners, as sign-off's does.
if {[env_var_exists_and_non_empty PSCH_ECO_SPEF_DIR]} {
  set spef_dir $::env(PSCH_ECO_SPEF_DIR)
  foreach {corner file} {slow SS.spef fast FF.spef} {
    if {$corner ni $::env(CORNERS)} {
      continue
    }
    if {![file exists $spef_dir/$file]} {
      error "eco: $spef_dir/$file not found; run sign-off's parasitics check first"
    }
    log_cmd read_spef -corner $corner $spef_dir/$file
  }
} else {
  set spef $::env(RESULTS_DIR)/$::env(PSCH_ECO_SPEF)
  if {![file exists $spef]} {
    error "eco: $spef not found; flow/eco_extract.tcl writes it"
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# The shift SDC places the scan port budgets at the mean clock arrival, which it reads with the parasitics,
# so it follows the SPEF. The SPEF is read again, since a load set after it is timed wrongly until then.
if {$shift_pass} {
  if {[env_var_exists_and_non_empty PSCH_ECO_SPEF_DIR]} {
    error "eco: the shift hold pass reads its own extraction, not PSCH_ECO_SPEF_DIR"
  }
  set ::clock_tree_built 1
  read_sdc $::env(PSCH_SHIFT_SDC)
  log_cmd read_spef -corner fast $spef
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

# Slew and capacitance first: the routed run of t6 left 26 input pins above the 320 ps slew limit.
if {$first_pass} {
  repair_design_helper
}
# On the result of the earlier passes the buffering moves stop with RSZ-0074, since some nets' global routes no
# longer reach all their pins (run t21), so the setup_hold pass sizes, swaps and clones only.
if {$first_pass} {
  log_cmd repair_timing -setup -setup_margin $::env(PSCH_ECO_SETUP_MARGIN) -repair_tns 100 \
    -max_iterations $::env(PSCH_ECO_SETUP_ITERATIONS) -verbose
} elseif {$setup_pass} {
  log_cmd repair_timing -setup -setup_margin $::env(PSCH_ECO_SETUP_MARGIN) -repair_tns 100 \
    -max_iterations $::env(PSCH_ECO_SETUP_ITERATIONS) -skip_buffering -skip_buffer_removal -verbose
}
# Hold buffers may not take setup below the setup margin. The kit's hold-buffer cells serve first
# (flow/hold_cells.tcl).
source [file join [file dirname [info script]] hold_cells.tcl]
psch_repair_hold -hold_margin $::env(PSCH_ECO_HOLD_MARGIN) -setup_margin $::env(PSCH_ECO_SETUP_MARGIN) -verbose
global_connect

# SHIFT CLOCK TRUNK
# The clock-tree stage puts one buffer beside the test_clk port and one at the centre of its sinks. Where
# these lie more than 60 um apart (160 um in run t7, 257 ps of slew at the second buffer's input at TT on
# placement estimates), repeaters at equal steps of at most 50 um drive the trunk. They go in after the timing
# repair: inserted before it, on run t7, repair_timing crashed in OpenSTA (sta::RequiredVisitor).
set port_buffer [$block findInst psch_test_clk_port]
set leaf_buffer [$block findInst psch_test_clk_leaf]
if {$port_buffer eq "NULL" || $leaf_buffer eq "NULL"} {
  error "eco: the test_clk buffers of the clock-tree stage are missing"
}
lassign [$port_buffer getLocation] x0 y0
lassign [$leaf_buffer getLocation] x1 y1
set dbu [$block getDbUnitsPerMicron]
set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
if {$first_pass && $span > 60} {
  set steps [expr {int(ceil($span / 50.0))}]
  set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set driven [[$port_buffer findITerm Y] getNet]
  set leaf_input [$leaf_buffer findITerm A]
  $leaf_input disconnect
  for {set step 1} {$step < $steps} {incr step} {
    set name psch_test_clk_repeater$step
    set inst [odb::dbInst_create $block $repeater_master $name]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}] \
      [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driven
    [$inst findITerm Y] connect $net
    set driven $net
  }
  $leaf_input connect $driven
  global_connect
  puts [format "psch eco: %d repeaters on the %.1f um test_clk trunk" [expr {$steps - 1}] $span]
}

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
set ::psch_route_nets $nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# With PSCH_ECO_FULL_ROUTE = 1 every signal net loses its wires and the detailed router routes the whole
# block again along the global routes: the time of a full detailed route, but none of the incremental
# route's trouble with pins that lost their access points beside wires already there.
set full_route [env_var_equals PSCH_ECO_FULL_ROUTE 1]
if {$full_route} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    dict set ::psch_route_nets [$net getName] $net
  }
  puts "psch eco: wires of all $destroyed routed signal nets taken off for a full detailed route"
}

# Sign-off's parasitics, with wire-load estimates on the nets that the repair changed.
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
# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net that the repair
# did not touch. The wires of each such pin's net then go too, and the router runs again, four times at most.
# The stopped run leaves the wires that it had drawn, violations included, and a new run takes them as fixed:
# run t20's first pass stopped at 60% of its first iteration and kept 265 violations through 64 iterations of
# the next. So every net of the pass loses its wires again before each new run. A route that ends with any
# violation stops the flow.
proc psch_eco_route {droute_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    # with_output_to_variable runs its body in its own scope: the arguments go through a global.
    set ::psch_droute_args $droute_args
    set message [with_output_to_variable output { detailed_route {*}$::psch_droute_args }]
    puts $output
    if {![string match {*\[ERROR*} $output]} {
      # Anything else that stopped the router shows as unrouted nets in the check below.
      if {$message ne ""} {
        puts "psch eco: detailed_route returned: $message"
      }
      set counts [regexp -all -inline {Number of violations = (\d+)} $output]
      if {[llength $counts] > 0 && [lindex $counts end] != 0} {
        error "eco: detailed routing ended with [lindex $counts end] violations"
      }
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0} {
      error "eco: detailed routing failed: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "psch eco: DRT-1231 at $pin, routing [$net getName] again (attempt $attempt)"
      dict set ::psch_route_nets [$net getName] $net
    }
    foreach net [dict values $::psch_route_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "psch eco: wires of [dict size $::psch_route_nets] nets taken off for the next run"
  }
  error "eco: detailed routing failed after four attempts"
}

# The clock root nets carry the tree builder's double-spacing rule. In the incremental route of run t6's ECO
# the router flagged 33 spacing violations between those nets' existing wires and the rails at cell pins,
# which the full route had left clean, and could not mend them. With PSCH_ECO_CLEAR_NDR = 1 the rule is
# taken off before routing: the wires stay as routed, and new ones keep the kit's own spacing. So the same
# ECO on run t6 (49 cells, 83 nets) routed with no violation. A full route keeps the rule, as the flow's own
# route does.
if {[env_var_equals PSCH_ECO_CLEAR_NDR 1] && !$full_route} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "psch eco: non-default rule taken off $cleared nets"
}

psch_eco_route $droute_args
# Rerouted nets can break the antenna rules again: repair and route, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  psch_eco_route $droute_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
