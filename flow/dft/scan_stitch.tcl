source [file join [file dirname [info script]] scan_scope.tcl]

proc scan_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop that a synchroniser's first stage feeds, through at most an inverter or a buffer.
proc scan_second_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(INV|BUF)} $master] && $index == 0} {
        lappend nets [[$load getFirstOutput] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: synchroniser stage [$inst getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

# Units in x order: a register alone, or a synchroniser's two stages, placed at its first stage.
proc scan_units {registers} {
  set seconds {}
  foreach inst $registers {
    if {[string match *.sync_first* [$inst getName]]} {
      dict set seconds [scan_second_stage $inst] $inst
    }
  }
  set units {}
  foreach inst $registers {
    if {[dict exists $seconds $inst]} {
      continue
    }
    set members [list $inst]
    if {[string match *.sync_first* [$inst getName]]} {
      set second [scan_second_stage $inst]
      if {$second ni $registers} {
        error "scan: synchroniser stages [$inst getName] and [$second getName] are clocked apart"
      }
      lappend members $second
    }
    lappend units [list {*}[scan_place $inst] $members]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $units]]
}

# Units cut into four parts at cumulative register counts.
proc scan_split {units targets} {
  set parts {{} {} {} {}}
  set part 0
  set count 0
  set limit [lindex $targets 0]
  foreach unit $units {
    while {$part < 3 && $count >= $limit} {
      incr part
      incr limit [lindex $targets $part]
    }
    lset parts $part [concat [lindex $parts $part] [list $unit]]
    incr count [llength [lindex $unit 2]]
  }
  return $parts
}

proc scan_count {units} {
  return [tcl::mathop::+ 0 {*}[lmap unit $units {llength [lindex $unit 2]}]]
}

proc scan_quarters {total} {
  return [lmap part {0 1 2 3} {expr {($part + 1) * $total / 4 - $part * $total / 4}}]
}

proc scan_buffer {block master input output name place} {
  set core [$block getCoreArea]
  lassign $place x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$output getNet]
}

proc scan_remove_tie {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getITermCount] > 1 || [[$iterm getNet] getBTermCount] > 0} {
        return
      }
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

set block [ord::get_db_block]
lassign [scan_clock_nets $block] group_nets front_net

# REGISTERS
# Front-end registers keep the register-port clock, whose mux selects shift_clk0, so they join group 0.
set front {}
set core {}
foreach inst [scan_registers $block] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "scan: $name is a [[$inst getMaster] getName], not a scan flop"
  }
  if {![$inst isPlaced]} {
    error "scan: $name is not placed"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $front_net} {
    lappend front $inst
  } elseif {$clock in $group_nets} {
    lappend core $inst
  } else {
    error "scan: $name is clocked by [$clock getName], which is no group clock"
  }
}

# GROUPS
# Four strips west to east with equal register counts, cut at the quartiles of x.
set total [expr {[llength $core] + [llength $front]}]
set sizes [scan_quarters $total]
set front_units [scan_units $front]
set groups [scan_split [scan_units $core] [lreplace $sizes 0 0 [expr {[lindex $sizes 0] - [llength $front]}]]]
set edges {}
foreach west [lrange $groups 0 2] east [lrange $groups 1 3] {
  lappend edges [expr {([lindex $west end 0] + [lindex $east 0 0]) / 2}]
}

# CLOCK PINS
# Each core register moves to its group's clock net. Other sinks of the group nets, such as the SRAM clock gates and
# the core reset synchroniser, follow the strip that they stand in.
set moved 0
set scanned [dict create]
foreach units $groups net $group_nets {
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      dict set scanned $inst 1
      set clock [$inst findITerm CLK]
      if {[$clock getNet] ne $net} {
        $clock disconnect
        $clock connect $net
        incr moved
      }
    }
  }
}
foreach net $group_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $scanned $inst]} {
      continue
    }
    set group 0
    foreach edge $edges {
      if {[lindex [scan_place $inst] 0] > $edge} {
        incr group
      }
    }
    if {[lindex $group_nets $group] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $group_nets $group]
      incr moved
    }
  }
}
puts "scan: $moved clock pins moved to their group's clock"

# CHAINS
# Each group splits west to east into four chains of equal length. A chain runs north up the west half of its
# strip and back south down the east half, so both ends lie near the scan pins on the south edge. The register-port
# front end has a small tree of its own that runs ahead of the group trees, so group 0 takes it as four runs, one
# at the end of each chain. The one link between the trees then goes from the later clock to the earlier, which
# costs setup in a 10 ns period rather than hold.
set chains {}
foreach units $groups group {0 1 2 3} {
  set runs {{} {} {} {}}
  if {$group == 0} {
    set runs [scan_split $front_units [scan_quarters [llength $front]]]
  }
  set size [expr {[scan_count $units] + [scan_count [concat {*}$runs]]}]
  set targets [lmap quarter [scan_quarters $size] run $runs {expr {$quarter - [scan_count $run]}}]
  foreach part [scan_split $units $targets] run $runs {
    set half [expr {[llength $part] / 2}]
    set north [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    set order {}
    foreach unit [concat $north $south $run] {
      lappend order {*}[lindex $unit 2]
    }
    lappend chains $order
  }
}

# STITCH
# Every SDFH has only QN, so each flop inverts the bit that it passes on. Scan ports get a buffer of the registers'
# flavour where the flow has not placed one.
regsub {^SDFHx[0-9]+} [[[lindex $core 0] getMaster] getName] BUFx2 buffer_master
set buffer_master [[ord::get_db] findMaster $buffer_master]
set index 0
foreach order $chains {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan: no port pair for chain $index"
  }

  set net [$input getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set net [[[lindex $loads 0] findITerm Y] getNet]
  } elseif {[llength $loads] == 0} {
    set buffered [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
    scan_buffer $block $buffer_master $net $buffered "scan_in_buffer$index" [scan_pin_place $input]
    set net $buffered
  } else {
    error "scan: scan_in\[$index\] already drives [llength $loads] cells"
  }

  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [scan_output_net $block $inst]
  }

  set port_net [$output getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "scan: scan_out\[$index\] is already driven"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    scan_remove_tie [$tie getInst]
  } else {
    if {$driver ne "NULL"} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan: scan_out\[$index\] is already driven by [[$driver getInst] getName]"
      }
      $driver disconnect
      scan_remove_tie [$driver getInst]
    }
    scan_buffer $block $buffer_master $net $port_net "scan_out_buffer$index" [scan_pin_place $output]
  }
  incr index
}

# REPORT
set lengths [lmap order $chains {llength $order}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: groups of [lmap units $groups {scan_count $units}] registers and [llength $front] on the register port"
puts "scan: group edges at x = [lmap edge $edges {expr {$edge / 1000.0}}] um"
puts "scan: chains of $lengths flops"
if {$longest > 1.05 * $shortest} {
  error "scan: chains of $shortest to $longest flops differ by more than 5%"
}

# HAND-OFF
set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set file [open $path w]
puts $file "# Scan chains of psch, one block per chain, registers listed from scan_in to scan_out."
puts $file "# chain INDEX group GROUP clock CLOCK in PORT out PORT length FLOPS, then one instance name a line."
puts $file "# Each flop is an SDFH with only QN, so it inverts what it shifts: QN of flop k is the inverse of QN of"
puts $file "# flop k - 1, the first flop holds the inverse of scan_in, and scan_out gives scan_in back after FLOPS"
puts $file "# shifts, inverted when FLOPS is odd."
set index 0
foreach order $chains {
  set group [expr {$index / 4}]
  puts $file "chain $index group $group clock shift_clk$group in scan_in\[$index\] out scan_out\[$index\] length [llength $order]"
  foreach inst $order {
    puts $file [string map {\\ ""} [$inst getName]]
  }
  incr index
}
close $file
puts "scan: chain order written to $path"
