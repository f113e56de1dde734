# ============================================================================
# bad_slice.def : slice placement that breaks every floorplan rule
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 37800 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_store_a.g_bank\[0\].u_sram.u_macro fakeregfile_64x64 + FIRM ( 10000 10000 ) FN ;
    - u_store_a.g_bank\[1\].u_sram.u_macro fakeregfile_64x64 + FIRM ( 22000 10000 ) FN ;
    - u_store_a.g_bank\[2\].u_sram.u_macro fakeregfile_64x64 + FIRM ( 34000 10000 ) N ;
    - u_store_b.g_bank\[0\].u_sram.u_macro fakeregfile_64x64 + FIRM ( 30000 10000 ) N ;
    - u_store_b.g_bank\[1\].u_sram.u_macro fakeregfile_64x64 + FIRM ( 60000 10000 ) N ;
    - u_store_b.g_bank\[2\].u_sram.u_macro fakeregfile_64x64 + FIRM ( 95000 10000 ) N ;
    - u_ingress_a.head\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_vote.match\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 19000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -500 -144 ) ( 500 144 )
        + FIXED ( 50000 20000 ) N ;
    - plane_a_flit[0] + NET plane_a_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 5000 ) N ;
    - voted_flit[0] + NET voted_flit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 6000 ) N ;
    - fence_a + NET fence_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 40000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M8 1600 + SHAPE STRIPE ( 50000 0 ) ( 50000 40000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
