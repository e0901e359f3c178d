{
  "top": "tse_top",
  "files": [
    "build/eco/src/rtl/tse_pkg.sv",
    "build/eco/src/rtl/tse_clock_gate.sv",
    "build/eco/src/rtl/tse_fir_lane.sv",
    "build/eco/src/rtl/tse_tile.sv",
    "build/eco/src/rtl/tse_sync.sv",
    "build/eco/src/rtl/tse_reset_sync.sv",
    "build/eco/src/rtl/tse_async_fifo.sv",
    "build/eco/src/rtl/tse_sram_256x64.sv",
    "build/eco/src/rtl/tse_ahb_regs.sv",
    "build/eco/src/rtl/tse_cfg_cdc.sv",
    "build/eco/src/rtl/tse_mac_fifo.sv",
    "build/eco/src/rtl/tse_sts_buffer.sv",
    "build/eco/src/rtl/tse_preamble.sv",
    "build/eco/src/rtl/tse_bpm_mapper.sv",
    "build/eco/src/rtl/tse_sts_assembler.sv",
    "build/eco/src/rtl/tse_sequencer.sv",
    "build/eco/src/rtl/tse_steer.sv",
    "build/eco/src/rtl/tse_power_ctrl.sv",
    "build/eco/src/rtl/tse_iso_clamp.sv",
    "build/eco/src/rtl/tse_top.sv"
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
      "build/eco/src/model/tse_model.sv",
      "build/eco/src/tb/tse_bench_pkg.sv",
      "build/eco/src/tb/tse_ahb_master.sv",
      "build/eco/src/tb/tse_stream_source.sv",
      "build/eco/src/tb/tse_pmic.sv",
      "build/eco/src/tb/tse_dac_scoreboard.sv",
      "build/eco/src/tb/tse_tb.sv"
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
      "+test=ahb",
      "+test=resets",
      "+test=sweep",
      "+test=power",
      "+test=chains"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/tse_model.sv",
  "macros": [
    "fakeram_256x64",
    "tse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tse_top/config.mk",
    "sdc": [
      "build/eco/constraints/tse_top.func.sdc"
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
