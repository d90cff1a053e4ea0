VERSION 5.8 ;
DESIGN pcx_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - _1234_ NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - spare7 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
