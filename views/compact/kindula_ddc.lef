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
  SIZE 137.97 BY 93.42 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.448 93.228 74.472 93.42 ;
    END
  END clk
  PIN m_defect_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.36 93.228 75.384 93.42 ;
    END
  END m_defect_tdata[0]
  PIN m_defect_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.528 93.228 84.552 93.42 ;
    END
  END m_defect_tdata[10]
  PIN m_defect_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 93.228 85.464 93.42 ;
    END
  END m_defect_tdata[11]
  PIN m_defect_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.352 93.228 86.376 93.42 ;
    END
  END m_defect_tdata[12]
  PIN m_defect_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 93.228 87.288 93.42 ;
    END
  END m_defect_tdata[13]
  PIN m_defect_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.176 93.228 88.2 93.42 ;
    END
  END m_defect_tdata[14]
  PIN m_defect_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 93.228 89.112 93.42 ;
    END
  END m_defect_tdata[15]
  PIN m_defect_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 93.228 90.024 93.42 ;
    END
  END m_defect_tdata[16]
  PIN m_defect_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.912 93.228 90.936 93.42 ;
    END
  END m_defect_tdata[17]
  PIN m_defect_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 93.228 91.848 93.42 ;
    END
  END m_defect_tdata[18]
  PIN m_defect_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.736 93.228 92.76 93.42 ;
    END
  END m_defect_tdata[19]
  PIN m_defect_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.272 93.228 76.296 93.42 ;
    END
  END m_defect_tdata[1]
  PIN m_defect_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.648 93.228 93.672 93.42 ;
    END
  END m_defect_tdata[20]
  PIN m_defect_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.56 93.228 94.584 93.42 ;
    END
  END m_defect_tdata[21]
  PIN m_defect_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.472 93.228 95.496 93.42 ;
    END
  END m_defect_tdata[22]
  PIN m_defect_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.384 93.228 96.408 93.42 ;
    END
  END m_defect_tdata[23]
  PIN m_defect_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 93.228 97.32 93.42 ;
    END
  END m_defect_tdata[24]
  PIN m_defect_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 93.228 98.232 93.42 ;
    END
  END m_defect_tdata[25]
  PIN m_defect_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.12 93.228 99.144 93.42 ;
    END
  END m_defect_tdata[26]
  PIN m_defect_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 93.228 100.104 93.42 ;
    END
  END m_defect_tdata[27]
  PIN m_defect_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.992 93.228 101.016 93.42 ;
    END
  END m_defect_tdata[28]
  PIN m_defect_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.904 93.228 101.928 93.42 ;
    END
  END m_defect_tdata[29]
  PIN m_defect_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.184 93.228 77.208 93.42 ;
    END
  END m_defect_tdata[2]
  PIN m_defect_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 93.228 102.84 93.42 ;
    END
  END m_defect_tdata[30]
  PIN m_defect_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.728 93.228 103.752 93.42 ;
    END
  END m_defect_tdata[31]
  PIN m_defect_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.64 93.228 104.664 93.42 ;
    END
  END m_defect_tdata[32]
  PIN m_defect_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 93.228 105.576 93.42 ;
    END
  END m_defect_tdata[33]
  PIN m_defect_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.464 93.228 106.488 93.42 ;
    END
  END m_defect_tdata[34]
  PIN m_defect_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.376 93.228 107.4 93.42 ;
    END
  END m_defect_tdata[35]
  PIN m_defect_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.288 93.228 108.312 93.42 ;
    END
  END m_defect_tdata[36]
  PIN m_defect_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.2 93.228 109.224 93.42 ;
    END
  END m_defect_tdata[37]
  PIN m_defect_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.112 93.228 110.136 93.42 ;
    END
  END m_defect_tdata[38]
  PIN m_defect_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.024 93.228 111.048 93.42 ;
    END
  END m_defect_tdata[39]
  PIN m_defect_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.096 93.228 78.12 93.42 ;
    END
  END m_defect_tdata[3]
  PIN m_defect_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.936 93.228 111.96 93.42 ;
    END
  END m_defect_tdata[40]
  PIN m_defect_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.848 93.228 112.872 93.42 ;
    END
  END m_defect_tdata[41]
  PIN m_defect_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.76 93.228 113.784 93.42 ;
    END
  END m_defect_tdata[42]
  PIN m_defect_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.672 93.228 114.696 93.42 ;
    END
  END m_defect_tdata[43]
  PIN m_defect_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 93.228 115.608 93.42 ;
    END
  END m_defect_tdata[44]
  PIN m_defect_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.496 93.228 116.52 93.42 ;
    END
  END m_defect_tdata[45]
  PIN m_defect_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.408 93.228 117.432 93.42 ;
    END
  END m_defect_tdata[46]
  PIN m_defect_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.32 93.228 118.344 93.42 ;
    END
  END m_defect_tdata[47]
  PIN m_defect_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.232 93.228 119.256 93.42 ;
    END
  END m_defect_tdata[48]
  PIN m_defect_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 93.228 120.216 93.42 ;
    END
  END m_defect_tdata[49]
  PIN m_defect_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 93.228 79.032 93.42 ;
    END
  END m_defect_tdata[4]
  PIN m_defect_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.104 93.228 121.128 93.42 ;
    END
  END m_defect_tdata[50]
  PIN m_defect_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.016 93.228 122.04 93.42 ;
    END
  END m_defect_tdata[51]
  PIN m_defect_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.928 93.228 122.952 93.42 ;
    END
  END m_defect_tdata[52]
  PIN m_defect_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.84 93.228 123.864 93.42 ;
    END
  END m_defect_tdata[53]
  PIN m_defect_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.752 93.228 124.776 93.42 ;
    END
  END m_defect_tdata[54]
  PIN m_defect_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.664 93.228 125.688 93.42 ;
    END
  END m_defect_tdata[55]
  PIN m_defect_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.576 93.228 126.6 93.42 ;
    END
  END m_defect_tdata[56]
  PIN m_defect_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.488 93.228 127.512 93.42 ;
    END
  END m_defect_tdata[57]
  PIN m_defect_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.4 93.228 128.424 93.42 ;
    END
  END m_defect_tdata[58]
  PIN m_defect_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.312 93.228 129.336 93.42 ;
    END
  END m_defect_tdata[59]
  PIN m_defect_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.92 93.228 79.944 93.42 ;
    END
  END m_defect_tdata[5]
  PIN m_defect_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.224 93.228 130.248 93.42 ;
    END
  END m_defect_tdata[60]
  PIN m_defect_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.136 93.228 131.16 93.42 ;
    END
  END m_defect_tdata[61]
  PIN m_defect_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.048 93.228 132.072 93.42 ;
    END
  END m_defect_tdata[62]
  PIN m_defect_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.96 93.228 132.984 93.42 ;
    END
  END m_defect_tdata[63]
  PIN m_defect_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.88 93.228 80.904 93.42 ;
    END
  END m_defect_tdata[6]
  PIN m_defect_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.792 93.228 81.816 93.42 ;
    END
  END m_defect_tdata[7]
  PIN m_defect_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.704 93.228 82.728 93.42 ;
    END
  END m_defect_tdata[8]
  PIN m_defect_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 93.228 83.64 93.42 ;
    END
  END m_defect_tdata[9]
  PIN m_defect_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.784 93.228 134.808 93.42 ;
    END
  END m_defect_tready
  PIN m_defect_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.872 93.228 133.896 93.42 ;
    END
  END m_defect_tvalid
  PIN ring_capture
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.632 0 133.656 0.192 ;
    END
  END ring_capture
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.904 0 131.928 0.192 ;
    END
  END ring_clk
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.328 0 131.352 0.192 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.056 0 133.08 0.192 ;
    END
  END ring_shift
  PIN ring_si
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.48 0 132.504 0.192 ;
    END
  END ring_si
  PIN ring_so
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.784 0 134.808 0.192 ;
    END
  END ring_so
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.208 0 134.232 0.192 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.96 0 120.984 0.192 ;
    END
  END rst_n
  PIN s_capt0_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.456 93.228 21.48 93.42 ;
    END
  END s_capt0_tdata[0]
  PIN s_capt0_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.576 93.228 30.6 93.42 ;
    END
  END s_capt0_tdata[10]
  PIN s_capt0_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.488 93.228 31.512 93.42 ;
    END
  END s_capt0_tdata[11]
  PIN s_capt0_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.4 93.228 32.424 93.42 ;
    END
  END s_capt0_tdata[12]
  PIN s_capt0_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.312 93.228 33.336 93.42 ;
    END
  END s_capt0_tdata[13]
  PIN s_capt0_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.224 93.228 34.248 93.42 ;
    END
  END s_capt0_tdata[14]
  PIN s_capt0_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.136 93.228 35.16 93.42 ;
    END
  END s_capt0_tdata[15]
  PIN s_capt0_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.368 93.228 22.392 93.42 ;
    END
  END s_capt0_tdata[1]
  PIN s_capt0_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.28 93.228 23.304 93.42 ;
    END
  END s_capt0_tdata[2]
  PIN s_capt0_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.192 93.228 24.216 93.42 ;
    END
  END s_capt0_tdata[3]
  PIN s_capt0_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.104 93.228 25.128 93.42 ;
    END
  END s_capt0_tdata[4]
  PIN s_capt0_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.016 93.228 26.04 93.42 ;
    END
  END s_capt0_tdata[5]
  PIN s_capt0_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.928 93.228 26.952 93.42 ;
    END
  END s_capt0_tdata[6]
  PIN s_capt0_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.84 93.228 27.864 93.42 ;
    END
  END s_capt0_tdata[7]
  PIN s_capt0_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.752 93.228 28.776 93.42 ;
    END
  END s_capt0_tdata[8]
  PIN s_capt0_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.664 93.228 29.688 93.42 ;
    END
  END s_capt0_tdata[9]
  PIN s_capt0_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.96 93.228 36.984 93.42 ;
    END
  END s_capt0_tlast
  PIN s_capt0_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.048 93.228 36.072 93.42 ;
    END
  END s_capt0_tuser
  PIN s_capt0_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.872 93.228 37.896 93.42 ;
    END
  END s_capt0_tvalid
  PIN s_capt1_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.072 93.228 57.096 93.42 ;
    END
  END s_capt1_tdata[0]
  PIN s_capt1_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.24 93.228 66.264 93.42 ;
    END
  END s_capt1_tdata[10]
  PIN s_capt1_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.152 93.228 67.176 93.42 ;
    END
  END s_capt1_tdata[11]
  PIN s_capt1_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.064 93.228 68.088 93.42 ;
    END
  END s_capt1_tdata[12]
  PIN s_capt1_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.976 93.228 69 93.42 ;
    END
  END s_capt1_tdata[13]
  PIN s_capt1_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.888 93.228 69.912 93.42 ;
    END
  END s_capt1_tdata[14]
  PIN s_capt1_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.8 93.228 70.824 93.42 ;
    END
  END s_capt1_tdata[15]
  PIN s_capt1_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.984 93.228 58.008 93.42 ;
    END
  END s_capt1_tdata[1]
  PIN s_capt1_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.896 93.228 58.92 93.42 ;
    END
  END s_capt1_tdata[2]
  PIN s_capt1_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.808 93.228 59.832 93.42 ;
    END
  END s_capt1_tdata[3]
  PIN s_capt1_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.768 93.228 60.792 93.42 ;
    END
  END s_capt1_tdata[4]
  PIN s_capt1_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.68 93.228 61.704 93.42 ;
    END
  END s_capt1_tdata[5]
  PIN s_capt1_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.592 93.228 62.616 93.42 ;
    END
  END s_capt1_tdata[6]
  PIN s_capt1_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.504 93.228 63.528 93.42 ;
    END
  END s_capt1_tdata[7]
  PIN s_capt1_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 93.228 64.44 93.42 ;
    END
  END s_capt1_tdata[8]
  PIN s_capt1_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.328 93.228 65.352 93.42 ;
    END
  END s_capt1_tdata[9]
  PIN s_capt1_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.624 93.228 72.648 93.42 ;
    END
  END s_capt1_tlast
  PIN s_capt1_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.712 93.228 71.736 93.42 ;
    END
  END s_capt1_tuser
  PIN s_capt1_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.536 93.228 73.56 93.42 ;
    END
  END s_capt1_tvalid
  PIN s_rend0_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.168 93.228 3.192 93.42 ;
    END
  END s_rend0_tdata[0]
  PIN s_rend0_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.288 93.228 12.312 93.42 ;
    END
  END s_rend0_tdata[10]
  PIN s_rend0_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.2 93.228 13.224 93.42 ;
    END
  END s_rend0_tdata[11]
  PIN s_rend0_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.112 93.228 14.136 93.42 ;
    END
  END s_rend0_tdata[12]
  PIN s_rend0_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.024 93.228 15.048 93.42 ;
    END
  END s_rend0_tdata[13]
  PIN s_rend0_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.936 93.228 15.96 93.42 ;
    END
  END s_rend0_tdata[14]
  PIN s_rend0_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.848 93.228 16.872 93.42 ;
    END
  END s_rend0_tdata[15]
  PIN s_rend0_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.08 93.228 4.104 93.42 ;
    END
  END s_rend0_tdata[1]
  PIN s_rend0_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 93.228 5.016 93.42 ;
    END
  END s_rend0_tdata[2]
  PIN s_rend0_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.904 93.228 5.928 93.42 ;
    END
  END s_rend0_tdata[3]
  PIN s_rend0_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.816 93.228 6.84 93.42 ;
    END
  END s_rend0_tdata[4]
  PIN s_rend0_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.728 93.228 7.752 93.42 ;
    END
  END s_rend0_tdata[5]
  PIN s_rend0_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.64 93.228 8.664 93.42 ;
    END
  END s_rend0_tdata[6]
  PIN s_rend0_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.552 93.228 9.576 93.42 ;
    END
  END s_rend0_tdata[7]
  PIN s_rend0_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.464 93.228 10.488 93.42 ;
    END
  END s_rend0_tdata[8]
  PIN s_rend0_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.376 93.228 11.4 93.42 ;
    END
  END s_rend0_tdata[9]
  PIN s_rend0_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.672 93.228 18.696 93.42 ;
    END
  END s_rend0_tlast
  PIN s_rend0_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.496 93.228 20.52 93.42 ;
    END
  END s_rend0_tready
  PIN s_rend0_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.76 93.228 17.784 93.42 ;
    END
  END s_rend0_tuser
  PIN s_rend0_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.584 93.228 19.608 93.42 ;
    END
  END s_rend0_tvalid
  PIN s_rend1_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.784 93.228 38.808 93.42 ;
    END
  END s_rend1_tdata[0]
  PIN s_rend1_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.952 93.228 47.976 93.42 ;
    END
  END s_rend1_tdata[10]
  PIN s_rend1_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.864 93.228 48.888 93.42 ;
    END
  END s_rend1_tdata[11]
  PIN s_rend1_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.776 93.228 49.8 93.42 ;
    END
  END s_rend1_tdata[12]
  PIN s_rend1_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.688 93.228 50.712 93.42 ;
    END
  END s_rend1_tdata[13]
  PIN s_rend1_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.6 93.228 51.624 93.42 ;
    END
  END s_rend1_tdata[14]
  PIN s_rend1_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.512 93.228 52.536 93.42 ;
    END
  END s_rend1_tdata[15]
  PIN s_rend1_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.696 93.228 39.72 93.42 ;
    END
  END s_rend1_tdata[1]
  PIN s_rend1_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.608 93.228 40.632 93.42 ;
    END
  END s_rend1_tdata[2]
  PIN s_rend1_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.568 93.228 41.592 93.42 ;
    END
  END s_rend1_tdata[3]
  PIN s_rend1_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.48 93.228 42.504 93.42 ;
    END
  END s_rend1_tdata[4]
  PIN s_rend1_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.392 93.228 43.416 93.42 ;
    END
  END s_rend1_tdata[5]
  PIN s_rend1_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.304 93.228 44.328 93.42 ;
    END
  END s_rend1_tdata[6]
  PIN s_rend1_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.216 93.228 45.24 93.42 ;
    END
  END s_rend1_tdata[7]
  PIN s_rend1_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.128 93.228 46.152 93.42 ;
    END
  END s_rend1_tdata[8]
  PIN s_rend1_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.04 93.228 47.064 93.42 ;
    END
  END s_rend1_tdata[9]
  PIN s_rend1_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.336 93.228 54.36 93.42 ;
    END
  END s_rend1_tlast
  PIN s_rend1_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.16 93.228 56.184 93.42 ;
    END
  END s_rend1_tready
  PIN s_rend1_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.424 93.228 53.448 93.42 ;
    END
  END s_rend1_tuser
  PIN s_rend1_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.248 93.228 55.272 93.42 ;
    END
  END s_rend1_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 0 121.56 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.112 0 122.136 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.688 0 122.712 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.264 0 123.288 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.84 0 123.864 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.416 0 124.44 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.992 0 125.016 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.568 0 125.592 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.144 0 126.168 0.192 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.72 0 126.744 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.296 0 127.32 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.872 0 127.896 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.448 0 128.472 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 0 129.048 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.6 0 129.624 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.176 0 130.2 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 0 130.776 0.192 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  132.96 2.151 134.56 91.36 ;
        RECT  111.36 2.151 112.96 91.36 ;
        RECT  89.76 2.151 91.36 91.36 ;
        RECT  68.16 2.151 69.76 91.36 ;
        RECT  46.56 2.151 48.16 91.36 ;
        RECT  24.96 2.151 26.56 91.36 ;
        RECT  3.36 2.151 4.96 91.36 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  122.16 2.151 123.76 91.269 ;
        RECT  100.56 2.151 102.16 91.269 ;
        RECT  78.96 2.151 80.56 91.269 ;
        RECT  57.36 2.151 58.96 91.269 ;
        RECT  35.76 2.151 37.36 91.269 ;
        RECT  14.16 2.151 15.76 91.269 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER LVTP ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER RVTN ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER RVTP ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER SLVTN ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER SLVTP ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER M1 ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER M2 ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER M3 ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER M4 ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER M5 ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER M6 ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER M7 ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER M8 ;
     RECT  2.16 0 135.81 93.42 ;
    LAYER M9 ;
     RECT  2.16 0 135.81 93.42 ;
  END
END kindula_ddc
END LIBRARY
