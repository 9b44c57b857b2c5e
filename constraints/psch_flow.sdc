# CLOCKS
# test_mode and scan_en stay free, so that one session times the functional, capture and shift paths, and the
# SRAM clock gates, whose enable they drive, pass their clock.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  unset_case_analysis [get_ports test_clk]
  create_clock -name test_clk -period 2500 [get_ports test_clk]
  foreach group {0 1 2 3} {
    # The clock gate of group g passes test_clk pulse g of every four, so shift_clkg runs at 10 ns, 2.5 ns after
    # the group before it.
    create_generated_clock -name shift_clk$group -source [get_ports test_clk] -master_clock test_clk \
      -edges [list [expr {1 + 2 * $group}] [expr {2 + 2 * $group}] [expr {9 + 2 * $group}]] \
      [get_pins "u_shift_clocks.gen_gate\[$group\].u_gate.u_cell/GCLK"]
  }
  # The clock muxes give every tree either the core clocks or the shift clocks, never both at once.
  set_clock_groups -physically_exclusive -group [get_clocks {clk reg_clk}] -group [get_clocks {test_clk shift_clk*}]
  set_propagated_clock [all_clocks]
} else {
  # The trees are built for the core clocks alone and the shift clocks join afterwards, so the tree builder meets
  # one clock on each net. Until then the shift clock generator is held idle.
  set_case_analysis 0 [get_ports test_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have only a typical view, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# EVENT AND GRANT PORTS
set core [at_mean_arrival clk]
set event_inputs [get_ports {cn_valid cn_data* rtt_valid rtt_data* txr_valid txr_data* grant_ready}]
set_input_delay {*}$core -max 500 $event_inputs
set_input_delay {*}$core -min 0 $event_inputs
set event_outputs [get_ports {cn_ready rtt_ready txr_ready grant_valid grant_data*}]
set_output_delay {*}$core -max 500 $event_outputs
set_output_delay {*}$core -min 0 $event_outputs

# CROSSING BUS
set_input_delay {*}$core -max 625 [get_ports tx_payload_in*]
set_input_delay {*}$core -min 0 [get_ports tx_payload_in*]
set_output_delay {*}$core -max 625 [get_ports tx_payload_out*]
set_output_delay {*}$core -min 0 [get_ports tx_payload_out*]

# BIST RESULT
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -max 500 $bist_outputs
set_output_delay {*}$core -min 0 $bist_outputs

# REGISTER PORT
set front [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$front -max 2000 $register_inputs
set_input_delay {*}$front -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$front -max 2000 $register_outputs
set_output_delay {*}$front -min 0 $register_outputs

# REGISTER PORT CROSSINGS
# Request and acknowledge cross through two-flop synchronisers while address, data and read data are held. One core
# period bounds every path between the clocks, so a held word settles before the synchronised request samples it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound toward the register port, for the acknowledge and the read data.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists from the register port to the core.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Likewise from the core to the register port.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS INPUTS
# Resets and the BIST request enter two-flop synchronisers, and in capture the resets bypass them under the tester's
# control. Either way they are bounded by one core period and have no hold.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n mbist_mode}]
# Asynchronous at the pin, see above.
set_false_path -hold -from [get_ports {rst_n reg_rst_n mbist_mode}]

# SCAN PORTS
# Chain c of group g enters at scan_in[4g + c] and leaves at scan_out[4g + c] on shift_clkg, with a quarter of the
# shift period for the tester at each end. They are left open until the shift clocks exist.
if {$tree_built} {
  foreach group {0 1 2 3} {
    set shift [at_mean_arrival shift_clk$group]
    set chains [lmap chain {0 1 2 3} {expr {4 * $group + $chain}}]
    set scan_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    set_input_delay {*}$shift -max 2500 $scan_inputs
    set_input_delay {*}$shift -min 0 $scan_inputs
    set scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
    set_output_delay {*}$shift -max 2500 $scan_outputs
    set_output_delay {*}$shift -min 0 $scan_outputs
  }
}
