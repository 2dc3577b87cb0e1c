{
  "top": "xrf_top",
  "files": [
    "rtl/xrf_pkg.sv",
    "rtl/xrf_ahb_slave.sv",
    "rtl/xrf_bank.sv",
    "rtl/xrf_bank_write.sv",
    "rtl/xrf_cfg_receive.sv",
    "rtl/xrf_channel_select.sv",
    "rtl/xrf_clock_gate.sv",
    "rtl/xrf_config.sv",
    "rtl/xrf_landing_buffer.sv",
    "rtl/xrf_link.sv",
    "rtl/xrf_phase.sv",
    "rtl/xrf_read_port.sv",
    "rtl/xrf_reset_hold.sv",
    "rtl/xrf_reset_sync.sv",
    "rtl/xrf_status.sv",
    "rtl/xrf_sync_2ff.sv",
    "rtl/xrf_tile.sv",
    "rtl/xrf_tile_capture.sv",
    "rtl/xrf_tile_config.sv",
    "rtl/xrf_tile_correct.sv",
    "rtl/xrf_tile_entry_group.sv",
    "rtl/xrf_tile_match.sv",
    "rtl/xrf_tile_program.sv",
    "rtl/xrf_tile_queue.sv",
    "rtl/xrf_tile_syndrome.sv",
    "rtl/xrf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "exch_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "exch_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xrf_top_tb",
    "files": [
      "tb/xrf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=partial",
      "+test=idle",
      "+test=program",
      "+test=collision",
      "+test=ecc",
      "+test=reads",
      "+test=phase",
      "+test=exch_reset",
      "+test=fab_reset",
      "+test=ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xrf_model.py",
  "macros": [
    "fakeram_256x128",
    "xrf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xrf_top.mk",
    "sdc": [
      "constraints/xrf_top.func.sdc",
      "constraints/xrf_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_writes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
