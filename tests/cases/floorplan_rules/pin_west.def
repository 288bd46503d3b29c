VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1559040 793800 ) ;
COMPONENTS 19 ;
    - u_reference.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_bank0.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 559440 ) N ;
    - u_bank1.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 863040 559440 ) N ;
    - u_root_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1300320 30240 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 1300320 34020 ) N ;
    - scan_en_buffer sg13g2_buf_4 + PLACED ( 1300320 37800 ) N ;
    - u_reset_sync.first_stage sg13g2_sdfrbpq_1 + PLACED ( 1310400 30240 ) N ;
    - g_lane\[0\].u_lane.sum\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 300000 400680 ) N ;
    - g_lane\[0\].u_lane.sum\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 300000 404460 ) N ;
    - scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 300000 408240 ) N ;
    - g_lane\[0\].u_lane.sum\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 320160 400680 ) N ;
    - g_lane\[0\].u_lane.sum\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 320160 404460 ) N ;
    - scan_out_buffer_1 sg13g2_buf_2 + PLACED ( 320160 408240 ) N ;
    - g_lane\[1\].u_lane.sum\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1160000 400680 ) N ;
    - g_lane\[1\].u_lane.sum\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1160000 404460 ) N ;
    - scan_out_buffer_2 sg13g2_buf_2 + PLACED ( 1160000 408240 ) N ;
    - g_lane\[1\].u_lane.sum\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1180160 400680 ) N ;
    - g_lane\[1\].u_lane.sum\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1180160 404460 ) N ;
    - scan_out_buffer_3 sg13g2_buf_2 + PLACED ( 1180160 408240 ) N ;
END COMPONENTS
PINS 189 ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 120000 400 ) N ;
    - bc_addr[0] + NET bc_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 803520 400 ) N ;
    - bc_addr[1] + NET bc_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 807360 400 ) N ;
    - bc_addr[2] + NET bc_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 811200 400 ) N ;
    - bc_addr[3] + NET bc_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 815040 400 ) N ;
    - bc_addr[4] + NET bc_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 818880 400 ) N ;
    - bc_addr[5] + NET bc_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 822720 400 ) N ;
    - bc_addr[6] + NET bc_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 826560 400 ) N ;
    - bc_addr[7] + NET bc_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 830400 400 ) N ;
    - bc_addr[8] + NET bc_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 834240 400 ) N ;
    - bc_first + NET bc_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 838080 400 ) N ;
    - bc_ref_wr + NET bc_ref_wr + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 841920 400 ) N ;
    - bc_data[0] + NET bc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 845760 400 ) N ;
    - bc_data[1] + NET bc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 849600 400 ) N ;
    - bc_data[2] + NET bc_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 853440 400 ) N ;
    - bc_data[3] + NET bc_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 857280 400 ) N ;
    - bc_data[4] + NET bc_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 861120 400 ) N ;
    - bc_data[5] + NET bc_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 864960 400 ) N ;
    - bc_data[6] + NET bc_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 868800 400 ) N ;
    - bc_data[7] + NET bc_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 872640 400 ) N ;
    - bc_data[8] + NET bc_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 876480 400 ) N ;
    - bc_data[9] + NET bc_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 880320 400 ) N ;
    - bc_data[10] + NET bc_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 884160 400 ) N ;
    - bc_data[11] + NET bc_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 888000 400 ) N ;
    - bc_data[12] + NET bc_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 891840 400 ) N ;
    - bc_data[13] + NET bc_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 895680 400 ) N ;
    - bc_data[14] + NET bc_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 899520 400 ) N ;
    - bc_data[15] + NET bc_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 903360 400 ) N ;
    - bc_data[16] + NET bc_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 907200 400 ) N ;
    - bc_data[17] + NET bc_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 911040 400 ) N ;
    - bc_data[18] + NET bc_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 914880 400 ) N ;
    - bc_data[19] + NET bc_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 918720 400 ) N ;
    - bc_data[20] + NET bc_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 922560 400 ) N ;
    - bc_data[21] + NET bc_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 926400 400 ) N ;
    - bc_data[22] + NET bc_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 930240 400 ) N ;
    - bc_data[23] + NET bc_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 934080 400 ) N ;
    - bc_data[24] + NET bc_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 937920 400 ) N ;
    - bc_data[25] + NET bc_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 941760 400 ) N ;
    - bc_data[26] + NET bc_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 945600 400 ) N ;
    - bc_data[27] + NET bc_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 949440 400 ) N ;
    - bc_data[28] + NET bc_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 953280 400 ) N ;
    - bc_data[29] + NET bc_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 957120 400 ) N ;
    - bc_data[30] + NET bc_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 960960 400 ) N ;
    - bc_data[31] + NET bc_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 964800 400 ) N ;
    - bc_data[32] + NET bc_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 968640 400 ) N ;
    - bc_data[33] + NET bc_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 972480 400 ) N ;
    - bc_data[34] + NET bc_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 976320 400 ) N ;
    - bc_data[35] + NET bc_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 980160 400 ) N ;
    - bc_data[36] + NET bc_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 984000 400 ) N ;
    - bc_data[37] + NET bc_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 987840 400 ) N ;
    - bc_data[38] + NET bc_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 991680 400 ) N ;
    - bc_data[39] + NET bc_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 995520 400 ) N ;
    - bc_data[40] + NET bc_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 999360 400 ) N ;
    - bc_data[41] + NET bc_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1003200 400 ) N ;
    - bc_data[42] + NET bc_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1007040 400 ) N ;
    - bc_data[43] + NET bc_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1010880 400 ) N ;
    - bc_data[44] + NET bc_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1014720 400 ) N ;
    - bc_data[45] + NET bc_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1018560 400 ) N ;
    - bc_data[46] + NET bc_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1022400 400 ) N ;
    - bc_data[47] + NET bc_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1026240 400 ) N ;
    - bc_data[48] + NET bc_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1030080 400 ) N ;
    - bc_data[49] + NET bc_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1033920 400 ) N ;
    - bc_data[50] + NET bc_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1037760 400 ) N ;
    - bc_data[51] + NET bc_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1041600 400 ) N ;
    - bc_data[52] + NET bc_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1045440 400 ) N ;
    - bc_data[53] + NET bc_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1049280 400 ) N ;
    - bc_data[54] + NET bc_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1053120 400 ) N ;
    - bc_data[55] + NET bc_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1056960 400 ) N ;
    - bc_data[56] + NET bc_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1060800 400 ) N ;
    - bc_data[57] + NET bc_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1064640 400 ) N ;
    - bc_data[58] + NET bc_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1068480 400 ) N ;
    - bc_data[59] + NET bc_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1072320 400 ) N ;
    - bc_data[60] + NET bc_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1076160 400 ) N ;
    - bc_data[61] + NET bc_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1080000 400 ) N ;
    - bc_data[62] + NET bc_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1083840 400 ) N ;
    - bc_data[63] + NET bc_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1087680 400 ) N ;
    - part_shift[0] + NET part_shift[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1091520 400 ) N ;
    - part_shift[1] + NET part_shift[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1095360 400 ) N ;
    - part_shift[2] + NET part_shift[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1099200 400 ) N ;
    - part_shift[3] + NET part_shift[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1103040 400 ) N ;
    - rb_req + NET rb_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1122240 400 ) N ;
    - rb_addr[0] + NET rb_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1126080 400 ) N ;
    - rb_addr[1] + NET rb_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1129920 400 ) N ;
    - rb_addr[2] + NET rb_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1133760 400 ) N ;
    - rb_addr[3] + NET rb_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1137600 400 ) N ;
    - rb_addr[4] + NET rb_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1141440 400 ) N ;
    - rb_addr[5] + NET rb_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1145280 400 ) N ;
    - rb_addr[6] + NET rb_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1149120 400 ) N ;
    - rb_addr[7] + NET rb_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1152960 400 ) N ;
    - rb_addr[8] + NET rb_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1156800 400 ) N ;
    - rb_valid + NET rb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1160640 400 ) N ;
    - rb_data[0] + NET rb_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1164480 400 ) N ;
    - rb_data[1] + NET rb_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1168320 400 ) N ;
    - rb_data[2] + NET rb_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1172160 400 ) N ;
    - rb_data[3] + NET rb_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1176000 400 ) N ;
    - rb_data[4] + NET rb_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1179840 400 ) N ;
    - rb_data[5] + NET rb_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1183680 400 ) N ;
    - rb_data[6] + NET rb_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1187520 400 ) N ;
    - rb_data[7] + NET rb_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1191360 400 ) N ;
    - rb_data[8] + NET rb_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1195200 400 ) N ;
    - rb_data[9] + NET rb_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1199040 400 ) N ;
    - rb_data[10] + NET rb_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1202880 400 ) N ;
    - rb_data[11] + NET rb_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1206720 400 ) N ;
    - rb_data[12] + NET rb_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1210560 400 ) N ;
    - rb_data[13] + NET rb_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1214400 400 ) N ;
    - rb_data[14] + NET rb_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1218240 400 ) N ;
    - rb_data[15] + NET rb_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1222080 400 ) N ;
    - rb_data[16] + NET rb_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1225920 400 ) N ;
    - rb_data[17] + NET rb_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1229760 400 ) N ;
    - rb_data[18] + NET rb_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1233600 400 ) N ;
    - rb_data[19] + NET rb_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1237440 400 ) N ;
    - rb_data[20] + NET rb_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1241280 400 ) N ;
    - rb_data[21] + NET rb_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1245120 400 ) N ;
    - rb_data[22] + NET rb_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1248960 400 ) N ;
    - rb_data[23] + NET rb_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1252800 400 ) N ;
    - rb_data[24] + NET rb_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1256640 400 ) N ;
    - rb_data[25] + NET rb_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1260480 400 ) N ;
    - rb_data[26] + NET rb_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1264320 400 ) N ;
    - rb_data[27] + NET rb_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1268160 400 ) N ;
    - rb_data[28] + NET rb_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1272000 400 ) N ;
    - rb_data[29] + NET rb_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1275840 400 ) N ;
    - rb_data[30] + NET rb_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1279680 400 ) N ;
    - rb_data[31] + NET rb_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1283520 400 ) N ;
    - rb_data[32] + NET rb_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1287360 400 ) N ;
    - rb_data[33] + NET rb_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1291200 400 ) N ;
    - rb_data[34] + NET rb_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1295040 400 ) N ;
    - rb_data[35] + NET rb_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1298880 400 ) N ;
    - rb_data[36] + NET rb_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1302720 400 ) N ;
    - rb_data[37] + NET rb_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1306560 400 ) N ;
    - rb_data[38] + NET rb_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1310400 400 ) N ;
    - rb_data[39] + NET rb_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1314240 400 ) N ;
    - rb_data[40] + NET rb_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1318080 400 ) N ;
    - rb_data[41] + NET rb_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1321920 400 ) N ;
    - rb_data[42] + NET rb_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1325760 400 ) N ;
    - rb_data[43] + NET rb_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1329600 400 ) N ;
    - rb_data[44] + NET rb_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1333440 400 ) N ;
    - rb_data[45] + NET rb_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1337280 400 ) N ;
    - rb_data[46] + NET rb_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1341120 400 ) N ;
    - rb_data[47] + NET rb_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1344960 400 ) N ;
    - rb_data[48] + NET rb_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1348800 400 ) N ;
    - rb_data[49] + NET rb_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1352640 400 ) N ;
    - rb_data[50] + NET rb_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1356480 400 ) N ;
    - rb_data[51] + NET rb_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1360320 400 ) N ;
    - rb_data[52] + NET rb_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1364160 400 ) N ;
    - rb_data[53] + NET rb_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1368000 400 ) N ;
    - rb_data[54] + NET rb_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1371840 400 ) N ;
    - rb_data[55] + NET rb_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1375680 400 ) N ;
    - rb_data[56] + NET rb_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1379520 400 ) N ;
    - rb_data[57] + NET rb_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1383360 400 ) N ;
    - rb_data[58] + NET rb_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1387200 400 ) N ;
    - rb_data[59] + NET rb_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1391040 400 ) N ;
    - rb_data[60] + NET rb_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1394880 400 ) N ;
    - rb_data[61] + NET rb_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1398720 400 ) N ;
    - rb_data[62] + NET rb_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1402560 400 ) N ;
    - rb_data[63] + NET rb_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1406400 400 ) N ;
    - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1425600 400 ) N ;
    - bist_addr[0] + NET bist_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1429440 400 ) N ;
    - bist_addr[1] + NET bist_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1433280 400 ) N ;
    - bist_addr[2] + NET bist_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1437120 400 ) N ;
    - bist_addr[3] + NET bist_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1440960 400 ) N ;
    - bist_addr[4] + NET bist_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1444800 400 ) N ;
    - bist_addr[5] + NET bist_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1448640 400 ) N ;
    - bist_addr[6] + NET bist_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1452480 400 ) N ;
    - bist_addr[7] + NET bist_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1456320 400 ) N ;
    - bist_addr[8] + NET bist_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1460160 400 ) N ;
    - bist_op[0] + NET bist_op[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1464000 400 ) N ;
    - bist_op[1] + NET bist_op[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1467840 400 ) N ;
    - bist_op[2] + NET bist_op[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1471680 400 ) N ;
    - bist_pattern[0] + NET bist_pattern[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1475520 400 ) N ;
    - bist_pattern[1] + NET bist_pattern[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1479360 400 ) N ;
    - bist_compare + NET bist_compare + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1483200 400 ) N ;
    - bist_fail[0] + NET bist_fail[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1487040 400 ) N ;
    - bist_fail[1] + NET bist_fail[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1490880 400 ) N ;
    - bist_fail[2] + NET bist_fail[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1494720 400 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1513920 400 ) N ;
    - part_clk_en + NET part_clk_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1517760 400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1521600 400 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1525440 400 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1529280 400 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1533120 400 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1536960 400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1540800 400 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1544640 400 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1548480 400 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1552320 400 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1556160 400 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1560000 400 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -385780 ) ( 1100 385780 )
        + FIXED ( 23680 396900 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -385780 ) ( 1100 385780 )
        + FIXED ( 61480 396900 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 1548960 15120 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10705 30000 ) ( 794000 30000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 23680 11120 ) ( 23680 782680 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 52920 ) ( 1548960 52920 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10705 67800 ) ( 794000 67800 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 61480 11120 ) ( 61480 782680 )
      + USE GROUND ;
END SPECIALNETS
NETS 199 ;
    - core_clk ( PIN core_clk ) ( u_root_gate.u_cell CLK ) ( u_reset_sync.first_stage CLK ) + USE SIGNAL ;
    - gated_clk ( u_root_gate.u_cell GCLK ) ( g_lane\[0\].u_lane.sum\[0\]$_DFF_PP0_ CLK ) ( g_lane\[0\].u_lane.sum\[1\]$_DFF_PP0_ CLK ) ( g_lane\[0\].u_lane.sum\[2\]$_DFF_PP0_ CLK ) ( g_lane\[0\].u_lane.sum\[3\]$_DFF_PP0_ CLK ) ( g_lane\[1\].u_lane.sum\[0\]$_DFF_PP0_ CLK ) ( g_lane\[1\].u_lane.sum\[1\]$_DFF_PP0_ CLK ) ( g_lane\[1\].u_lane.sum\[2\]$_DFF_PP0_ CLK ) ( g_lane\[1\].u_lane.sum\[3\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reset_sync.first_stage SCE ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_branch ( scan_en_buffer X ) ( g_lane\[0\].u_lane.sum\[0\]$_DFF_PP0_ SCE ) ( g_lane\[0\].u_lane.sum\[1\]$_DFF_PP0_ SCE ) ( g_lane\[0\].u_lane.sum\[2\]$_DFF_PP0_ SCE ) ( g_lane\[0\].u_lane.sum\[3\]$_DFF_PP0_ SCE ) ( g_lane\[1\].u_lane.sum\[0\]$_DFF_PP0_ SCE ) ( g_lane\[1\].u_lane.sum\[1\]$_DFF_PP0_ SCE ) ( g_lane\[1\].u_lane.sum\[2\]$_DFF_PP0_ SCE ) ( g_lane\[1\].u_lane.sum\[3\]$_DFF_PP0_ SCE ) + USE SIGNAL ;
    - tie_one ( tie_high L_HI ) ( u_reset_sync.first_stage D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_lane\[0\].u_lane.sum\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain0_q0 ( g_lane\[0\].u_lane.sum\[0\]$_DFF_PP0_ Q ) ( g_lane\[0\].u_lane.sum\[1\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain0_q1 ( g_lane\[0\].u_lane.sum\[1\]$_DFF_PP0_ Q ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_lane\[0\].u_lane.sum\[2\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain1_q0 ( g_lane\[0\].u_lane.sum\[2\]$_DFF_PP0_ Q ) ( g_lane\[0\].u_lane.sum\[3\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain1_q1 ( g_lane\[0\].u_lane.sum\[3\]$_DFF_PP0_ Q ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( g_lane\[1\].u_lane.sum\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain2_q0 ( g_lane\[1\].u_lane.sum\[0\]$_DFF_PP0_ Q ) ( g_lane\[1\].u_lane.sum\[1\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain2_q1 ( g_lane\[1\].u_lane.sum\[1\]$_DFF_PP0_ Q ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 X ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_reset_sync.first_stage SCD ) + USE SIGNAL ;
    - chain3_q0 ( u_reset_sync.first_stage Q ) ( g_lane\[1\].u_lane.sum\[2\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain3_q1 ( g_lane\[1\].u_lane.sum\[2\]$_DFF_PP0_ Q ) ( g_lane\[1\].u_lane.sum\[3\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain3_q2 ( g_lane\[1\].u_lane.sum\[3\]$_DFF_PP0_ Q ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - bc_valid ( PIN bc_valid ) + USE SIGNAL ;
    - bc_addr[0] ( PIN bc_addr[0] ) + USE SIGNAL ;
    - bc_addr[1] ( PIN bc_addr[1] ) + USE SIGNAL ;
    - bc_addr[2] ( PIN bc_addr[2] ) + USE SIGNAL ;
    - bc_addr[3] ( PIN bc_addr[3] ) + USE SIGNAL ;
    - bc_addr[4] ( PIN bc_addr[4] ) + USE SIGNAL ;
    - bc_addr[5] ( PIN bc_addr[5] ) + USE SIGNAL ;
    - bc_addr[6] ( PIN bc_addr[6] ) + USE SIGNAL ;
    - bc_addr[7] ( PIN bc_addr[7] ) + USE SIGNAL ;
    - bc_addr[8] ( PIN bc_addr[8] ) + USE SIGNAL ;
    - bc_first ( PIN bc_first ) + USE SIGNAL ;
    - bc_ref_wr ( PIN bc_ref_wr ) + USE SIGNAL ;
    - bc_data[0] ( PIN bc_data[0] ) + USE SIGNAL ;
    - bc_data[1] ( PIN bc_data[1] ) + USE SIGNAL ;
    - bc_data[2] ( PIN bc_data[2] ) + USE SIGNAL ;
    - bc_data[3] ( PIN bc_data[3] ) + USE SIGNAL ;
    - bc_data[4] ( PIN bc_data[4] ) + USE SIGNAL ;
    - bc_data[5] ( PIN bc_data[5] ) + USE SIGNAL ;
    - bc_data[6] ( PIN bc_data[6] ) + USE SIGNAL ;
    - bc_data[7] ( PIN bc_data[7] ) + USE SIGNAL ;
    - bc_data[8] ( PIN bc_data[8] ) + USE SIGNAL ;
    - bc_data[9] ( PIN bc_data[9] ) + USE SIGNAL ;
    - bc_data[10] ( PIN bc_data[10] ) + USE SIGNAL ;
    - bc_data[11] ( PIN bc_data[11] ) + USE SIGNAL ;
    - bc_data[12] ( PIN bc_data[12] ) + USE SIGNAL ;
    - bc_data[13] ( PIN bc_data[13] ) + USE SIGNAL ;
    - bc_data[14] ( PIN bc_data[14] ) + USE SIGNAL ;
    - bc_data[15] ( PIN bc_data[15] ) + USE SIGNAL ;
    - bc_data[16] ( PIN bc_data[16] ) + USE SIGNAL ;
    - bc_data[17] ( PIN bc_data[17] ) + USE SIGNAL ;
    - bc_data[18] ( PIN bc_data[18] ) + USE SIGNAL ;
    - bc_data[19] ( PIN bc_data[19] ) + USE SIGNAL ;
    - bc_data[20] ( PIN bc_data[20] ) + USE SIGNAL ;
    - bc_data[21] ( PIN bc_data[21] ) + USE SIGNAL ;
    - bc_data[22] ( PIN bc_data[22] ) + USE SIGNAL ;
    - bc_data[23] ( PIN bc_data[23] ) + USE SIGNAL ;
    - bc_data[24] ( PIN bc_data[24] ) + USE SIGNAL ;
    - bc_data[25] ( PIN bc_data[25] ) + USE SIGNAL ;
    - bc_data[26] ( PIN bc_data[26] ) + USE SIGNAL ;
    - bc_data[27] ( PIN bc_data[27] ) + USE SIGNAL ;
    - bc_data[28] ( PIN bc_data[28] ) + USE SIGNAL ;
    - bc_data[29] ( PIN bc_data[29] ) + USE SIGNAL ;
    - bc_data[30] ( PIN bc_data[30] ) + USE SIGNAL ;
    - bc_data[31] ( PIN bc_data[31] ) + USE SIGNAL ;
    - bc_data[32] ( PIN bc_data[32] ) + USE SIGNAL ;
    - bc_data[33] ( PIN bc_data[33] ) + USE SIGNAL ;
    - bc_data[34] ( PIN bc_data[34] ) + USE SIGNAL ;
    - bc_data[35] ( PIN bc_data[35] ) + USE SIGNAL ;
    - bc_data[36] ( PIN bc_data[36] ) + USE SIGNAL ;
    - bc_data[37] ( PIN bc_data[37] ) + USE SIGNAL ;
    - bc_data[38] ( PIN bc_data[38] ) + USE SIGNAL ;
    - bc_data[39] ( PIN bc_data[39] ) + USE SIGNAL ;
    - bc_data[40] ( PIN bc_data[40] ) + USE SIGNAL ;
    - bc_data[41] ( PIN bc_data[41] ) + USE SIGNAL ;
    - bc_data[42] ( PIN bc_data[42] ) + USE SIGNAL ;
    - bc_data[43] ( PIN bc_data[43] ) + USE SIGNAL ;
    - bc_data[44] ( PIN bc_data[44] ) + USE SIGNAL ;
    - bc_data[45] ( PIN bc_data[45] ) + USE SIGNAL ;
    - bc_data[46] ( PIN bc_data[46] ) + USE SIGNAL ;
    - bc_data[47] ( PIN bc_data[47] ) + USE SIGNAL ;
    - bc_data[48] ( PIN bc_data[48] ) + USE SIGNAL ;
    - bc_data[49] ( PIN bc_data[49] ) + USE SIGNAL ;
    - bc_data[50] ( PIN bc_data[50] ) + USE SIGNAL ;
    - bc_data[51] ( PIN bc_data[51] ) + USE SIGNAL ;
    - bc_data[52] ( PIN bc_data[52] ) + USE SIGNAL ;
    - bc_data[53] ( PIN bc_data[53] ) + USE SIGNAL ;
    - bc_data[54] ( PIN bc_data[54] ) + USE SIGNAL ;
    - bc_data[55] ( PIN bc_data[55] ) + USE SIGNAL ;
    - bc_data[56] ( PIN bc_data[56] ) + USE SIGNAL ;
    - bc_data[57] ( PIN bc_data[57] ) + USE SIGNAL ;
    - bc_data[58] ( PIN bc_data[58] ) + USE SIGNAL ;
    - bc_data[59] ( PIN bc_data[59] ) + USE SIGNAL ;
    - bc_data[60] ( PIN bc_data[60] ) + USE SIGNAL ;
    - bc_data[61] ( PIN bc_data[61] ) + USE SIGNAL ;
    - bc_data[62] ( PIN bc_data[62] ) + USE SIGNAL ;
    - bc_data[63] ( PIN bc_data[63] ) + USE SIGNAL ;
    - part_shift[0] ( PIN part_shift[0] ) + USE SIGNAL ;
    - part_shift[1] ( PIN part_shift[1] ) + USE SIGNAL ;
    - part_shift[2] ( PIN part_shift[2] ) + USE SIGNAL ;
    - part_shift[3] ( PIN part_shift[3] ) + USE SIGNAL ;
    - rb_req ( PIN rb_req ) + USE SIGNAL ;
    - rb_addr[0] ( PIN rb_addr[0] ) + USE SIGNAL ;
    - rb_addr[1] ( PIN rb_addr[1] ) + USE SIGNAL ;
    - rb_addr[2] ( PIN rb_addr[2] ) + USE SIGNAL ;
    - rb_addr[3] ( PIN rb_addr[3] ) + USE SIGNAL ;
    - rb_addr[4] ( PIN rb_addr[4] ) + USE SIGNAL ;
    - rb_addr[5] ( PIN rb_addr[5] ) + USE SIGNAL ;
    - rb_addr[6] ( PIN rb_addr[6] ) + USE SIGNAL ;
    - rb_addr[7] ( PIN rb_addr[7] ) + USE SIGNAL ;
    - rb_addr[8] ( PIN rb_addr[8] ) + USE SIGNAL ;
    - rb_valid ( PIN rb_valid ) + USE SIGNAL ;
    - rb_data[0] ( PIN rb_data[0] ) + USE SIGNAL ;
    - rb_data[1] ( PIN rb_data[1] ) + USE SIGNAL ;
    - rb_data[2] ( PIN rb_data[2] ) + USE SIGNAL ;
    - rb_data[3] ( PIN rb_data[3] ) + USE SIGNAL ;
    - rb_data[4] ( PIN rb_data[4] ) + USE SIGNAL ;
    - rb_data[5] ( PIN rb_data[5] ) + USE SIGNAL ;
    - rb_data[6] ( PIN rb_data[6] ) + USE SIGNAL ;
    - rb_data[7] ( PIN rb_data[7] ) + USE SIGNAL ;
    - rb_data[8] ( PIN rb_data[8] ) + USE SIGNAL ;
    - rb_data[9] ( PIN rb_data[9] ) + USE SIGNAL ;
    - rb_data[10] ( PIN rb_data[10] ) + USE SIGNAL ;
    - rb_data[11] ( PIN rb_data[11] ) + USE SIGNAL ;
    - rb_data[12] ( PIN rb_data[12] ) + USE SIGNAL ;
    - rb_data[13] ( PIN rb_data[13] ) + USE SIGNAL ;
    - rb_data[14] ( PIN rb_data[14] ) + USE SIGNAL ;
    - rb_data[15] ( PIN rb_data[15] ) + USE SIGNAL ;
    - rb_data[16] ( PIN rb_data[16] ) + USE SIGNAL ;
    - rb_data[17] ( PIN rb_data[17] ) + USE SIGNAL ;
    - rb_data[18] ( PIN rb_data[18] ) + USE SIGNAL ;
    - rb_data[19] ( PIN rb_data[19] ) + USE SIGNAL ;
    - rb_data[20] ( PIN rb_data[20] ) + USE SIGNAL ;
    - rb_data[21] ( PIN rb_data[21] ) + USE SIGNAL ;
    - rb_data[22] ( PIN rb_data[22] ) + USE SIGNAL ;
    - rb_data[23] ( PIN rb_data[23] ) + USE SIGNAL ;
    - rb_data[24] ( PIN rb_data[24] ) + USE SIGNAL ;
    - rb_data[25] ( PIN rb_data[25] ) + USE SIGNAL ;
    - rb_data[26] ( PIN rb_data[26] ) + USE SIGNAL ;
    - rb_data[27] ( PIN rb_data[27] ) + USE SIGNAL ;
    - rb_data[28] ( PIN rb_data[28] ) + USE SIGNAL ;
    - rb_data[29] ( PIN rb_data[29] ) + USE SIGNAL ;
    - rb_data[30] ( PIN rb_data[30] ) + USE SIGNAL ;
    - rb_data[31] ( PIN rb_data[31] ) + USE SIGNAL ;
    - rb_data[32] ( PIN rb_data[32] ) + USE SIGNAL ;
    - rb_data[33] ( PIN rb_data[33] ) + USE SIGNAL ;
    - rb_data[34] ( PIN rb_data[34] ) + USE SIGNAL ;
    - rb_data[35] ( PIN rb_data[35] ) + USE SIGNAL ;
    - rb_data[36] ( PIN rb_data[36] ) + USE SIGNAL ;
    - rb_data[37] ( PIN rb_data[37] ) + USE SIGNAL ;
    - rb_data[38] ( PIN rb_data[38] ) + USE SIGNAL ;
    - rb_data[39] ( PIN rb_data[39] ) + USE SIGNAL ;
    - rb_data[40] ( PIN rb_data[40] ) + USE SIGNAL ;
    - rb_data[41] ( PIN rb_data[41] ) + USE SIGNAL ;
    - rb_data[42] ( PIN rb_data[42] ) + USE SIGNAL ;
    - rb_data[43] ( PIN rb_data[43] ) + USE SIGNAL ;
    - rb_data[44] ( PIN rb_data[44] ) + USE SIGNAL ;
    - rb_data[45] ( PIN rb_data[45] ) + USE SIGNAL ;
    - rb_data[46] ( PIN rb_data[46] ) + USE SIGNAL ;
    - rb_data[47] ( PIN rb_data[47] ) + USE SIGNAL ;
    - rb_data[48] ( PIN rb_data[48] ) + USE SIGNAL ;
    - rb_data[49] ( PIN rb_data[49] ) + USE SIGNAL ;
    - rb_data[50] ( PIN rb_data[50] ) + USE SIGNAL ;
    - rb_data[51] ( PIN rb_data[51] ) + USE SIGNAL ;
    - rb_data[52] ( PIN rb_data[52] ) + USE SIGNAL ;
    - rb_data[53] ( PIN rb_data[53] ) + USE SIGNAL ;
    - rb_data[54] ( PIN rb_data[54] ) + USE SIGNAL ;
    - rb_data[55] ( PIN rb_data[55] ) + USE SIGNAL ;
    - rb_data[56] ( PIN rb_data[56] ) + USE SIGNAL ;
    - rb_data[57] ( PIN rb_data[57] ) + USE SIGNAL ;
    - rb_data[58] ( PIN rb_data[58] ) + USE SIGNAL ;
    - rb_data[59] ( PIN rb_data[59] ) + USE SIGNAL ;
    - rb_data[60] ( PIN rb_data[60] ) + USE SIGNAL ;
    - rb_data[61] ( PIN rb_data[61] ) + USE SIGNAL ;
    - rb_data[62] ( PIN rb_data[62] ) + USE SIGNAL ;
    - rb_data[63] ( PIN rb_data[63] ) + USE SIGNAL ;
    - bist_en ( PIN bist_en ) + USE SIGNAL ;
    - bist_addr[0] ( PIN bist_addr[0] ) + USE SIGNAL ;
    - bist_addr[1] ( PIN bist_addr[1] ) + USE SIGNAL ;
    - bist_addr[2] ( PIN bist_addr[2] ) + USE SIGNAL ;
    - bist_addr[3] ( PIN bist_addr[3] ) + USE SIGNAL ;
    - bist_addr[4] ( PIN bist_addr[4] ) + USE SIGNAL ;
    - bist_addr[5] ( PIN bist_addr[5] ) + USE SIGNAL ;
    - bist_addr[6] ( PIN bist_addr[6] ) + USE SIGNAL ;
    - bist_addr[7] ( PIN bist_addr[7] ) + USE SIGNAL ;
    - bist_addr[8] ( PIN bist_addr[8] ) + USE SIGNAL ;
    - bist_op[0] ( PIN bist_op[0] ) + USE SIGNAL ;
    - bist_op[1] ( PIN bist_op[1] ) + USE SIGNAL ;
    - bist_op[2] ( PIN bist_op[2] ) + USE SIGNAL ;
    - bist_pattern[0] ( PIN bist_pattern[0] ) + USE SIGNAL ;
    - bist_pattern[1] ( PIN bist_pattern[1] ) + USE SIGNAL ;
    - bist_compare ( PIN bist_compare ) + USE SIGNAL ;
    - bist_fail[0] ( PIN bist_fail[0] ) + USE SIGNAL ;
    - bist_fail[1] ( PIN bist_fail[1] ) + USE SIGNAL ;
    - bist_fail[2] ( PIN bist_fail[2] ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - part_clk_en ( PIN part_clk_en ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
