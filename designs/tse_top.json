{
  "top": "tse_top",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_fir_lane.sv",
    "rtl/tse_tile.sv",
    "rtl/tse_sync.sv",
    "rtl/tse_reset_sync.sv",
    "rtl/tse_async_fifo.sv",
    "rtl/tse_sram_256x64.sv",
    "rtl/tse_ahb_regs.sv",
    "rtl/tse_cfg_cdc.sv",
    "rtl/tse_mac_fifo.sv",
    "rtl/tse_sts_buffer.sv",
    "rtl/tse_preamble.sv",
    "rtl/tse_bpm_mapper.sv",
    "rtl/tse_sts_assembler.sv",
    "rtl/tse_sequencer.sv",
    "rtl/tse_steer.sv",
    "rtl/tse_power_ctrl.sv",
    "rtl/tse_iso_clamp.sv",
    "rtl/tse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.667735,
      "target_ns": 0.667735
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "hresetn",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tx_resetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tse_tb",
    "files": [
      "model/tse_model.sv",
      "tb/tse_bench_pkg.sv",
      "tb/tse_ahb_master.sv",
      "tb/tse_stream_source.sv",
      "tb/tse_pmic.sv",
      "tb/tse_dac_scoreboard.sv",
      "tb/tse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=preamble",
      "+test=sts",
      "+test=offsets",
      "+test=packets",
      "+test=streams",
      "+test=ahb+ks_irq",
      "+test=resets",
      "+test=sweep",
      "+test=power+handshake+coef_status+lost_write",
      "+test=chains+drain+drain_write +rounds=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tse_model.sv",
  "macros": [
    "fakeram_256x64",
    "tse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tse_top/config.mk",
    "sdc": [
      "constraints/tse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
