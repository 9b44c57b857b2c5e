source [file join [file dirname [info script]] scan_scope.tcl]

# SWAP TO SCAN FLOPS
# odb swapMaster refuses a master with more pins, so each flop is rebuilt under its own name with its nets,
# its group and its module, and the scan enable joins the scan_en port.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [scan_registers $block] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master {SDFH\1} scan_master]} {
    error "scan: $name is a $master, which has no scan twin"
  }
  set scan_master [[ord::get_db] findMaster $scan_master]
  if {$scan_master eq "NULL"} {
    error "scan: no scan master for $master"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $inst
  }
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
