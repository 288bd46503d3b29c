{
  "top": "corr_part",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bist_collar.sv",
    "rtl/sram_dp_512x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/part_mac_lane.sv",
    "rtl/corr_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/sram_sp_512x32.sv",
      "rtl/capture.sv",
      "rtl/capture_fifo.sv",
      "rtl/epoch_clock_hold.sv",
      "rtl/epoch_ctrl.sv",
      "rtl/epoch_timers.sv",
      "rtl/fft.sv",
      "rtl/fft_butterfly.sv",
      "rtl/fft_twiddle_rom.sv",
      "rtl/mbist.sv",
      "rtl/mbist_march.sv",
      "rtl/peak.sv",
      "rtl/peak_cordic.sv",
      "rtl/peak_divider.sv",
      "rtl/pkt_formatter.sv",
      "rtl/pkt_parser.sv",
      "rtl/pkt_refload.sv",
      "rtl/pkt_registers.sv",
      "rtl/servo.sv",
      "rtl/tap_ctrl.sv",
      "rtl/corr_top.sv",
      "build/bench/tb/corr_tb_pkg.sv",
      "build/bench/tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_candidate",
      "+test=multirep",
      "+test=refload",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=config_backpressure",
      "+test=bist",
      "+test=bist_fault +sram_stuck=u_part2:0:5:1",
      "+test=bist_fault +sram_stuck=dut:0:63:0,dut:1:31:1,dut:2:0:0",
      "+test=peaks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/corr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_part/config.mk",
    "sdc": [
      "constraints/corr_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accumulate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
