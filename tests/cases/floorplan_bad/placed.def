VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dupion_bre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97570 FS DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - spare_m00_0 SDFHx1_ASAP7_75t_R + FIXED ( 9018 2430 ) FS ;
    - u_meas_bank_0/u_sram/u_macro fakeram7_256x34 + FIXED ( 10000 3000 ) W ;
    - u_lane_0/acc_reg SDFHx1_ASAP7_75t_R + PLACED ( 9018 2160 ) N ;
    - u_regs/ctrl_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 60012 97570 ) FS ;
    - scan_en_inverter INVx1_ASAP7_75t_R + PLACED ( 30024 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50004 42 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40004 99958 ) N ;
    - llr_in[0] + NET llr_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 50004 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52004 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30004 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20004 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10004 42 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_lane_0/acc_reg CLK ) ( u_regs/ctrl_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_inverter A ) + USE SIGNAL ;
    - scan_en_n ( scan_en_inverter Y ) ( u_lane_0/acc_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane_0/acc_reg SI ) + USE SIGNAL ;
    - acc ( u_lane_0/acc_reg QN ) ( PIN scan_out[0] ) ( u_regs/ctrl_reg D ) + USE SIGNAL
      + ROUTED M8 ( 9500 20100 ) ( 60100 * ) ;
    - llr_in[0] ( PIN llr_in[0] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_lane_0/acc_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
