--timescale 1ns/1ps
+incdir+tb
sim/fakeram7_128x64.sv
sim/fakeram_256x128.sv
rtl/ogm_reset_sync.sv
rtl/ogm_sync.sv
rtl/ogm_clock_gate.sv
rtl/ogm_sram_fifo.sv
rtl/ogm_sram_bank.sv
rtl/ogm_input.sv
rtl/ogm_fifo.sv
rtl/ogm_setup.sv
rtl/ogm_walker.sv
rtl/ogm_coverage.sv
rtl/ogm_hazard.sv
rtl/ogm_lane.sv
rtl/ogm_sweep.sv
rtl/ogm_output.sv
rtl/ogm_ring_node.sv
rtl/ogm_regs.sv
rtl/ogm_config_core.sv
rtl/ogm_mapper.sv
model/ogm_ref_model.sv
tb/ogm_tb_pkg.sv
tb/ogm_edge_monitor.sv
tb/ogm_bench.sv
tb/ogm_tb.sv
tb/ogm_tb_lanes8.sv
tb/ogm_tb_macros.sv
