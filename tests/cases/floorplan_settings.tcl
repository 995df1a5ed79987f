# ----------------------------------------------------------------------
# floorplan_settings.tcl : layout settings for the floorplan check cases
# ----------------------------------------------------------------------

set tap_master              sky130_fd_sc_hd__tapvpwrvgnd_1
set data_sram_master        sky130_sram_2kbyte_1rw1r_32x512_8
set tag_sram_master         sky130_sram_1kbyte_1rw1r_8x1024_8

set core_width              2880.0
set core_height             2385.0
set max_aspect              1.5

# The cases hold the SRAMs and a few cells, so the window reaches far down
set utilization_target      46.0
set utilization_growth      12.0
set utilization_tolerance   1.0

set signal_layer_min        met1
set signal_layer_max        met4
set supply_layers           {met1 met4 met5}

set min_macro_spacing       60.0
set macro_halo              10.0
set channel_logic_density   5.0
set macro_top_pitch         6.9
set macro_top_offset        0.8
set min_row_height          14.0

set corner_reach            50.0
set async_reset_ports       {core_rst_n ing_rst_n ring_rst_n}

set scan_chain_max          900
set scan_and_master         sky130_fd_sc_hd__and2_1

set spi_fence_size          300.0
set spi_register_names      {u_tx_framer.tdat_q*}
set eco_band_height         100.0
set eco_band_density        20.0
