VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN horsham_sue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1943040 1296120 ) ;
ROW ROW_0 CoreSite 11520 11340 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 11520 1281000 FS DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_line_buffer.u_slot0_group0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 91200 1100000 ) N ;
    - u_line_buffer.u_slot0_group2.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 91200 900000 ) N ;
    - u_line_buffer.u_slot0_group1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 700000 640000 ) E ;
    - u_solver_core.u_gram_fetch.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1100000 11340 ) FS ;
    - u_object_unit.u_objects.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 91201 11340 ) FS ;
    - u_register_file.u_solver_gate.u_cell sg13g2_slgcp_1 + PLACED ( 800160 200340 ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 200160 132300 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 900000 302400 ) N ;
    - flop_c sg13g2_dfrbpq_1 + PLACED ( 950400 302400 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 960000 360 ) N ;
    - raw_clk + NET raw_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 962880 1295760 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 970560 360 ) N ;
    - scan_out[0] + NET n2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 973440 360 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1942680 600000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 1942040 700000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 11520 600000 ) ( 1931520 600000 )
      NEW Metal5 1840 + SHAPE STRIPE ( 1100000 70000 ) ( 1884480 70000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( u_register_file.u_solver_gate.u_cell CLK ) + USE SIGNAL ;
    - raw_clk ( PIN raw_clk ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - n1 ( flop_a Q ) ( flop_b SCD ) + USE SIGNAL ;
    - n2 ( flop_b Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
