# ----------------------------------------------------------------------
# settings.tcl : layout settings of ajman_agg, by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set site_name               unithd
set tap_master              sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master              sky130_fd_sc_hd__conb_1
set data_sram_master        sky130_sram_2kbyte_1rw1r_32x512_8
set tag_sram_master         sky130_sram_1kbyte_1rw1r_8x1024_8
set dont_use_cells          {*probe* *lpflow* *clkdly* *dlygate* *dlymetal*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The outline of each die is in its own settings (die_50.tcl, die_64.tcl)
set core_margin_x           10.12
set core_margin_y           10.88
set max_aspect              1.5

# Placed utilization may lie this far under the target, for the clock tree
# and repair still to come. The routed layout keeps within the tolerance
# on either side.
set utilization_target      46.0
set utilization_growth      8.0
set utilization_tolerance   0.5

set signal_layer_min        met1
set signal_layer_max        met4
set supply_layers           {met1 met4 met5}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set west_region_width       300.0
set min_macro_spacing       60.0
set channel_track_use       0.7
set tag_offset_x            200.0
set macro_halo              10.0
set channel_logic_density   5.0

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where their pins
# routed clean
set macro_top_pitch         6.9
set macro_top_offset        0.8

# A gap to the core edge under this is closed, because rows there get no taps
set min_row_height          14.0

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer_hor           met3
set pin_layer_ver           met2
set pin_min_distance        2.0
set core_clk_offset         15.0
set corner_reach            50.0
set spi_pin_span            300.0
set ingress_pin_span        600.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set power_net               VPWR
set ground_net              VGND
set rail_width              0.48
set met4_strap_width        1.60
set met4_strap_pitch        27.14
set met4_strap_offset       13.57
set met5_strap_width        1.60
set met5_strap_pitch        27.20
set met5_strap_offset       13.60
set feed_pin_length         4.0

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_distance            14.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chain_max          900
set test_input_ports        {scan_in[*] scan_en test_mode}
set reset_input_ports       {core_rst_n ing_rst_n ring_rst_n}
set test_output_ports       {scan_out[*]}
set port_buffer             sky130_fd_sc_hd__buf_2
set scan_and_master         sky130_fd_sc_hd__and2_1
set clock_ports             {core_clk ing_clk ring_clk}
set async_reset_ports       {core_rst_n ing_rst_n ring_rst_n}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density           0.50
set spi_fence_size          300.0
set spi_register_names      {u_tx_framer.tdat_q* u_tx_framer.tctl_q* u_stat_rx.tstat_q*}
set ingress_register_names  {u_ing_rx.* u_poll_arb.* u_room_sync.* u_ing_fifo.*}
# The one-hot channel of the FIFO's read register feeds the FIFO manager's
# channel state, 2 mm east, so it is placed there, and 6 channel bits cross
# the array in place of 50.
set ingress_register_exceptions {u_ing_fifo.rd_entry_onehot*}
set south_register_names    {u_ring_node.* u_ring_reset.* u_ring_sees_core.* u_reg_cdc.req*
                             u_reg_cdc.read_data* u_reg_cdc.u_ack_sync.*}
set eco_band_height         100.0
set eco_band_density        20.0

# The npc layer of these masters stops short of a cell side, so a neighbour
# whose npc reaches the shared side leaves a gap under the 0.27 um of npc.2
set npc_padding_masters     {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# ----------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------

set place_wns_fraction      0.05

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set trunk_inverter          sky130_fd_sc_hd__clkinv_16
set trunk_buffer            sky130_fd_sc_hd__clkbuf_16
set tap_buffer              sky130_fd_sc_hd__clkbuf_16
set tree_buffers            {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gate_cell               sky130_fd_sc_hd__sdlclkp_4
set gate_leaf_buffer        sky130_fd_sc_hd__clkbuf_16
set trunk_layers            met3-met4
set trunk_rule_span         600.0
set cluster_diameter        300.0
set cluster_size            30
set tree_max_skew           0.25
set clock_sink_slew         0.25
set east_tap_columns        6
set east_tap_rows           5

# A gate leaf drives at most 20 registers within 250 um, which keeps its
# clock pins under the 150 ps slew limit at tt
set gate_group_size         20
set gate_group_span         250.0

# A gate leaf whose registers and leaf spread over more than this half
# perimeter (um) takes the wide buffer in place of gate_leaf_buffer
set gate_leaf_wide_buffer   sky130_fd_sc_hd__clkbuf_16
set gate_leaf_wide_span     150.0
set gate_branch_size        14
set gate_branch_span        500.0
set gate_hub_count          3

set pad_buffer              sky130_fd_sc_hd__clkbuf_8
set pad_delay               0.20
set pad_window              0.20

# The kit's extraction rules by corner for the clock report
set clock_rc_rules          {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

set setup_margin            0.05
set hold_margin             0.10
set shift_hold_margin       0.10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Repair on the extraction after detailed routing, which is sign-off's,
# so the hold margin is small. Contact and via resistances of the kit,
# ohms a cut.
set route_slew_margin       10
set route_cap_margin        10
set route_hold_margin       0.03
set cut_resistance          {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set antenna_diode           sky130_fd_sc_hd__diode_2
set antenna_margin          30
set antenna_rounds          5

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------

set fill_cells              {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
                             sky130_fd_sc_hd__fill_8}
