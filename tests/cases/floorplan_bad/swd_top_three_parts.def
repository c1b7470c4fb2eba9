# ---------------------------------------------------------------------------
# swd_top_three_parts.def  Placed top with a partition missing
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 459324 382590 ) ;
COMPONENTS 4 ;
    - u_part_x0 swd_part + FIXED ( 84096 203310 ) N ;
    - u_part_x1 swd_part + FIXED ( 84096 0 ) FS ;
    - u_part_z0 swd_part + FIXED ( 277632 203310 ) N ;
    - u_phy link_phy + FIXED ( 8000 136320 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
