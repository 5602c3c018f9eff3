VERSION 5.8 ;
MACRO ase_dummy
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END ase_dummy
END LIBRARY
