rtl/psch_pkg.sv
rtl/psch_sync.sv
rtl/psch_reset_sync.sv
rtl/psch_clock_gate.sv
rtl/psch_clock_mux.sv
rtl/psch_shift_clocks.sv
rtl/psch_sram_256x64.sv
rtl/psch_sram_256x32.sv
rtl/psch_crossing.sv
rtl/psch_init.sv
rtl/psch_mbist.sv
rtl/psch_reg_front.sv
rtl/psch_regs.sv
rtl/psch_intake_skid.sv
rtl/psch_intake_queue.sv
rtl/psch_intake.sv
rtl/psch_lane_update.sv
rtl/psch_lane.sv
rtl/psch_gap.sv
rtl/psch_wheel_flow_store.sv
rtl/psch_wheel_grant_queue.sv
rtl/psch_wheel.sv
rtl/psch.sv
