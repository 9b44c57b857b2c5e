# HOLD PATHS BEHIND EACH HOLD-BUFFER CHAIN
# Reads a final database with sign-off's extraction of one corner and one mode's SDC, and writes one line for each
# chain of hold buffers named in PSCH_HC_CHAINS (lines "head class", as scripts/hold_buffers.tcl writes them): the
# worst hold path through the chain's first buffer, taken apart as the timer reports it:
#   head class start endpoint master hold_ps uncertainty_ps crpr_ps launch_ps capture_ps skew_ps external_ps
#   path_ps buffers buffer_ps own_ps slack_ps
# start: port for a path from an input port, register otherwise.
# launch_ps: the clock network delay at the launch, the reference register's for a port (the mean arrival that
#   the port budget counts from), the launching register's otherwise; capture_ps: at the capturing register;
#   skew_ps = capture - launch. path_ps: data arrival less the launch clock and the external delay; buffers and
#   buffer_ps: the hold buffers (instances hold<N>) on the path and their cell delays; own_ps = path_ps - buffer_ps,
#   the path without its hold buffers' cells (their wires stay).
# Run by scripts/hold_causes.py with PSCH_HC_ODB, PSCH_HC_SPEF, PSCH_HC_SDC, PSCH_HC_LIBS, PSCH_HC_CHAINS and
# PSCH_HC_OUT set. A path that doesn't parse stops the script.

foreach name {PSCH_HC_ODB PSCH_HC_SPEF PSCH_HC_SDC PSCH_HC_LIBS PSCH_HC_CHAINS PSCH_HC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_causes: $name is not set"
  }
}
suppress_message STA 1212
foreach lib $::env(PSCH_HC_LIBS) {
  read_liberty $lib
}
read_db $::env(PSCH_HC_ODB)
read_spef $::env(PSCH_HC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PSCH_HC_SDC)
set_propagated_clock [all_clocks]
# The SDC sets loads, which are timed wrongly until the parasitics are read again.
read_spef $::env(PSCH_HC_SPEF)
sta::find_timing 1
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "hold_causes: the time unit is not ps"
}

proc psch_value {line} {
  if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> increment total]} {
    error "hold_causes: no figures in '$line'"
  }
  return [list $increment $total]
}

proc psch_parse {head class text} {
  set section launch
  set launch ""
  set capture ""
  set external 0.0
  set arrival ""
  set hold ""
  set uncertainty 0.0
  set crpr 0.0
  set endpoint ""
  set master ""
  set buffers 0
  set buffer_delay 0.0
  set slack ""
  set start register
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: .*\(input port} $line]} {
      set start port
    } elseif {[string match "*data arrival time*" $line] && $section eq "launch"} {
      if {![regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
        error "hold_causes: no figure in '$line'"
      }
      set section capture
    } elseif {[string match "*data arrival time*" $line]} {
      continue
    } elseif {[string match "*clock network delay*" $line]} {
      set $section [lindex [psch_value $line] 1]
    } elseif {[string match "*input external delay*" $line]} {
      set external [lindex [psch_value $line] 0]
    } elseif {[string match "*clock reconvergence pessimism*" $line]} {
      set crpr [lindex [psch_value $line] 0]
    } elseif {[string match "*clock uncertainty*" $line]} {
      set uncertainty [lindex [psch_value $line] 0]
    } elseif {[string match "*library hold time*" $line]} {
      set hold [lindex [psch_value $line] 0]
    } elseif {$section eq "launch" && [regexp {\s(\S+)/(\S+) \((\S+)\)\s*$} $line -> inst pin cell]} {
      set endpoint $inst/$pin
      set master $cell
      if {[regexp {^hold[0-9]+$} $inst] && [regexp {^[XY]} $pin]} {
        incr buffers
        set buffer_delay [expr {$buffer_delay + [lindex [psch_value $line] 0]}]
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  foreach name {launch capture arrival hold slack} {
    if {[set $name] eq ""} {
      error "hold_causes: no $name in the path through $head:\n$text"
    }
  }
  set path [expr {$arrival - $launch - $external}]
  return [list $head $class $start $endpoint $master $hold $uncertainty $crpr $launch $capture \
    [format %.2f [expr {$capture - $launch}]] $external [format %.2f $path] $buffers [format %.2f $buffer_delay] \
    [format %.2f [expr {$path - $buffer_delay}]] $slack]
}

set chains [open $::env(PSCH_HC_CHAINS)]
set out [open $::env(PSCH_HC_OUT) w]
puts $out [join {head class start endpoint master hold_ps uncertainty_ps crpr_ps launch_ps capture_ps skew_ps external_ps
  path_ps buffers buffer_ps own_ps slack_ps} \t]
set count 0
set untimed 0
while {[gets $chains line] >= 0} {
  lassign $line head class
  set ::psch_pin [get_pins -quiet $head/Y]
  if {$::psch_pin eq ""} {
    error "hold_causes: no instance $head"
  }
  sta::with_output_to_variable text {
    report_checks -path_delay min -through $::psch_pin -format full -digits 2 -fields {}
  }
  if {[string match "*No paths found*" $text]} {
    incr untimed
    puts $out [join [list $head $class none none] \t]
    continue
  }
  puts $out [join [psch_parse $head $class $text] \t]
  incr count
}
close $out
puts "hold_causes: $count chains timed, $untimed with no hold path in this mode"
