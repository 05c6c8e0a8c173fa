# written by make handoff (flow/views.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kindula_ddc
  FOREIGN kindula_ddc 0 0 ;
  CLASS BLOCK ;
  SIZE 152.172 BY 102.87 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.128 102.678 82.152 102.87 ;
    END
  END clk
  PIN m_defect_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.184 102.678 83.208 102.87 ;
    END
  END m_defect_tdata[0]
  PIN m_defect_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.312 102.678 93.336 102.87 ;
    END
  END m_defect_tdata[10]
  PIN m_defect_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 102.678 94.344 102.87 ;
    END
  END m_defect_tdata[11]
  PIN m_defect_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.328 102.678 95.352 102.87 ;
    END
  END m_defect_tdata[12]
  PIN m_defect_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.336 102.678 96.36 102.87 ;
    END
  END m_defect_tdata[13]
  PIN m_defect_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.344 102.678 97.368 102.87 ;
    END
  END m_defect_tdata[14]
  PIN m_defect_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.352 102.678 98.376 102.87 ;
    END
  END m_defect_tdata[15]
  PIN m_defect_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 102.678 99.384 102.87 ;
    END
  END m_defect_tdata[16]
  PIN m_defect_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.368 102.678 100.392 102.87 ;
    END
  END m_defect_tdata[17]
  PIN m_defect_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.376 102.678 101.4 102.87 ;
    END
  END m_defect_tdata[18]
  PIN m_defect_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.432 102.678 102.456 102.87 ;
    END
  END m_defect_tdata[19]
  PIN m_defect_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 102.678 84.216 102.87 ;
    END
  END m_defect_tdata[1]
  PIN m_defect_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.44 102.678 103.464 102.87 ;
    END
  END m_defect_tdata[20]
  PIN m_defect_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.448 102.678 104.472 102.87 ;
    END
  END m_defect_tdata[21]
  PIN m_defect_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.456 102.678 105.48 102.87 ;
    END
  END m_defect_tdata[22]
  PIN m_defect_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.464 102.678 106.488 102.87 ;
    END
  END m_defect_tdata[23]
  PIN m_defect_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.472 102.678 107.496 102.87 ;
    END
  END m_defect_tdata[24]
  PIN m_defect_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.48 102.678 108.504 102.87 ;
    END
  END m_defect_tdata[25]
  PIN m_defect_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.488 102.678 109.512 102.87 ;
    END
  END m_defect_tdata[26]
  PIN m_defect_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.496 102.678 110.52 102.87 ;
    END
  END m_defect_tdata[27]
  PIN m_defect_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.504 102.678 111.528 102.87 ;
    END
  END m_defect_tdata[28]
  PIN m_defect_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.56 102.678 112.584 102.87 ;
    END
  END m_defect_tdata[29]
  PIN m_defect_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.2 102.678 85.224 102.87 ;
    END
  END m_defect_tdata[2]
  PIN m_defect_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.568 102.678 113.592 102.87 ;
    END
  END m_defect_tdata[30]
  PIN m_defect_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.576 102.678 114.6 102.87 ;
    END
  END m_defect_tdata[31]
  PIN m_defect_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 102.678 115.608 102.87 ;
    END
  END m_defect_tdata[32]
  PIN m_defect_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.592 102.678 116.616 102.87 ;
    END
  END m_defect_tdata[33]
  PIN m_defect_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 102.678 117.624 102.87 ;
    END
  END m_defect_tdata[34]
  PIN m_defect_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.608 102.678 118.632 102.87 ;
    END
  END m_defect_tdata[35]
  PIN m_defect_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.616 102.678 119.64 102.87 ;
    END
  END m_defect_tdata[36]
  PIN m_defect_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.624 102.678 120.648 102.87 ;
    END
  END m_defect_tdata[37]
  PIN m_defect_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.632 102.678 121.656 102.87 ;
    END
  END m_defect_tdata[38]
  PIN m_defect_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.688 102.678 122.712 102.87 ;
    END
  END m_defect_tdata[39]
  PIN m_defect_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.208 102.678 86.232 102.87 ;
    END
  END m_defect_tdata[3]
  PIN m_defect_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.696 102.678 123.72 102.87 ;
    END
  END m_defect_tdata[40]
  PIN m_defect_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.704 102.678 124.728 102.87 ;
    END
  END m_defect_tdata[41]
  PIN m_defect_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.712 102.678 125.736 102.87 ;
    END
  END m_defect_tdata[42]
  PIN m_defect_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.72 102.678 126.744 102.87 ;
    END
  END m_defect_tdata[43]
  PIN m_defect_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.728 102.678 127.752 102.87 ;
    END
  END m_defect_tdata[44]
  PIN m_defect_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.736 102.678 128.76 102.87 ;
    END
  END m_defect_tdata[45]
  PIN m_defect_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.744 102.678 129.768 102.87 ;
    END
  END m_defect_tdata[46]
  PIN m_defect_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 102.678 130.776 102.87 ;
    END
  END m_defect_tdata[47]
  PIN m_defect_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.76 102.678 131.784 102.87 ;
    END
  END m_defect_tdata[48]
  PIN m_defect_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.816 102.678 132.84 102.87 ;
    END
  END m_defect_tdata[49]
  PIN m_defect_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.216 102.678 87.24 102.87 ;
    END
  END m_defect_tdata[4]
  PIN m_defect_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.824 102.678 133.848 102.87 ;
    END
  END m_defect_tdata[50]
  PIN m_defect_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.832 102.678 134.856 102.87 ;
    END
  END m_defect_tdata[51]
  PIN m_defect_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.84 102.678 135.864 102.87 ;
    END
  END m_defect_tdata[52]
  PIN m_defect_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.848 102.678 136.872 102.87 ;
    END
  END m_defect_tdata[53]
  PIN m_defect_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 102.678 137.88 102.87 ;
    END
  END m_defect_tdata[54]
  PIN m_defect_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.864 102.678 138.888 102.87 ;
    END
  END m_defect_tdata[55]
  PIN m_defect_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.872 102.678 139.896 102.87 ;
    END
  END m_defect_tdata[56]
  PIN m_defect_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.88 102.678 140.904 102.87 ;
    END
  END m_defect_tdata[57]
  PIN m_defect_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.888 102.678 141.912 102.87 ;
    END
  END m_defect_tdata[58]
  PIN m_defect_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.944 102.678 142.968 102.87 ;
    END
  END m_defect_tdata[59]
  PIN m_defect_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 102.678 88.248 102.87 ;
    END
  END m_defect_tdata[5]
  PIN m_defect_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.952 102.678 143.976 102.87 ;
    END
  END m_defect_tdata[60]
  PIN m_defect_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 102.678 144.984 102.87 ;
    END
  END m_defect_tdata[61]
  PIN m_defect_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.968 102.678 145.992 102.87 ;
    END
  END m_defect_tdata[62]
  PIN m_defect_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.976 102.678 147 102.87 ;
    END
  END m_defect_tdata[63]
  PIN m_defect_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.232 102.678 89.256 102.87 ;
    END
  END m_defect_tdata[6]
  PIN m_defect_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 102.678 90.264 102.87 ;
    END
  END m_defect_tdata[7]
  PIN m_defect_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.248 102.678 91.272 102.87 ;
    END
  END m_defect_tdata[8]
  PIN m_defect_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.256 102.678 92.28 102.87 ;
    END
  END m_defect_tdata[9]
  PIN m_defect_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.992 102.678 149.016 102.87 ;
    END
  END m_defect_tready
  PIN m_defect_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.984 102.678 148.008 102.87 ;
    END
  END m_defect_tvalid
  PIN ring_capture
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.84 0 147.864 0.192 ;
    END
  END ring_capture
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.112 0 146.136 0.192 ;
    END
  END ring_clk
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.536 0 145.56 0.192 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.264 0 147.288 0.192 ;
    END
  END ring_shift
  PIN ring_si
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.688 0 146.712 0.192 ;
    END
  END ring_si
  PIN ring_so
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.992 0 149.016 0.192 ;
    END
  END ring_so
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.416 0 148.44 0.192 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.168 0 135.192 0.192 ;
    END
  END rst_n
  PIN s_capt0_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.424 102.678 23.448 102.87 ;
    END
  END s_capt0_tdata[0]
  PIN s_capt0_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.552 102.678 33.576 102.87 ;
    END
  END s_capt0_tdata[10]
  PIN s_capt0_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.56 102.678 34.584 102.87 ;
    END
  END s_capt0_tdata[11]
  PIN s_capt0_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.568 102.678 35.592 102.87 ;
    END
  END s_capt0_tdata[12]
  PIN s_capt0_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.576 102.678 36.6 102.87 ;
    END
  END s_capt0_tdata[13]
  PIN s_capt0_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.584 102.678 37.608 102.87 ;
    END
  END s_capt0_tdata[14]
  PIN s_capt0_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.592 102.678 38.616 102.87 ;
    END
  END s_capt0_tdata[15]
  PIN s_capt0_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.432 102.678 24.456 102.87 ;
    END
  END s_capt0_tdata[1]
  PIN s_capt0_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.44 102.678 25.464 102.87 ;
    END
  END s_capt0_tdata[2]
  PIN s_capt0_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.448 102.678 26.472 102.87 ;
    END
  END s_capt0_tdata[3]
  PIN s_capt0_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.456 102.678 27.48 102.87 ;
    END
  END s_capt0_tdata[4]
  PIN s_capt0_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.464 102.678 28.488 102.87 ;
    END
  END s_capt0_tdata[5]
  PIN s_capt0_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.472 102.678 29.496 102.87 ;
    END
  END s_capt0_tdata[6]
  PIN s_capt0_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.48 102.678 30.504 102.87 ;
    END
  END s_capt0_tdata[7]
  PIN s_capt0_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.488 102.678 31.512 102.87 ;
    END
  END s_capt0_tdata[8]
  PIN s_capt0_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.544 102.678 32.568 102.87 ;
    END
  END s_capt0_tdata[9]
  PIN s_capt0_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.608 102.678 40.632 102.87 ;
    END
  END s_capt0_tlast
  PIN s_capt0_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.6 102.678 39.624 102.87 ;
    END
  END s_capt0_tuser
  PIN s_capt0_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.616 102.678 41.64 102.87 ;
    END
  END s_capt0_tvalid
  PIN s_capt1_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.928 102.678 62.952 102.87 ;
    END
  END s_capt1_tdata[0]
  PIN s_capt1_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.056 102.678 73.08 102.87 ;
    END
  END s_capt1_tdata[10]
  PIN s_capt1_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.064 102.678 74.088 102.87 ;
    END
  END s_capt1_tdata[11]
  PIN s_capt1_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.072 102.678 75.096 102.87 ;
    END
  END s_capt1_tdata[12]
  PIN s_capt1_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.08 102.678 76.104 102.87 ;
    END
  END s_capt1_tdata[13]
  PIN s_capt1_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.088 102.678 77.112 102.87 ;
    END
  END s_capt1_tdata[14]
  PIN s_capt1_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.096 102.678 78.12 102.87 ;
    END
  END s_capt1_tdata[15]
  PIN s_capt1_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.936 102.678 63.96 102.87 ;
    END
  END s_capt1_tdata[1]
  PIN s_capt1_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.944 102.678 64.968 102.87 ;
    END
  END s_capt1_tdata[2]
  PIN s_capt1_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.952 102.678 65.976 102.87 ;
    END
  END s_capt1_tdata[3]
  PIN s_capt1_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.96 102.678 66.984 102.87 ;
    END
  END s_capt1_tdata[4]
  PIN s_capt1_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.968 102.678 67.992 102.87 ;
    END
  END s_capt1_tdata[5]
  PIN s_capt1_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.976 102.678 69 102.87 ;
    END
  END s_capt1_tdata[6]
  PIN s_capt1_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.984 102.678 70.008 102.87 ;
    END
  END s_capt1_tdata[7]
  PIN s_capt1_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.992 102.678 71.016 102.87 ;
    END
  END s_capt1_tdata[8]
  PIN s_capt1_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72 102.678 72.024 102.87 ;
    END
  END s_capt1_tdata[9]
  PIN s_capt1_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.112 102.678 80.136 102.87 ;
    END
  END s_capt1_tlast
  PIN s_capt1_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 102.678 79.128 102.87 ;
    END
  END s_capt1_tuser
  PIN s_capt1_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 102.678 81.144 102.87 ;
    END
  END s_capt1_tvalid
  PIN s_rend0_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.168 102.678 3.192 102.87 ;
    END
  END s_rend0_tdata[0]
  PIN s_rend0_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.296 102.678 13.32 102.87 ;
    END
  END s_rend0_tdata[10]
  PIN s_rend0_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.304 102.678 14.328 102.87 ;
    END
  END s_rend0_tdata[11]
  PIN s_rend0_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.312 102.678 15.336 102.87 ;
    END
  END s_rend0_tdata[12]
  PIN s_rend0_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.32 102.678 16.344 102.87 ;
    END
  END s_rend0_tdata[13]
  PIN s_rend0_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.328 102.678 17.352 102.87 ;
    END
  END s_rend0_tdata[14]
  PIN s_rend0_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.336 102.678 18.36 102.87 ;
    END
  END s_rend0_tdata[15]
  PIN s_rend0_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.176 102.678 4.2 102.87 ;
    END
  END s_rend0_tdata[1]
  PIN s_rend0_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.184 102.678 5.208 102.87 ;
    END
  END s_rend0_tdata[2]
  PIN s_rend0_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.192 102.678 6.216 102.87 ;
    END
  END s_rend0_tdata[3]
  PIN s_rend0_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.2 102.678 7.224 102.87 ;
    END
  END s_rend0_tdata[4]
  PIN s_rend0_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.208 102.678 8.232 102.87 ;
    END
  END s_rend0_tdata[5]
  PIN s_rend0_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.216 102.678 9.24 102.87 ;
    END
  END s_rend0_tdata[6]
  PIN s_rend0_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.224 102.678 10.248 102.87 ;
    END
  END s_rend0_tdata[7]
  PIN s_rend0_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.232 102.678 11.256 102.87 ;
    END
  END s_rend0_tdata[8]
  PIN s_rend0_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.24 102.678 12.264 102.87 ;
    END
  END s_rend0_tdata[9]
  PIN s_rend0_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.352 102.678 20.376 102.87 ;
    END
  END s_rend0_tlast
  PIN s_rend0_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.416 102.678 22.44 102.87 ;
    END
  END s_rend0_tready
  PIN s_rend0_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.344 102.678 19.368 102.87 ;
    END
  END s_rend0_tuser
  PIN s_rend0_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.36 102.678 21.384 102.87 ;
    END
  END s_rend0_tvalid
  PIN s_rend1_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.672 102.678 42.696 102.87 ;
    END
  END s_rend1_tdata[0]
  PIN s_rend1_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 102.678 52.824 102.87 ;
    END
  END s_rend1_tdata[10]
  PIN s_rend1_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.808 102.678 53.832 102.87 ;
    END
  END s_rend1_tdata[11]
  PIN s_rend1_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 102.678 54.84 102.87 ;
    END
  END s_rend1_tdata[12]
  PIN s_rend1_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.824 102.678 55.848 102.87 ;
    END
  END s_rend1_tdata[13]
  PIN s_rend1_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.832 102.678 56.856 102.87 ;
    END
  END s_rend1_tdata[14]
  PIN s_rend1_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.84 102.678 57.864 102.87 ;
    END
  END s_rend1_tdata[15]
  PIN s_rend1_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.68 102.678 43.704 102.87 ;
    END
  END s_rend1_tdata[1]
  PIN s_rend1_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.688 102.678 44.712 102.87 ;
    END
  END s_rend1_tdata[2]
  PIN s_rend1_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.696 102.678 45.72 102.87 ;
    END
  END s_rend1_tdata[3]
  PIN s_rend1_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.704 102.678 46.728 102.87 ;
    END
  END s_rend1_tdata[4]
  PIN s_rend1_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.712 102.678 47.736 102.87 ;
    END
  END s_rend1_tdata[5]
  PIN s_rend1_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.72 102.678 48.744 102.87 ;
    END
  END s_rend1_tdata[6]
  PIN s_rend1_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.728 102.678 49.752 102.87 ;
    END
  END s_rend1_tdata[7]
  PIN s_rend1_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.736 102.678 50.76 102.87 ;
    END
  END s_rend1_tdata[8]
  PIN s_rend1_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.744 102.678 51.768 102.87 ;
    END
  END s_rend1_tdata[9]
  PIN s_rend1_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 102.678 59.88 102.87 ;
    END
  END s_rend1_tlast
  PIN s_rend1_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.872 102.678 61.896 102.87 ;
    END
  END s_rend1_tready
  PIN s_rend1_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 102.678 58.872 102.87 ;
    END
  END s_rend1_tuser
  PIN s_rend1_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.864 102.678 60.888 102.87 ;
    END
  END s_rend1_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.744 0 135.768 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.32 0 136.344 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.896 0 136.92 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 0 137.496 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.048 0 138.072 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.624 0 138.648 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.2 0 139.224 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.776 0 139.8 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.352 0 140.376 0.192 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.928 0 140.952 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.504 0 141.528 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.08 0 142.104 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 0 142.68 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.232 0 143.256 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.808 0 143.832 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.384 0 144.408 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 0 144.984 0.192 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  132.96 2.151 134.56 100.719 ;
        RECT  111.36 2.151 112.96 100.719 ;
        RECT  89.76 2.151 91.36 100.719 ;
        RECT  68.16 2.151 69.76 100.719 ;
        RECT  46.56 2.151 48.16 100.719 ;
        RECT  24.96 2.151 26.56 100.719 ;
        RECT  3.36 2.151 4.96 100.719 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  143.76 2.151 145.36 100.719 ;
        RECT  122.16 2.151 123.76 100.719 ;
        RECT  100.56 2.151 102.16 100.719 ;
        RECT  78.96 2.151 80.56 100.719 ;
        RECT  57.36 2.151 58.96 100.719 ;
        RECT  35.76 2.151 37.36 100.719 ;
        RECT  14.16 2.151 15.76 100.719 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER LVTP ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER RVTN ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER RVTP ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER SLVTN ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER SLVTP ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER M1 ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER M2 ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER M3 ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER M4 ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER M5 ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER M6 ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER M7 ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER M8 ;
     RECT  2.16 0 150.012 102.87 ;
    LAYER M9 ;
     RECT  2.16 0 150.012 102.87 ;
  END
END kindula_ddc
END LIBRARY
