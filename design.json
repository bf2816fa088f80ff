{
  "top": "home_buffer",
  "files": [
    "rtl/hb_pkg.sv",
    "rtl/hb_assembly.sv",
    "rtl/hb_async_fifo.sv",
    "rtl/hb_bank.sv",
    "rtl/hb_clock_gate.sv",
    "rtl/hb_config.sv",
    "rtl/hb_crossbar.sv",
    "rtl/hb_dir_engine.sv",
    "rtl/hb_dir_hash.sv",
    "rtl/hb_dir_probe.sv",
    "rtl/hb_directory.sv",
    "rtl/hb_fe_window.sv",
    "rtl/hb_free_map.sv",
    "rtl/hb_front_end.sv",
    "rtl/hb_gather.sv",
    "rtl/hb_gather_queue.sv",
    "rtl/hb_link.sv",
    "rtl/hb_link_export.sv",
    "rtl/hb_link_import.sv",
    "rtl/hb_midpoint.sv",
    "rtl/hb_rehome.sv",
    "rtl/hb_rehome_box.sv",
    "rtl/hb_reset_sync.sv",
    "rtl/hb_sram_256x128.sv",
    "rtl/hb_sram_256x64.sv",
    "rtl/hb_stream_out.sv",
    "rtl/hb_sync.sv",
    "rtl/hb_tuple_out.sv",
    "rtl/hb_write_queue.sv",
    "rtl/home_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_net",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_net_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "home_buffer_tb",
    "files": [
      "tb/home_buffer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fence",
      "+test=forward",
      "+test=directory",
      "+test=core_reset",
      "+test=net_reset",
      "+test=inflight_delete",
      "+test=latency_box",
      "+test=link_config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cycle_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_terms_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
