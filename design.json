{
  "top": "pbx",
  "files": [
    "rtl/pbx_pkg.sv",
    "rtl/pbx.sv",
    "rtl/pbx_async_fifo.sv",
    "rtl/pbx_bucket_store.sv",
    "rtl/pbx_bucket_writer.sv",
    "rtl/pbx_clock_gate.sv",
    "rtl/pbx_clock_or.sv",
    "rtl/pbx_compactor.sv",
    "rtl/pbx_credit_counter.sv",
    "rtl/pbx_gray_sync.sv",
    "rtl/pbx_ingest.sv",
    "rtl/pbx_merge.sv",
    "rtl/pbx_merge_compare.sv",
    "rtl/pbx_merge_source.sv",
    "rtl/pbx_occ.sv",
    "rtl/pbx_owner_map.sv",
    "rtl/pbx_prefetch.sv",
    "rtl/pbx_queue_store.sv",
    "rtl/pbx_receiver.sv",
    "rtl/pbx_reset_ctrl.sv",
    "rtl/pbx_ring.sv",
    "rtl/pbx_ring_stage_r1.sv",
    "rtl/pbx_ring_stage_r2.sv",
    "rtl/pbx_ring_stage_r3.sv",
    "rtl/pbx_sender.sv",
    "rtl/pbx_skid_buffer.sv",
    "rtl/pbx_sync_bit.sv",
    "rtl/pbx_sync_fifo.sv",
    "rtl/pbx_tile_bounds.sv",
    "rtl/pbx_watermark_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "ring_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbx_tb",
    "files": [
      "tb/pbx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=rates",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=markers",
      "+test=map",
      "+test=stall",
      "+test=overflow",
      "+test=refresh",
      "+test=credit_hungry",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pbx_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pbx_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
