{
  "top": "kyoga_dbf",
  "files": [
    "rtl/dbf_coef_pkg.sv",
    "rtl/dbf_capture.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_clock_mux.sv",
    "rtl/dbf_clocks.sv",
    "rtl/dbf_coef_file.sv",
    "rtl/dbf_combiner_port.sv",
    "rtl/dbf_delay_mem.sv",
    "rtl/dbf_derotator.sv",
    "rtl/dbf_frame.sv",
    "rtl/dbf_mac_lane.sv",
    "rtl/dbf_ram_128x64.sv",
    "rtl/dbf_ram_256x32.sv",
    "rtl/dbf_regfile_64x64.sv",
    "rtl/dbf_regs.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_steering.sv",
    "rtl/dbf_subfilter.sv",
    "rtl/dbf_sync2.sv",
    "rtl/kyoga_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kyoga_dbf_tb",
    "files": [
      "tb/dbf_ref_pkg.sv",
      "tb/kyoga_dbf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=resets",
      "+test=divsync",
      "+test=north_errors,capture_flags",
      "+test=north_strobes",
      "+test=enables",
      "+test=collisions",
      "+test=steering,reload_update",
      "+test=frame_control",
      "+test=fresh,steer_words,registers,steer_limits,reset_pulse,steer_reset",
      "+test=scan_reset,scan_soft_reset,scan_hold,scan_pulse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kyoga_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kyoga_dbf.func.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": 44
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
