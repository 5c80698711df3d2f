MACRO vpf_bank
  CLASS BLOCK ;
  SIZE 138.24 BY 164.16 ;
END vpf_bank
