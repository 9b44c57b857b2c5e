# CLOCKS
create_clock -name test_clk -period 2500 [get_ports test_clk]
foreach group {0 1 2 3} {
  # The clock gate of group g passes test_clk pulse g of every four, so shift_clkg runs at 10 ns, 2.5 ns after
  # the group before it.
  create_generated_clock -name shift_clk$group -source [get_ports test_clk] -master_clock test_clk \
    -edges [list [expr {1 + 2 * $group}] [expr {2 + 2 * $group}] [expr {9 + 2 * $group}]] \
    [get_pins "u_shift_clocks.gen_gate\[$group\].u_gate.u_cell/GCLK"]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift. The tester sets the test controls only while the clocks are stopped.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# Scan patterns hold the BIST request low. The memory test is a program of its own.
set_case_analysis 0 [get_ports mbist_mode]
# The tester stops the core and register port clocks before it raises scan_en.
set_case_analysis 0 [get_ports {clk reg_clk}]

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

# SCAN PORTS
# Chain c of group g enters at scan_in[4g + c] and leaves at scan_out[4g + c] on shift_clkg. The tester gets a
# quarter of the shift period at each end, the spacing of the group clocks, so its drive and strobe for one group
# stay clear of the next group's edge.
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

# FUNCTIONAL PORTS
set functional_inputs [get_ports {rst_n cn_valid cn_data* rtt_valid rtt_data* txr_valid txr_data* grant_ready
  reg_rst_n reg_req reg_write reg_addr* reg_wdata* tx_payload_in*}]
set functional_outputs [get_ports {cn_ready rtt_ready txr_ready grant_valid grant_data* reg_ack reg_rdata*
  tx_payload_out* mbist_done mbist_fail}]
# The tester holds the functional inputs while it shifts, and scan_en keeps them out of every register. Bound them
# like asynchronous inputs so that no path is left open.
set_max_delay 1250 -ignore_clock_latency -from $functional_inputs
# Held by the tester, so there is no hold relation.
set_false_path -hold -from $functional_inputs
# The tester masks the functional outputs while it shifts. Bound them so that no path is left open.
set_max_delay 1250 -ignore_clock_latency -to $functional_outputs
