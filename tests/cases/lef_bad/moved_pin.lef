# hclk moved by 0.768 um, which tests/compare_lef.py must find
VERSION 5.8 ;
MACRO leu_tile
  CLASS BLOCK ;
  SIZE 368.064 BY 298.35 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.224 298.266 172.248 298.35 ;
    END
  END clk
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.84 0.084 183.864 ;
    END
  END hclk
  OBS
    LAYER M2 ;
      RECT  10 10 30 20 ;
  END
END leu_tile
