{
  "top": "zouerat_pss",
  "files": [
    "rtl/pss_pkg.sv",
    "rtl/pss_apb_regs.sv",
    "rtl/pss_bin_packer.sv",
    "rtl/pss_clock_gate.sv",
    "rtl/pss_clock_mux.sv",
    "rtl/pss_clock_root.sv",
    "rtl/pss_crc_advance.sv",
    "rtl/pss_crc_beat.sv",
    "rtl/pss_drain_monitor.sv",
    "rtl/pss_reset_sync.sv",
    "rtl/pss_sram_128x64.sv",
    "rtl/pss_sram_256x128.sv",
    "rtl/pss_sram_64x256.sv",
    "rtl/pss_shift_line.sv",
    "rtl/pss_stage_slice.sv",
    "rtl/pss_state_capture.sv",
    "rtl/pss_stream_engine.sv",
    "rtl/pss_sync_bit.sv",
    "rtl/pss_tile_stager.sv",
    "rtl/pss_write_tracker.sv",
    "rtl/zouerat_pss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zouerat_pss_tb",
    "files": [
      "tb/pss_tb_pkg.sv",
      "tb/pss_tb_apb_master.sv",
      "tb/pss_tb_axi_memory.sv",
      "tb/pss_tb_stream_sink.sv",
      "tb/pss_tb_stream_source.sv",
      "tb/pss_tb_tile_buffer.sv",
      "tb/zouerat_pss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restore",
      "+test=save_stress",
      "+test=restore_stress",
      "+test=core_reset_save",
      "+test=core_reset_restore",
      "+test=apb_reset",
      "+test=errors",
      "+test=control",
      "+test=sizes",
      "+test=capture",
      "+test=short_round_trip"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pss_image.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_save_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
