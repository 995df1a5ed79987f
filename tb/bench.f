// ----------------------------------------------------------------------
// bench.f : files of the top-level testbench, RTL first
// ----------------------------------------------------------------------

// design
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_1024x8.sv
rtl/ing_rx.sv
rtl/poll_arb.sv
rtl/ing_fifo.sv
rtl/room_sync.sv
rtl/fifo_mgr.sv
rtl/stat_rx.sv
rtl/credit_tbl.sv
rtl/burst_sched.sv
rtl/rd_path.sv
rtl/tx_framer.sv
rtl/ring_node.sv
rtl/reg_cdc.sv
rtl/reg_file.sv
rtl/ajman_agg.sv

// kit models of the macros and the clock-gate cell
-DFUNCTIONAL
-DUNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

// bench
tb/agg_ref_pkg.sv
tb/ajman_agg_tb.sv
