# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 with 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# The tree builder would put the SRAM wrappers' clock gates on a tree of their own, reached about 280 ps ahead
# of the registers (run t4). They leave the group nets here and join the register tree once it is built
# (flow/cts.tcl). An ICGx1 placed by its enable logic took up to 165 ps at SS to drive the macro's 25 fF clock
# pin from 70 um away, so each gate becomes an ICGx4 beside its macro's clock pin.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set clearance [expr {round(2.5 * [$block getDbUnitsPerMicron])}]       ;# beyond the macro rows halo of 2 um
set ::psch_macro_gates {}

foreach inst [$block getInsts] {
  if {![regexp {^(gen_[a-z]+_bank\\?\[[0-9]\\?\]\.u_[a-z]+_bank)\.u_clock_gate\.u_cell$} [$inst getName] -> wrapper]} {
    continue
  }
  set macro [$block findInst $wrapper.u_macro]
  if {$macro eq "NULL"} {
    error "cts: no macro $wrapper.u_macro beside [$inst getName]"
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    error "cts: SRAM clock gate [$inst getName] has no clock"
  }

  $inst swapMaster $gate_master
  set pin [[$macro findITerm clk] getBBox]
  set outline [$macro getBBox]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] - $clearance - [$gate_master getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $clearance}]
  }
  $inst setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2 - [$gate_master getHeight] / 2}]
  $inst setPlacementStatus PLACED

  lappend ::psch_macro_gates [list [$inst getName] [$net getName]]
  $clock disconnect
}
if {[llength $::psch_macro_gates] != 10} {
  error "cts: found [llength $::psch_macro_gates] SRAM clock gates, not 10"
}
puts "cts: [llength $::psch_macro_gates] SRAM clock gates taken off the group nets until the tree is built"
