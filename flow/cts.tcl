# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean clock arrival at the registers, which exists only once
# the tree is built, so it is read again before the flow repairs timing.
set ::clock_tree_built 1
read_sdc $::env(PSCH_SDC)

# SRAM CLOCK GATES ON THE REGISTER TREE
# Each SRAM clock gate, taken off its group net before the tree was built (flow/cts_wires.tcl), joins the tree
# of its group near its macro. The tap is the nearest register's leaf net or one of the nets above it, whichever
# brings the macro clock pin closest to 20 ps ahead of the group's mean register arrival at SS. Early macro
# clocks ease the macros' 50 ps input hold and their read paths.
proc psch_tree_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match clk* [$inst getName]] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc psch_root_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [psch_tree_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "cts: no root found above [$net getName]"
}

proc psch_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    error "cts: no clk arrival at $pin"
  }
  return [dict get $times clk slow]
}

proc psch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc psch_plain {name} {
  return [string map {\\ ""} $name]
}

set block [ord::get_db_block]
set roots [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots [$net getName]]} {
    dict set roots [$net getName] [[psch_root_net $net] getName]
  }
  lappend registers [list $inst $net [dict get $roots [$net getName]]]
}

# Each gate first joins the nearest register's leaf net, which gives the gate's own delay to the macro.
set taps {}
foreach gate $::psch_macro_gates {
  lassign $gate name root
  set inst [$block findInst $name]
  lassign [psch_centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach register $registers {
    lassign $register flop net register_root
    if {$register_root ne $root} {
      continue
    }
    lassign [psch_centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register on the tree of $root for $name"
  }
  [$inst findITerm CLK] connect $best
  lappend taps $best
}
estimate_parasitics -placement

set roots_of_gates [lsort -unique [lmap gate $::psch_macro_gates {lindex $gate 1}]]
set means [dict create]
foreach register $registers {
  lassign $register flop net root
  if {$root in $roots_of_gates} {
    dict lappend means $root [psch_arrival [psch_plain [$flop getName]]/CLK]
  }
}
dict for {root times} $means {
  dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "cts: group tree %s, %d registers, mean arrival %.1f ps at SS" [psch_plain $root] [llength $times] \
    [expr {[dict get $means $root] * 1e12}]]
}

foreach gate $::psch_macro_gates leaf $taps {
  lassign $gate name root
  set inst [$block findInst $name]
  set macro [string map {u_clock_gate.u_cell u_macro} [psch_plain $name]]
  set gate_delay [expr {[psch_arrival $macro/clk] - [psch_arrival [psch_plain $name]/CLK]}]
  set target [expr {[dict get $means $root] - 20e-12 - $gate_delay}]

  set net $leaf
  set chosen $leaf
  set chosen_error [expr {abs([psch_arrival [psch_plain $name]/CLK] - $target)}]
  for {set level 0} {$level < 6} {incr level} {
    set driver [psch_tree_driver $net]
    if {$driver eq ""} {
      break
    }
    set error [expr {abs([psch_arrival [psch_plain [$driver getName]]/A] - $target)}]
    set net [[$driver findITerm A] getNet]
    if {$error < $chosen_error} {
      set chosen $net
      set chosen_error $error
    }
  }
  if {$chosen ne $leaf} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $chosen
  }
  puts [format "cts: %s on %s, gate to macro %.1f ps, tap %.1f ps off its target" [psch_plain $name] \
    [psch_plain [$chosen getName]] [expr {$gate_delay * 1e12}] [expr {$chosen_error * 1e12}]]
}
estimate_parasitics -placement
foreach gate $::psch_macro_gates {
  lassign $gate name root
  set macro [string map {u_clock_gate.u_cell u_macro} [psch_plain $name]]
  puts [format "cts: %s clock %.1f ps from its group mean at SS" $macro \
    [expr {([psch_arrival $macro/clk] - [dict get $means $root]) * 1e12}]]
}

# SHIFT CLOCK ROOT
# The tree builder leaves test_clk alone, so in run t6 the port drove the shift-clock ring registers and the
# four group clock gates, 100 um away, on one wire: 101.6 ps of clock slew at TT in shift mode (limit 60) and no
# buffer between port and logic. One buffer beside the port and one at the sinks' centre make its tree.
proc psch_test_clk_buffer {block master name x y from_net} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  return $net
}

set port [$block findBTerm test_clk]
set port_net [$port getNet]
set sinks [$port_net getITerms]
if {[llength $sinks] == 0} {
  error "cts: test_clk drives no instance"
}
set sum_x 0
set sum_y 0
foreach iterm $sinks {
  lassign [psch_centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sink_x [expr {round($sum_x / [llength $sinks] - [$buffer_master getWidth] / 2)}]
set sink_y [expr {round($sum_y / [llength $sinks] - [$buffer_master getHeight] / 2)}]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set port_x [expr {max([$core xMin], min([$core xMax] - $margin, [$pin_box xMin]))}]
set port_y [expr {max([$core yMin], min([$core yMax] - $margin, [$pin_box yMin]))}]
foreach iterm $sinks {
  $iterm disconnect
}
set trunk [psch_test_clk_buffer $block $buffer_master psch_test_clk_port $port_x $port_y $port_net]
set leaf [psch_test_clk_buffer $block $buffer_master psch_test_clk_leaf $sink_x $sink_y $trunk]
foreach iterm $sinks {
  $iterm connect $leaf
}
puts [format "cts: test_clk buffered at %.2f %.2f and %.2f %.2f um for %d sinks" \
  [expr {$port_x / 1000.0}] [expr {$port_y / 1000.0}] [expr {$sink_x / 1000.0}] [expr {$sink_y / 1000.0}] \
  [llength $sinks]]
estimate_parasitics -placement

# SCAN ORDER
# Each chain is ordered again by tree leaf and place, before hold is repaired (flow/dft/scan_order.tcl).
source [file join [file dirname [info script]] dft scan_order.tcl]
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired to a margin over the placement estimates: from +0.6 ps here, run t6 read -57 ps at the
# start of global route and -16.5 ps at sign-off, and the repair at global route is slow. Port buffers whose
# paths miss hold become delay cells, and hold repair then takes the kit's hold-buffer cells
# (flow/hold_cells.tcl); hold buffers keep setup at the setup margin, as in one repair_timing of both.
source [file join [file dirname [info script]] hold_cells.tcl]
log_cmd repair_timing -setup -setup_margin $::env(PSCH_CTS_SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(PSCH_CTS_SETUP_ITERATIONS) -verbose
psch_port_delay_cells $::env(HOLD_SLACK_MARGIN) $::env(PSCH_CTS_SETUP_MARGIN)
psch_repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(PSCH_CTS_SETUP_MARGIN) -verbose
if {[catch {detailed_placement} message]} {
  save_progress 4_1_error
  error "detailed placement after timing repair failed: $message"
}
check_placement -verbose
