# A bank cut down to one SRAM and four scan flops, laid out by the rules of the bank table
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 180000 ) ;
ROW ROW_0 asap7sc7p5t 18252 0 FS DO 772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 18252 270 N DO 772 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 18252 540 FS DO 772 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 18252 810 N DO 772 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 18252 171990 N DO 772 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 2812 STEP 64 LAYER M6 ;
COMPONENTS 11 ;
    - u_ram fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 18252 0 ) N ;
    - ff0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 0 ) FS ;
    - ff1 SDFHx1_ASAP7_75t_R + PLACED ( 22032 0 ) FS ;
    - ff2 SDFHx1_ASAP7_75t_R + PLACED ( 20034 270 ) N ;
    - ff3 SDFHx1_ASAP7_75t_R + PLACED ( 22032 270 ) N ;
    - buf0 BUFx2_ASAP7_75t_R + PLACED ( 25002 0 ) FS ;
    - ckbuf BUFx2_ASAP7_75t_R + PLACED ( 25002 270 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 26028 0 ) FS ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 26028 270 ) N ;
    - tie0 TIELOx1_ASAP7_75t_R + PLACED ( 27000 540 ) FS ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - clk2 + NET clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31008 42 ) N ;
    - req_a + NET req_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 179958 ) N ;
    - rsp_a + NET rsp_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32016 42 ) N ;
    - rb_in_a + NET rb_in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + FIXED ( 59800 120016 ) N ;
    - rb_out_a + NET rb_out_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + FIXED ( 200 120016 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33024 42 ) N ;
    - scan_in[0] + NET scan_in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34032 42 ) N ;
    - scan_in[1] + NET scan_in1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35040 42 ) N ;
    - scan_out[0] + NET q1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36048 42 ) N ;
    - scan_out[1] + NET q3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37056 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 18252 0 ) ( 56052 0 )
      NEW M6 288 + SHAPE STRIPE ( 40000 0 ) ( 40000 180000 ) ;
END SPECIALNETS
NETS 14 ;
    - clk ( PIN clk ) ( ckbuf A ) + USE SIGNAL ;
    - clk_buf ( ckbuf Y ) ( ff0 CLK ) ( ff1 CLK ) + USE SIGNAL ;
    - clk2 ( PIN clk2 ) ( ff2 CLK ) ( ff3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( ff0 SE ) ( ff1 SE ) ( ff2 SE ) ( ff3 SE ) + USE SIGNAL ;
    - scan_in0 ( PIN scan_in[0] ) ( buf0 A ) + USE SIGNAL ;
    - si0 ( buf0 Y ) ( ff0 SI ) + USE SIGNAL ;
    - q0 ( ff0 QN ) ( ff1 SI ) ( inv0 A ) + USE SIGNAL ;
    - q1 ( ff1 QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M2 ( 23000 135 ) ( 36048 * ) ;
    - scan_in1 ( PIN scan_in[1] ) ( ff2 SI ) + USE SIGNAL ;
    - q2 ( ff2 QN ) ( ff3 SI ) ( inv1 A ) + USE SIGNAL ;
    - q3 ( ff3 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - req_a ( PIN req_a ) ( ff0 D ) ( ff1 D ) + USE SIGNAL ;
    - rb_in_a ( PIN rb_in_a ) ( ff2 D ) ( ff3 D ) + USE SIGNAL ;
    - rsp_a ( inv0 Y ) ( PIN rsp_a ) + USE SIGNAL ;
    - rb_out_a ( inv1 Y ) ( PIN rb_out_a ) + USE SIGNAL ;
END NETS
END DESIGN
