VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 28 ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_core.u_gate.u_cell ICGx2_ASAP7_75t_R + PLACED ( 400 270 ) N ;
    - clkbuf_leaf_1_clk BUFx2_ASAP7_75t_R + PLACED ( 800 270 ) N ;
    - u_core.r1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1200 270 ) N ;
    - u_core._01_ INVx1_ASAP7_75t_R + PLACED ( 1600 270 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - u_core.r2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2400 270 ) N ;
    - u_core._02_ INVx1_ASAP7_75t_R + PLACED ( 2800 270 ) N ;
    - u_core.r3$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3200 270 ) N ;
    - u_core._03_ INVx1_ASAP7_75t_R + PLACED ( 3600 270 ) N ;
    - u_core._04_ NAND2xp5_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - scan_lockup_1 DLLx3_ASAP7_75t_L + PLACED ( 4400 270 ) N ;
    - u_core.r4$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4800 270 ) N ;
    - u_core._05_ INVx1_ASAP7_75t_R + PLACED ( 5200 270 ) N ;
    - output8 BUFx2_ASAP7_75t_R + PLACED ( 5600 270 ) N ;
    - u_core.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 270 ) N ;
    - u_core._06_ INVx1_ASAP7_75t_R + PLACED ( 6400 270 ) N ;
    - u_core._07_ INVx1_ASAP7_75t_R + PLACED ( 6800 270 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 7200 270 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 7600 270 ) N ;
    - remap9 NAND2xp5_ASAP7_75t_R + PLACED ( 8000 270 ) N ;
    - u_core._10_ TIELOx1_ASAP7_75t_R + PLACED ( 8400 270 ) N ;
    - spare_c001_tielo TIELOx1_ASAP7_75t_R + PLACED ( 8800 270 ) N ;
    - spare_c001_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 9200 270 ) N ;
    - spare_c001_bufx2_0 BUFx2_ASAP7_75t_R + PLACED ( 9600 270 ) N ;
    - u_mem.u_macro ram_4x2 + PLACED ( 10000 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 10400 270 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 10800 270 ) N ;
END COMPONENTS
END DESIGN
