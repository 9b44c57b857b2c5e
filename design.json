{
  "top": "psch",
  "files": [
    "rtl/psch_pkg.sv",
    "rtl/psch_sync.sv",
    "rtl/psch_reset_sync.sv",
    "rtl/psch_clock_gate.sv",
    "rtl/psch_clock_mux.sv",
    "rtl/psch_shift_clocks.sv",
    "rtl/psch_sram_256x64.sv",
    "rtl/psch_sram_256x32.sv",
    "rtl/psch_crossing.sv",
    "rtl/psch_init.sv",
    "rtl/psch_mbist.sv",
    "rtl/psch_reg_front.sv",
    "rtl/psch_regs.sv",
    "rtl/psch_intake_skid.sv",
    "rtl/psch_intake_queue.sv",
    "rtl/psch_intake.sv",
    "rtl/psch_lane_update.sv",
    "rtl/psch_lane.sv",
    "rtl/psch_gap.sv",
    "rtl/psch_wheel_flow_store.sv",
    "rtl/psch_wheel_grant_queue.sv",
    "rtl/psch_wheel.sv",
    "rtl/psch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psch_tb",
    "files": [
      "tb/psch_tb_pkg.sv",
      "tb/psch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/all.mem"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=directed +cases=tests/cases/all.mem",
      "+test=random +seed=1 +slot=1",
      "+test=random +seed=2 +slot=4",
      "+test=random +seed=3 +slot=6",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=registers +seed=5",
      "+test=mbist +seed=6",
      "+test=workload +seed=7",
      "+test=shift +seed=8",
      "+test=counters +seed=9",
      "+test=wheel_rules +seed=10",
      "+test=reset_rules +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psch_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/psch_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
