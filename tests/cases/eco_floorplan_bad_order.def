# ----------------------------------------------------------------------
# eco_floorplan_bad_order.def : SPI-4.2 data bits descending from west to east
# ----------------------------------------------------------------------
# Must fail the floorplan check: pin sides
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ajman_agg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2900300 2407200 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6261 BY 1 STEP 460 0 ;
ROW ROW_876 unithd 10120 2393600 N DO 6261 BY 1 STEP 460 0 ;
COMPONENTS 16 ;
    - u_data_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 310040 212160 ) N ;
    - u_data_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1053400 212160 ) N ;
    - u_data_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 310040 764160 ) FS ;
    - u_data_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1053400 764160 ) FS ;
    - u_data_4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 310040 1247160 ) N ;
    - u_data_5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1053400 1247160 ) N ;
    - u_data_6.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 310040 1799160 ) FS ;
    - u_data_7.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1053400 1799160 ) FS ;
    - u_tag.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1936600 996440 ) N ;
    - u_fifo_mgr.room_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1800060 700160 ) N ;
    - u_tx_framer.tdat_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2800220 2200640 ) FS ;
    - u_room_sync.g_channel\[0\].u_sync.meta sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 150420 1100480 ) N ;
    - u_ing_rx.data_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 150420 1103200 ) FS ;
    - scan_out_gate_0 sky130_fd_sc_hd__and2_1 + PLACED ( 1500140 13600 ) FS ;
    - scan_out_gate_1 sky130_fd_sc_hd__and2_1 + PLACED ( 1520380 13600 ) FS ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 23920 10880 ) N ;
END COMPONENTS
PINS 16 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 14950 245 ) N ;
    - ing_clk + NET ing_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1160000 ) N ;
    - ing_data[0] + NET ing_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1180000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1600000 245 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1610000 245 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1620000 245 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1630000 245 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1640000 245 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1650000 245 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1660000 245 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1670000 245 ) N ;
    - spi_tstat[0] + NET spi_tstat[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 2600310 2406955 ) N ;
    - spi_tdat[0] + NET spi_tdat[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 2704270 2406955 ) N ;
    - spi_tdat[1] + NET spi_tdat[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 2700130 2406955 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 2000 38080 ) N
      + PORT
        + LAYER met5 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 2898300 38080 ) N ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 2000 24480 ) N
      + PORT
        + LAYER met5 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 2898300 24480 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT + SOFT RECT ( 310040 628700 ) ( 1736500 764160 ) ;
    - PLACEMENT + SOFT RECT ( 310040 1180700 ) ( 1736500 1247160 ) ;
    - PLACEMENT + SOFT RECT ( 310040 1663700 ) ( 1736500 1799160 ) ;
    - PLACEMENT + SOFT RECT ( 993140 212160 ) ( 1053400 2215700 ) ;
    - PLACEMENT + SOFT RECT ( 1746500 2296320 ) ( 2890180 2396320 ) ;
END BLOCKAGES
REGIONS 2 ;
    - spi_port_registers ( 2590180 2096320 ) ( 2890180 2396320 ) ;
    - ingress_registers ( 10120 803600 ) ( 300040 1603600 ) ;
END REGIONS
SPECIALNETS 2 ;
    - VPWR ( PIN VPWR ) ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 38080 ) ( 2900300 38080 ) ;
    - VGND ( PIN VGND ) ( * VGND ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 24480 ) ( 2900300 24480 ) ;
END SPECIALNETS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( u_fifo_mgr.room_q\[0\] CLK ) ( u_tx_framer.tdat_q\[0\] CLK ) + USE CLOCK ;
    - ing_clk ( PIN ing_clk ) ( u_room_sync.g_channel\[0\].u_sync.meta CLK ) ( u_ing_rx.data_q\[0\] CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ( u_fifo_mgr.room_q\[0\] SCE ) ( u_tx_framer.tdat_q\[0\] SCE ) ( u_room_sync.g_channel\[0\].u_sync.meta SCE ) ( u_ing_rx.data_q\[0\] SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fifo_mgr.room_q\[0\] SCD ) + USE SIGNAL ;
    - room_flag ( u_fifo_mgr.room_q\[0\] Q ) ( u_tx_framer.tdat_q\[0\] SCD ) ( u_room_sync.g_channel\[0\].u_sync.meta D ) + USE SIGNAL ;
    - spi_tdat[0] ( PIN spi_tdat[0] ) ( u_tx_framer.tdat_q\[0\] Q ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 X ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_room_sync.g_channel\[0\].u_sync.meta SCD ) + USE SIGNAL ;
    - room_sync ( u_room_sync.g_channel\[0\].u_sync.meta Q ) ( u_ing_rx.data_q\[0\] SCD ) ( u_ing_rx.data_q\[0\] D ) + USE SIGNAL ;
    - ingress_q ( u_ing_rx.data_q\[0\] Q ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_gate_1 X ) + USE SIGNAL ;
    - spi_tstat[0] ( PIN spi_tstat[0] ) + USE SIGNAL ;
    - spi_tdat[1] ( PIN spi_tdat[1] ) + USE SIGNAL ;
END NETS
GROUPS 2 ;
    - spi_port_registers u_tx_framer.tdat_q\[0\] + REGION spi_port_registers ;
    - ingress_registers u_room_sync.g_channel\[0\].u_sync.meta u_ing_rx.data_q\[0\] + REGION ingress_registers ;
END GROUPS
END DESIGN
