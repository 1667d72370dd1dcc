# The same cells with eight hold buffers, 23% of the cell area
VERSION 5.8 ;
DESIGN mini_hold ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2700 ) ;
COMPONENTS 18 ;
    - ff0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - ff1 SDFHx1_ASAP7_75t_R + PLACED ( 2500 0 ) N ;
    - ff2 SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - ff3 SDFHx1_ASAP7_75t_R + PLACED ( 5500 0 ) N ;
    - u_logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_logic1 NAND2xp5_ASAP7_75t_R + PLACED ( 8500 0 ) N ;
    - u_logic2 NAND2xp5_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - u_logic3 NAND2xp5_ASAP7_75t_R + PLACED ( 11500 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
    - hold100 BUFx2_ASAP7_75t_R + PLACED ( 14500 0 ) N ;
    - hold101 BUFx2_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - hold102 BUFx2_ASAP7_75t_R + PLACED ( 2500 270 ) N ;
    - hold103 BUFx2_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - hold104 BUFx2_ASAP7_75t_R + PLACED ( 5500 270 ) N ;
    - hold105 BUFx2_ASAP7_75t_R + PLACED ( 7000 270 ) N ;
    - hold106 BUFx2_ASAP7_75t_R + PLACED ( 8500 270 ) N ;
    - hold107 BUFx2_ASAP7_75t_R + PLACED ( 10000 270 ) N ;
    - u_hold_count_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 11500 270 ) N ;
END COMPONENTS
END DESIGN
