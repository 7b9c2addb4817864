VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pfe
  CLASS BLOCK ;
  SIZE 120 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50 49.9 50.02 50 ;
    END
  END clk
  PIN mesh_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20 0.1 20.02 ;
    END
  END mesh_clk
  PIN hit_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 40 0 40.02 0.1 ;
    END
  END hit_valid
  PIN hit_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 41 0 41.02 0.1 ;
    END
  END hit_last
  PIN mesh_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 21 0.1 21.02 ;
    END
  END mesh_in[0]
  PIN mesh_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 119.9 20 120 20.02 ;
    END
  END mesh_out[0]
  PIN mesh_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 119.9 21 120 21.02 ;
    END
  END mesh_out[1]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 52 49.9 52.024 50 ;
    END
  END scan_in[0]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54 49.9 54.024 50 ;
    END
  END scan_en
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56 49.9 56.024 50 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 10 0 10.544 1 ;
    END
    PORT
      LAYER M6 ;
        RECT 10 0.2 11 0.488 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 12 0 12.544 1 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 120 50 ;
    LAYER M2 ;
     RECT 0 0 120 50 ;
    LAYER M3 ;
     RECT 0 0.2 120 50 ;
     RECT 0 0 39.9 0.2 ;
     RECT 40.12 0 120 0.2 ;
    LAYER M4 ;
     RECT 0 0 120 19.8 ;
     RECT 0 21.2 120 50 ;
     RECT 0.2 19.8 119.8 21.2 ;
    LAYER M5 ;
     RECT 0 0 120 49.8 ;
     RECT 0 49.8 49.8 50 ;
     RECT 56.2 49.8 120 50 ;
    LAYER M6 ;
     RECT 0 0 120 50 ;
    LAYER M7 ;
     RECT 0 0 120 50 ;
    LAYER M8 ;
     RECT 0 0 120 50 ;
  END
END pfe

END LIBRARY
