VERSION 5.8 ;
MACRO vpf_bank
  CLASS BLOCK ;
END vpf_bank
END LIBRARY
