# ------------------------------------------------------------------------------
# bad_notch.lef    Bad input of check-handoff-lef
# ------------------------------------------------------------------------------
# An abstract as write_abstract_lef gives it from the routed database without
# the hand-off's notch step: the floorplan's keep-outs close the notch on
# every layer, and no OVERLAP outline shows the L. One signal pin (irq) is
# moved onto the west edge of the notch. The supply pins are those of the
# routed block. check-handoff-lef-bad expects the check to fail on all three.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO orpharion_sga
  FOREIGN orpharion_sga 0 0 ;
  CLASS BLOCK ;
  SIZE 304.074 BY 190.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12 0.24 12.024 ;
    END
  END clk
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 0 12.024 0.24 ;
    END
  END hclk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  202.716 140.016 202.956 140.04 ;
    END
  END irq
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  280.556 6.17 280.956 91.03 ;
        RECT  299.36 1.071 300.96 94.04 ;
        RECT  290.72 1.071 292.32 94.04 ;
        RECT  282.08 1.071 283.68 94.04 ;
        RECT  273.44 1.071 275.04 94.04 ;
        RECT  264.8 1.071 266.4 94.04 ;
        RECT  256.16 1.071 257.76 94.04 ;
        RECT  247.52 1.071 249.12 94.04 ;
        RECT  238.88 1.071 240.48 94.04 ;
        RECT  230.24 1.071 231.84 94.04 ;
        RECT  221.6 1.071 223.2 94.04 ;
        RECT  212.96 1.071 214.56 94.04 ;
        RECT  204.32 1.071 205.92 94.04 ;
        RECT  195.68 1.071 197.28 189.009 ;
        RECT  187.04 1.071 188.64 189.009 ;
        RECT  178.4 1.071 180 189.009 ;
        RECT  169.76 1.071 171.36 189.009 ;
        RECT  161.12 1.071 162.72 189.009 ;
        RECT  152.48 1.071 154.08 189.009 ;
        RECT  143.84 1.071 145.44 189.009 ;
        RECT  135.2 1.071 136.8 189.009 ;
        RECT  126.56 1.071 128.16 189.009 ;
        RECT  117.92 1.071 119.52 189.009 ;
        RECT  109.28 1.071 110.88 189.009 ;
        RECT  100.64 1.071 102.24 189.009 ;
        RECT  92 1.071 93.6 189.009 ;
        RECT  83.36 1.071 84.96 189.009 ;
        RECT  74.72 1.071 76.32 189.009 ;
        RECT  66.08 1.071 67.68 189.009 ;
        RECT  57.44 1.071 59.04 189.009 ;
        RECT  48.8 1.071 50.4 189.009 ;
        RECT  40.16 1.071 41.76 189.009 ;
        RECT  31.52 1.071 33.12 189.009 ;
        RECT  22.88 1.071 24.48 189.009 ;
        RECT  14.24 1.071 15.84 189.009 ;
        RECT  5.6 1.071 7.2 189.009 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  133.596 104.72 133.996 189.04 ;
        RECT  295.04 1.04 296.64 94.04 ;
        RECT  286.4 1.04 288 94.04 ;
        RECT  277.76 1.04 279.36 94.04 ;
        RECT  269.12 1.04 270.72 94.04 ;
        RECT  260.48 1.04 262.08 94.04 ;
        RECT  251.84 1.04 253.44 94.04 ;
        RECT  243.2 1.04 244.8 94.04 ;
        RECT  234.56 1.04 236.16 94.04 ;
        RECT  225.92 1.04 227.52 94.04 ;
        RECT  217.28 1.04 218.88 94.04 ;
        RECT  208.64 1.04 210.24 94.04 ;
        RECT  200 1.04 201.6 189.04 ;
        RECT  191.36 1.04 192.96 189.04 ;
        RECT  182.72 1.04 184.32 189.04 ;
        RECT  174.08 1.04 175.68 189.009 ;
        RECT  165.44 1.04 167.04 189.009 ;
        RECT  156.8 1.04 158.4 189.009 ;
        RECT  148.16 1.04 149.76 189.009 ;
        RECT  139.52 1.04 141.12 189.009 ;
        RECT  130.88 1.04 132.48 189.04 ;
        RECT  122.24 1.04 123.84 189.009 ;
        RECT  113.6 1.04 115.2 189.009 ;
        RECT  104.96 1.04 106.56 189.009 ;
        RECT  96.32 1.04 97.92 189.009 ;
        RECT  87.68 1.04 89.28 189.04 ;
        RECT  79.04 1.04 80.64 189.009 ;
        RECT  70.4 1.04 72 189.009 ;
        RECT  61.76 1.04 63.36 189.009 ;
        RECT  53.12 1.04 54.72 189.009 ;
        RECT  44.48 1.04 46.08 189.04 ;
        RECT  35.84 1.04 37.44 189.009 ;
        RECT  27.2 1.04 28.8 189.009 ;
        RECT  18.56 1.04 20.16 189.009 ;
        RECT  9.92 1.04 11.52 189.009 ;
        RECT  1.28 1.04 2.88 189.009 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  202.716 95.049 304.074 190.08 ;
    LAYER M2 ;
     RECT  202.716 95.04 304.074 190.08 ;
    LAYER M3 ;
     RECT  202.716 95.04 304.074 190.08 ;
    LAYER M4 ;
     RECT  202.716 95.04 304.074 190.08 ;
    LAYER M5 ;
     RECT  202.716 95.04 304.074 190.08 ;
    LAYER M6 ;
     RECT  202.716 95.04 304.074 190.08 ;
    LAYER M7 ;
     RECT  202.716 95.04 304.074 190.08 ;
    LAYER M9 ;
     RECT  202.716 189.04 304.074 190.08 ;
    LAYER Pad ;
     RECT  202.716 95.04 304.074 190.08 ;
  END
END orpharion_sga

END LIBRARY
