set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc ports_matching {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^($pattern)" [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  return [lsort -dictionary $ports]
}

# Returns the first track position at or above value, and the track pitch, of a layer.
proc track_of {layer horizontal value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set position [expr {$value * $dbu}]
  set index [expr {int(ceil(($position - $origin) / double($step)))}]
  return [list [expr {($origin + $index * $step) / double($dbu)}] [expr {$step / double($dbu)}]]
}

# Spreads ports evenly on tracks from x0 to x1 along the north or south edge.
proc place_row {ports edge x0 x1} {
  if {[llength $ports] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$edge eq "north" ? [[$block getDieArea] yMax] / double($dbu) : 0.0}]
  lassign [track_of M5 0 $x0] first step
  set slots [expr {int(($x1 - $first) / $step)}]
  set stride [expr {max(1, $slots / [llength $ports])}]
  if {$stride * ([llength $ports] - 1) > $slots} {
    utl::error FLW 911 "[llength $ports] ports don't fit on the $edge edge from $x0 to $x1 um"
  }
  set offset [expr {($slots - $stride * ([llength $ports] - 1)) / 2}]
  set index 0
  foreach port $ports {
    set x [expr {$first + ($offset + $index * $stride) * $step}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Returns the free span of an edge between the macros of its west and east groups.
proc edge_span {edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centre [expr {([[$block getDieArea] xMax] + [[$block getDieArea] xMin]) / 2.0}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set x1 [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set on_edge [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    if {!$on_edge} {
      continue
    }
    if {[$box xMax] < $centre} {
      set x0 [expr {max($x0, [$box xMax])}]
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
    }
  }
  return [list [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}

# place_pin reports every pin whose centre differs from the given point on the die edge, which is
# all of them.
suppress_message PPL 70

# NORTH EDGE
# Register port west of the centre, clock and reset at the centre, events east of it.
set keepout $::env(MACRO_ROWS_HALO_X)
lassign [edge_span north] north_x0 north_x1
set north_x0 [expr {$north_x0 + $keepout}]
set north_x1 [expr {$north_x1 - $keepout}]
set centre [expr {$die_x1 / 2.0}]
place_row [ports_matching {reg_}] north $north_x0 [expr {$centre - 1.0}]
place_row {clk rst_n} north [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_row [concat [ports_matching {cn_}] [ports_matching {rtt_}] [ports_matching {txr_}]] north \
  [expr {$centre + 1.0}] $north_x1

# SOUTH EDGE
# Grants under the wheel, test ports east of the centre.
lassign [edge_span south] south_x0 south_x1
set south_x0 [expr {$south_x0 + $keepout}]
set south_x1 [expr {$south_x1 - $keepout}]
place_row [ports_matching {grant_}] south $south_x0 [expr {$centre - 1.0}]
place_row [ports_matching {test_|scan_|mbist_}] south [expr {$centre + 1.0}] $south_x1

# WEST AND EAST EDGES
# Bit i of the payload bus enters and leaves at the same height, bit 0 at the south end, so the
# neighbours' buses line up. Three M4 tracks a bit leave room for the strips' own wiring.
set bits 544
lassign [track_of M4 1 0] origin step
set pitch [expr {3 * $step}]
set bottom [lindex [track_of M4 1 [expr {($die_y1 - ($bits - 1) * $pitch) / 2.0}]] 0]
for {set bit 0} {$bit < $bits} {incr bit} {
  set y [expr {$bottom + $bit * $pitch}]
  place_pin -pin_name "tx_payload_in\[$bit\]" -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "tx_payload_out\[$bit\]" -layer M4 -location [list $die_x1 $y] -force_to_die_boundary
}

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "port [$bterm getName] has no place in the pin plan"
  }
}
