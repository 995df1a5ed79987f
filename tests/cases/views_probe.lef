# Abstract of the probe cell, with one pin (spi_tctl[0]) that its timing
# views lack.
# Must fail the view check on: pins of ajman_agg_ss_100C_1v60 against the abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ajman_agg
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 1.00 0.00 1.14 1.00 ;
    END
  END core_clk
  PIN spi_tdat[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 19.00 10.00 20.00 10.30 ;
    END
  END spi_tdat[0]
  PIN spi_tctl[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 19.00 12.00 20.00 12.30 ;
    END
  END spi_tctl[0]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 0.00 15.00 4.00 16.60 ;
    END
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 0.00 5.00 4.00 6.60 ;
    END
  END VGND
END ajman_agg

END LIBRARY
