VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dtc_engine
  FOREIGN dtc_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 226.26 BY 113.13 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.136 0 113.16 0.4 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 0 115.608 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.488 0 115.512 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 0 2.04 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.112 0 2.136 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 0 2.232 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.304 0 2.328 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 0 2.424 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 0 2.52 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.592 0 2.616 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.688 0 2.712 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.392 0 115.416 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.2 0 115.224 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.88 0 110.904 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.072 0 111.096 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.976 0 111 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.296 0 115.32 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.784 0 110.808 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.688 0 110.712 0.084 ;
    END
  END scan_out[7]
  PIN trig_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 52.992 226.26 53.016 ;
    END
  END trig_data[0]
  PIN trig_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.952 226.26 53.976 ;
    END
  END trig_data[10]
  PIN trig_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.048 226.26 54.072 ;
    END
  END trig_data[11]
  PIN trig_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.144 226.26 54.168 ;
    END
  END trig_data[12]
  PIN trig_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.24 226.26 54.264 ;
    END
  END trig_data[13]
  PIN trig_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.336 226.26 54.36 ;
    END
  END trig_data[14]
  PIN trig_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.432 226.26 54.456 ;
    END
  END trig_data[15]
  PIN trig_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.528 226.26 54.552 ;
    END
  END trig_data[16]
  PIN trig_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.624 226.26 54.648 ;
    END
  END trig_data[17]
  PIN trig_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.72 226.26 54.744 ;
    END
  END trig_data[18]
  PIN trig_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.816 226.26 54.84 ;
    END
  END trig_data[19]
  PIN trig_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.088 226.26 53.112 ;
    END
  END trig_data[1]
  PIN trig_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 54.912 226.26 54.936 ;
    END
  END trig_data[20]
  PIN trig_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.008 226.26 55.032 ;
    END
  END trig_data[21]
  PIN trig_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.104 226.26 55.128 ;
    END
  END trig_data[22]
  PIN trig_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.2 226.26 55.224 ;
    END
  END trig_data[23]
  PIN trig_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.296 226.26 55.32 ;
    END
  END trig_data[24]
  PIN trig_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.392 226.26 55.416 ;
    END
  END trig_data[25]
  PIN trig_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.488 226.26 55.512 ;
    END
  END trig_data[26]
  PIN trig_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.584 226.26 55.608 ;
    END
  END trig_data[27]
  PIN trig_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.68 226.26 55.704 ;
    END
  END trig_data[28]
  PIN trig_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.776 226.26 55.8 ;
    END
  END trig_data[29]
  PIN trig_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.184 226.26 53.208 ;
    END
  END trig_data[2]
  PIN trig_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.872 226.26 55.896 ;
    END
  END trig_data[30]
  PIN trig_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 55.968 226.26 55.992 ;
    END
  END trig_data[31]
  PIN trig_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.064 226.26 56.088 ;
    END
  END trig_data[32]
  PIN trig_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.16 226.26 56.184 ;
    END
  END trig_data[33]
  PIN trig_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.256 226.26 56.28 ;
    END
  END trig_data[34]
  PIN trig_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.352 226.26 56.376 ;
    END
  END trig_data[35]
  PIN trig_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.448 226.26 56.472 ;
    END
  END trig_data[36]
  PIN trig_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.544 226.26 56.568 ;
    END
  END trig_data[37]
  PIN trig_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.64 226.26 56.664 ;
    END
  END trig_data[38]
  PIN trig_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.736 226.26 56.76 ;
    END
  END trig_data[39]
  PIN trig_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.28 226.26 53.304 ;
    END
  END trig_data[3]
  PIN trig_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.832 226.26 56.856 ;
    END
  END trig_data[40]
  PIN trig_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 56.928 226.26 56.952 ;
    END
  END trig_data[41]
  PIN trig_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.024 226.26 57.048 ;
    END
  END trig_data[42]
  PIN trig_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.12 226.26 57.144 ;
    END
  END trig_data[43]
  PIN trig_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.216 226.26 57.24 ;
    END
  END trig_data[44]
  PIN trig_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.312 226.26 57.336 ;
    END
  END trig_data[45]
  PIN trig_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.408 226.26 57.432 ;
    END
  END trig_data[46]
  PIN trig_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.504 226.26 57.528 ;
    END
  END trig_data[47]
  PIN trig_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.6 226.26 57.624 ;
    END
  END trig_data[48]
  PIN trig_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.696 226.26 57.72 ;
    END
  END trig_data[49]
  PIN trig_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.376 226.26 53.4 ;
    END
  END trig_data[4]
  PIN trig_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.792 226.26 57.816 ;
    END
  END trig_data[50]
  PIN trig_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.888 226.26 57.912 ;
    END
  END trig_data[51]
  PIN trig_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 57.984 226.26 58.008 ;
    END
  END trig_data[52]
  PIN trig_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.08 226.26 58.104 ;
    END
  END trig_data[53]
  PIN trig_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.176 226.26 58.2 ;
    END
  END trig_data[54]
  PIN trig_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.272 226.26 58.296 ;
    END
  END trig_data[55]
  PIN trig_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.368 226.26 58.392 ;
    END
  END trig_data[56]
  PIN trig_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.464 226.26 58.488 ;
    END
  END trig_data[57]
  PIN trig_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.56 226.26 58.584 ;
    END
  END trig_data[58]
  PIN trig_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.656 226.26 58.68 ;
    END
  END trig_data[59]
  PIN trig_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.472 226.26 53.496 ;
    END
  END trig_data[5]
  PIN trig_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.752 226.26 58.776 ;
    END
  END trig_data[60]
  PIN trig_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.848 226.26 58.872 ;
    END
  END trig_data[61]
  PIN trig_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 58.944 226.26 58.968 ;
    END
  END trig_data[62]
  PIN trig_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 59.04 226.26 59.064 ;
    END
  END trig_data[63]
  PIN trig_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.568 226.26 53.592 ;
    END
  END trig_data[6]
  PIN trig_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.664 226.26 53.688 ;
    END
  END trig_data[7]
  PIN trig_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.76 226.26 53.784 ;
    END
  END trig_data[8]
  PIN trig_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 53.856 226.26 53.88 ;
    END
  END trig_data[9]
  PIN trig_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.176 52.896 226.26 52.92 ;
    END
  END trig_valid
  PIN trk_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.144 0.084 54.168 ;
    END
  END trk_data[0]
  PIN trk_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.084 55.128 ;
    END
  END trk_data[10]
  PIN trk_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.2 0.084 55.224 ;
    END
  END trk_data[11]
  PIN trk_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.296 0.084 55.32 ;
    END
  END trk_data[12]
  PIN trk_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.084 55.416 ;
    END
  END trk_data[13]
  PIN trk_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.488 0.084 55.512 ;
    END
  END trk_data[14]
  PIN trk_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END trk_data[15]
  PIN trk_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.084 55.704 ;
    END
  END trk_data[16]
  PIN trk_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.084 55.8 ;
    END
  END trk_data[17]
  PIN trk_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END trk_data[18]
  PIN trk_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.968 0.084 55.992 ;
    END
  END trk_data[19]
  PIN trk_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.084 54.264 ;
    END
  END trk_data[1]
  PIN trk_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.064 0.084 56.088 ;
    END
  END trk_data[20]
  PIN trk_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.084 56.184 ;
    END
  END trk_data[21]
  PIN trk_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.256 0.084 56.28 ;
    END
  END trk_data[22]
  PIN trk_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.352 0.084 56.376 ;
    END
  END trk_data[23]
  PIN trk_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.448 0.084 56.472 ;
    END
  END trk_data[24]
  PIN trk_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.544 0.084 56.568 ;
    END
  END trk_data[25]
  PIN trk_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.64 0.084 56.664 ;
    END
  END trk_data[26]
  PIN trk_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.084 56.76 ;
    END
  END trk_data[27]
  PIN trk_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.832 0.084 56.856 ;
    END
  END trk_data[28]
  PIN trk_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.084 56.952 ;
    END
  END trk_data[29]
  PIN trk_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.336 0.084 54.36 ;
    END
  END trk_data[2]
  PIN trk_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.024 0.084 57.048 ;
    END
  END trk_data[30]
  PIN trk_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.12 0.084 57.144 ;
    END
  END trk_data[31]
  PIN trk_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.216 0.084 57.24 ;
    END
  END trk_data[32]
  PIN trk_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END trk_data[33]
  PIN trk_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.408 0.084 57.432 ;
    END
  END trk_data[34]
  PIN trk_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.504 0.084 57.528 ;
    END
  END trk_data[35]
  PIN trk_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.6 0.084 57.624 ;
    END
  END trk_data[36]
  PIN trk_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.696 0.084 57.72 ;
    END
  END trk_data[37]
  PIN trk_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.792 0.084 57.816 ;
    END
  END trk_data[38]
  PIN trk_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END trk_data[39]
  PIN trk_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.432 0.084 54.456 ;
    END
  END trk_data[3]
  PIN trk_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.984 0.084 58.008 ;
    END
  END trk_data[40]
  PIN trk_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.08 0.084 58.104 ;
    END
  END trk_data[41]
  PIN trk_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.176 0.084 58.2 ;
    END
  END trk_data[42]
  PIN trk_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.272 0.084 58.296 ;
    END
  END trk_data[43]
  PIN trk_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.368 0.084 58.392 ;
    END
  END trk_data[44]
  PIN trk_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.464 0.084 58.488 ;
    END
  END trk_data[45]
  PIN trk_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.56 0.084 58.584 ;
    END
  END trk_data[46]
  PIN trk_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.656 0.084 58.68 ;
    END
  END trk_data[47]
  PIN trk_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.752 0.084 58.776 ;
    END
  END trk_data[48]
  PIN trk_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.848 0.084 58.872 ;
    END
  END trk_data[49]
  PIN trk_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.528 0.084 54.552 ;
    END
  END trk_data[4]
  PIN trk_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.944 0.084 58.968 ;
    END
  END trk_data[50]
  PIN trk_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.04 0.084 59.064 ;
    END
  END trk_data[51]
  PIN trk_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.136 0.084 59.16 ;
    END
  END trk_data[52]
  PIN trk_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.232 0.084 59.256 ;
    END
  END trk_data[53]
  PIN trk_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.328 0.084 59.352 ;
    END
  END trk_data[54]
  PIN trk_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.424 0.084 59.448 ;
    END
  END trk_data[55]
  PIN trk_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.52 0.084 59.544 ;
    END
  END trk_data[56]
  PIN trk_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.616 0.084 59.64 ;
    END
  END trk_data[57]
  PIN trk_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.712 0.084 59.736 ;
    END
  END trk_data[58]
  PIN trk_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.808 0.084 59.832 ;
    END
  END trk_data[59]
  PIN trk_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.624 0.084 54.648 ;
    END
  END trk_data[5]
  PIN trk_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.904 0.084 59.928 ;
    END
  END trk_data[60]
  PIN trk_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60 0.084 60.024 ;
    END
  END trk_data[61]
  PIN trk_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.096 0.084 60.12 ;
    END
  END trk_data[62]
  PIN trk_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.192 0.084 60.216 ;
    END
  END trk_data[63]
  PIN trk_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.288 0.084 60.312 ;
    END
  END trk_data[64]
  PIN trk_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.384 0.084 60.408 ;
    END
  END trk_data[65]
  PIN trk_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END trk_data[66]
  PIN trk_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.576 0.084 60.6 ;
    END
  END trk_data[67]
  PIN trk_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.672 0.084 60.696 ;
    END
  END trk_data[68]
  PIN trk_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.768 0.084 60.792 ;
    END
  END trk_data[69]
  PIN trk_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.084 54.744 ;
    END
  END trk_data[6]
  PIN trk_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.864 0.084 60.888 ;
    END
  END trk_data[70]
  PIN trk_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.96 0.084 60.984 ;
    END
  END trk_data[71]
  PIN trk_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.056 0.084 61.08 ;
    END
  END trk_data[72]
  PIN trk_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.152 0.084 61.176 ;
    END
  END trk_data[73]
  PIN trk_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.248 0.084 61.272 ;
    END
  END trk_data[74]
  PIN trk_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.344 0.084 61.368 ;
    END
  END trk_data[75]
  PIN trk_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.44 0.084 61.464 ;
    END
  END trk_data[76]
  PIN trk_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.536 0.084 61.56 ;
    END
  END trk_data[77]
  PIN trk_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.632 0.084 61.656 ;
    END
  END trk_data[78]
  PIN trk_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.728 0.084 61.752 ;
    END
  END trk_data[79]
  PIN trk_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.816 0.084 54.84 ;
    END
  END trk_data[7]
  PIN trk_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.824 0.084 61.848 ;
    END
  END trk_data[80]
  PIN trk_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.92 0.084 61.944 ;
    END
  END trk_data[81]
  PIN trk_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.016 0.084 62.04 ;
    END
  END trk_data[82]
  PIN trk_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.084 62.136 ;
    END
  END trk_data[83]
  PIN trk_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.208 0.084 62.232 ;
    END
  END trk_data[84]
  PIN trk_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.084 62.328 ;
    END
  END trk_data[85]
  PIN trk_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.4 0.084 62.424 ;
    END
  END trk_data[86]
  PIN trk_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.496 0.084 62.52 ;
    END
  END trk_data[87]
  PIN trk_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.592 0.084 62.616 ;
    END
  END trk_data[88]
  PIN trk_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.688 0.084 62.712 ;
    END
  END trk_data[89]
  PIN trk_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.912 0.084 54.936 ;
    END
  END trk_data[8]
  PIN trk_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.784 0.084 62.808 ;
    END
  END trk_data[90]
  PIN trk_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.88 0.084 62.904 ;
    END
  END trk_data[91]
  PIN trk_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.976 0.084 63 ;
    END
  END trk_data[92]
  PIN trk_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.084 63.096 ;
    END
  END trk_data[93]
  PIN trk_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.168 0.084 63.192 ;
    END
  END trk_data[94]
  PIN trk_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.264 0.084 63.288 ;
    END
  END trk_data[95]
  PIN trk_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.008 0.084 55.032 ;
    END
  END trk_data[9]
  PIN trk_eoe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.084 54.072 ;
    END
  END trk_eoe
  PIN trk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.952 0.084 53.976 ;
    END
  END trk_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  219.36 113.09 220.96 113.13 ;
        RECT  219.36 0 220.96 0.04 ;
        RECT  219.36 0 220.96 113.13 ;
        RECT  197.76 113.09 199.36 113.13 ;
        RECT  197.76 0 199.36 0.04 ;
        RECT  197.76 0 199.36 113.13 ;
        RECT  176.16 113.09 177.76 113.13 ;
        RECT  176.16 0 177.76 0.04 ;
        RECT  176.16 0 177.76 113.13 ;
        RECT  154.56 113.09 156.16 113.13 ;
        RECT  154.56 0 156.16 0.04 ;
        RECT  154.56 0 156.16 113.13 ;
        RECT  132.96 113.09 134.56 113.13 ;
        RECT  132.96 0 134.56 0.04 ;
        RECT  132.96 0 134.56 113.13 ;
        RECT  111.36 113.09 112.96 113.13 ;
        RECT  111.36 0 112.96 0.04 ;
        RECT  111.36 0 112.96 113.13 ;
        RECT  89.76 113.09 91.36 113.13 ;
        RECT  89.76 0 91.36 0.04 ;
        RECT  89.76 0 91.36 113.13 ;
        RECT  68.16 113.09 69.76 113.13 ;
        RECT  68.16 0 69.76 0.04 ;
        RECT  68.16 0 69.76 113.13 ;
        RECT  46.56 113.09 48.16 113.13 ;
        RECT  46.56 0 48.16 0.04 ;
        RECT  46.56 0 48.16 113.13 ;
        RECT  24.96 113.09 26.56 113.13 ;
        RECT  24.96 0 26.56 0.04 ;
        RECT  24.96 0 26.56 113.13 ;
        RECT  3.36 113.09 4.96 113.13 ;
        RECT  3.36 0 4.96 0.04 ;
        RECT  3.36 0 4.96 113.13 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  221.76 113.09 223.36 113.13 ;
        RECT  221.76 0 223.36 0.04 ;
        RECT  221.76 0 223.36 113.13 ;
        RECT  200.16 113.09 201.76 113.13 ;
        RECT  200.16 0 201.76 0.04 ;
        RECT  200.16 0 201.76 113.13 ;
        RECT  178.56 113.09 180.16 113.13 ;
        RECT  178.56 0 180.16 0.04 ;
        RECT  178.56 0 180.16 113.13 ;
        RECT  156.96 113.09 158.56 113.13 ;
        RECT  156.96 0 158.56 0.04 ;
        RECT  156.96 0 158.56 113.13 ;
        RECT  135.36 113.09 136.96 113.13 ;
        RECT  135.36 0 136.96 0.04 ;
        RECT  135.36 0 136.96 113.13 ;
        RECT  113.76 113.09 115.36 113.13 ;
        RECT  113.76 0 115.36 0.04 ;
        RECT  113.76 0 115.36 113.13 ;
        RECT  92.16 113.09 93.76 113.13 ;
        RECT  92.16 0 93.76 0.04 ;
        RECT  92.16 0 93.76 113.13 ;
        RECT  70.56 113.09 72.16 113.13 ;
        RECT  70.56 0 72.16 0.04 ;
        RECT  70.56 0 72.16 113.13 ;
        RECT  48.96 113.09 50.56 113.13 ;
        RECT  48.96 0 50.56 0.04 ;
        RECT  48.96 0 50.56 113.13 ;
        RECT  27.36 113.09 28.96 113.13 ;
        RECT  27.36 0 28.96 0.04 ;
        RECT  27.36 0 28.96 113.13 ;
        RECT  5.76 113.09 7.36 113.13 ;
        RECT  5.76 0 7.36 0.04 ;
        RECT  5.76 0 7.36 113.13 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 226.26 113.13 ;
    LAYER LVTP ;
     RECT  0 0 226.26 113.13 ;
    LAYER RVTN ;
     RECT  0 0 226.26 113.13 ;
    LAYER RVTP ;
     RECT  0 0 226.26 113.13 ;
    LAYER SLVTN ;
     RECT  0 0 226.26 113.13 ;
    LAYER SLVTP ;
     RECT  0 0 226.26 113.13 ;
    LAYER M1 ;
     RECT  0 0 226.26 113.13 ;
    LAYER M2 ;
     RECT  0 0 226.26 113.13 ;
    LAYER M3 ;
     RECT  0 0 226.26 113.13 ;
    LAYER M4 ;
     RECT  0 0 226.26 113.13 ;
    LAYER M5 ;
     RECT  0 0 226.26 113.13 ;
    LAYER M6 ;
     RECT  0 0 226.26 113.13 ;
    LAYER M7 ;
     RECT  0 0 226.26 113.13 ;
    LAYER M8 ;
     RECT  0 0 226.26 113.13 ;
    LAYER M9 ;
     RECT  0 0 226.26 113.13 ;
  END
END dtc_engine
END LIBRARY
