# lu_tile abstract, written by flow/lu_tile/abstract.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lu_tile
  FOREIGN lu_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 55.674 BY 55.62 ;
  PIN a_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.872 0.192 43.896 ;
    END
  END a_in_data[0]
  PIN a_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.184 0.192 41.208 ;
    END
  END a_in_data[10]
  PIN a_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.896 0.192 40.92 ;
    END
  END a_in_data[11]
  PIN a_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.608 0.192 40.632 ;
    END
  END a_in_data[12]
  PIN a_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.368 0.192 40.392 ;
    END
  END a_in_data[13]
  PIN a_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.08 0.192 40.104 ;
    END
  END a_in_data[14]
  PIN a_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.792 0.192 39.816 ;
    END
  END a_in_data[15]
  PIN a_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.136 0.192 17.16 ;
    END
  END a_in_data[16]
  PIN a_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.848 0.192 16.872 ;
    END
  END a_in_data[17]
  PIN a_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.608 0.192 16.632 ;
    END
  END a_in_data[18]
  PIN a_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.32 0.192 16.344 ;
    END
  END a_in_data[19]
  PIN a_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.584 0.192 43.608 ;
    END
  END a_in_data[1]
  PIN a_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.032 0.192 16.056 ;
    END
  END a_in_data[20]
  PIN a_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.792 0.192 15.816 ;
    END
  END a_in_data[21]
  PIN a_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.504 0.192 15.528 ;
    END
  END a_in_data[22]
  PIN a_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.264 0.192 15.288 ;
    END
  END a_in_data[23]
  PIN a_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.976 0.192 15 ;
    END
  END a_in_data[24]
  PIN a_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.688 0.192 14.712 ;
    END
  END a_in_data[25]
  PIN a_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.448 0.192 14.472 ;
    END
  END a_in_data[26]
  PIN a_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.16 0.192 14.184 ;
    END
  END a_in_data[27]
  PIN a_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.872 0.192 13.896 ;
    END
  END a_in_data[28]
  PIN a_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.632 0.192 13.656 ;
    END
  END a_in_data[29]
  PIN a_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.344 0.192 43.368 ;
    END
  END a_in_data[2]
  PIN a_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.344 0.192 13.368 ;
    END
  END a_in_data[30]
  PIN a_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.104 0.192 13.128 ;
    END
  END a_in_data[31]
  PIN a_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.056 0.192 43.08 ;
    END
  END a_in_data[3]
  PIN a_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.768 0.192 42.792 ;
    END
  END a_in_data[4]
  PIN a_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.528 0.192 42.552 ;
    END
  END a_in_data[5]
  PIN a_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.24 0.192 42.264 ;
    END
  END a_in_data[6]
  PIN a_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.952 0.192 41.976 ;
    END
  END a_in_data[7]
  PIN a_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.712 0.192 41.736 ;
    END
  END a_in_data[8]
  PIN a_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.424 0.192 41.448 ;
    END
  END a_in_data[9]
  PIN a_in_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.552 0.192 39.576 ;
    END
  END a_in_tag[0]
  PIN a_in_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.264 0.192 39.288 ;
    END
  END a_in_tag[1]
  PIN a_in_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.024 0.192 39.048 ;
    END
  END a_in_tag[2]
  PIN a_in_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.816 0.192 12.84 ;
    END
  END a_in_tag[3]
  PIN a_in_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.528 0.192 12.552 ;
    END
  END a_in_tag[4]
  PIN a_in_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.288 0.192 12.312 ;
    END
  END a_in_tag[5]
  PIN a_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 43.872 55.674 43.896 ;
    END
  END a_out_data[0]
  PIN a_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 41.184 55.674 41.208 ;
    END
  END a_out_data[10]
  PIN a_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 40.896 55.674 40.92 ;
    END
  END a_out_data[11]
  PIN a_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 40.608 55.674 40.632 ;
    END
  END a_out_data[12]
  PIN a_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 40.368 55.674 40.392 ;
    END
  END a_out_data[13]
  PIN a_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 40.08 55.674 40.104 ;
    END
  END a_out_data[14]
  PIN a_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 39.792 55.674 39.816 ;
    END
  END a_out_data[15]
  PIN a_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 17.136 55.674 17.16 ;
    END
  END a_out_data[16]
  PIN a_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 16.848 55.674 16.872 ;
    END
  END a_out_data[17]
  PIN a_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 16.608 55.674 16.632 ;
    END
  END a_out_data[18]
  PIN a_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 16.32 55.674 16.344 ;
    END
  END a_out_data[19]
  PIN a_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 43.584 55.674 43.608 ;
    END
  END a_out_data[1]
  PIN a_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 16.032 55.674 16.056 ;
    END
  END a_out_data[20]
  PIN a_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 15.792 55.674 15.816 ;
    END
  END a_out_data[21]
  PIN a_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 15.504 55.674 15.528 ;
    END
  END a_out_data[22]
  PIN a_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 15.264 55.674 15.288 ;
    END
  END a_out_data[23]
  PIN a_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 14.976 55.674 15 ;
    END
  END a_out_data[24]
  PIN a_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 14.688 55.674 14.712 ;
    END
  END a_out_data[25]
  PIN a_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 14.448 55.674 14.472 ;
    END
  END a_out_data[26]
  PIN a_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 14.16 55.674 14.184 ;
    END
  END a_out_data[27]
  PIN a_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 13.872 55.674 13.896 ;
    END
  END a_out_data[28]
  PIN a_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 13.632 55.674 13.656 ;
    END
  END a_out_data[29]
  PIN a_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 43.344 55.674 43.368 ;
    END
  END a_out_data[2]
  PIN a_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 13.344 55.674 13.368 ;
    END
  END a_out_data[30]
  PIN a_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 13.104 55.674 13.128 ;
    END
  END a_out_data[31]
  PIN a_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 43.056 55.674 43.08 ;
    END
  END a_out_data[3]
  PIN a_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 42.768 55.674 42.792 ;
    END
  END a_out_data[4]
  PIN a_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 42.528 55.674 42.552 ;
    END
  END a_out_data[5]
  PIN a_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 42.24 55.674 42.264 ;
    END
  END a_out_data[6]
  PIN a_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 41.952 55.674 41.976 ;
    END
  END a_out_data[7]
  PIN a_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 41.712 55.674 41.736 ;
    END
  END a_out_data[8]
  PIN a_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 41.424 55.674 41.448 ;
    END
  END a_out_data[9]
  PIN a_out_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 39.552 55.674 39.576 ;
    END
  END a_out_tag[0]
  PIN a_out_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 39.264 55.674 39.288 ;
    END
  END a_out_tag[1]
  PIN a_out_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 39.024 55.674 39.048 ;
    END
  END a_out_tag[2]
  PIN a_out_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 12.816 55.674 12.84 ;
    END
  END a_out_tag[3]
  PIN a_out_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 12.528 55.674 12.552 ;
    END
  END a_out_tag[4]
  PIN a_out_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  55.482 12.288 55.674 12.312 ;
    END
  END a_out_tag[5]
  PIN b_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.368 55.428 4.392 55.62 ;
    END
  END b_in_data[0]
  PIN b_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.776 55.428 7.8 55.62 ;
    END
  END b_in_data[10]
  PIN b_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.112 55.428 8.136 55.62 ;
    END
  END b_in_data[11]
  PIN b_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.448 55.428 8.472 55.62 ;
    END
  END b_in_data[12]
  PIN b_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.784 55.428 8.808 55.62 ;
    END
  END b_in_data[13]
  PIN b_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.12 55.428 9.144 55.62 ;
    END
  END b_in_data[14]
  PIN b_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.456 55.428 9.48 55.62 ;
    END
  END b_in_data[15]
  PIN b_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.128 55.428 34.152 55.62 ;
    END
  END b_in_data[16]
  PIN b_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.416 55.428 34.44 55.62 ;
    END
  END b_in_data[17]
  PIN b_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.752 55.428 34.776 55.62 ;
    END
  END b_in_data[18]
  PIN b_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.088 55.428 35.112 55.62 ;
    END
  END b_in_data[19]
  PIN b_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.704 55.428 4.728 55.62 ;
    END
  END b_in_data[1]
  PIN b_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.424 55.428 35.448 55.62 ;
    END
  END b_in_data[20]
  PIN b_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.76 55.428 35.784 55.62 ;
    END
  END b_in_data[21]
  PIN b_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.096 55.428 36.12 55.62 ;
    END
  END b_in_data[22]
  PIN b_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.432 55.428 36.456 55.62 ;
    END
  END b_in_data[23]
  PIN b_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.768 55.428 36.792 55.62 ;
    END
  END b_in_data[24]
  PIN b_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.104 55.428 37.128 55.62 ;
    END
  END b_in_data[25]
  PIN b_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.44 55.428 37.464 55.62 ;
    END
  END b_in_data[26]
  PIN b_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.776 55.428 37.8 55.62 ;
    END
  END b_in_data[27]
  PIN b_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.112 55.428 38.136 55.62 ;
    END
  END b_in_data[28]
  PIN b_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.448 55.428 38.472 55.62 ;
    END
  END b_in_data[29]
  PIN b_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.04 55.428 5.064 55.62 ;
    END
  END b_in_data[2]
  PIN b_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.784 55.428 38.808 55.62 ;
    END
  END b_in_data[30]
  PIN b_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 55.428 39.048 55.62 ;
    END
  END b_in_data[31]
  PIN b_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.376 55.428 5.4 55.62 ;
    END
  END b_in_data[3]
  PIN b_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.712 55.428 5.736 55.62 ;
    END
  END b_in_data[4]
  PIN b_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 55.428 6.072 55.62 ;
    END
  END b_in_data[5]
  PIN b_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.384 55.428 6.408 55.62 ;
    END
  END b_in_data[6]
  PIN b_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.624 55.428 6.648 55.62 ;
    END
  END b_in_data[7]
  PIN b_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.152 55.428 7.176 55.62 ;
    END
  END b_in_data[8]
  PIN b_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.44 55.428 7.464 55.62 ;
    END
  END b_in_data[9]
  PIN b_in_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.792 55.428 9.816 55.62 ;
    END
  END b_in_tag[0]
  PIN b_in_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.128 55.428 10.152 55.62 ;
    END
  END b_in_tag[1]
  PIN b_in_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.464 55.428 10.488 55.62 ;
    END
  END b_in_tag[2]
  PIN b_in_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.552 55.428 39.576 55.62 ;
    END
  END b_in_tag[3]
  PIN b_in_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.792 55.428 39.816 55.62 ;
    END
  END b_in_tag[4]
  PIN b_in_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 55.428 40.152 55.62 ;
    END
  END b_in_tag[5]
  PIN b_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.368 0 4.392 0.192 ;
    END
  END b_out_data[0]
  PIN b_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.776 0 7.8 0.192 ;
    END
  END b_out_data[10]
  PIN b_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.112 0 8.136 0.192 ;
    END
  END b_out_data[11]
  PIN b_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.448 0 8.472 0.192 ;
    END
  END b_out_data[12]
  PIN b_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.784 0 8.808 0.192 ;
    END
  END b_out_data[13]
  PIN b_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.12 0 9.144 0.192 ;
    END
  END b_out_data[14]
  PIN b_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.456 0 9.48 0.192 ;
    END
  END b_out_data[15]
  PIN b_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.128 0 34.152 0.192 ;
    END
  END b_out_data[16]
  PIN b_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.416 0 34.44 0.192 ;
    END
  END b_out_data[17]
  PIN b_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.752 0 34.776 0.192 ;
    END
  END b_out_data[18]
  PIN b_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.088 0 35.112 0.192 ;
    END
  END b_out_data[19]
  PIN b_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.704 0 4.728 0.192 ;
    END
  END b_out_data[1]
  PIN b_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.424 0 35.448 0.192 ;
    END
  END b_out_data[20]
  PIN b_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.76 0 35.784 0.192 ;
    END
  END b_out_data[21]
  PIN b_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.096 0 36.12 0.192 ;
    END
  END b_out_data[22]
  PIN b_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.432 0 36.456 0.192 ;
    END
  END b_out_data[23]
  PIN b_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.768 0 36.792 0.192 ;
    END
  END b_out_data[24]
  PIN b_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.104 0 37.128 0.192 ;
    END
  END b_out_data[25]
  PIN b_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.44 0 37.464 0.192 ;
    END
  END b_out_data[26]
  PIN b_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.776 0 37.8 0.192 ;
    END
  END b_out_data[27]
  PIN b_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.112 0 38.136 0.192 ;
    END
  END b_out_data[28]
  PIN b_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.448 0 38.472 0.192 ;
    END
  END b_out_data[29]
  PIN b_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.04 0 5.064 0.192 ;
    END
  END b_out_data[2]
  PIN b_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.784 0 38.808 0.192 ;
    END
  END b_out_data[30]
  PIN b_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 0 39.048 0.192 ;
    END
  END b_out_data[31]
  PIN b_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.376 0 5.4 0.192 ;
    END
  END b_out_data[3]
  PIN b_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.712 0 5.736 0.192 ;
    END
  END b_out_data[4]
  PIN b_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 0 6.072 0.192 ;
    END
  END b_out_data[5]
  PIN b_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.384 0 6.408 0.192 ;
    END
  END b_out_data[6]
  PIN b_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.624 0 6.648 0.192 ;
    END
  END b_out_data[7]
  PIN b_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.152 0 7.176 0.192 ;
    END
  END b_out_data[8]
  PIN b_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.44 0 7.464 0.192 ;
    END
  END b_out_data[9]
  PIN b_out_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.792 0 9.816 0.192 ;
    END
  END b_out_tag[0]
  PIN b_out_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.128 0 10.152 0.192 ;
    END
  END b_out_tag[1]
  PIN b_out_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.464 0 10.488 0.192 ;
    END
  END b_out_tag[2]
  PIN b_out_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.552 0 39.576 0.192 ;
    END
  END b_out_tag[3]
  PIN b_out_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.792 0 39.816 0.192 ;
    END
  END b_out_tag[4]
  PIN b_out_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 0 40.152 0.192 ;
    END
  END b_out_tag[5]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 55.428 27.672 55.62 ;
    END
  END clk
  PIN col_ctrl[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.496 55.428 26.52 55.62 ;
    END
  END col_ctrl[0]
  PIN col_ctrl[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.88 55.428 26.904 55.62 ;
    END
  END col_ctrl[1]
  PIN col_ctrl[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.032 55.428 28.056 55.62 ;
    END
  END col_ctrl[2]
  PIN col_ctrl[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.224 55.428 28.248 55.62 ;
    END
  END col_ctrl[3]
  PIN d_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.136 55.428 11.16 55.62 ;
    END
  END d_in_data[0]
  PIN d_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.496 55.428 14.52 55.62 ;
    END
  END d_in_data[10]
  PIN d_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.832 55.428 14.856 55.62 ;
    END
  END d_in_data[11]
  PIN d_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.168 55.428 15.192 55.62 ;
    END
  END d_in_data[12]
  PIN d_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.504 55.428 15.528 55.62 ;
    END
  END d_in_data[13]
  PIN d_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.84 55.428 15.864 55.62 ;
    END
  END d_in_data[14]
  PIN d_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.176 55.428 16.2 55.62 ;
    END
  END d_in_data[15]
  PIN d_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.512 55.428 16.536 55.62 ;
    END
  END d_in_data[16]
  PIN d_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.848 55.428 16.872 55.62 ;
    END
  END d_in_data[17]
  PIN d_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 55.428 17.208 55.62 ;
    END
  END d_in_data[18]
  PIN d_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.424 55.428 17.448 55.62 ;
    END
  END d_in_data[19]
  PIN d_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.472 55.428 11.496 55.62 ;
    END
  END d_in_data[1]
  PIN d_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 55.428 17.976 55.62 ;
    END
  END d_in_data[20]
  PIN d_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.24 55.428 18.264 55.62 ;
    END
  END d_in_data[21]
  PIN d_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.576 55.428 18.6 55.62 ;
    END
  END d_in_data[22]
  PIN d_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.912 55.428 18.936 55.62 ;
    END
  END d_in_data[23]
  PIN d_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.248 55.428 19.272 55.62 ;
    END
  END d_in_data[24]
  PIN d_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.584 55.428 19.608 55.62 ;
    END
  END d_in_data[25]
  PIN d_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 55.428 19.944 55.62 ;
    END
  END d_in_data[26]
  PIN d_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.256 55.428 20.28 55.62 ;
    END
  END d_in_data[27]
  PIN d_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.592 55.428 20.616 55.62 ;
    END
  END d_in_data[28]
  PIN d_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.928 55.428 20.952 55.62 ;
    END
  END d_in_data[29]
  PIN d_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.808 55.428 11.832 55.62 ;
    END
  END d_in_data[2]
  PIN d_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.264 55.428 21.288 55.62 ;
    END
  END d_in_data[30]
  PIN d_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.6 55.428 21.624 55.62 ;
    END
  END d_in_data[31]
  PIN d_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.8 55.428 40.824 55.62 ;
    END
  END d_in_data[32]
  PIN d_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.136 55.428 41.16 55.62 ;
    END
  END d_in_data[33]
  PIN d_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.472 55.428 41.496 55.62 ;
    END
  END d_in_data[34]
  PIN d_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.808 55.428 41.832 55.62 ;
    END
  END d_in_data[35]
  PIN d_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.144 55.428 42.168 55.62 ;
    END
  END d_in_data[36]
  PIN d_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.48 55.428 42.504 55.62 ;
    END
  END d_in_data[37]
  PIN d_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.816 55.428 42.84 55.62 ;
    END
  END d_in_data[38]
  PIN d_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.152 55.428 43.176 55.62 ;
    END
  END d_in_data[39]
  PIN d_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 55.428 12.024 55.62 ;
    END
  END d_in_data[3]
  PIN d_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.488 55.428 43.512 55.62 ;
    END
  END d_in_data[40]
  PIN d_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.824 55.428 43.848 55.62 ;
    END
  END d_in_data[41]
  PIN d_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.16 55.428 44.184 55.62 ;
    END
  END d_in_data[42]
  PIN d_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.4 55.428 44.424 55.62 ;
    END
  END d_in_data[43]
  PIN d_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.928 55.428 44.952 55.62 ;
    END
  END d_in_data[44]
  PIN d_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.216 55.428 45.24 55.62 ;
    END
  END d_in_data[45]
  PIN d_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.552 55.428 45.576 55.62 ;
    END
  END d_in_data[46]
  PIN d_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 55.428 45.912 55.62 ;
    END
  END d_in_data[47]
  PIN d_in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.224 55.428 46.248 55.62 ;
    END
  END d_in_data[48]
  PIN d_in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.56 55.428 46.584 55.62 ;
    END
  END d_in_data[49]
  PIN d_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.528 55.428 12.552 55.62 ;
    END
  END d_in_data[4]
  PIN d_in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.896 55.428 46.92 55.62 ;
    END
  END d_in_data[50]
  PIN d_in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.232 55.428 47.256 55.62 ;
    END
  END d_in_data[51]
  PIN d_in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.568 55.428 47.592 55.62 ;
    END
  END d_in_data[52]
  PIN d_in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 55.428 47.928 55.62 ;
    END
  END d_in_data[53]
  PIN d_in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.24 55.428 48.264 55.62 ;
    END
  END d_in_data[54]
  PIN d_in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 55.428 48.6 55.62 ;
    END
  END d_in_data[55]
  PIN d_in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.912 55.428 48.936 55.62 ;
    END
  END d_in_data[56]
  PIN d_in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.248 55.428 49.272 55.62 ;
    END
  END d_in_data[57]
  PIN d_in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.584 55.428 49.608 55.62 ;
    END
  END d_in_data[58]
  PIN d_in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.824 55.428 49.848 55.62 ;
    END
  END d_in_data[59]
  PIN d_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.816 55.428 12.84 55.62 ;
    END
  END d_in_data[5]
  PIN d_in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.304 55.428 50.328 55.62 ;
    END
  END d_in_data[60]
  PIN d_in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.592 55.428 50.616 55.62 ;
    END
  END d_in_data[61]
  PIN d_in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.928 55.428 50.952 55.62 ;
    END
  END d_in_data[62]
  PIN d_in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 55.428 51.288 55.62 ;
    END
  END d_in_data[63]
  PIN d_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.152 55.428 13.176 55.62 ;
    END
  END d_in_data[6]
  PIN d_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.488 55.428 13.512 55.62 ;
    END
  END d_in_data[7]
  PIN d_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.824 55.428 13.848 55.62 ;
    END
  END d_in_data[8]
  PIN d_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.16 55.428 14.184 55.62 ;
    END
  END d_in_data[9]
  PIN d_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.136 0 11.16 0.192 ;
    END
  END d_out_data[0]
  PIN d_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.496 0 14.52 0.192 ;
    END
  END d_out_data[10]
  PIN d_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.832 0 14.856 0.192 ;
    END
  END d_out_data[11]
  PIN d_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.168 0 15.192 0.192 ;
    END
  END d_out_data[12]
  PIN d_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.504 0 15.528 0.192 ;
    END
  END d_out_data[13]
  PIN d_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.84 0 15.864 0.192 ;
    END
  END d_out_data[14]
  PIN d_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.176 0 16.2 0.192 ;
    END
  END d_out_data[15]
  PIN d_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.512 0 16.536 0.192 ;
    END
  END d_out_data[16]
  PIN d_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.848 0 16.872 0.192 ;
    END
  END d_out_data[17]
  PIN d_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 0 17.208 0.192 ;
    END
  END d_out_data[18]
  PIN d_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.424 0 17.448 0.192 ;
    END
  END d_out_data[19]
  PIN d_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.472 0 11.496 0.192 ;
    END
  END d_out_data[1]
  PIN d_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 0 17.976 0.192 ;
    END
  END d_out_data[20]
  PIN d_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.24 0 18.264 0.192 ;
    END
  END d_out_data[21]
  PIN d_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.576 0 18.6 0.192 ;
    END
  END d_out_data[22]
  PIN d_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.912 0 18.936 0.192 ;
    END
  END d_out_data[23]
  PIN d_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.248 0 19.272 0.192 ;
    END
  END d_out_data[24]
  PIN d_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.584 0 19.608 0.192 ;
    END
  END d_out_data[25]
  PIN d_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 0 19.944 0.192 ;
    END
  END d_out_data[26]
  PIN d_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.256 0 20.28 0.192 ;
    END
  END d_out_data[27]
  PIN d_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.592 0 20.616 0.192 ;
    END
  END d_out_data[28]
  PIN d_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.928 0 20.952 0.192 ;
    END
  END d_out_data[29]
  PIN d_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.808 0 11.832 0.192 ;
    END
  END d_out_data[2]
  PIN d_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.264 0 21.288 0.192 ;
    END
  END d_out_data[30]
  PIN d_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.6 0 21.624 0.192 ;
    END
  END d_out_data[31]
  PIN d_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.8 0 40.824 0.192 ;
    END
  END d_out_data[32]
  PIN d_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.136 0 41.16 0.192 ;
    END
  END d_out_data[33]
  PIN d_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.472 0 41.496 0.192 ;
    END
  END d_out_data[34]
  PIN d_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.808 0 41.832 0.192 ;
    END
  END d_out_data[35]
  PIN d_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.144 0 42.168 0.192 ;
    END
  END d_out_data[36]
  PIN d_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.48 0 42.504 0.192 ;
    END
  END d_out_data[37]
  PIN d_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.816 0 42.84 0.192 ;
    END
  END d_out_data[38]
  PIN d_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.152 0 43.176 0.192 ;
    END
  END d_out_data[39]
  PIN d_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 0 12.024 0.192 ;
    END
  END d_out_data[3]
  PIN d_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.488 0 43.512 0.192 ;
    END
  END d_out_data[40]
  PIN d_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.824 0 43.848 0.192 ;
    END
  END d_out_data[41]
  PIN d_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.16 0 44.184 0.192 ;
    END
  END d_out_data[42]
  PIN d_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.4 0 44.424 0.192 ;
    END
  END d_out_data[43]
  PIN d_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.928 0 44.952 0.192 ;
    END
  END d_out_data[44]
  PIN d_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.216 0 45.24 0.192 ;
    END
  END d_out_data[45]
  PIN d_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.552 0 45.576 0.192 ;
    END
  END d_out_data[46]
  PIN d_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 0 45.912 0.192 ;
    END
  END d_out_data[47]
  PIN d_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.224 0 46.248 0.192 ;
    END
  END d_out_data[48]
  PIN d_out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.56 0 46.584 0.192 ;
    END
  END d_out_data[49]
  PIN d_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.528 0 12.552 0.192 ;
    END
  END d_out_data[4]
  PIN d_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.896 0 46.92 0.192 ;
    END
  END d_out_data[50]
  PIN d_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.232 0 47.256 0.192 ;
    END
  END d_out_data[51]
  PIN d_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.568 0 47.592 0.192 ;
    END
  END d_out_data[52]
  PIN d_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 0 47.928 0.192 ;
    END
  END d_out_data[53]
  PIN d_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.24 0 48.264 0.192 ;
    END
  END d_out_data[54]
  PIN d_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 0 48.6 0.192 ;
    END
  END d_out_data[55]
  PIN d_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.912 0 48.936 0.192 ;
    END
  END d_out_data[56]
  PIN d_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.248 0 49.272 0.192 ;
    END
  END d_out_data[57]
  PIN d_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.584 0 49.608 0.192 ;
    END
  END d_out_data[58]
  PIN d_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.824 0 49.848 0.192 ;
    END
  END d_out_data[59]
  PIN d_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.816 0 12.84 0.192 ;
    END
  END d_out_data[5]
  PIN d_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.304 0 50.328 0.192 ;
    END
  END d_out_data[60]
  PIN d_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.592 0 50.616 0.192 ;
    END
  END d_out_data[61]
  PIN d_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.928 0 50.952 0.192 ;
    END
  END d_out_data[62]
  PIN d_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 0 51.288 0.192 ;
    END
  END d_out_data[63]
  PIN d_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.152 0 13.176 0.192 ;
    END
  END d_out_data[6]
  PIN d_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.488 0 13.512 0.192 ;
    END
  END d_out_data[7]
  PIN d_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.824 0 13.848 0.192 ;
    END
  END d_out_data[8]
  PIN d_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.16 0 14.184 0.192 ;
    END
  END d_out_data[9]
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.264 55.428 27.288 55.62 ;
    END
  END rst
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.8 55.428 28.824 55.62 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.112 55.428 26.136 55.62 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 55.428 29.592 55.62 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.112 0 26.136 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 0 29.592 0.192 ;
    END
  END scan_out[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 55.428 29.208 55.62 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 48.286 54.594 48.574 ;
        RECT  1.08 41.337 54.594 41.625 ;
        RECT  1.08 34.388 54.594 34.676 ;
        RECT  1.08 27.439 54.594 27.727 ;
        RECT  1.08 20.49 54.594 20.778 ;
        RECT  1.08 13.541 54.594 13.829 ;
        RECT  1.08 6.592 54.594 6.88 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 48.67 54.594 48.958 ;
        RECT  1.08 41.721 54.594 42.009 ;
        RECT  1.08 34.772 54.594 35.06 ;
        RECT  1.08 27.823 54.594 28.111 ;
        RECT  1.08 20.874 54.594 21.162 ;
        RECT  1.08 13.925 54.594 14.213 ;
        RECT  1.08 6.976 54.594 7.264 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 55.674 55.620 ;
    LAYER M2 ;
      RECT 0 0 55.674 55.620 ;
    LAYER M3 ;
      RECT 0 0 55.674 55.620 ;
    LAYER M4 ;
      RECT 0.2 0 55.474 55.620 ;
    LAYER M5 ;
      RECT 0 0.2 55.674 55.420 ;
    LAYER M6 ;
      RECT 0 0 55.674 2.304 ;
      RECT 0 4.576 55.674 9.280 ;
      RECT 0 11.552 55.674 16.256 ;
      RECT 0 18.528 55.674 23.168 ;
      RECT 0 25.504 55.674 30.144 ;
      RECT 0 32.416 55.674 37.056 ;
      RECT 0 39.328 55.674 44.032 ;
      RECT 0 46.304 55.674 50.944 ;
      RECT 0 53.280 55.674 55.620 ;
  END
END lu_tile
END LIBRARY
