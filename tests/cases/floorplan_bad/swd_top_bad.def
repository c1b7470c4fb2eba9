# ---------------------------------------------------------------------------
# swd_top_bad.def  Placed top that breaks the floorplan rules
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 470000 470000 ) ;
COMPONENTS 6 ;
    - u_part_x0 swd_part + FIXED ( 84000 290720 ) N ;
    - u_part_x1 swd_part + FIXED ( 84000 0 ) FS ;
    - u_part_z0 swd_part + FIXED ( 280000 290720 ) N ;
    - u_part_z1 swd_part + FIXED ( 280000 0 ) FS ;
    - u_phy link_phy + FIXED ( 8000 150000 ) S ;
    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 70000 200000 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -235000 ) ( 1000 235000 )
        + FIXED ( 235000 235000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -235000 -1000 ) ( 235000 1000 )
        + FIXED ( 235000 240000 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 300000 469965 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 400000 ) N ;
    - east_valid + NET east_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 469958 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 40000 469965 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 50000 35 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 0 142000 ) ( 76000 268000 ) ;
    - LAYER M2 RECT ( 0 142000 ) ( 76000 268000 ) ;
    - LAYER M3 RECT ( 0 142000 ) ( 76000 268000 ) ;
    - LAYER M4 RECT ( 0 142000 ) ( 76000 268000 ) ;
    - LAYER M5 RECT ( 0 142000 ) ( 76000 268000 ) ;
END BLOCKAGES
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_part_x0 scan_in[0] ) + USE SIGNAL
      + ROUTED M8 ( 40000 469930 ) ( * 300000 ) ;
    - scan_out[0] ( u_part_x0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Pad 2000 ( 235000 0 ) ( * 470000 ) ;
END SPECIALNETS
END DESIGN
