VERSION 5.8 ;
MACRO sf_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 20 ;
END sf_bank
END LIBRARY
