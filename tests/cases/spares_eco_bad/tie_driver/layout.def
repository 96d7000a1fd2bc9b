VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 11 ;
    - u_regs.flag\[0\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
    - u_regs.count\[1\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 20250 ) N ;
    - _001_ NAND2xp5_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 40000 25110 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 45000 25110 ) N ;
    - spare_m00_0 SDFHx1_ASAP7_75t_R + FIXED ( 24000 30240 ) N ;
    - spare_m00_1 NAND2xp5_ASAP7_75t_R + FIXED ( 25350 30240 ) N ;
    - spare_m00_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 25566 30240 ) N ;
    - spare_m01_0 SDFHx1_ASAP7_75t_R + FIXED ( 69012 30510 ) FS ;
    - spare_m01_1 NAND2xp5_ASAP7_75t_R + FIXED ( 70362 30510 ) FS ;
    - spare_m01_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 70578 30510 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 0 25000 ) E ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ( spare_m01_0 CLK ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_regs.flag\[0\]$_SDFF_PN0_ CLK ) ( u_gate.u_icg CLK )
      ( spare_m00_0 CLK ) + USE CLOCK ;
    - gclk ( u_gate.u_icg GCLK ) ( u_regs.count\[1\]$_SDFFE_PN0P_ CLK ) + USE CLOCK ;
    - din ( PIN din ) ( u_regs.flag\[0\]$_SDFF_PN0_ D ) ( _001_ B ) ( spare_m01_1 B ) + USE SIGNAL ;
    - flag ( u_regs.flag\[0\]$_SDFF_PN0_ QN ) ( _001_ A ) ( spare_m00_1 A ) + USE SIGNAL
      + ROUTED M2 ( 21300 20400 ) ( 30100 * )
      NEW M1 ( 30100 20400 ) VIA12 ;
    - next ( _001_ Y ) ( spare_m00_1 B ) ( spare_m00_tie0 L ) ( spare_m00_0 D ) ( spare_m00_0 SE )
      ( spare_m00_0 SI ) + USE SIGNAL ;
    - dout ( PIN dout ) ( u_regs.count\[1\]$_SDFFE_PN0P_ QN ) + USE SIGNAL ;
    - spare_m01_lo0 ( spare_m01_tie0 L ) ( spare_m01_0 D ) ( spare_m01_0 SE ) ( spare_m01_0 SI ) + USE SIGNAL ;
    - eco__1 ( spare_m00_1 Y ) ( spare_m01_1 A ) + USE SIGNAL ;
    - eco_count_d ( spare_m01_1 Y ) ( u_regs.count\[1\]$_SDFFE_PN0P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
