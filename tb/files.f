rtl/l2p_pkg.sv
rtl/bank_flush.sv
rtl/bank_gated_reg.sv
rtl/bank_pick.sv
rtl/bank_update.sv
rtl/bank_walk.sv
rtl/bank_work_queue.sv
rtl/bank_writeback.sv
rtl/l2p.sv
rtl/l2p_bank.sv
rtl/l2p_clock_gate.sv
rtl/l2p_regfile_64x64.sv
rtl/l2p_reset_sync.sv
rtl/l2p_sram_128x64.sv
rtl/l2p_sram_256x128.sv
rtl/l2p_sram_256x32.sv
rtl/l2p_sram_256x34.sv
rtl/l2p_sram_256x64.sv
rtl/l2p_sync.sv
rtl/top_cdc_fifo.sv
rtl/top_cow.sv
rtl/top_egress.sv
rtl/top_free_list.sv
rtl/top_ingress.sv
rtl/top_mem_axi.sv
rtl/top_mem_core.sv
rtl/top_queue.sv
rtl/top_relay.sv
rtl/top_rr_arbiter.sv
models/ICGx1_ASAP7_75t_R.v
models/fakeram7_128x64.v
models/fakeram7_256x32.v
models/fakeram7_256x34.v
models/fakeram_256x128.v
models/fakeram_256x64.v
models/fakeregfile_64x64.v
tb/l2p_ref_model.sv
tb/l2p_axi_memory.sv
tb/l2p_tb.sv
