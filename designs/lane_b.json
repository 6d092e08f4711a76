{
  "top": "lane",
  "files": [
    "build/stepb/rtl/pambiche_pkg.sv",
    "build/stepb/rtl/common/pam_clock_gate.sv",
    "build/stepb/rtl/lane/lane.sv",
    "build/stepb/rtl/lane/lane_banks.sv",
    "build/stepb/rtl/lane/lane_ctrl.sv",
    "build/stepb/rtl/lane/lane_interp.sv",
    "build/stepb/rtl/lane/lane_mapper.sv",
    "build/stepb/rtl/lane/lane_rotator.sv",
    "build/stepb/rtl/lane/lane_stepper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pambiche_tb",
    "files": [
      "build/stepb/rtl/common/pam_reset_sync.sv",
      "build/stepb/rtl/common/pam_sync.sv",
      "build/stepb/rtl/accum/accum.sv",
      "build/stepb/rtl/accum/accum_bank.sv",
      "build/stepb/rtl/accum/accum_drain.sv",
      "build/stepb/rtl/accum/accum_xbar.sv",
      "build/stepb/rtl/top/pam_apb.sv",
      "build/stepb/rtl/top/pam_bridge_apb.sv",
      "build/stepb/rtl/top/pam_bridge_core.sv",
      "build/stepb/rtl/top/pam_core_regs.sv",
      "build/stepb/rtl/top/pam_counter.sv",
      "build/stepb/rtl/top/pam_param_table.sv",
      "build/stepb/rtl/top/pam_stream_in.sv",
      "build/stepb/rtl/top/pam_tile_seq.sv",
      "build/stepb/rtl/top/pam_vox_out.sv",
      "build/stepb/rtl/top/pam_window_fill.sv",
      "build/stepb/rtl/top/pambiche.sv",
      "build/stepb/tb/pambiche_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=regs",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=err_notlast",
      "+test=gaps",
      "+test=err_short",
      "+test=repeat",
      "+test=saturate",
      "+test=idle",
      "+test=worstcase"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pambiche_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "macros/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
