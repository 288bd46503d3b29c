VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO corr_part
  CLASS BLOCK ;
  FOREIGN corr_part 0 0 ;
  ORIGIN 0 0 ;
  SIZE 1593.60 BY 808.92 ;
  PIN bc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 820.17 0 820.47 0.8 ;
    END
  END bc_valid
  PIN bc_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 823.53 0 823.83 0.8 ;
    END
  END bc_addr[0]
  PIN bc_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 826.89 0 827.19 0.8 ;
    END
  END bc_addr[1]
  PIN bc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 830.25 0 830.55 0.8 ;
    END
  END bc_data[0]
  PIN bc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 833.61 0 833.91 0.8 ;
    END
  END bc_data[1]
  PIN rb_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1020.33 0 1020.63 0.8 ;
    END
  END rb_req
  PIN rb_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1023.69 0 1023.99 0.8 ;
    END
  END rb_valid
  PIN rb_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1027.05 0 1027.35 0.8 ;
    END
  END rb_data[0]
  PIN rb_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1030.41 0 1030.71 0.8 ;
    END
  END rb_data[1]
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1220.49 0 1220.79 0.8 ;
    END
  END bist_en
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1223.85 0 1224.15 0.8 ;
    END
  END bist_fail[0]
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1441.77 0 1442.07 0.8 ;
    END
  END core_rst_n
  PIN part_clk_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1445.13 0 1445.43 0.8 ;
    END
  END part_clk_en
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1448.49 0 1448.79 0.8 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1451.85 0 1452.15 0.8 ;
    END
  END test_mode
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1455.21 0 1455.51 0.8 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1458.57 0 1458.87 0.8 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1461.93 0 1462.23 0.8 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1465.29 0 1465.59 0.8 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1468.65 0 1468.95 0.8 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1472.01 0 1472.31 0.8 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1475.37 0 1475.67 0.8 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1478.73 0 1479.03 0.8 ;
    END
  END scan_out[3]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1482.09 0 1482.39 0.8 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 60.38 11.12 62.58 797.8 ;
        RECT 135.98 11.12 138.18 797.8 ;
        RECT 211.58 11.12 213.78 797.8 ;
        RECT 287.18 11.12 289.38 797.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 22.58 11.12 24.78 797.8 ;
        RECT 98.18 11.12 100.38 797.8 ;
        RECT 173.78 11.12 175.98 797.8 ;
        RECT 249.38 11.12 251.58 797.8 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 1593.60 808.92 ;
    LAYER Metal2 ;
      RECT 0 0 1593.60 808.92 ;
    LAYER Metal3 ;
      RECT 0 0 1593.60 808.92 ;
    LAYER Metal4 ;
      RECT 0 0 1593.60 808.92 ;
    LAYER Metal5 ;
      RECT 0 0 1593.60 808.92 ;
    LAYER TopMetal1 ;
      RECT 0 0 1593.60 808.92 ;
  END
END corr_part

END LIBRARY
