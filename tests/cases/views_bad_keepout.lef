# Abstract of the block's outline with one obstruction and one signal pin in the
# monitor keep-out; the keep-out check must fail on exactly those two
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ragwort_dis
  FOREIGN ragwort_dis 0 0 ;
  CLASS BLOCK ;
  SIZE 1968 BY 1312 ;
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  700.000 500.000 700.200 500.800 ;
    END
  END ahb_hsel
  PIN tcp_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1967.200 806.820 1968.000 807.020 ;
    END
  END tcp_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  750.260 22.460 752.460 1289.200 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0.000 0.000 1968.000 401.932 ;
     RECT  0.000 910.068 1968.000 1289.610 ;
     RECT  0.000 401.932 533.132 910.068 ;
     RECT  1041.268 401.932 1968.000 910.068 ;
    LAYER Metal2 ;
     RECT  0.000 0.000 1968.000 401.932 ;
     RECT  0.000 910.068 1968.000 1289.610 ;
     RECT  0.000 401.932 533.132 910.068 ;
     RECT  1041.268 401.932 1968.000 910.068 ;
     RECT  780.000 640.000 800.000 660.000 ;
    LAYER Metal3 ;
     RECT  0.000 0.000 1968.000 401.932 ;
     RECT  0.000 910.068 1968.000 1289.610 ;
     RECT  0.000 401.932 533.132 910.068 ;
     RECT  1041.268 401.932 1968.000 910.068 ;
    LAYER Metal4 ;
     RECT  0 0 1968 1289.61 ;
  END
END ragwort_dis
END LIBRARY
