UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 402624 686880 ) ;
COMPONENTS 2 ;
    - u_bank2 vpf_bank + FIXED ( 5184 347520 ) FN ;
    - u_bank3 vpf_bank + FIXED ( 259200 347520 ) N ;
END COMPONENTS
