# ---------------------------------------------------------------------------
# swd_part_small.def  Partition far below its planned cell count
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - u_engine.u_array.u_post0.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10000 270 ) FS ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 10500 0 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 10600 0 ) N ;
    - u_engine.u_array.g_slot\[0\].g_row\[0\].row_state\[0\]\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L
      + PLACED ( 11000 0 ) N ;
    - u_engine.u_ctrl.slot_base$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 12000 0 ) N ;
    - u_window.g_slot\[0\].u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 13000 0 ) N ;
    - _012345_ AO32x1_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - _012346_ NAND2xp5_ASAP7_75t_SL + PLACED ( 14500 0 ) N ;
    - rebuffer17 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15000 270 ) FS ;
    - hold18 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 15500 270 ) FS ;
    - clkbuf_leaf_0_core_clk BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 16000 270 ) FS ;
    - remap19 INVx1_ASAP7_75t_R + SOURCE TIMING ;
END COMPONENTS
END DESIGN
