VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN horsham_sue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2541240 1598940 ) ;
ROW ROW_0 CoreSite 11520 11340 N DO 5246 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 11520 1583820 FS DO 5246 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - u_line_buffer.u_slot0_group0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 121440 1466640 ) N ;
    - u_solver_core.u_gram_fetch.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1402560 11340 ) FS ;
    - u_solver_core.g_lane\[0\].u_lane.residual\[0\]\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 1500000 400680 ) N ;
    - u_solver_core.g_lane\[0\].u_lane.residual\[0\]\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 1600320 502740 ) N ;
    - u_solver_core.g_lane\[0\].u_lane.residual\[0\]\[2\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 1700160 600900 ) N ;
    - u_solver_core.g_lane\[1\].u_lane.residual\[0\]\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 1800000 400680 ) N ;
    - u_solver_core.g_lane\[1\].u_lane.residual\[0\]\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 1850400 502740 ) N ;
    - u_solver_core.g_lane\[1\].u_lane.residual\[0\]\[2\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 2200320 502740 ) N ;
    - u_solver_core.u_gram_fetch.lower_digits\[0\]\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_2 + PLACED ( 980160 140280 ) N ;
    - u_solver_core.u_gram_fetch.upper_digits\[1\]\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_2 + PLACED ( 1000320 140280 ) N ;
    - u_solver_core.u_dispatcher.g_entry\[0\].entry\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2300160 60480 ) N ;
    - u_solver_core.u_dispatcher.g_entry\[0\].entry\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2350080 60480 ) N ;
    - u_projection.g_half\[0\].sums\[0\]\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1700160 1300320 ) N ;
    - u_projection.g_half\[0\].sums\[0\]\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1800000 1300320 ) N ;
    - u_result_output.g_lane\[0\].value\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 900000 298620 ) N ;
    - u_result_output.g_lane\[1\].value\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 949920 298620 ) N ;
    - merge_pick sg13g2_mux2_1 + PLACED ( 920160 321300 ) N ;
    - u_result_output.res_abund\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 940320 343980 ) N ;
    - spare_x3_y5_inv_1_0 sg13g2_inv_1 + FIRM ( 360480 559440 ) N ;
    - spare_x3_y5_tiehi_1 sg13g2_tiehi + FIRM ( 361920 559440 ) N ;
END COMPONENTS
NETS 3 ;
    - lane_0_value ( u_result_output.g_lane\[0\].value\[0\]$_DFF_P_ Q ) ( merge_pick A0 ) + USE SIGNAL ;
    - lane_1_value ( u_result_output.g_lane\[1\].value\[0\]$_DFF_P_ Q ) ( merge_pick A1 ) + USE SIGNAL ;
    - pick ( merge_pick X ) ( u_result_output.res_abund\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
