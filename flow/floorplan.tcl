set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_um [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# BANKS BY QUERY
# Each bank wrapper holds one macro; the bank number comes from the wrapper's instance name.
proc find_banks {role master count} {
  set block [ord::get_db_block]
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "${role}_bank\\D{0,2}(\\d+)" [$inst getName] -> bank]} {
      dict set banks $bank $inst
    }
  }
  if {[dict size $banks] != $count} {
    utl::error FLW 901 "found [dict size $banks] $role banks of $master, expected $count"
  }
  return $banks
}

set rate_banks [find_banks rate fakeram_256x64 4]
set flow_banks [find_banks flow fakeram7_256x32 4]
set bucket_banks [find_banks bucket fakeram7_256x32 2]

# CROSSING STRIPS
# S1 holds the west stage and S2 the east stage of the payload bus. A column of the port
# buffers stays free between each strip and its edge. Synthesis names the east stage after the
# output that it drives.
proc crossing_flops {pattern} {
  set block [ord::get_db_block]
  set name_pattern [format {u_crossing[./](%s)\\?\[} $pattern]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $name_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 544} {
    utl::error FLW 902 "found [llength $flops] flops of crossing stage $pattern, expected 544"
  }
  return $flops
}

proc flop_area {flops} {
  set area 0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

set core_height [expr {$core_y1 - $core_y0}]
set west_flops [crossing_flops stage_west]
set east_flops [crossing_flops {stage_east|payload_out}]
set strip_area [expr {max([flop_area $west_flops], [flop_area $east_flops]) / ($dbu * double($dbu))}]
set strip_width [snap_up [expr {$strip_area / $::env(PSCH_FENCE_DENSITY) / $core_height}] $site_um]

proc make_fence {name x0 y0 x1 y1 flops} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops {
    $group addInst $inst
  }
  utl::info FLW 903 [format "fence %s: %d flops in %.2f x %.2f um at x %.2f" $name \
    [llength $flops] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0]
}

set port_column $::env(PSCH_PORT_COLUMN)
set s1_x0 [expr {$core_x0 + $port_column}]
set s1_x1 [expr {$s1_x0 + $strip_width}]
set s2_x1 [expr {$core_x1 - $port_column}]
set s2_x0 [expr {$s2_x1 - $strip_width}]
make_fence S1 $s1_x0 $core_y0 $s1_x1 $core_y1 $west_flops
make_fence S2 $s2_x0 $core_y0 $s2_x1 $core_y1 $east_flops

# MACRO ROWS
# Macros stand flush with the north and south core edges. The two macros of a pair are mirrored
# so that both pin edges face the channel between them. The bucket banks face the wheel in the
# middle of the south row.
proc place_bank {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc macro_height {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

set keepout $::env(MACRO_ROWS_HALO_X)
set channel $::env(PSCH_PAIR_CHANNEL)
set west_x [snap_up [expr {$s1_x1 + $keepout}] $site_um]
set east_x [expr {floor(($s2_x0 - $keepout) / $site_um) * $site_um}]
set rate_width [macro_width [dict get $rate_banks 0]]
set bank_width [macro_width [dict get $flow_banks 0]]
set north_y [expr {$core_y1 - [macro_height [dict get $rate_banks 0]]}]
set south_y $core_y0

place_bank [dict get $rate_banks 0] $west_x $north_y MY
place_bank [dict get $rate_banks 1] [snap_up [expr {$west_x + $rate_width + $channel}] $site_um] $north_y R0
place_bank [dict get $rate_banks 3] [expr {$east_x - $rate_width}] $north_y R0
place_bank [dict get $rate_banks 2] [expr {$east_x - 2 * $rate_width - [snap_up $channel $site_um]}] $north_y MY

set f1_x [snap_up [expr {$west_x + $bank_width + $channel}] $site_um]
set f2_x [expr {$east_x - 2 * $bank_width - [snap_up $channel $site_um]}]
place_bank [dict get $flow_banks 0] $west_x $south_y MY
place_bank [dict get $flow_banks 1] $f1_x $south_y R0
place_bank [dict get $bucket_banks 0] [expr {$f1_x + $bank_width}] $south_y MY
place_bank [dict get $bucket_banks 1] [expr {$f2_x - $bank_width}] $south_y R0
place_bank [dict get $flow_banks 2] $f2_x $south_y MY
place_bank [dict get $flow_banks 3] [expr {$east_x - $bank_width}] $south_y R0

# MACRO REPORT
# The keep-outs around the macros are the rows that tapcell cuts at MACRO_ROWS_HALO_X and _Y.
# Hard placement blockages would serve too, but the global placer then counts their area inside
# each fence as well and diverges.
foreach inst [concat [dict values $rate_banks] [dict values $flow_banks] [dict values $bucket_banks]] {
  set box [$inst getBBox]
  utl::info FLW 904 [format "%s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
