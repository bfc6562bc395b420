VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jtb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 99900 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4356 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4356 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_bank[0].u_sram.u_macro fakeram7_64x256 + FIXED ( 2160 2160 ) N ;
    - g_bank[1].u_sram.u_macro fakeram7_64x256 + FIXED ( 60000 2160 ) FN ;
    - in_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 100000 60000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - chunk_valid + NET chunk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -24 ) ( 192 24 )
        + FIXED ( 200016 50000 ) N ;
    - drain_data[0] + NET drain_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -192 -24 ) ( 192 24 )
        + FIXED ( 200016 60000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 1000 )
        + FIXED ( 100000 99900 ) S ;
END PINS
END DESIGN
