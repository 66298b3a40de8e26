tb/unit/top/unit_plan_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/unit/top/engine_model.sv
tb/unit/top/frontend_model.sv
rtl/common/dma_pkg.sv
rtl/common/dma_sync2.sv
rtl/common/dma_clock_gate.sv
rtl/top/dma_rotating_pick.sv
rtl/top/dma_reset_control.sv
rtl/top/dma_read_arbiter.sv
rtl/top/dma_write_arbiter.sv
rtl/top/dma_read_return.sv
rtl/top/dma_dispatch_register.sv
rtl/top/dma_staging_register.sv
rtl/top/dma_completion_writer.sv
rtl/top/dma_register_block.sv
rtl/top/dma_register_bridge.sv
rtl/top/dma_top.sv
tb/unit/top/tb_top_unit.sv
