# ---------------------------------------------------------------------------
# swd_part_bad.lef  Partition abstract for the bad top cases
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO swd_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN swd_part 0 0 ;
  SIZE 181.656 BY 179.28 ;

  PIN syn_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 20.007 0 20.025 0.2 ;
    END
  END syn_valid

  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.000 0 60.024 0.084 ;
    END
  END scan_in[0]

  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.008 0 61.032 0.084 ;
    END
  END scan_out[0]

  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 90.816 0 90.840 0.084 ;
    END
  END core_clk

  PIN cor_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 160.011 0 160.029 0.2 ;
    END
  END cor_valid

  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 172.000 181.656 172.288 ;
    END
  END VDD

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 174.160 181.656 174.448 ;
    END
  END VSS
END swd_part

END LIBRARY
