{
  "top": "wgu_top",
  "files": [
    "rtl/wgu_pkg.sv",
    "rtl/wgu_sync.sv",
    "rtl/wgu_clock_gate.sv",
    "rtl/wgu_sram_act.sv",
    "rtl/wgu_sram_grad.sv",
    "rtl/wgu_sram_mask.sv",
    "rtl/wgu_sram_acc.sv",
    "rtl/wgu_queue.sv",
    "rtl/wgu_act_buffer.sv",
    "rtl/wgu_act_scales.sv",
    "rtl/wgu_grad_buffer.sv",
    "rtl/wgu_mask_store.sv",
    "rtl/wgu_metadata_decoder.sv",
    "rtl/wgu_address_generator.sv",
    "rtl/wgu_tile_sequencer.sv",
    "rtl/wgu_row_crossbar.sv",
    "rtl/wgu_pe_row.sv",
    "rtl/wgu_fp32_add.sv",
    "rtl/wgu_scale_accumulate.sv",
    "rtl/wgu_accumulator_cache.sv",
    "rtl/wgu_drain_reader.sv",
    "rtl/wgu_accumulator_store.sv",
    "rtl/wgu_drain_fifo.sv",
    "rtl/wgu_compute.sv",
    "rtl/wgu_partition.sv",
    "rtl/wgu_skid_buffer.sv",
    "rtl/wgu_stream_framer.sv",
    "rtl/wgu_broadcast_stage.sv",
    "rtl/wgu_packet_router.sv",
    "rtl/wgu_credit_counter.sv",
    "rtl/wgu_mask_slot_table.sv",
    "rtl/wgu_drain_buffer.sv",
    "rtl/wgu_drain_merge_stage.sv",
    "rtl/wgu_drain_port.sv",
    "rtl/wgu_link_handshake.sv",
    "rtl/wgu_async_fifo.sv",
    "rtl/wgu_ring_node.sv",
    "rtl/wgu_register_block.sv",
    "rtl/wgu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wgu_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/wgu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure +seed=1",
      "+test=mask_order",
      "+test=bad_mask",
      "+test=framing",
      "+test=reset_tile",
      "+test=reset_grad",
      "+test=reset_mask",
      "+test=reset_alone",
      "+test=discards",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wgu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "wgu_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/wgu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
