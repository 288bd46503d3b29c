VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1593600 808920 ) ;
COMPONENTS 55 ;
    - u_reference.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_bank0.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 574560 ) N ;
    - u_bank1.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 897600 574560 ) N ;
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
    - spare_00_flop sg13g2_sdfrbpq_1 + PLACED ( 300000 423360 ) N ;
    - spare_00_inv0 sg13g2_inv_1 + PLACED ( 316800 423360 ) N ;
    - spare_00_inv1 sg13g2_inv_1 + PLACED ( 318240 423360 ) N ;
    - spare_00_nand2 sg13g2_nand2_1 + PLACED ( 319680 423360 ) N ;
    - spare_00_nor2 sg13g2_nor2_1 + PLACED ( 321600 423360 ) N ;
    - spare_00_aoi21 sg13g2_a21oi_1 + PLACED ( 323520 423360 ) N ;
    - spare_00_oai21 sg13g2_o21ai_1 + PLACED ( 325920 423360 ) N ;
    - spare_00_mux2 sg13g2_mux2_1 + PLACED ( 328320 423360 ) N ;
    - spare_00_buf sg13g2_buf_1 + PLACED ( 333120 423360 ) N ;
    - spare_00_tiehi sg13g2_tiehi + PLACED ( 335040 423360 ) N ;
    - spare_00_tielo0 sg13g2_tielo + PLACED ( 336960 423360 ) N ;
    - spare_00_tielo1 sg13g2_tielo + PLACED ( 338880 423360 ) N ;
    - spare_01_flop sg13g2_sdfrbpq_1 + PLACED ( 1160160 423360 ) N ;
    - spare_01_inv0 sg13g2_inv_1 + PLACED ( 1176960 423360 ) N ;
    - spare_01_inv1 sg13g2_inv_1 + PLACED ( 1178400 423360 ) N ;
    - spare_01_nand2 sg13g2_nand2_1 + PLACED ( 1179840 423360 ) N ;
    - spare_01_nor2 sg13g2_nor2_1 + PLACED ( 1181760 423360 ) N ;
    - spare_01_aoi21 sg13g2_a21oi_1 + PLACED ( 1183680 423360 ) N ;
    - spare_01_oai21 sg13g2_o21ai_1 + PLACED ( 1186080 423360 ) N ;
    - spare_01_mux2 sg13g2_mux2_1 + PLACED ( 1188480 423360 ) N ;
    - spare_01_buf sg13g2_buf_1 + PLACED ( 1193280 423360 ) N ;
    - spare_01_tiehi sg13g2_tiehi + PLACED ( 1195200 423360 ) N ;
    - spare_01_tielo0 sg13g2_tielo + PLACED ( 1197120 423360 ) N ;
    - spare_01_tielo1 sg13g2_tielo + PLACED ( 1199040 423360 ) N ;
    - spare_02_flop sg13g2_sdfrbpq_1 + PLACED ( 1300320 60480 ) N ;
    - spare_02_inv0 sg13g2_inv_1 + PLACED ( 1317120 60480 ) N ;
    - spare_02_inv1 sg13g2_inv_1 + PLACED ( 1318560 60480 ) N ;
    - spare_02_nand2 sg13g2_nand2_1 + PLACED ( 1320000 60480 ) N ;
    - spare_02_nor2 sg13g2_nor2_1 + PLACED ( 1321920 60480 ) N ;
    - spare_02_aoi21 sg13g2_a21oi_1 + PLACED ( 1323840 60480 ) N ;
    - spare_02_oai21 sg13g2_o21ai_1 + PLACED ( 1326240 60480 ) N ;
    - spare_02_mux2 sg13g2_mux2_1 + PLACED ( 1328640 60480 ) N ;
    - spare_02_buf sg13g2_buf_1 + PLACED ( 1333440 60480 ) N ;
    - spare_02_tiehi sg13g2_tiehi + PLACED ( 1335360 60480 ) N ;
    - spare_02_tielo0 sg13g2_tielo + PLACED ( 1337280 60480 ) N ;
    - spare_02_tielo1 sg13g2_tielo + PLACED ( 1339200 60480 ) N ;
END COMPONENTS
PINS 189 ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 120000 400 ) N ;
    - bc_addr[0] + NET bc_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 820800 400 ) N ;
    - bc_addr[1] + NET bc_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 824640 400 ) N ;
    - bc_addr[2] + NET bc_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 828480 400 ) N ;
    - bc_addr[3] + NET bc_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 832320 400 ) N ;
    - bc_addr[4] + NET bc_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 836160 400 ) N ;
    - bc_addr[5] + NET bc_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 840000 400 ) N ;
    - bc_addr[6] + NET bc_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 843840 400 ) N ;
    - bc_addr[7] + NET bc_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 847680 400 ) N ;
    - bc_addr[8] + NET bc_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 851520 400 ) N ;
    - bc_first + NET bc_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 855360 400 ) N ;
    - bc_ref_wr + NET bc_ref_wr + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 859200 400 ) N ;
    - bc_data[0] + NET bc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 863040 400 ) N ;
    - bc_data[1] + NET bc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 866880 400 ) N ;
    - bc_data[2] + NET bc_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 870720 400 ) N ;
    - bc_data[3] + NET bc_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 874560 400 ) N ;
    - bc_data[4] + NET bc_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 878400 400 ) N ;
    - bc_data[5] + NET bc_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 882240 400 ) N ;
    - bc_data[6] + NET bc_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 886080 400 ) N ;
    - bc_data[7] + NET bc_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 889920 400 ) N ;
    - bc_data[8] + NET bc_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 893760 400 ) N ;
    - bc_data[9] + NET bc_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 897600 400 ) N ;
    - bc_data[10] + NET bc_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 901440 400 ) N ;
    - bc_data[11] + NET bc_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 905280 400 ) N ;
    - bc_data[12] + NET bc_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 909120 400 ) N ;
    - bc_data[13] + NET bc_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 912960 400 ) N ;
    - bc_data[14] + NET bc_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 916800 400 ) N ;
    - bc_data[15] + NET bc_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 920640 400 ) N ;
    - bc_data[16] + NET bc_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 924480 400 ) N ;
    - bc_data[17] + NET bc_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 928320 400 ) N ;
    - bc_data[18] + NET bc_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 932160 400 ) N ;
    - bc_data[19] + NET bc_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 936000 400 ) N ;
    - bc_data[20] + NET bc_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 939840 400 ) N ;
    - bc_data[21] + NET bc_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 943680 400 ) N ;
    - bc_data[22] + NET bc_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 947520 400 ) N ;
    - bc_data[23] + NET bc_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 951360 400 ) N ;
    - bc_data[24] + NET bc_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 955200 400 ) N ;
    - bc_data[25] + NET bc_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 959040 400 ) N ;
    - bc_data[26] + NET bc_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 962880 400 ) N ;
    - bc_data[27] + NET bc_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 966720 400 ) N ;
    - bc_data[28] + NET bc_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 970560 400 ) N ;
    - bc_data[29] + NET bc_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 974400 400 ) N ;
    - bc_data[30] + NET bc_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 978240 400 ) N ;
    - bc_data[31] + NET bc_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 982080 400 ) N ;
    - bc_data[32] + NET bc_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 985920 400 ) N ;
    - bc_data[33] + NET bc_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 989760 400 ) N ;
    - bc_data[34] + NET bc_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 993600 400 ) N ;
    - bc_data[35] + NET bc_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 997440 400 ) N ;
    - bc_data[36] + NET bc_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1001280 400 ) N ;
    - bc_data[37] + NET bc_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1005120 400 ) N ;
    - bc_data[38] + NET bc_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1008960 400 ) N ;
    - bc_data[39] + NET bc_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1012800 400 ) N ;
    - bc_data[40] + NET bc_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1016640 400 ) N ;
    - bc_data[41] + NET bc_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1020480 400 ) N ;
    - bc_data[42] + NET bc_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1024320 400 ) N ;
    - bc_data[43] + NET bc_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1028160 400 ) N ;
    - bc_data[44] + NET bc_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1032000 400 ) N ;
    - bc_data[45] + NET bc_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1035840 400 ) N ;
    - bc_data[46] + NET bc_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1039680 400 ) N ;
    - bc_data[47] + NET bc_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1043520 400 ) N ;
    - bc_data[48] + NET bc_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1047360 400 ) N ;
    - bc_data[49] + NET bc_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1051200 400 ) N ;
    - bc_data[50] + NET bc_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1055040 400 ) N ;
    - bc_data[51] + NET bc_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1058880 400 ) N ;
    - bc_data[52] + NET bc_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1062720 400 ) N ;
    - bc_data[53] + NET bc_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1066560 400 ) N ;
    - bc_data[54] + NET bc_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1070400 400 ) N ;
    - bc_data[55] + NET bc_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1074240 400 ) N ;
    - bc_data[56] + NET bc_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1078080 400 ) N ;
    - bc_data[57] + NET bc_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1081920 400 ) N ;
    - bc_data[58] + NET bc_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1085760 400 ) N ;
    - bc_data[59] + NET bc_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1089600 400 ) N ;
    - bc_data[60] + NET bc_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1093440 400 ) N ;
    - bc_data[61] + NET bc_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1097280 400 ) N ;
    - bc_data[62] + NET bc_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1101120 400 ) N ;
    - bc_data[63] + NET bc_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1104960 400 ) N ;
    - part_shift[0] + NET part_shift[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1108800 400 ) N ;
    - part_shift[1] + NET part_shift[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1112640 400 ) N ;
    - part_shift[2] + NET part_shift[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1116480 400 ) N ;
    - part_shift[3] + NET part_shift[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1120320 400 ) N ;
    - rb_req + NET rb_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1139520 400 ) N ;
    - rb_addr[0] + NET rb_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1143360 400 ) N ;
    - rb_addr[1] + NET rb_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1147200 400 ) N ;
    - rb_addr[2] + NET rb_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1151040 400 ) N ;
    - rb_addr[3] + NET rb_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1154880 400 ) N ;
    - rb_addr[4] + NET rb_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1158720 400 ) N ;
    - rb_addr[5] + NET rb_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1162560 400 ) N ;
    - rb_addr[6] + NET rb_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1166400 400 ) N ;
    - rb_addr[7] + NET rb_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1170240 400 ) N ;
    - rb_addr[8] + NET rb_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1174080 400 ) N ;
    - rb_valid + NET rb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1177920 400 ) N ;
    - rb_data[0] + NET rb_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1181760 400 ) N ;
    - rb_data[1] + NET rb_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1185600 400 ) N ;
    - rb_data[2] + NET rb_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1189440 400 ) N ;
    - rb_data[3] + NET rb_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1193280 400 ) N ;
    - rb_data[4] + NET rb_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1197120 400 ) N ;
    - rb_data[5] + NET rb_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1200960 400 ) N ;
    - rb_data[6] + NET rb_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1204800 400 ) N ;
    - rb_data[7] + NET rb_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1208640 400 ) N ;
    - rb_data[8] + NET rb_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1212480 400 ) N ;
    - rb_data[9] + NET rb_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1216320 400 ) N ;
    - rb_data[10] + NET rb_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1220160 400 ) N ;
    - rb_data[11] + NET rb_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1224000 400 ) N ;
    - rb_data[12] + NET rb_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1227840 400 ) N ;
    - rb_data[13] + NET rb_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1231680 400 ) N ;
    - rb_data[14] + NET rb_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1235520 400 ) N ;
    - rb_data[15] + NET rb_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1239360 400 ) N ;
    - rb_data[16] + NET rb_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1243200 400 ) N ;
    - rb_data[17] + NET rb_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1247040 400 ) N ;
    - rb_data[18] + NET rb_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1250880 400 ) N ;
    - rb_data[19] + NET rb_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1254720 400 ) N ;
    - rb_data[20] + NET rb_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1258560 400 ) N ;
    - rb_data[21] + NET rb_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1262400 400 ) N ;
    - rb_data[22] + NET rb_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1266240 400 ) N ;
    - rb_data[23] + NET rb_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1270080 400 ) N ;
    - rb_data[24] + NET rb_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1273920 400 ) N ;
    - rb_data[25] + NET rb_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1277760 400 ) N ;
    - rb_data[26] + NET rb_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1281600 400 ) N ;
    - rb_data[27] + NET rb_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1285440 400 ) N ;
    - rb_data[28] + NET rb_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1289280 400 ) N ;
    - rb_data[29] + NET rb_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1293120 400 ) N ;
    - rb_data[30] + NET rb_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1296960 400 ) N ;
    - rb_data[31] + NET rb_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1300800 400 ) N ;
    - rb_data[32] + NET rb_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1304640 400 ) N ;
    - rb_data[33] + NET rb_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1308480 400 ) N ;
    - rb_data[34] + NET rb_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1312320 400 ) N ;
    - rb_data[35] + NET rb_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1316160 400 ) N ;
    - rb_data[36] + NET rb_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1320000 400 ) N ;
    - rb_data[37] + NET rb_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1323840 400 ) N ;
    - rb_data[38] + NET rb_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1327680 400 ) N ;
    - rb_data[39] + NET rb_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1331520 400 ) N ;
    - rb_data[40] + NET rb_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1335360 400 ) N ;
    - rb_data[41] + NET rb_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1339200 400 ) N ;
    - rb_data[42] + NET rb_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1343040 400 ) N ;
    - rb_data[43] + NET rb_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1346880 400 ) N ;
    - rb_data[44] + NET rb_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1350720 400 ) N ;
    - rb_data[45] + NET rb_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1354560 400 ) N ;
    - rb_data[46] + NET rb_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1358400 400 ) N ;
    - rb_data[47] + NET rb_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1362240 400 ) N ;
    - rb_data[48] + NET rb_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1366080 400 ) N ;
    - rb_data[49] + NET rb_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1369920 400 ) N ;
    - rb_data[50] + NET rb_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1373760 400 ) N ;
    - rb_data[51] + NET rb_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1377600 400 ) N ;
    - rb_data[52] + NET rb_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1381440 400 ) N ;
    - rb_data[53] + NET rb_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1385280 400 ) N ;
    - rb_data[54] + NET rb_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1389120 400 ) N ;
    - rb_data[55] + NET rb_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1392960 400 ) N ;
    - rb_data[56] + NET rb_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1396800 400 ) N ;
    - rb_data[57] + NET rb_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1400640 400 ) N ;
    - rb_data[58] + NET rb_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1404480 400 ) N ;
    - rb_data[59] + NET rb_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1408320 400 ) N ;
    - rb_data[60] + NET rb_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1412160 400 ) N ;
    - rb_data[61] + NET rb_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1416000 400 ) N ;
    - rb_data[62] + NET rb_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1419840 400 ) N ;
    - rb_data[63] + NET rb_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1423680 400 ) N ;
    - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1442880 400 ) N ;
    - bist_addr[0] + NET bist_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1446720 400 ) N ;
    - bist_addr[1] + NET bist_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1450560 400 ) N ;
    - bist_addr[2] + NET bist_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1454400 400 ) N ;
    - bist_addr[3] + NET bist_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1458240 400 ) N ;
    - bist_addr[4] + NET bist_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1462080 400 ) N ;
    - bist_addr[5] + NET bist_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1465920 400 ) N ;
    - bist_addr[6] + NET bist_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1469760 400 ) N ;
    - bist_addr[7] + NET bist_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1473600 400 ) N ;
    - bist_addr[8] + NET bist_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1477440 400 ) N ;
    - bist_op[0] + NET bist_op[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1481280 400 ) N ;
    - bist_op[1] + NET bist_op[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1485120 400 ) N ;
    - bist_op[2] + NET bist_op[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1488960 400 ) N ;
    - bist_pattern[0] + NET bist_pattern[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1492800 400 ) N ;
    - bist_pattern[1] + NET bist_pattern[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1496640 400 ) N ;
    - bist_compare + NET bist_compare + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1500480 400 ) N ;
    - bist_fail[0] + NET bist_fail[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1504320 400 ) N ;
    - bist_fail[1] + NET bist_fail[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1508160 400 ) N ;
    - bist_fail[2] + NET bist_fail[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1512000 400 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1531200 400 ) N ;
    - part_clk_en + NET part_clk_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1535040 400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1538880 400 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1542720 400 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1546560 400 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1550400 400 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1554240 400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1558080 400 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1561920 400 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1565760 400 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1569600 400 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1573440 400 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1577280 400 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -393340 ) ( 1100 393340 )
        + FIXED ( 23680 404460 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -393340 ) ( 1100 393340 )
        + FIXED ( 61480 404460 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 1583520 15120 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10705 30000 ) ( 794000 30000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 23680 11120 ) ( 23680 797800 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 52920 ) ( 1583520 52920 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10705 67800 ) ( 794000 67800 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 61480 11120 ) ( 61480 797800 )
      + USE GROUND ;
END SPECIALNETS
NETS 208 ;
    - core_clk ( PIN core_clk ) ( u_root_gate.u_cell CLK ) ( u_reset_sync.first_stage CLK ) + USE SIGNAL ;
    - gated_clk ( u_root_gate.u_cell GCLK ) ( g_lane\[0\].u_lane.sum\[0\]$_DFF_PP0_ CLK ) ( g_lane\[0\].u_lane.sum\[1\]$_DFF_PP0_ CLK ) ( g_lane\[0\].u_lane.sum\[2\]$_DFF_PP0_ CLK ) ( g_lane\[0\].u_lane.sum\[3\]$_DFF_PP0_ CLK ) ( g_lane\[1\].u_lane.sum\[0\]$_DFF_PP0_ CLK ) ( g_lane\[1\].u_lane.sum\[1\]$_DFF_PP0_ CLK ) ( g_lane\[1\].u_lane.sum\[2\]$_DFF_PP0_ CLK ) ( g_lane\[1\].u_lane.sum\[3\]$_DFF_PP0_ CLK ) ( spare_00_flop CLK ) ( spare_01_flop CLK ) ( spare_02_flop CLK ) + USE SIGNAL ;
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
    - spare_00_low0 ( spare_00_flop D ) ( spare_00_flop SCD ) ( spare_00_flop SCE ) ( spare_00_inv0 A ) ( spare_00_inv1 A ) ( spare_00_nor2 A ) ( spare_00_nor2 B ) ( spare_00_buf A ) ( spare_00_tielo0 L_LO ) + USE SIGNAL ;
    - spare_00_high ( spare_00_flop RESET_B ) ( spare_00_nand2 A ) ( spare_00_nand2 B ) ( spare_00_mux2 S ) ( spare_00_tiehi L_HI ) + USE SIGNAL ;
    - spare_00_low1 ( spare_00_aoi21 A1 ) ( spare_00_aoi21 A2 ) ( spare_00_aoi21 B1 ) ( spare_00_oai21 A1 ) ( spare_00_oai21 A2 ) ( spare_00_oai21 B1 ) ( spare_00_mux2 A0 ) ( spare_00_mux2 A1 ) ( spare_00_tielo1 L_LO ) + USE SIGNAL ;
    - spare_01_low0 ( spare_01_flop D ) ( spare_01_flop SCD ) ( spare_01_flop SCE ) ( spare_01_inv0 A ) ( spare_01_inv1 A ) ( spare_01_nor2 A ) ( spare_01_nor2 B ) ( spare_01_buf A ) ( spare_01_tielo0 L_LO ) + USE SIGNAL ;
    - spare_01_high ( spare_01_flop RESET_B ) ( spare_01_nand2 A ) ( spare_01_nand2 B ) ( spare_01_mux2 S ) ( spare_01_tiehi L_HI ) + USE SIGNAL ;
    - spare_01_low1 ( spare_01_aoi21 A1 ) ( spare_01_aoi21 A2 ) ( spare_01_aoi21 B1 ) ( spare_01_oai21 A1 ) ( spare_01_oai21 A2 ) ( spare_01_oai21 B1 ) ( spare_01_mux2 A0 ) ( spare_01_mux2 A1 ) ( spare_01_tielo1 L_LO ) + USE SIGNAL ;
    - spare_02_low0 ( spare_02_flop D ) ( spare_02_flop SCD ) ( spare_02_flop SCE ) ( spare_02_inv0 A ) ( spare_02_inv1 A ) ( spare_02_nor2 A ) ( spare_02_nor2 B ) ( spare_02_buf A ) ( spare_02_tielo0 L_LO ) + USE SIGNAL ;
    - spare_02_high ( spare_02_flop RESET_B ) ( spare_02_nand2 A ) ( spare_02_nand2 B ) ( spare_02_mux2 S ) ( spare_02_tiehi L_HI ) + USE SIGNAL ;
    - spare_02_low1 ( spare_02_aoi21 A1 ) ( spare_02_aoi21 A2 ) ( spare_02_aoi21 B1 ) ( spare_02_oai21 A1 ) ( spare_02_oai21 A2 ) ( spare_02_oai21 B1 ) ( spare_02_mux2 A0 ) ( spare_02_mux2 A1 ) ( spare_02_tielo1 L_LO ) + USE SIGNAL ;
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
