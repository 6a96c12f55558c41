{
  "top": "gsic",
  "files": [
    "rtl/gsic_clock_gate.sv",
    "rtl/gsic_ds_in_skid.sv",
    "rtl/gsic_sram_512x32.sv",
    "rtl/gsic_corr_buf.sv",
    "rtl/gsic_ds_in.sv",
    "rtl/gsic_lane.sv",
    "rtl/gsic_order.sv",
    "rtl/gsic_out_fmt.sv",
    "rtl/gsic_regs.sv",
    "rtl/gsic_sram_256x32.sv",
    "rtl/gsic_res_buf.sv",
    "rtl/gsic_reset_sync.sv",
    "rtl/gsic_sched_lanes.sv",
    "rtl/gsic_sched_xstore.sv",
    "rtl/gsic_sched.sv",
    "rtl/gsic_solver_add.sv",
    "rtl/gsic_solver_booth.sv",
    "rtl/gsic_solver_csa.sv",
    "rtl/gsic_solver_store.sv",
    "rtl/gsic_recip.sv",
    "rtl/gsic_solver_mac.sv",
    "rtl/gsic_solver_scale.sv",
    "rtl/gsic_solver.sv",
    "rtl/gsic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.66,
      "target_ns": 12.66
    },
    {
      "port": "clk_cfg",
      "period_ns": 25.32,
      "target_ns": 25.32
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gsic_tb",
    "files": [
      "tb/gsic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=config",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=1 +verilator+rand+reset+2",
      "+test=core_reset +seed=2 +verilator+rand+reset+2",
      "+test=cfg_reset +seed=3 +verilator+rand+reset+2",
      "+test=both_resets +seed=4 +verilator+rand+reset+2",
      "+test=both_resets +seed=5 +verilator+rand+reset+2",
      "+test=malformed,empty_slot,stalled_start,correlation_ahead",
      "+test=slot_numbers +seed=6",
      "+test=registers +seed=7 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gsic_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gsic_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
