# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test controls are static, since the tester changes them only while the clocks are stopped.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The memory test runs with the BIST request held high throughout. Its edges are timed in the functional mode.
set_case_analysis 1 [get_ports mbist_mode]
# The tester holds test_clk low outside scan shift, which leaves the shift clock generator idle.
set_case_analysis 0 [get_ports test_clk]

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
# Resets enter two-flop synchronisers, so they are bounded by one core period and have no hold.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous at the pin, see above.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# SCAN PORTS
# Outside shift no register takes scan_in, since scan_en is low. Bound it like an asynchronous input.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
# No hold relation for a pin that no register samples in this mode.
set_false_path -hold -from [get_ports scan_in*]
# The tester reads scan_out only in shift. Bound it so that no path is left open.
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]
