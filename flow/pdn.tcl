# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6 at the platform's density, M6 also over the macro rows
# where the payload bus crosses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# BUMP MESH
# M9 straps run under the bump columns that flow/floorplan.py laid out, two of each net under
# every pad. The offset counts from the core's west edge to the first VDD strap's centre.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m9_width $::env(PSCH_M9_WIDTH)
set m9_pitch $::env(PSCH_M9_PITCH)
set m9_offset [expr {$::env(PSCH_M9_FIRST) - $core_x0}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -number_of_straps $::env(PSCH_M9_COUNT) -starts_with POWER

# Above M6 pdngen's via arrays break the cut spacing of the rule deck, so the cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs bring their supply on M4 across their whole width; the M5 straps pass over them.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0} \
  -voltage_domains CORE -orient {R0 MY MX R180}
add_pdn_connect -grid macros -layers {M4 M5}
