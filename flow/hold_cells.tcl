# HOLD REPAIR WITH THE KIT'S HOLD-BUFFER CELLS
# The platform's don't-use list (*xp*) bars the kit's hold-buffer cells HB1xp67 to HB4xp67, which synthesis and
# the slew and setup repairs keep out. Hold repair alone takes them: at FF an HB4xp67 delays 34 ps for 0.102 um2,
# a BUFx2 12 ps for 0.073 um2, and repair_timing picks the buffer of the most delay per area. The cells are freed
# for the one repair and barred again after it. Paths whose setup slack can't take an HB4xp67 (60 ps at SS) are
# left by that repair; a second repair with the cells barred again mends them with BUFx2 steps.
# Sourced by the flow's hooks and the timing ECO, inside a procedure: shared names carry '::'.

set ::psch_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc psch_hold_lib_cells {} {
  set cells {}
  foreach name $::psch_hold_cells {
    set found [get_lib_cells -quiet */$name]
    if {[llength $found] == 0} {
      error "hold cells: $name is not in the loaded libraries"
    }
    lappend cells {*}$found
  }
  return $cells
}

# repair_timing -hold with ARGS, first with the hold-buffer cells, then with them barred.
proc psch_repair_hold {args} {
  set cells [psch_hold_lib_cells]
  unset_dont_use $cells
  puts "hold cells: repair with [llength $cells] hold-buffer cells freed"
  set failed [catch {log_cmd repair_timing -hold {*}$args} message options]
  set_dont_use $cells
  if {$failed} {
    return -options $options $message
  }
  puts "hold cells: repair with the hold-buffer cells barred"
  log_cmd repair_timing -hold {*}$args
}

# PORT BUFFERS AS DELAY CELLS
# An input with a 0 ps minimum outside delay reaches its first register through the port buffer alone, and a
# register beside its pin needs some 30 to 40 ps more at FF (scripts/hold_causes.py): the register's hold time,
# the 8 ps hold uncertainty, and the clock tree's lateness and derate, with no common clock path to credit. Where a
# port buffer's path misses the hold margin, the buffer itself becomes the smallest hold-buffer cell that clears
# the margin, or the largest that setup allows (setup margin kept), before any hold buffer is added. The same holds
# for an output port's buffer. Returns the number of port buffers changed.
proc psch_port_delay_cells {hold_margin setup_margin} {
  set block [ord::get_db_block]
  psch_hold_lib_cells
  set changed 0
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/Y]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || abs($hold) > 1e6 || $hold >= $hold_margin} {
      continue
    }
    set original [[$inst getMaster] getName]
    set chosen $original
    foreach master $::psch_hold_cells {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$setup < $setup_margin} {
        break
      }
      set chosen $master
      if {$hold >= $hold_margin} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$chosen] 0]
    }
    if {$chosen ne $original} {
      incr changed
      dict incr counts $chosen
    }
  }
  puts "hold cells: $changed port buffers made delay cells: $counts"
  return $changed
}
