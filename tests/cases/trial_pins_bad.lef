VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pfe
  CLASS BLOCK ;
  SIZE 10 BY 2 ;
  PIN mesh_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.192 0.084 0.216 ;
    END
  END mesh_in[0]
  PIN mesh_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 0.192 10 0.216 ;
    END
  END mesh_out[0]
  PIN mesh_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.288 0.084 0.312 ;
    END
  END mesh_in[1]
  PIN mesh_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 0.336 10 0.36 ;
    END
  END mesh_out[1]
  PIN mesh_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.384 0.084 0.408 ;
    END
  END mesh_in[2]
  PIN mesh_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.916 0.384 10 0.408 ;
    END
  END mesh_out[2]
  PIN mesh_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.48 0.084 0.504 ;
    END
  END mesh_in[3]
  PIN mesh_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.96 0.084 0.984 ;
    END
  END mesh_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  1 0 1.544 1 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  0 0 10 2 ;
  END
END pfe
END LIBRARY
