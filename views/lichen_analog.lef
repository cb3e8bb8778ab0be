# Analog block reservation: SiPM bias-trim DAC and temperature sensor (black box)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lichen_analog
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN lichen_analog 0 0 ;
  SIZE 457.440 BY 457.440 ;
  SYMMETRY X Y ;
  PIN ana_bias_0
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 56.180 455.440 58.180 457.440 ;
    END
  END ana_bias_0
  PIN ana_bias_1
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 170.540 455.440 172.540 457.440 ;
    END
  END ana_bias_1
  PIN ana_vref
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 284.900 455.440 286.900 457.440 ;
    END
  END ana_vref
  PIN ana_temp
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 399.260 455.440 401.260 457.440 ;
    END
  END ana_temp
  # Supply pins face the core on TopMetal2, midway between its straps, and
  # the TopMetal2 obstruction stays 5 um clear of them.
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 209.000 10.000 219.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 246.800 10.000 256.800 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 457.440 457.440 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 457.440 457.440 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 457.440 457.440 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 457.440 457.440 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 457.440 457.440 ;
    LAYER TopMetal2 ;
      RECT 0.000 0.000 457.440 204.000 ;
      RECT 15.000 204.000 457.440 261.800 ;
      RECT 0.000 224.000 15.000 241.800 ;
      RECT 0.000 261.800 457.440 457.440 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 457.440 454.440 ;
      RECT 0.000 454.440 55.180 457.440 ;
      RECT 59.180 454.440 169.540 457.440 ;
      RECT 173.540 454.440 283.900 457.440 ;
      RECT 287.900 454.440 398.260 457.440 ;
      RECT 402.260 454.440 457.440 457.440 ;
  END
END lichen_analog

END LIBRARY
