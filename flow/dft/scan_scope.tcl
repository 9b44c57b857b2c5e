# SCOPE
# The reset synchronisers and the shift clock generator stay out of the chains. Every other flip-flop is scanned.
set ::scan_excluded {u_shift_clocks.* u_core_reset.* u_reg_reset.*}

proc scan_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[lsearch -exact [lmap pattern $::scan_excluded {string match $pattern $name}] 1] < 0} {
      lappend registers $inst
    }
  }
  return $registers
}

# CLOCK NETS
# Nets that clock registers, clock gates or macros, found forward from a net through the gates of the clock muxes.
proc scan_clock_reach {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      set clocked 0
      set onward {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
          set clocked 1
        } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend onward [[$inst getFirstOutput] getNet]
        }
      }
      if {$clocked} {
        lappend found $net
      } else {
        lappend next {*}$onward
      }
    }
    set frontier [lsort -unique $next]
  }
  return $found
}

# The four group clocks are the nets that both clk and shift_clkg reach, the register-port clock the one that both
# reg_clk and shift_clk0 reach.
proc scan_clock_nets {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match u_shift_clocks.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] &&
        [regexp {gen_gate\\?\[([0-3])} [$inst getName] -> group]} {
      dict set gates $group [[$inst findITerm GCLK] getNet]
    }
  }
  set functional [scan_clock_reach [[$block findBTerm clk] getNet]]
  set register_port [scan_clock_reach [[$block findBTerm reg_clk] getNet]]
  set nets {}
  foreach group {0 1 2 3} {
    if {![dict exists $gates $group]} {
      error "scan: no clock gate for shift_clk$group in u_shift_clocks"
    }
    set shift [scan_clock_reach [dict get $gates $group]]
    set common [lmap net $shift {expr {$net in $functional ? $net : [continue]}}]
    if {[llength $common] != 1} {
      error "scan: clk and shift_clk$group meet on [llength $common] clock nets, not one"
    }
    lappend nets [lindex $common 0]
  }
  set common [lmap net [scan_clock_reach [dict get $gates 0]] {expr {$net in $register_port ? $net : [continue]}}]
  if {[llength $common] != 1} {
    error "scan: reg_clk and shift_clk0 meet on [llength $common] clock nets, not one"
  }
  return [list $nets [lindex $common 0]]
}
