{
  "top": "tlsrx_top",
  "files": [
    "rtl/tlsrx_pkg.sv",
    "rtl/tlsrx_clock_gate.sv",
    "rtl/tlsrx_sram_256x128.sv",
    "rtl/tlsrx_aes_gf16_mul.sv",
    "rtl/tlsrx_aes_gf16_inv.sv",
    "rtl/tlsrx_aes_sbox_front.sv",
    "rtl/tlsrx_aes_sbox_back.sv",
    "rtl/tlsrx_aes_mix_column.sv",
    "rtl/tlsrx_aes_data_front.sv",
    "rtl/tlsrx_aes_data_back.sv",
    "rtl/tlsrx_aes_key_front.sv",
    "rtl/tlsrx_aes_key_back.sv",
    "rtl/tlsrx_aes_core.sv",
    "rtl/tlsrx_ghash_clmul.sv",
    "rtl/tlsrx_ghash_reduce.sv",
    "rtl/tlsrx_ghash.sv",
    "rtl/tlsrx_lane_gated_register.sv",
    "rtl/tlsrx_lane_field_register.sv",
    "rtl/tlsrx_lane_ingress.sv",
    "rtl/tlsrx_staging.sv",
    "rtl/tlsrx_record_table.sv",
    "rtl/tlsrx_record_ctrl.sv",
    "rtl/tlsrx_lane_decrypt.sv",
    "rtl/tlsrx_drain.sv",
    "rtl/tlsrx_lane.sv",
    "rtl/tlsrx_reset_pipe.sv",
    "rtl/tlsrx_top_register.sv",
    "rtl/tlsrx_top_gated_register.sv",
    "rtl/tlsrx_regs.sv",
    "rtl/tlsrx_top_counters.sv",
    "rtl/tlsrx_top_receive.sv",
    "rtl/tlsrx_top_lane_pick.sv",
    "rtl/tlsrx_dispatch.sv",
    "rtl/tlsrx_ingress_stage.sv",
    "rtl/tlsrx_drain_stage.sv",
    "rtl/tlsrx_write_manager.sv",
    "rtl/tlsrx_completion_queue.sv",
    "rtl/tlsrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.8866,
      "target_ns": 1.8866
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tlsrx_top_tb",
    "files": [
      "tb/tlsrx_tb_pkg.sv",
      "tb/tlsrx_tb_source.sv",
      "tb/tlsrx_tb_write_memory.sv",
      "tb/tlsrx_tb_completion_sink.sv",
      "tb/tlsrx_tb_axil_manager.sv",
      "tb/tlsrx_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=tag_errors +seed=2",
      "+test=stream +seed=3",
      "+test=unsynced +seed=4",
      "+test=write_errors +seed=5",
      "+test=backpressure +seed=6",
      "+test=resets +seed=7",
      "+test=registers +seed=8",
      "+test=max_records +seed=9",
      "+test=mixed_holdoff +seed=10",
      "+test=corner_cases +seed=11",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tlsrx_ref.py",
  "macros": [
    "fakeram_256x128",
    "tlsrx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlsrx_top/config.mk",
    "sdc": [
      "constraints/tlsrx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_aes128_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NIST SP 800-38D",
      "FIPS 197",
      "Fog-Crypto Core decision log, decision D-18"
    ]
  }
}
