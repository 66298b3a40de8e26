{
  "top": "dma_frontend",
  "files": [
    "rtl/common/dma_pkg.sv",
    "rtl/common/dma_sync2.sv",
    "rtl/common/dma_clock_gate.sv",
    "rtl/common/dma_regfile_128x64.sv",
    "rtl/common/dma_ram_64x256.sv",
    "rtl/frontend/dma_round_robin.sv",
    "rtl/frontend/dma_event_queue.sv",
    "rtl/frontend/dma_work_queues.sv",
    "rtl/frontend/dma_staging_buffer.sv",
    "rtl/frontend/dma_descriptor_decoder.sv",
    "rtl/frontend/dma_batch_control.sv",
    "rtl/frontend/dma_dispatcher.sv",
    "rtl/frontend/dma_frontend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dma_tb",
    "files": [
      "rtl/common/dma_pkg.sv",
      "rtl/common/dma_sync2.sv",
      "rtl/common/dma_clock_gate.sv",
      "rtl/common/dma_regfile_128x64.sv",
      "rtl/common/dma_ram_64x256.sv",
      "rtl/engine/dma_rotator.sv",
      "rtl/engine/dma_crc32c_fold.sv",
      "rtl/engine/dma_compare_unit.sv",
      "rtl/engine/dma_reorder_buffer.sv",
      "rtl/engine/dma_engine.sv",
      "rtl/frontend/dma_round_robin.sv",
      "rtl/frontend/dma_event_queue.sv",
      "rtl/frontend/dma_work_queues.sv",
      "rtl/frontend/dma_staging_buffer.sv",
      "rtl/frontend/dma_descriptor_decoder.sv",
      "rtl/frontend/dma_batch_control.sv",
      "rtl/frontend/dma_dispatcher.sv",
      "rtl/frontend/dma_frontend.sv",
      "rtl/top/dma_rotating_pick.sv",
      "rtl/top/dma_reset_control.sv",
      "rtl/top/dma_read_arbiter.sv",
      "rtl/top/dma_write_arbiter.sv",
      "rtl/top/dma_read_return.sv",
      "rtl/top/dma_dispatch_register.sv",
      "rtl/top/dma_staging_register.sv",
      "rtl/top/dma_completion_writer.sv",
      "rtl/top/dma_register_block.sv",
      "rtl/top/dma_register_bridge.sv",
      "rtl/top/dma_top.sv",
      "tb/dma_model_pkg.sv",
      "tb/dma_bench_pkg.sv",
      "tb/dma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,crc_latency",
      "+test=reset_main,reset_pulse",
      "+test=reset_reg,queue_disable",
      "+test=copy_offsets",
      "+test=crc,engine_rate",
      "+test=compare,record_align",
      "+test=faults,fault_drain",
      "+test=batch,fence_order",
      "+test=head_timing",
      "+test=errors",
      "+test=arbiter"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_frontend"
  },
  "spec": "doc/specification.rst",
  "model": "tb/dma_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dma_frontend/config.mk",
    "sdc": [
      "constraints/dma_frontend.func.sdc"
    ]
  },
  "goal": {
    "figure": "copy_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
