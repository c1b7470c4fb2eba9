# ---------------------------------------------------------------------------
# swd_top_small.def  Top far below its planned cell count
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 9 ;
    - u_part_x0 swd_part + FIXED ( 0 0 ) N ;
    - u_part_x1 swd_part + FIXED ( 0 25000 ) FS ;
    - u_part_z0 swd_part + FIXED ( 25000 0 ) N ;
    - u_part_z1 swd_part + FIXED ( 25000 25000 ) FS ;
    - u_phy link_phy + FIXED ( 100 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10000 0 ) N ;
    - u_merger.east_valid$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 11000 0 ) N ;
    - _000101_ INVx1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - hold5 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 13000 0 ) N ;
END COMPONENTS
END DESIGN
