VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sunward_mru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1812 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58650 FS DO 1812 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_dirty_log.g_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 2000 2000 ) E ;
    - u_tracker.entry\[0\]\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 30024 30240 ) N ;
    - u_tracker.entry\[0\]\[1\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 80028 10260 ) N ;
    - u_clock_reset.clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 95040 30240 ) N ;
END COMPONENTS
PINS 4 ;
    - pa_flit_valid + NET pa_flit_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40012 59958 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99966 50012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99966 10012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99966 12012 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 20000 20000 ) ( 40000 45000 ) ;
    - LAYER M2 RECT ( 20000 20000 ) ( 40000 45000 ) ;
    - LAYER M3 RECT ( 20000 20000 ) ( 40000 45000 ) ;
    - LAYER M4 RECT ( 20000 20000 ) ( 40000 45000 ) ;
    - LAYER M5 RECT ( 20000 20000 ) ( 40000 45000 ) ;
    - LAYER M6 RECT ( 20000 20000 ) ( 40000 45000 ) ;
    - PLACEMENT RECT ( 20000 20000 ) ( 40000 45000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 30300 1080 ) ( 30300 58920 ) ;
END SPECIALNETS
NETS 5 ;
    - clock ( u_clock_reset.clock_buffer Y ) ( u_tracker.entry\[0\]\[0\]$_DFFE_PP_ CLK ) ( u_tracker.entry\[0\]\[1\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_clock_reset.clock_buffer A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tracker.entry\[0\]\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - reset_tie ( u_tracker.entry\[0\]\[1\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
