# ----------------------------------------------------------------------
# eco_trunk_bad_taper.def : the trunk without its taper, so eco_net is 0.15 um from
# a wire of the rule
# ----------------------------------------------------------------------
# Must fail the trunk spacing check on: net eco_net on met3
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ajman_agg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 675640 468220 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met1 WIDTH 140 SPACING 140
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600
    ;
END NONDEFAULTRULES
NETS 4 ;
    - clock_trunk_net ( clock_root Y ) ( clock_tap A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 20000 40000 ) ( 120000 * )
      NEW met3 ( 120000 40000 ) ( 130000 * )
      NEW met3 ( 20000 40000 ) M3M4_PR
      NEW met4 ( 20000 40000 ) ( * 90000 ) ;
    - data_a ( reg_a Q ) ( logic_0 A ) + USE SIGNAL
      + ROUTED met3 ( 20000 41250 ) ( 100000 * ) ;
    - data_b ( logic_0 X ) ( reg_b D ) + USE SIGNAL
      + ROUTED met2 ( 50000 30000 ) ( * 38000 )
      NEW met2 ( 50000 38000 ) M2M3_PR ;
    - eco_net ( eco_buffer_0 X ) ( reg_c D ) + USE SIGNAL
      + ROUTED met3 ( 125000 40600 ) ( 128000 * ) ;
END NETS
END DESIGN
