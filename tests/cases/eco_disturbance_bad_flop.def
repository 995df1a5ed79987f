# ----------------------------------------------------------------------
# eco_disturbance_bad_flop.def : flop added by the ECO
# ----------------------------------------------------------------------
# Must fail the disturbance check on: flop eco_flop_0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ajman_agg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 675640 468220 ) ;
ROW ROW_0 unithd 10120 10880 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 390 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 390 BY 1 STEP 460 0 ;
COMPONENTS 15 ;
    - u_tag.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 210220 10880 ) N ;
    - clock_root sky130_fd_sc_hd__clkinv_16 + PLACED ( 20240 10880 ) N ;
    - clock_tap sky130_fd_sc_hd__clkbuf_16 + PLACED ( 60260 13600 ) FS ;
    - clock_gate_0 sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 60260 10880 ) N ;
    - clkbuf_leaf_0 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 100280 13600 ) FS ;
    - reg_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 110400 10880 ) N ;
    - reg_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 80040 16320 ) N ;
    - u_tx_framer.tdat_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 140300 16320 ) N ;
    - output_0 sky130_fd_sc_hd__buf_2 + PLACED ( 160540 13600 ) FS ;
    - logic_0 sky130_fd_sc_hd__and2_2 + PLACED ( 120520 13600 ) FS ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 10880 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_4 + PLACED ( 32200 10880 ) N ;
    - eco_buffer_0 sky130_fd_sc_hd__buf_4 + PLACED ( 150420 16320 ) N ;
    - FILLER_7 sky130_fd_sc_hd__fill_8 + PLACED ( 170200 10880 ) N ;
    - eco_flop_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 170200 16320 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 14950 245 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 60030 245 ) N ;
    - spi_tdat[0] + NET spi_tdat[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 150650 467975 ) N ;
END PINS
SPECIALNETS 2 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 40000 10880 ) ( 40000 38080 ) ;
    - VGND ( * VGND ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 60000 10880 ) ( 60000 38080 ) ;
END SPECIALNETS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK
      + ROUTED met2 ( 14950 245 ) ( * 12070 )
      NEW met1 ( 14950 12070 ) ( 21390 * )
      NEW met1 ( 14950 12070 ) M1M2_PR
      NEW li1 ( 21390 12070 ) L1M1_PR ;
    - clock_root_net ( clock_root Y ) ( clock_tap A ) ( clock_gate_0 CLK ) + USE CLOCK
      + ROUTED met1 ( 27830 12410 ) ( 61870 * )
      NEW met2 ( 41630 12410 ) ( * 14450 )
      NEW met1 ( 41630 14450 ) ( 61410 * )
      NEW met1 ( 41630 12410 ) M1M2_PR
      NEW met1 ( 41630 14450 ) M1M2_PR ;
    - clock_tap_net ( clock_tap X ) ( clkbuf_leaf_0 A ) + USE CLOCK
      + ROUTED met1 ( 70150 14790 ) ( 100970 * )
      NEW li1 ( 70150 14790 ) L1M1_PR
      NEW li1 ( 100970 14790 ) L1M1_PR ;
    - clkbuf_leaf_net ( clkbuf_leaf_0 X ) ( reg_a CLK ) ( u_tx_framer.tdat_q\[0\] CLK ) + USE CLOCK
      + ROUTED met2 ( 105570 12070 ) ( * 17850 )
      NEW met1 ( 103730 14450 ) ( 105570 * )
      NEW met1 ( 105570 12070 ) ( 110630 * )
      NEW met1 ( 105570 17850 ) ( 140530 * )
      NEW met1 ( 105570 14450 ) M1M2_PR
      NEW met1 ( 105570 12070 ) M1M2_PR
      NEW met1 ( 105570 17850 ) M1M2_PR ;
    - gated_clock ( clock_gate_0 GCLK ) ( reg_b CLK ) + USE CLOCK
      + ROUTED met2 ( 72450 11730 ) ( * 17850 )
      NEW met1 ( 70610 11730 ) ( 72450 * )
      NEW met1 ( 72450 17850 ) ( 80270 * )
      NEW met1 ( 72450 11730 ) M1M2_PR
      NEW met1 ( 72450 17850 ) M1M2_PR ;
    - enable ( PIN enable ) ( clock_gate_0 GATE ) ( logic_0 B ) + USE SIGNAL ;
    - data_a ( reg_a Q ) ( logic_0 A ) ( reg_b D ) + USE SIGNAL ;
    - data_b ( logic_0 X ) ( u_tx_framer.tdat_q\[0\] D ) + USE SIGNAL ;
    - port_q ( u_tx_framer.tdat_q\[0\] Q ) ( output_0 A ) + USE SIGNAL ;
    - port_buffer ( output_0 X ) ( eco_buffer_0 A ) + USE SIGNAL ;
    - spi_tdat[0] ( PIN spi_tdat[0] ) ( eco_buffer_0 X ) + USE SIGNAL
      + ROUTED met2 ( 150650 17510 ) ( * 467975 )
      NEW met1 ( 150650 17510 ) ( 154330 * )
      NEW met1 ( 150650 17510 ) M1M2_PR ;
END NETS
END DESIGN
