{
  "top": "tse_tile",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_fir_lane.sv",
    "rtl/tse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.667735,
      "target_ns": 0.667735
    }
  ],
  "reset": {
    "port": "tile_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tse_tb",
    "files": [
      "rtl/tse_pkg.sv",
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
      "rtl/tse_top.sv",
      "model/tse_model.sv",
      "tb/tse_bench_pkg.sv",
      "tb/tse_ahb_master.sv",
      "tb/tse_stream_source.sv",
      "tb/tse_pmic.sv",
      "tb/tse_dac_scoreboard.sv",
      "tb/tse_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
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
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tse_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tse_tile/config.mk",
    "sdc": [
      "constraints/tse_tile.func.sdc"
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
