VERSION 5.8 ;
MACRO sf_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 20 ;
  PIN clk_core
    DIRECTION INPUT ;
  END clk_core
  PIN scan_en
    DIRECTION INPUT ;
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
END sf_bank
END LIBRARY
