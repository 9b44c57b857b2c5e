# SCAN ORDER ON THE BUILT TREE
# Chains are stitched by location after global placement (scan_stitch.tcl), before the tree exists, so neighbours
# on different leaves of the tree meet the leaves' skew as hold on the scan path: on run t12's final database
# 762 hold buffers served scan inputs. Once the tree is built, each chain keeps its registers and its ports and
# is ordered again:
#   - by leaf: the registers of one leaf net follow each other, and the leaves come latest clock first, so that
#     every step from one leaf to the next goes from a later clock to an earlier one, which costs setup in the
#     10 ns shift period rather than hold;
#   - by place within a leaf: nearest neighbour onward from where the chain stands.
# A synchroniser's two stages stay together, first stage first, as the stitch placed them. The register-port
# front end, which the stitch put at the end of the group 0 chains on a tree of its own, keeps its place and order.
# scan_chains.txt is written again in the new order.
# Sourced by flow/cts.tcl once the tree is built and the SDC read again, with psch_arrival and psch_root_net
# defined there. Sourced inside a procedure: shared names carry '::'.

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_plain {name} {
  return [string map {\\ ""} $name]
}

# The chains as scan_stitch.tcl wrote them: a list of {header {instance ...}}.
proc scan_order_read {path block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set names [scan_order_plain [$inst getName]] $inst
    }
  }
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    if {[string match "chain *" $line]} {
      lappend chains [list $line {}]
      continue
    }
    if {![dict exists $names $line]} {
      error "scan order: $line in $path is no scan flop of the layout"
    }
    set last [lindex $chains end]
    lset chains end [list [lindex $last 0] [concat [lindex $last 1] [list [dict get $names $line]]]]
  }
  close $file
  return $chains
}

# The net that carries a register's scan output: the net on its successor's SI pin, or the scan-out buffer's input.
proc scan_order_links {block header order} {
  if {![regexp {out (\S+)} $header -> port]} {
    error "scan order: no scan-out port in '$header'"
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan order: no port $port"
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan order: $port is not driven by its scan-out buffer"
  }
  set out_pin [[$driver getInst] findITerm A]
  set links [dict create]
  foreach inst $order next [lrange $order 1 end] {
    if {$next eq ""} {
      dict set links $inst [$out_pin getNet]
    } else {
      dict set links $inst [[$next findITerm SI] getNet]
    }
  }
  return [list [[[lindex $order 0] findITerm SI] getNet] $links $out_pin]
}

proc scan_order_chain {order} {
  # Units: a register alone, or a synchroniser's two stages.
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {[string match *.sync_first* [$inst getName]]} {
      lappend units [list $inst [lindex $order [incr index]]]
    } else {
      lappend units [list $inst]
    }
  }
  # The front-end run at the end keeps its place: units on another clock root than the chain's first register.
  set root [psch_root_net [[[lindex $order 0] findITerm CLK] getNet]]
  set core {}
  set tail {}
  foreach unit $units {
    if {[psch_root_net [[[lindex $unit 0] findITerm CLK] getNet]] ne $root} {
      lappend tail $unit
    } elseif {[llength $tail]} {
      error "scan order: the front-end run of the chain at [[lindex $order 0] getName] is not at its end"
    } else {
      lappend core $unit
    }
  }
  # Leaves, latest mean arrival first.
  set leaves [dict create]
  foreach unit $core {
    dict lappend leaves [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set times [lmap unit $members {psch_arrival [scan_order_plain [[lindex $unit 0] getName]]/CLK}]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $leaf]
  }
  set new {}
  lassign [scan_order_centre [lindex $order 0]] x y
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set left [dict get $leaves [lindex $entry 1]]
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach unit $left {
        lassign [scan_order_centre [lindex $unit 0]] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new {*}$unit
      lassign [scan_order_centre [lindex $unit end]] x y
    }
  }
  foreach unit $tail {
    lappend new {*}$unit
  }
  return [list $new [dict size $leaves]]
}

set block [ord::get_db_block]
set ::scan_order_path [file join $::env(RESULTS_DIR) scan_chains.txt]
set chains [scan_order_read $::scan_order_path $block]
if {[llength $chains] != 16} {
  error "scan order: [llength $chains] chains in $::scan_order_path, not 16"
}
# Every order is found before any chain is stitched again: an edit of the netlist makes the next arrival time
# the whole block again.
set plans {}
foreach chain $chains {
  lassign $chain header order
  lappend plans [list $header $order {*}[scan_order_chain $order]]
}
set ordered {}
foreach plan $plans {
  lassign $plan header order new leaf_count
  lassign [scan_order_links $block $header $order] scan_in links out_pin
  if {[llength $new] != [llength $order] || [lsort $new] ne [lsort $order]} {
    error "scan order: the chain of '$header' lost or gained registers"
  }
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  $out_pin disconnect
  set net $scan_in
  foreach inst $new {
    [$inst findITerm SI] connect $net
    set net [dict get $links $inst]
  }
  $out_pin connect $net
  set moved 0
  foreach a $order b $new {
    if {$a ne $b} {
      incr moved
    }
  }
  puts "scan order: [lindex $header 1], [llength $new] registers on $leaf_count leaves, $moved places changed"
  lappend ordered [list $header $new]
}

set file [open $::scan_order_path w]
puts $file "# Scan chains of psch, one block per chain, registers listed from scan_in to scan_out."
puts $file "# chain INDEX group GROUP clock CLOCK in PORT out PORT length FLOPS, then one instance name a line."
puts $file "# Each flop is an SDFH with only QN, so it inverts what it shifts: QN of flop k is the inverse of QN of"
puts $file "# flop k - 1, the first flop holds the inverse of scan_in, and scan_out gives scan_in back after FLOPS"
puts $file "# shifts, inverted when FLOPS is odd."
puts $file "# Stitched by location after global placement, ordered by clock-tree leaf and place once the tree was built."
foreach chain $ordered {
  lassign $chain header order
  puts $file $header
  foreach inst $order {
    puts $file [scan_order_plain [$inst getName]]
  }
}
close $file
puts "scan order: chain order written to $::scan_order_path"
