# ----------------------------------------------------------------------------
# sched_tile.lef
# Tile abstract with its pins on the south edge
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO sched_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 85.000 BY 85.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.000 0.000 2.024 0.200 ;
    END
  END clk
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.192 0.000 2.216 0.200 ;
    END
  END reset
  PIN spine_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.384 0.000 2.408 0.200 ;
    END
  END spine_in[0]
  PIN spine_out[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.576 0.000 2.600 0.200 ;
    END
  END spine_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.000 1.500 84.000 1.788 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.000 3.660 84.000 3.948 ;
    END
  END VSS
END sched_tile
END LIBRARY
