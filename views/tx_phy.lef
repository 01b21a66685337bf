VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tx_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tx_phy 0 0 ;
  SIZE 140.000 BY 50.000 ;
  SYMMETRY X Y ;
  PIN phy_refclk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 76.788 0.000 76.812 0.480 ;
    END
  END phy_refclk
  PIN pll_lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.228 49.520 42.252 50.000 ;
    END
  END pll_lock
  PIN tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.068 49.520 46.092 50.000 ;
    END
  END tx_data[0]
  PIN tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.028 49.520 47.052 50.000 ;
    END
  END tx_data[1]
  PIN tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.988 49.520 48.012 50.000 ;
    END
  END tx_data[2]
  PIN tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.948 49.520 48.972 50.000 ;
    END
  END tx_data[3]
  PIN tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.908 49.520 49.932 50.000 ;
    END
  END tx_data[4]
  PIN tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.868 49.520 50.892 50.000 ;
    END
  END tx_data[5]
  PIN tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.828 49.520 51.852 50.000 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 52.788 49.520 52.812 50.000 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.748 49.520 53.772 50.000 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54.708 49.520 54.732 50.000 ;
    END
  END tx_data[9]
  PIN tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 55.668 49.520 55.692 50.000 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.628 49.520 56.652 50.000 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 57.588 49.520 57.612 50.000 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.548 49.520 58.572 50.000 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.508 49.520 59.532 50.000 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.468 49.520 60.492 50.000 ;
    END
  END tx_data[15]
  PIN tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.428 49.520 61.452 50.000 ;
    END
  END tx_data[16]
  PIN tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.388 49.520 62.412 50.000 ;
    END
  END tx_data[17]
  PIN tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 63.348 49.520 63.372 50.000 ;
    END
  END tx_data[18]
  PIN tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.308 49.520 64.332 50.000 ;
    END
  END tx_data[19]
  PIN word_clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 68.148 49.520 68.172 50.000 ;
    END
  END word_clk_out
  PIN word_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 71.028 49.520 71.052 50.000 ;
    END
  END word_clk
  PIN tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.828 49.520 75.852 50.000 ;
    END
  END tx_data[20]
  PIN tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 76.788 49.520 76.812 50.000 ;
    END
  END tx_data[21]
  PIN tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 77.748 49.520 77.772 50.000 ;
    END
  END tx_data[22]
  PIN tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 78.708 49.520 78.732 50.000 ;
    END
  END tx_data[23]
  PIN tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 79.668 49.520 79.692 50.000 ;
    END
  END tx_data[24]
  PIN tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.628 49.520 80.652 50.000 ;
    END
  END tx_data[25]
  PIN tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 81.588 49.520 81.612 50.000 ;
    END
  END tx_data[26]
  PIN tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 82.548 49.520 82.572 50.000 ;
    END
  END tx_data[27]
  PIN tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 83.508 49.520 83.532 50.000 ;
    END
  END tx_data[28]
  PIN tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.468 49.520 84.492 50.000 ;
    END
  END tx_data[29]
  PIN tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.428 49.520 85.452 50.000 ;
    END
  END tx_data[30]
  PIN tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.388 49.520 86.412 50.000 ;
    END
  END tx_data[31]
  PIN tx_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.348 49.520 87.372 50.000 ;
    END
  END tx_data[32]
  PIN tx_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.308 49.520 88.332 50.000 ;
    END
  END tx_data[33]
  PIN tx_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.268 49.520 89.292 50.000 ;
    END
  END tx_data[34]
  PIN tx_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.228 49.520 90.252 50.000 ;
    END
  END tx_data[35]
  PIN tx_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.188 49.520 91.212 50.000 ;
    END
  END tx_data[36]
  PIN tx_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.148 49.520 92.172 50.000 ;
    END
  END tx_data[37]
  PIN tx_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.108 49.520 93.132 50.000 ;
    END
  END tx_data[38]
  PIN tx_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.068 49.520 94.092 50.000 ;
    END
  END tx_data[39]
  PIN tx_serial_p[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.908 0.000 25.932 0.480 ;
    END
  END tx_serial_p[0]
  PIN tx_serial_n[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.868 0.000 26.892 0.480 ;
    END
  END tx_serial_n[0]
  PIN tx_serial_p[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.508 0.000 59.532 0.480 ;
    END
  END tx_serial_p[1]
  PIN tx_serial_n[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.468 0.000 60.492 0.480 ;
    END
  END tx_serial_n[1]
  PIN tx_serial_p[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.108 0.000 93.132 0.480 ;
    END
  END tx_serial_p[2]
  PIN tx_serial_n[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.068 0.000 94.092 0.480 ;
    END
  END tx_serial_n[2]
  PIN tx_serial_p[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 126.708 0.000 126.732 0.480 ;
    END
  END tx_serial_p[3]
  PIN tx_serial_n[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 127.668 0.000 127.692 0.480 ;
    END
  END tx_serial_n[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 3.200 139.000 4.800 ;
        RECT 1.000 15.200 139.000 16.800 ;
        RECT 1.000 27.200 139.000 28.800 ;
        RECT 1.000 39.200 139.000 40.800 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 9.200 139.000 10.800 ;
        RECT 1.000 21.200 139.000 22.800 ;
        RECT 1.000 33.200 139.000 34.800 ;
        RECT 1.000 45.200 139.000 46.800 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 140.000 50.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 140.000 50.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 140.000 50.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 140.000 50.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 140.000 50.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 140.000 50.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 140.000 50.000 ;
  END
END tx_phy

END LIBRARY
