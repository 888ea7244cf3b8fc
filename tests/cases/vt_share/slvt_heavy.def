VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
- u_nand0 NAND2xp5_ASAP7_75t_R ;
- u_nand1 NAND2xp5_ASAP7_75t_R ;
- u_inv0 INVx1_ASAP7_75t_R ;
- u_buf0 BUFx2_ASAP7_75t_L ;
- u_buf1 BUFx2_ASAP7_75t_L ;
- u_flop0 SDFHx1_ASAP7_75t_SL ;
- u_xor0 XOR2xp5_ASAP7_75t_SL ;
- u_inv1 INVx2_ASAP7_75t_SL ;
- u_tap0 TAPCELL_ASAP7_75t_R ;
- u_tap1 TAPCELL_ASAP7_75t_SL ;
- u_fill0 FILLER_ASAP7_75t_SL ;
- u_fill1 FILLERxp5_ASAP7_75t_SL ;
- u_decap0 DECAPx4_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
