foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set out $::env(HANDOFF_OUT)

# ABSTRACT
# Every layer that carries a shape becomes one obstruction over the whole block, since the M6 crossing bus and the
# M8 mesh leave no channel that the top could use.
write_abstract_lef -bloat_occupied_layers $out/psch.lef
puts "handoff: [llength [$block getBTerms]] block pins"

# The M9 straps under the bumps are the supply pins themselves, so the M9 obstruction would only cover the pins
# that the top connects to. It is dropped once every M9 shape is known to be a pin.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        dict set pin_boxes "[[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {![dict exists $pin_boxes "[$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]} {
        error "handoff: M9 shape of [$net getName] at [$box xMin] [$box yMin] is no block pin"
      }
    }
  }
}
set lef [open $out/psch.lef]
set text [read $lef]
close $lef
regsub {\n    LAYER M9 ;\n(     RECT [^\n]*\n)+} $text "\n" text
set lef [open $out/psch.lef w]
puts -nonewline $lef $text
close $lef

# NETLISTS
# Cells without signal pins (taps, fillers, decaps) have no function, so the logical netlist leaves them out. The
# netlist with supplies keeps every cell for LVS.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/psch.v
write_verilog -include_pwr_gnd $out/psch_pg.v

# PARASITICS
set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "handoff: $wired signal nets carry routing"

if {$::env(HANDOFF_PARASITICS) eq "extract"} {
  if {$wired == 0} {
    error "handoff: $::env(HANDOFF_DB) has no routed signal nets to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
} elseif {$::env(HANDOFF_PARASITICS) eq "estimate"} {
  # Only for a database before routing. The wire values are the platform's own.
  source $::env(HANDOFF_PLATFORM)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(HANDOFF_SPEF)
}
