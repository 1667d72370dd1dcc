# The top at the plan's placement: 10 um channels west of bank 0 and between the banks
VERSION 5.8 ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 426000 213000 ) ;
COMPONENTS 5 ;
    - u_frontend emt_frontend + FIXED ( 48000 96000 ) N ;
    - u_bank0 emt_bank + FIXED ( 123000 14000 ) N ;
    - u_bank1 emt_bank + FIXED ( 200000 14000 ) N ;
    - u_bank2 emt_bank + FIXED ( 277000 14000 ) N ;
    - u_bank3 emt_bank + FIXED ( 354000 14000 ) N ;
END COMPONENTS
END DESIGN
