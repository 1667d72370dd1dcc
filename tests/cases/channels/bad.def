# The same top with bank 2 moved 8 um east and bank 3 2 um, so the channel west of bank 2 is 18 um wide
VERSION 5.8 ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 426000 213000 ) ;
COMPONENTS 5 ;
    - u_frontend emt_frontend + FIXED ( 48000 96000 ) N ;
    - u_bank0 emt_bank + FIXED ( 123000 14000 ) N ;
    - u_bank1 emt_bank + FIXED ( 200000 14000 ) N ;
    - u_bank2 emt_bank + FIXED ( 285000 14000 ) N ;
    - u_bank3 emt_bank + FIXED ( 356000 14000 ) N ;
END COMPONENTS
END DESIGN
