VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCES MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 12 ;
    - u_meas_bank_0/u_sram/u_macro fakeram7_256x34 + FIXED ( 40000 40000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) FS ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - DECAP_0_1 DECAPx2_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - g_lane\[0\].u_lane/add_1 FAx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - g_lane\[0\].u_lane/coef_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 2000 0 ) N ;
    - hold_buffer_12 HB1xp67_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - critical_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - clock_gate ICGx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
