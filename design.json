{
  "top": "troon_roc",
  "files": [
    "rtl/troon_pkg.sv",
    "rtl/troon_sync.sv",
    "rtl/troon_reset_sync.sv",
    "rtl/troon_clock_gate.sv",
    "rtl/troon_clock_mux.sv",
    "rtl/troon_sram.sv",
    "rtl/troon_async_fifo.sv",
    "rtl/troon_scan_out.sv",
    "rtl/troon_adc_port.sv",
    "rtl/troon_adc_rx.sv",
    "rtl/troon_bank.sv",
    "rtl/troon_bist.sv",
    "rtl/troon_cfd_divider.sv",
    "rtl/troon_dl_rx.sv",
    "rtl/troon_downlink.sv",
    "rtl/troon_lane.sv",
    "rtl/troon_lane_array.sv",
    "rtl/troon_lane_baseline.sv",
    "rtl/troon_lane_cfd.sv",
    "rtl/troon_lane_hit.sv",
    "rtl/troon_lane_sequencer.sv",
    "rtl/troon_merge.sv",
    "rtl/troon_regs.sv",
    "rtl/troon_reply_queue.sv",
    "rtl/troon_reset_ctrl.sv",
    "rtl/troon_time_base.sv",
    "rtl/troon_uplink.sv",
    "rtl/troon_core.sv",
    "rtl/troon_roc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "dl_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "troon_tb",
    "files": [
      "tb/troon_model_pkg.sv",
      "tb/troon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single +uplink_join=1203 +frame_mask=2500",
      "+test=pedestal",
      "+test=config",
      "+test=bist",
      "+test=order",
      "+test=latency",
      "+test=chip_reset",
      "+test=adc_reset +frame_mask=3001",
      "+test=core_reset +uplink_join=2711",
      "+test=overrun",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/troon_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}