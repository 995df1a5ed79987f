# ----------------------------------------------------------------------
# eco_trunk_base.def : base of the trunk spacing cases: a trunk net of the rule
# clock_trunk on met3, tapered at its east end, and two signal nets
# ----------------------------------------------------------------------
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
NETS 3 ;
    - clock_trunk_net ( clock_root Y ) ( clock_tap A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 20000 40000 ) ( 120000 * )
      NEW met3 TAPER ( 120000 40000 ) ( 130000 * )
      NEW met3 ( 20000 40000 ) M3M4_PR
      NEW met4 ( 20000 40000 ) ( * 90000 ) ;
    - data_a ( reg_a Q ) ( logic_0 A ) + USE SIGNAL
      + ROUTED met3 ( 20000 50000 ) ( 100000 * ) ;
    - data_b ( logic_0 X ) ( reg_b D ) + USE SIGNAL
      + ROUTED met2 ( 50000 30000 ) ( * 36000 ) ;
END NETS
END DESIGN
