VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dupion_bre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 37 ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1000 ) N ;
    - u_regs.band\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 12000 ) N ;
    - u_regs.band\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 15000 12000 ) N ;
    - u_regs.enable$_SDFFE_PP0P_ SDFHx2_ASAP7_75t_R + PLACED ( 16000 11000 ) N ;
    - u_regs.flag$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 14000 ) N ;
    - u_regs.out$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 18000 10000 ) N ;
    - u_sequencer.subband\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 14000 ) N ;
    - u_sequencer.subband\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 23000 14000 ) N ;
    - u_ahb_slave.state$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 19000 8000 ) N ;
    - _100_ NAND2xp5_ASAP7_75t_R + PLACED ( 13000 13000 ) N ;
    - spare_m00_0 SDFHx1_ASAP7_75t_R + FIXED ( 8000 10000 ) N ;
    - spare_m00_1 SDFHx1_ASAP7_75t_R + FIXED ( 8500 10000 ) N ;
    - spare_m00_2 NAND2xp5_ASAP7_75t_R + FIXED ( 9000 10000 ) N ;
    - spare_m00_3 NAND2xp5_ASAP7_75t_R + FIXED ( 9500 10000 ) N ;
    - spare_m00_4 INVx1_ASAP7_75t_R + FIXED ( 10000 10000 ) N ;
    - spare_m00_5 INVx1_ASAP7_75t_R + FIXED ( 10500 10000 ) N ;
    - spare_m00_6 NOR2xp33_ASAP7_75t_R + FIXED ( 11000 10000 ) N ;
    - spare_m00_7 NOR2xp33_ASAP7_75t_R + FIXED ( 11500 10000 ) N ;
    - spare_m00_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 12500 10000 ) N ;
    - spare_m01_0 SDFHx1_ASAP7_75t_R + FIXED ( 18000 10000 ) N ;
    - spare_m01_1 SDFHx1_ASAP7_75t_R + FIXED ( 18500 10000 ) N ;
    - spare_m01_2 NAND2xp5_ASAP7_75t_R + FIXED ( 19000 10000 ) N ;
    - spare_m01_3 NAND2xp5_ASAP7_75t_R + FIXED ( 19500 10000 ) N ;
    - spare_m01_4 INVx1_ASAP7_75t_R + FIXED ( 20000 10000 ) N ;
    - spare_m01_5 INVx1_ASAP7_75t_R + FIXED ( 20500 10000 ) N ;
    - spare_m01_6 NOR2xp33_ASAP7_75t_R + FIXED ( 21000 10000 ) N ;
    - spare_m01_7 NOR2xp33_ASAP7_75t_R + FIXED ( 21500 10000 ) N ;
    - spare_m01_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 22500 10000 ) N ;
    - spare_m02_0 SDFHx1_ASAP7_75t_R + FIXED ( 78000 80000 ) N ;
    - spare_m02_1 SDFHx1_ASAP7_75t_R + FIXED ( 78500 80000 ) N ;
    - spare_m02_2 NAND2xp5_ASAP7_75t_R + FIXED ( 79000 80000 ) N ;
    - spare_m02_3 NAND2xp5_ASAP7_75t_R + FIXED ( 79500 80000 ) N ;
    - spare_m02_4 INVx1_ASAP7_75t_R + FIXED ( 80000 80000 ) N ;
    - spare_m02_5 INVx1_ASAP7_75t_R + FIXED ( 80500 80000 ) N ;
    - spare_m02_6 NOR2xp33_ASAP7_75t_R + FIXED ( 81000 80000 ) N ;
    - spare_m02_7 NOR2xp33_ASAP7_75t_R + FIXED ( 81500 80000 ) N ;
    - spare_m02_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 82500 80000 ) N ;
END COMPONENTS
END DESIGN
