{
  "top": "xtc_top",
  "files": [
    "rtl/common/xtc_pkg.sv",
    "rtl/common/xtc_clock_gate.sv",
    "rtl/common/xtc_clock_mux.sv",
    "rtl/common/xtc_link_stage.sv",
    "rtl/common/xtc_mbist.sv",
    "rtl/common/xtc_reset_sync.sv",
    "rtl/common/xtc_sram.sv",
    "rtl/top/xtc_top_pkg.sv",
    "rtl/part/xtc_part.sv",
    "rtl/part/xtc_part_coef_port.sv",
    "rtl/part/xtc_part_dinv.sv",
    "rtl/part/xtc_part_estimate_set.sv",
    "rtl/part/xtc_part_finalize.sv",
    "rtl/part/xtc_part_input_skid.sv",
    "rtl/part/xtc_part_lane.sv",
    "rtl/part/xtc_part_out_beat.sv",
    "rtl/part/xtc_part_output_skid.sv",
    "rtl/part/xtc_part_pass_buffer.sv",
    "rtl/part/xtc_part_receive.sv",
    "rtl/part/xtc_part_ring_out.sv",
    "rtl/part/xtc_part_sequencer.sv",
    "rtl/part/xtc_part_ystore.sv",
    "rtl/top/xtc_bist_control.sv",
    "rtl/top/xtc_capture.sv",
    "rtl/top/xtc_control_bus.sv",
    "rtl/top/xtc_link_chain.sv",
    "rtl/top/xtc_packet_decoder.sv",
    "rtl/top/xtc_reply_builder.sv",
    "rtl/top/xtc_ring_entry.sv",
    "rtl/top/xtc_ring_exit.sv",
    "rtl/top/xtc_status.sv",
    "rtl/top/xtc_tone_input.sv",
    "rtl/top/xtc_tone_output.sv",
    "rtl/top/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4918,
      "target_ns": 8.4918
    },
    {
      "port": "scan_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk4",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xtc_tb",
    "files": [
      "tb/xtc_tb_hexfile.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stall",
      "+test=coef_live",
      "+test=packets",
      "+test=capture",
      "+test=bist",
      "+test=bist_fail +sram_fault=u_part_2.*sram_b +sram_fault_from=448 +fail_bit=5",
      "+test=reset",
      "+test=reset_min",
      "+test=phases",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "xtc_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xtc_top/config.mk",
    "sdc": [
      "constraints/xtc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}