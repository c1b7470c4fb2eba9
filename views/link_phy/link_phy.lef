# ---------------------------------------------------------------------------
# link_phy.lef  Abstract of the syndrome link PHY
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO link_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN link_phy 0 0 ;
  SIZE 60.000 BY 110.000 ;
  SYMMETRY X Y ;

  PIN rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 1.920 60.000 1.952 ;
    END
  END rx_data[0]

  PIN rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 3.072 60.000 3.096 ;
    END
  END rx_data[1]

  PIN rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 4.224 60.000 4.256 ;
    END
  END rx_data[2]

  PIN rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 5.376 60.000 5.400 ;
    END
  END rx_data[3]

  PIN rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 6.528 60.000 6.560 ;
    END
  END rx_data[4]

  PIN rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 7.680 60.000 7.704 ;
    END
  END rx_data[5]

  PIN rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 8.832 60.000 8.864 ;
    END
  END rx_data[6]

  PIN rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 9.984 60.000 10.008 ;
    END
  END rx_data[7]

  PIN rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 11.136 60.000 11.168 ;
    END
  END rx_data[8]

  PIN rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 12.288 60.000 12.312 ;
    END
  END rx_data[9]

  PIN rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 13.440 60.000 13.472 ;
    END
  END rx_data[10]

  PIN rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 14.592 60.000 14.616 ;
    END
  END rx_data[11]

  PIN rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 15.744 60.000 15.776 ;
    END
  END rx_data[12]

  PIN rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 16.896 60.000 16.920 ;
    END
  END rx_data[13]

  PIN rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 18.048 60.000 18.080 ;
    END
  END rx_data[14]

  PIN rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 19.200 60.000 19.224 ;
    END
  END rx_data[15]

  PIN rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 20.352 60.000 20.384 ;
    END
  END rx_data[16]

  PIN rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 21.504 60.000 21.528 ;
    END
  END rx_data[17]

  PIN rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 22.656 60.000 22.688 ;
    END
  END rx_data[18]

  PIN rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 23.808 60.000 23.832 ;
    END
  END rx_data[19]

  PIN rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 24.960 60.000 24.992 ;
    END
  END rx_data[20]

  PIN rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 26.112 60.000 26.136 ;
    END
  END rx_data[21]

  PIN rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 27.264 60.000 27.296 ;
    END
  END rx_data[22]

  PIN rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 28.416 60.000 28.440 ;
    END
  END rx_data[23]

  PIN rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 29.568 60.000 29.600 ;
    END
  END rx_data[24]

  PIN rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 30.720 60.000 30.744 ;
    END
  END rx_data[25]

  PIN rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 31.872 60.000 31.904 ;
    END
  END rx_data[26]

  PIN rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 33.024 60.000 33.048 ;
    END
  END rx_data[27]

  PIN rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 34.176 60.000 34.208 ;
    END
  END rx_data[28]

  PIN rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 35.328 60.000 35.352 ;
    END
  END rx_data[29]

  PIN rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 36.480 60.000 36.512 ;
    END
  END rx_data[30]

  PIN rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 37.632 60.000 37.656 ;
    END
  END rx_data[31]

  PIN rx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 38.784 60.000 38.816 ;
    END
  END rx_data[32]

  PIN rx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 39.936 60.000 39.960 ;
    END
  END rx_data[33]

  PIN rx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 41.088 60.000 41.120 ;
    END
  END rx_data[34]

  PIN rx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 42.240 60.000 42.264 ;
    END
  END rx_data[35]

  PIN rx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 43.392 60.000 43.424 ;
    END
  END rx_data[36]

  PIN rx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 44.544 60.000 44.568 ;
    END
  END rx_data[37]

  PIN rx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 45.696 60.000 45.728 ;
    END
  END rx_data[38]

  PIN rx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 46.848 60.000 46.872 ;
    END
  END rx_data[39]

  PIN rx_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 48.000 60.000 48.032 ;
    END
  END rx_data[40]

  PIN rx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 49.152 60.000 49.176 ;
    END
  END rx_data[41]

  PIN rx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 50.304 60.000 50.336 ;
    END
  END rx_data[42]

  PIN rx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 51.456 60.000 51.480 ;
    END
  END rx_data[43]

  PIN rx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 52.608 60.000 52.640 ;
    END
  END rx_data[44]

  PIN rx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 53.760 60.000 53.784 ;
    END
  END rx_data[45]

  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 59.904 54.912 60.000 54.944 ;
    END
  END clk

  PIN rx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 56.064 60.000 56.088 ;
    END
  END rx_data[46]

  PIN rx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 57.216 60.000 57.248 ;
    END
  END rx_data[47]

  PIN rx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 58.368 60.000 58.392 ;
    END
  END rx_data[48]

  PIN rx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 59.520 60.000 59.552 ;
    END
  END rx_data[49]

  PIN rx_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 60.672 60.000 60.696 ;
    END
  END rx_data[50]

  PIN rx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 61.824 60.000 61.856 ;
    END
  END rx_data[51]

  PIN rx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 62.976 60.000 63.000 ;
    END
  END rx_data[52]

  PIN rx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 64.128 60.000 64.160 ;
    END
  END rx_data[53]

  PIN rx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 65.280 60.000 65.304 ;
    END
  END rx_data[54]

  PIN rx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 66.432 60.000 66.464 ;
    END
  END rx_data[55]

  PIN rx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 67.584 60.000 67.608 ;
    END
  END rx_data[56]

  PIN rx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 68.736 60.000 68.768 ;
    END
  END rx_data[57]

  PIN rx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 69.888 60.000 69.912 ;
    END
  END rx_data[58]

  PIN rx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 71.040 60.000 71.072 ;
    END
  END rx_data[59]

  PIN rx_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 72.192 60.000 72.216 ;
    END
  END rx_data[60]

  PIN rx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 73.344 60.000 73.376 ;
    END
  END rx_data[61]

  PIN rx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 74.496 60.000 74.520 ;
    END
  END rx_data[62]

  PIN rx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 75.648 60.000 75.680 ;
    END
  END rx_data[63]

  PIN rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 76.800 60.000 76.824 ;
    END
  END rx_valid

  PIN rx_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 77.952 60.000 77.984 ;
    END
  END rx_tag[0]

  PIN rx_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 79.104 60.000 79.128 ;
    END
  END rx_tag[1]

  PIN rx_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 80.256 60.000 80.288 ;
    END
  END rx_tag[2]

  PIN rx_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 81.408 60.000 81.432 ;
    END
  END rx_tag[3]

  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 82.560 60.000 82.592 ;
    END
  END cfg[0]

  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 83.712 60.000 83.736 ;
    END
  END cfg[1]

  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 84.864 60.000 84.896 ;
    END
  END cfg[2]

  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 86.016 60.000 86.040 ;
    END
  END cfg[3]

  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 87.168 60.000 87.200 ;
    END
  END cfg[4]

  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 88.320 60.000 88.344 ;
    END
  END cfg[5]

  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 89.472 60.000 89.504 ;
    END
  END cfg[6]

  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 90.624 60.000 90.648 ;
    END
  END cfg[7]

  PIN cfg[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 91.776 60.000 91.808 ;
    END
  END cfg[8]

  PIN cfg[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 92.928 60.000 92.952 ;
    END
  END cfg[9]

  PIN cfg[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 94.080 60.000 94.112 ;
    END
  END cfg[10]

  PIN cfg[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 95.232 60.000 95.256 ;
    END
  END cfg[11]

  PIN cfg[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 96.384 60.000 96.416 ;
    END
  END cfg[12]

  PIN cfg[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 97.536 60.000 97.560 ;
    END
  END cfg[13]

  PIN cfg[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 98.688 60.000 98.720 ;
    END
  END cfg[14]

  PIN cfg[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 99.840 60.000 99.864 ;
    END
  END cfg[15]

  PIN status[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 100.992 60.000 101.024 ;
    END
  END status[0]

  PIN status[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 102.144 60.000 102.168 ;
    END
  END status[1]

  PIN status[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 103.296 60.000 103.328 ;
    END
  END status[2]

  PIN status[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 104.448 60.000 104.472 ;
    END
  END status[3]

  PIN status[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 105.600 60.000 105.632 ;
    END
  END status[4]

  PIN status[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 106.752 60.000 106.776 ;
    END
  END status[5]

  PIN status[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 59.904 107.904 60.000 107.936 ;
    END
  END status[6]

  PIN status[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.904 109.056 60.000 109.080 ;
    END
  END status[7]

  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.988 1.000 3.012 109.000 ;
        RECT 11.988 1.000 13.012 109.000 ;
        RECT 21.988 1.000 23.012 109.000 ;
        RECT 31.988 1.000 33.012 109.000 ;
        RECT 41.988 1.000 43.012 109.000 ;
        RECT 51.988 1.000 53.012 109.000 ;
    END
  END VDD

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 6.988 1.000 8.012 109.000 ;
        RECT 16.988 1.000 18.012 109.000 ;
        RECT 26.988 1.000 28.012 109.000 ;
        RECT 36.988 1.000 38.012 109.000 ;
        RECT 46.988 1.000 48.012 109.000 ;
        RECT 56.988 1.000 58.012 109.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 60.000 110.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 60.000 110.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 60.000 110.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 60.000 110.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 60.000 110.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 59.856 110.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 59.856 110.000 ;
  END
END link_phy

END LIBRARY
