# ---------------------------------------------------------------------------
# swd_part_bad.def  Placed partition that breaks the floorplan rules
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 9000 0 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 9000 270 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_post fakeregfile_128x64 + FIXED ( 0 0 ) W ;
    - u_dem fakeram_256x64 + FIXED ( 20000 5000 ) N ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 0 ) N ;
    - b0 BUFx2_ASAP7_75t_L + PLACED ( 42000 0 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_L + PLACED ( 43000 0 ) N ;
    - f2 SDFLx1_ASAP7_75t_L + PLACED ( 45000 270 ) FS ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 47000 270 ) FS ;
    - u_status_sync.stage_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 50000 0 ) N ;
    - u_status_sync.stage_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 52000 0 ) N ;
END COMPONENTS
PINS 7 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 30000 50000 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 30500 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 31000 0 ) N ;
    - syn_valid + NET syn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 38 )
        + PLACED ( 50000 0 ) N ;
    - cor_valid + NET cor_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 38 )
        + PLACED ( 10000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 32000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 33000 0 ) N ;
END PINS
NETS 10 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain_0_1 ( f0 QN ) ( b0 A ) + USE SIGNAL ;
    - chain_0_2 ( b0 Y ) ( f1 D ) + USE SIGNAL
      + ROUTED M7 ( 42200 100 ) ( 43200 * ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f2 QN ) + USE SIGNAL ;
    - syn_valid ( PIN syn_valid ) ( f3 D ) + USE SIGNAL ;
    - cor_valid ( PIN cor_valid ) ( f3 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_status_sync.stage_q\[1\] SI ) + USE SIGNAL ;
    - sync_second ( u_status_sync.stage_q\[1\] QN ) ( u_status_sync.stage_q\[0\] SI ) + USE SIGNAL ;
    - sync_first ( u_status_sync.stage_q\[0\] QN ) ( u_status_sync.stage_q\[1\] D ) ( PIN scan_out[2] ) + USE SIGNAL ;
END NETS
END DESIGN
