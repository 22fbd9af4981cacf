# The first two pins of release 1.2's partition abstract (commit 77b11e8, written by
# write_abstract_lef), kept as the bad input of the abstract's antenna check.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO agc_chain
  FOREIGN agc_chain 0 0 ;
  CLASS BLOCK ;
  SIZE 1219.68 BY 1099.98 ;
  PIN chz_gain[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  159.26 1099.18 159.46 1099.98 ;
    END
  END chz_gain[0]
  PIN chz_gain[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  188.06 1099.18 188.26 1099.98 ;
    END
  END chz_gain[10]
END agc_chain

END LIBRARY
