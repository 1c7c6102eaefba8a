# ============================================================================
# link_phy.lef : link PHY abstract
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO link_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN link_phy 0 0 ;
  SIZE 90.000 BY 45.000 ;
  SYMMETRY X Y ;
  PIN tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 1.296 44.808 1.320 45.000 ;
    END
  END tx_data[0]
  PIN tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 1.968 44.808 1.992 45.000 ;
    END
  END tx_data[1]
  PIN tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 2.640 44.808 2.664 45.000 ;
    END
  END tx_data[2]
  PIN tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 3.312 44.808 3.336 45.000 ;
    END
  END tx_data[3]
  PIN tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 3.984 44.808 4.008 45.000 ;
    END
  END tx_data[4]
  PIN tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 4.656 44.808 4.680 45.000 ;
    END
  END tx_data[5]
  PIN tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.328 44.808 5.352 45.000 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.000 44.808 6.024 45.000 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.672 44.808 6.696 45.000 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.344 44.808 7.368 45.000 ;
    END
  END tx_data[9]
  PIN tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.016 44.808 8.040 45.000 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.688 44.808 8.712 45.000 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.360 44.808 9.384 45.000 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.032 44.808 10.056 45.000 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.704 44.808 10.728 45.000 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.376 44.808 11.400 45.000 ;
    END
  END tx_data[15]
  PIN tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.048 44.808 12.072 45.000 ;
    END
  END tx_data[16]
  PIN tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.720 44.808 12.744 45.000 ;
    END
  END tx_data[17]
  PIN tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.392 44.808 13.416 45.000 ;
    END
  END tx_data[18]
  PIN tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.064 44.808 14.088 45.000 ;
    END
  END tx_data[19]
  PIN tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.736 44.808 14.760 45.000 ;
    END
  END tx_data[20]
  PIN tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 15.408 44.808 15.432 45.000 ;
    END
  END tx_data[21]
  PIN tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.080 44.808 16.104 45.000 ;
    END
  END tx_data[22]
  PIN tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.752 44.808 16.776 45.000 ;
    END
  END tx_data[23]
  PIN tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 17.424 44.808 17.448 45.000 ;
    END
  END tx_data[24]
  PIN tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.096 44.808 18.120 45.000 ;
    END
  END tx_data[25]
  PIN tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.768 44.808 18.792 45.000 ;
    END
  END tx_data[26]
  PIN tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.440 44.808 19.464 45.000 ;
    END
  END tx_data[27]
  PIN tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.112 44.808 20.136 45.000 ;
    END
  END tx_data[28]
  PIN tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.784 44.808 20.808 45.000 ;
    END
  END tx_data[29]
  PIN tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 21.456 44.808 21.480 45.000 ;
    END
  END tx_data[30]
  PIN tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 22.128 44.808 22.152 45.000 ;
    END
  END tx_data[31]
  PIN tx_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 22.800 44.808 22.824 45.000 ;
    END
  END tx_data[32]
  PIN tx_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 23.472 44.808 23.496 45.000 ;
    END
  END tx_data[33]
  PIN tx_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 24.144 44.808 24.168 45.000 ;
    END
  END tx_data[34]
  PIN tx_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 24.816 44.808 24.840 45.000 ;
    END
  END tx_data[35]
  PIN tx_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 25.488 44.808 25.512 45.000 ;
    END
  END tx_data[36]
  PIN tx_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 26.160 44.808 26.184 45.000 ;
    END
  END tx_data[37]
  PIN tx_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 26.832 44.808 26.856 45.000 ;
    END
  END tx_data[38]
  PIN tx_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 27.504 44.808 27.528 45.000 ;
    END
  END tx_data[39]
  PIN tx_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 28.176 44.808 28.200 45.000 ;
    END
  END tx_data[40]
  PIN tx_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 28.848 44.808 28.872 45.000 ;
    END
  END tx_data[41]
  PIN tx_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 29.520 44.808 29.544 45.000 ;
    END
  END tx_data[42]
  PIN tx_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 30.192 44.808 30.216 45.000 ;
    END
  END tx_data[43]
  PIN tx_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 30.864 44.808 30.888 45.000 ;
    END
  END tx_data[44]
  PIN tx_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 31.536 44.808 31.560 45.000 ;
    END
  END tx_data[45]
  PIN tx_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 32.208 44.808 32.232 45.000 ;
    END
  END tx_data[46]
  PIN tx_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 32.880 44.808 32.904 45.000 ;
    END
  END tx_data[47]
  PIN tx_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 33.552 44.808 33.576 45.000 ;
    END
  END tx_data[48]
  PIN tx_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 34.224 44.808 34.248 45.000 ;
    END
  END tx_data[49]
  PIN tx_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 34.896 44.808 34.920 45.000 ;
    END
  END tx_data[50]
  PIN tx_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 35.568 44.808 35.592 45.000 ;
    END
  END tx_data[51]
  PIN tx_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 36.240 44.808 36.264 45.000 ;
    END
  END tx_data[52]
  PIN tx_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 36.912 44.808 36.936 45.000 ;
    END
  END tx_data[53]
  PIN tx_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 37.584 44.808 37.608 45.000 ;
    END
  END tx_data[54]
  PIN tx_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 38.256 44.808 38.280 45.000 ;
    END
  END tx_data[55]
  PIN tx_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 38.928 44.808 38.952 45.000 ;
    END
  END tx_data[56]
  PIN tx_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 39.600 44.808 39.624 45.000 ;
    END
  END tx_data[57]
  PIN tx_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 40.272 44.808 40.296 45.000 ;
    END
  END tx_data[58]
  PIN tx_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 40.944 44.808 40.968 45.000 ;
    END
  END tx_data[59]
  PIN tx_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 41.616 44.808 41.640 45.000 ;
    END
  END tx_data[60]
  PIN tx_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 42.288 44.808 42.312 45.000 ;
    END
  END tx_data[61]
  PIN tx_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 42.960 44.808 42.984 45.000 ;
    END
  END tx_data[62]
  PIN tx_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 43.632 44.808 43.656 45.000 ;
    END
  END tx_data[63]
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 44.304 44.808 44.328 45.000 ;
    END
  END tx_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 44.976 44.808 45.000 45.000 ;
    END
  END clk
  PIN rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 45.648 44.808 45.672 45.000 ;
    END
  END rx_valid
  PIN rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 46.320 44.808 46.344 45.000 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 46.992 44.808 47.016 45.000 ;
    END
  END rx_data[1]
  PIN rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 47.664 44.808 47.688 45.000 ;
    END
  END rx_data[2]
  PIN rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 48.336 44.808 48.360 45.000 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 49.008 44.808 49.032 45.000 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 49.680 44.808 49.704 45.000 ;
    END
  END rx_data[5]
  PIN rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 50.352 44.808 50.376 45.000 ;
    END
  END rx_data[6]
  PIN rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 51.024 44.808 51.048 45.000 ;
    END
  END rx_data[7]
  PIN rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 51.696 44.808 51.720 45.000 ;
    END
  END rx_data[8]
  PIN rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 52.368 44.808 52.392 45.000 ;
    END
  END rx_data[9]
  PIN rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 53.040 44.808 53.064 45.000 ;
    END
  END rx_data[10]
  PIN rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 53.712 44.808 53.736 45.000 ;
    END
  END rx_data[11]
  PIN rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 54.384 44.808 54.408 45.000 ;
    END
  END rx_data[12]
  PIN rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 55.056 44.808 55.080 45.000 ;
    END
  END rx_data[13]
  PIN rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 55.728 44.808 55.752 45.000 ;
    END
  END rx_data[14]
  PIN rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 56.400 44.808 56.424 45.000 ;
    END
  END rx_data[15]
  PIN rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 57.072 44.808 57.096 45.000 ;
    END
  END rx_data[16]
  PIN rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 57.744 44.808 57.768 45.000 ;
    END
  END rx_data[17]
  PIN rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 58.416 44.808 58.440 45.000 ;
    END
  END rx_data[18]
  PIN rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 59.088 44.808 59.112 45.000 ;
    END
  END rx_data[19]
  PIN rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 59.760 44.808 59.784 45.000 ;
    END
  END rx_data[20]
  PIN rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 60.432 44.808 60.456 45.000 ;
    END
  END rx_data[21]
  PIN rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 61.104 44.808 61.128 45.000 ;
    END
  END rx_data[22]
  PIN rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 61.776 44.808 61.800 45.000 ;
    END
  END rx_data[23]
  PIN rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 62.448 44.808 62.472 45.000 ;
    END
  END rx_data[24]
  PIN rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 63.120 44.808 63.144 45.000 ;
    END
  END rx_data[25]
  PIN rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 63.792 44.808 63.816 45.000 ;
    END
  END rx_data[26]
  PIN rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 64.464 44.808 64.488 45.000 ;
    END
  END rx_data[27]
  PIN rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 65.136 44.808 65.160 45.000 ;
    END
  END rx_data[28]
  PIN rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 65.808 44.808 65.832 45.000 ;
    END
  END rx_data[29]
  PIN rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 66.480 44.808 66.504 45.000 ;
    END
  END rx_data[30]
  PIN rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 67.152 44.808 67.176 45.000 ;
    END
  END rx_data[31]
  PIN rx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 67.824 44.808 67.848 45.000 ;
    END
  END rx_data[32]
  PIN rx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 68.496 44.808 68.520 45.000 ;
    END
  END rx_data[33]
  PIN rx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 69.168 44.808 69.192 45.000 ;
    END
  END rx_data[34]
  PIN rx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 69.840 44.808 69.864 45.000 ;
    END
  END rx_data[35]
  PIN rx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 70.512 44.808 70.536 45.000 ;
    END
  END rx_data[36]
  PIN rx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 71.184 44.808 71.208 45.000 ;
    END
  END rx_data[37]
  PIN rx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 71.856 44.808 71.880 45.000 ;
    END
  END rx_data[38]
  PIN rx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 72.528 44.808 72.552 45.000 ;
    END
  END rx_data[39]
  PIN rx_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 73.200 44.808 73.224 45.000 ;
    END
  END rx_data[40]
  PIN rx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 73.872 44.808 73.896 45.000 ;
    END
  END rx_data[41]
  PIN rx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 74.544 44.808 74.568 45.000 ;
    END
  END rx_data[42]
  PIN rx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 75.216 44.808 75.240 45.000 ;
    END
  END rx_data[43]
  PIN rx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 75.888 44.808 75.912 45.000 ;
    END
  END rx_data[44]
  PIN rx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 76.560 44.808 76.584 45.000 ;
    END
  END rx_data[45]
  PIN rx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 77.232 44.808 77.256 45.000 ;
    END
  END rx_data[46]
  PIN rx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 77.904 44.808 77.928 45.000 ;
    END
  END rx_data[47]
  PIN rx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 78.576 44.808 78.600 45.000 ;
    END
  END rx_data[48]
  PIN rx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 79.248 44.808 79.272 45.000 ;
    END
  END rx_data[49]
  PIN rx_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 79.920 44.808 79.944 45.000 ;
    END
  END rx_data[50]
  PIN rx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 80.592 44.808 80.616 45.000 ;
    END
  END rx_data[51]
  PIN rx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 81.264 44.808 81.288 45.000 ;
    END
  END rx_data[52]
  PIN rx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 81.936 44.808 81.960 45.000 ;
    END
  END rx_data[53]
  PIN rx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 82.608 44.808 82.632 45.000 ;
    END
  END rx_data[54]
  PIN rx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 83.280 44.808 83.304 45.000 ;
    END
  END rx_data[55]
  PIN rx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 83.952 44.808 83.976 45.000 ;
    END
  END rx_data[56]
  PIN rx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 84.624 44.808 84.648 45.000 ;
    END
  END rx_data[57]
  PIN rx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 85.296 44.808 85.320 45.000 ;
    END
  END rx_data[58]
  PIN rx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 85.968 44.808 85.992 45.000 ;
    END
  END rx_data[59]
  PIN rx_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 86.640 44.808 86.664 45.000 ;
    END
  END rx_data[60]
  PIN rx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 87.312 44.808 87.336 45.000 ;
    END
  END rx_data[61]
  PIN rx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 87.984 44.808 88.008 45.000 ;
    END
  END rx_data[62]
  PIN rx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 88.656 44.808 88.680 45.000 ;
    END
  END rx_data[63]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
      RECT 0.000 43.200 90.000 44.800 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
      RECT 0.000 40.400 90.000 42.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 90.000 45.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 90.000 45.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 90.000 45.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 90.000 45.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 90.000 44.736 ;
      RECT 0.000 44.736 1.224 45.000 ;
      RECT 1.392 44.736 1.896 45.000 ;
      RECT 2.064 44.736 2.568 45.000 ;
      RECT 2.736 44.736 3.240 45.000 ;
      RECT 3.408 44.736 3.912 45.000 ;
      RECT 4.080 44.736 4.584 45.000 ;
      RECT 4.752 44.736 5.256 45.000 ;
      RECT 5.424 44.736 5.928 45.000 ;
      RECT 6.096 44.736 6.600 45.000 ;
      RECT 6.768 44.736 7.272 45.000 ;
      RECT 7.440 44.736 7.944 45.000 ;
      RECT 8.112 44.736 8.616 45.000 ;
      RECT 8.784 44.736 9.288 45.000 ;
      RECT 9.456 44.736 9.960 45.000 ;
      RECT 10.128 44.736 10.632 45.000 ;
      RECT 10.800 44.736 11.304 45.000 ;
      RECT 11.472 44.736 11.976 45.000 ;
      RECT 12.144 44.736 12.648 45.000 ;
      RECT 12.816 44.736 13.320 45.000 ;
      RECT 13.488 44.736 13.992 45.000 ;
      RECT 14.160 44.736 14.664 45.000 ;
      RECT 14.832 44.736 15.336 45.000 ;
      RECT 15.504 44.736 16.008 45.000 ;
      RECT 16.176 44.736 16.680 45.000 ;
      RECT 16.848 44.736 17.352 45.000 ;
      RECT 17.520 44.736 18.024 45.000 ;
      RECT 18.192 44.736 18.696 45.000 ;
      RECT 18.864 44.736 19.368 45.000 ;
      RECT 19.536 44.736 20.040 45.000 ;
      RECT 20.208 44.736 20.712 45.000 ;
      RECT 20.880 44.736 21.384 45.000 ;
      RECT 21.552 44.736 22.056 45.000 ;
      RECT 22.224 44.736 22.728 45.000 ;
      RECT 22.896 44.736 23.400 45.000 ;
      RECT 23.568 44.736 24.072 45.000 ;
      RECT 24.240 44.736 24.744 45.000 ;
      RECT 24.912 44.736 25.416 45.000 ;
      RECT 25.584 44.736 26.088 45.000 ;
      RECT 26.256 44.736 26.760 45.000 ;
      RECT 26.928 44.736 27.432 45.000 ;
      RECT 27.600 44.736 28.104 45.000 ;
      RECT 28.272 44.736 28.776 45.000 ;
      RECT 28.944 44.736 29.448 45.000 ;
      RECT 29.616 44.736 30.120 45.000 ;
      RECT 30.288 44.736 30.792 45.000 ;
      RECT 30.960 44.736 31.464 45.000 ;
      RECT 31.632 44.736 32.136 45.000 ;
      RECT 32.304 44.736 32.808 45.000 ;
      RECT 32.976 44.736 33.480 45.000 ;
      RECT 33.648 44.736 34.152 45.000 ;
      RECT 34.320 44.736 34.824 45.000 ;
      RECT 34.992 44.736 35.496 45.000 ;
      RECT 35.664 44.736 36.168 45.000 ;
      RECT 36.336 44.736 36.840 45.000 ;
      RECT 37.008 44.736 37.512 45.000 ;
      RECT 37.680 44.736 38.184 45.000 ;
      RECT 38.352 44.736 38.856 45.000 ;
      RECT 39.024 44.736 39.528 45.000 ;
      RECT 39.696 44.736 40.200 45.000 ;
      RECT 40.368 44.736 40.872 45.000 ;
      RECT 41.040 44.736 41.544 45.000 ;
      RECT 41.712 44.736 42.216 45.000 ;
      RECT 42.384 44.736 42.888 45.000 ;
      RECT 43.056 44.736 43.560 45.000 ;
      RECT 43.728 44.736 44.232 45.000 ;
      RECT 44.400 44.736 44.904 45.000 ;
      RECT 45.072 44.736 45.576 45.000 ;
      RECT 45.744 44.736 46.248 45.000 ;
      RECT 46.416 44.736 46.920 45.000 ;
      RECT 47.088 44.736 47.592 45.000 ;
      RECT 47.760 44.736 48.264 45.000 ;
      RECT 48.432 44.736 48.936 45.000 ;
      RECT 49.104 44.736 49.608 45.000 ;
      RECT 49.776 44.736 50.280 45.000 ;
      RECT 50.448 44.736 50.952 45.000 ;
      RECT 51.120 44.736 51.624 45.000 ;
      RECT 51.792 44.736 52.296 45.000 ;
      RECT 52.464 44.736 52.968 45.000 ;
      RECT 53.136 44.736 53.640 45.000 ;
      RECT 53.808 44.736 54.312 45.000 ;
      RECT 54.480 44.736 54.984 45.000 ;
      RECT 55.152 44.736 55.656 45.000 ;
      RECT 55.824 44.736 56.328 45.000 ;
      RECT 56.496 44.736 57.000 45.000 ;
      RECT 57.168 44.736 57.672 45.000 ;
      RECT 57.840 44.736 58.344 45.000 ;
      RECT 58.512 44.736 59.016 45.000 ;
      RECT 59.184 44.736 59.688 45.000 ;
      RECT 59.856 44.736 60.360 45.000 ;
      RECT 60.528 44.736 61.032 45.000 ;
      RECT 61.200 44.736 61.704 45.000 ;
      RECT 61.872 44.736 62.376 45.000 ;
      RECT 62.544 44.736 63.048 45.000 ;
      RECT 63.216 44.736 63.720 45.000 ;
      RECT 63.888 44.736 64.392 45.000 ;
      RECT 64.560 44.736 65.064 45.000 ;
      RECT 65.232 44.736 65.736 45.000 ;
      RECT 65.904 44.736 66.408 45.000 ;
      RECT 66.576 44.736 67.080 45.000 ;
      RECT 67.248 44.736 67.752 45.000 ;
      RECT 67.920 44.736 68.424 45.000 ;
      RECT 68.592 44.736 69.096 45.000 ;
      RECT 69.264 44.736 69.768 45.000 ;
      RECT 69.936 44.736 70.440 45.000 ;
      RECT 70.608 44.736 71.112 45.000 ;
      RECT 71.280 44.736 71.784 45.000 ;
      RECT 71.952 44.736 72.456 45.000 ;
      RECT 72.624 44.736 73.128 45.000 ;
      RECT 73.296 44.736 73.800 45.000 ;
      RECT 73.968 44.736 74.472 45.000 ;
      RECT 74.640 44.736 75.144 45.000 ;
      RECT 75.312 44.736 75.816 45.000 ;
      RECT 75.984 44.736 76.488 45.000 ;
      RECT 76.656 44.736 77.160 45.000 ;
      RECT 77.328 44.736 77.832 45.000 ;
      RECT 78.000 44.736 78.504 45.000 ;
      RECT 78.672 44.736 79.176 45.000 ;
      RECT 79.344 44.736 79.848 45.000 ;
      RECT 80.016 44.736 80.520 45.000 ;
      RECT 80.688 44.736 81.192 45.000 ;
      RECT 81.360 44.736 81.864 45.000 ;
      RECT 82.032 44.736 82.536 45.000 ;
      RECT 82.704 44.736 83.208 45.000 ;
      RECT 83.376 44.736 83.880 45.000 ;
      RECT 84.048 44.736 84.552 45.000 ;
      RECT 84.720 44.736 85.224 45.000 ;
      RECT 85.392 44.736 85.896 45.000 ;
      RECT 86.064 44.736 86.568 45.000 ;
      RECT 86.736 44.736 87.240 45.000 ;
      RECT 87.408 44.736 87.912 45.000 ;
      RECT 88.080 44.736 88.584 45.000 ;
      RECT 88.752 44.736 90.000 45.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 90.000 45.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 90.000 45.000 ;
  END
END link_phy

END LIBRARY
