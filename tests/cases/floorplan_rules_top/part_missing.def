VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3337440 2328480 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 6953 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 0 1001700 N DO 6953 BY 1 STEP 480 0 ;
TRACKS X 480 DO 6952 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 5543 STEP 420 LAYER Metal1 ;
VIAS 1 ;
    - top_via_10000 + RECT TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + RECT TopVia2 ( -1000 -1000 ) ( 1000 1000 ) + RECT TopMetal2 ( -5000 -5000 ) ( 5000 5000 ) ;
END VIAS
REGIONS 1 ;
    - read_band_u_fft_u_bank0_u_sram ( 1325760 1215885 ) ( 2011250 1231005 ) ;
END REGIONS
COMPONENTS 46 ;
    - u_part0 corr_part + FIXED ( 60000 1515780 ) N ;
    - u_part1 corr_part + FIXED ( 1683360 1515780 ) FN ;
    - u_part2 corr_part + FIXED ( 60000 3780 ) FS ;
    - u_part3_copy corr_part + FIXED ( 1683360 3780 ) S ;
    - u_capture.u_buffer0.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 159840 1264435 ) N ;
    - u_capture.u_buffer1.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 159840 872700 ) FS ;
    - u_fft.u_bank0.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1325760 1236005 ) N ;
    - u_fft.u_bank1.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1325760 872700 ) FS ;
    - clkbuf_core_0 sg13g2_buf_8 + PLACED ( 700800 1001700 ) N ;
    - u_peak_gate.u_cell sg13g2_slgcp_1 + PLACED ( 700800 1005480 ) FS ;
    - clkbuf_tck_0 sg13g2_buf_4 + PLACED ( 700800 1009260 ) N ;
    - scan_en_buffer sg13g2_buf_8 + PLACED ( 700800 1013040 ) FS ;
    - _30001_ sg13g2_nand2_1 + PLACED ( 700800 1016820 ) N ;
    - _30002_ sg13g2_nand2_1 + PLACED ( 700800 1020600 ) FS ;
    - u_core_reset_sync.first_stage$_DFF_PN0__522 sg13g2_tiehi + PLACED ( 700800 1024380 ) N ;
    - u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1028160 ) FS ;
    - u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1031940 ) N ;
    - u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1035720 ) FS ;
    - u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1039500 ) N ;
    - u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1043280 ) FS ;
    - u_fft.sampled\[29\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1047060 ) N ;
    - u_mbist.done$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1050840 ) FS ;
    - u_fft.issue\[29\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1054620 ) N ;
    - u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1058400 ) FS ;
    - u_core_reset_sync.first_stage$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1062180 ) N ;
    - u_core_reset_sync.second_stage$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1065960 ) FS ;
    - u_servo.integrator\[30\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1069740 ) N ;
    - u_capture.input_i\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1073520 ) FS ;
    - u_capture.delayed_sample\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1077300 ) N ;
    - u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1081080 ) FS ;
    - u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1084860 ) N ;
    - u_mbist.u_tap.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1088640 ) FS ;
    - u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1092420 ) N ;
    - u_mbist.u_status_sync.q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1096200 ) FS ;
    - u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1099980 ) N ;
    - scan_in_buffer_0_0 sg13g2_buf_2 + PLACED ( 700800 1103760 ) FS ;
    - load_slew_top_0_0 sg13g2_buf_2 + PLACED ( 700800 1107540 ) N ;
    - scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 700800 1111320 ) FS ;
    - scan_in_buffer_1_0 sg13g2_dlygate4sd3_1 + PLACED ( 700800 1115100 ) N ;
    - scan_in_buffer_1_1 sg13g2_buf_2 + PLACED ( 700800 1118880 ) FS ;
    - scan_out_buffer_1 sg13g2_buf_2 + PLACED ( 700800 1122660 ) N ;
    - scan_out_buffer_2 sg13g2_buf_2 + PLACED ( 700800 1126440 ) FS ;
    - scan_in_buffer_3_0 sg13g2_buf_2 + PLACED ( 700800 1130220 ) N ;
    - scan_out_buffer_3 sg13g2_buf_2 + PLACED ( 700800 1134000 ) FS ;
    - scan_out_buffer_4 sg13g2_buf_2 + PLACED ( 700800 1137780 ) N ;
    - scan_out_buffer_5 sg13g2_buf_2 + PLACED ( 700800 1141560 ) FS ;
END COMPONENTS
PINS 45 ;
    - sample_clk + NET sample_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 900000 ) N ;
    - sample_rst_n + NET sample_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 920160 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 940320 ) N ;
    - smp_i[0] + NET smp_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 960480 ) N ;
    - smp_i[1] + NET smp_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 980640 ) N ;
    - smp_q[0] + NET smp_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1000800 ) N ;
    - smp_q[1] + NET smp_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1020960 ) N ;
    - tap_tck + NET tap_tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1041120 ) N ;
    - tap_tdi + NET tap_tdi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1061280 ) N ;
    - tap_tdo + NET tap_tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1081440 ) N ;
    - tap_tms + NET tap_tms + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1101600 ) N ;
    - tap_trst_n + NET tap_trst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1121760 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1141920 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1162080 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1182240 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1202400 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1222560 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1242720 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1262880 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1283040 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1303200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1323360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1343520 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1363680 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1383840 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1404000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1656000 360 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1656960 360 ) N ;
    - pkt_in_valid + NET pkt_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1657920 360 ) N ;
    - pkt_in_ready + NET pkt_in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1658880 360 ) N ;
    - pkt_in_last + NET pkt_in_last + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1659840 360 ) N ;
    - pkt_in_data[0] + NET pkt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1660800 360 ) N ;
    - pkt_in_data[1] + NET pkt_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1661760 360 ) N ;
    - pkt_out_valid + NET pkt_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1662720 360 ) N ;
    - pkt_out_ready + NET pkt_out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1663680 360 ) N ;
    - pkt_out_last + NET pkt_out_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1664640 360 ) N ;
    - pkt_out_data[0] + NET pkt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1665600 360 ) N ;
    - pkt_out_data[1] + NET pkt_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1666560 360 ) N ;
    - synth_strobe + NET synth_strobe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3337080 832860 ) N ;
    - synth_fcw[0] + NET synth_fcw[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3337080 853860 ) N ;
    - synth_fcw[1] + NET synth_fcw[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3337080 874860 ) N ;
    - synth_phase[0] + NET synth_phase[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3337080 895860 ) N ;
    - synth_phase[1] + NET synth_phase[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3337080 916860 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 30000 30780 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 1668480 30780 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 3307200 30780 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 856800 2189780 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 2480160 2189780 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 30000 2297730 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 1668480 2297730 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 3307200 2297730 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 856800 138730 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -25000 ) ( 25000 25000 )
        + FIXED ( 2480160 138730 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 58000 1780 ) ( 1655600 814700 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal2 50000 + SHAPE STRIPE ( 0 30780 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 246680 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 462580 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 678480 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 894380 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1110280 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1326180 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1542080 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1757980 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1973880 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 2189780 ) ( 3337440 * )
      NEW TopMetal1 20000 + SHAPE STRIPE ( 23000 5780 ) ( * 2214780 )
      NEW TopMetal1 9000 + SHAPE STRIPE ( 1662100 5780 ) ( * 2214780 )
      NEW TopMetal1 20000 + SHAPE STRIPE ( 3290960 5780 ) ( * 2214780 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 91800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 331800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 571800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 811800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1051800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1291800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1531800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1771800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2011800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2251800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2491800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2731800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2971800 815850 ) ( * 1512630 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 3211800 815850 ) ( * 1512630 )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 887700 ) ( 2020160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 927700 ) ( 2020160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 967700 ) ( 2020160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 1007700 ) ( 2020160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 1047700 ) ( 2020160 * )
      NEW TopMetal1 0 + SHAPE STRIPE ( 91800 30780 ) top_via_10000 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 50000 + SHAPE STRIPE ( 0 138730 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 354630 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 570530 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 786430 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1002330 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1218230 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1434130 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1650030 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 1865930 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 2081830 ) ( 3337440 * )
      NEW TopMetal2 50000 + SHAPE STRIPE ( 0 2297730 ) ( 3337440 * )
      NEW TopMetal1 20000 + SHAPE STRIPE ( 46000 113730 ) ( * 2322730 )
      NEW TopMetal1 9000 + SHAPE STRIPE ( 1674860 113730 ) ( * 2322730 )
      NEW TopMetal1 20000 + SHAPE STRIPE ( 3313960 113730 ) ( * 2322730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 121800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 361800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 601800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 841800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1081800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1321800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1561800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1801800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2041800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2281800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2521800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2761800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 3001800 819630 ) ( * 1508850 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 3241800 819630 ) ( * 1508850 )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 907700 ) ( 2020160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 947700 ) ( 2020160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 987700 ) ( 2020160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 1027700 ) ( 2020160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1331905 1067700 ) ( 2020160 * )
      NEW TopMetal1 0 + SHAPE STRIPE ( 121800 138730 ) top_via_10000 ;
END SPECIALNETS
NETS 91 ;
    - core_clk ( PIN core_clk ) ( clkbuf_core_0 A ) ( u_peak_gate.u_cell CLK ) ( u_part0 core_clk ) ( u_part1 core_clk ) ( u_part2 core_clk ) ( u_part3_copy core_clk ) + USE SIGNAL ;
    - clk_core_0 ( clkbuf_core_0 X ) ( u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ CLK ) ( u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_ CLK ) ( u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_ CLK ) ( u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ CLK ) ( u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_ CLK ) ( u_fft.sampled\[29\]$_DFF_PP0_ CLK ) ( u_mbist.done$_DFFE_PP0P_ CLK ) ( u_fft.issue\[29\]$_DFFE_PP0P_ CLK ) ( u_core_reset_sync.first_stage$_DFF_PN0_ CLK ) ( u_core_reset_sync.second_stage$_DFF_PN0_ CLK ) ( u_servo.integrator\[30\]$_DFFE_PP0P_ CLK ) + USE SIGNAL ;
    - u_peak_gate.gated_clk ( u_peak_gate.u_cell GCLK ) ( u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ CLK ) + USE SIGNAL ;
    - u_fft.issue\[29\] ( u_peak_gate.u_cell GATE ) ( u_fft.issue\[29\]$_DFFE_PP0P_ Q ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - tap_tck ( PIN tap_tck ) ( clkbuf_tck_0 A ) + USE SIGNAL ;
    - clk_tck_0 ( clkbuf_tck_0 X ) ( u_mbist.u_tap.state\[0\]$_DFF_PP0_ CLK ) ( u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_ CLK ) ( u_mbist.u_status_sync.q\[0\]$_DFF_PP0_ CLK ) ( u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_ CLK ) + USE SIGNAL ;
    - sample_clk ( PIN sample_clk ) ( u_capture.input_i\[0\]$_DFF_P_ CLK ) ( u_capture.delayed_sample\[0\]$_DFF_P_ CLK ) ( u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_ CLK ) ( u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_tree ( scan_en_buffer X ) ( u_part0 scan_en ) ( u_part1 scan_en ) ( u_part2 scan_en ) ( u_part3_copy scan_en ) ( u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ SCE ) ( u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_ SCE ) ( u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_ SCE ) ( u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ SCE ) ( u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_ SCE ) ( u_fft.sampled\[29\]$_DFF_PP0_ SCE ) ( u_mbist.done$_DFFE_PP0P_ SCE ) ( u_fft.issue\[29\]$_DFFE_PP0P_ SCE ) ( u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ SCE ) ( u_core_reset_sync.first_stage$_DFF_PN0_ SCE ) ( u_core_reset_sync.second_stage$_DFF_PN0_ SCE ) ( u_servo.integrator\[30\]$_DFFE_PP0P_ SCE ) ( u_capture.input_i\[0\]$_DFF_P_ SCE ) ( u_capture.delayed_sample\[0\]$_DFF_P_ SCE ) ( u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_ SCE ) ( u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_ SCE ) ( u_mbist.u_tap.state\[0\]$_DFF_PP0_ SCE ) ( u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_ SCE ) ( u_mbist.u_status_sync.q\[0\]$_DFF_PP0_ SCE ) ( u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_ SCE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_peak_gate.u_cell SCE ) ( u_part0 test_mode ) ( u_part1 test_mode ) ( u_part2 test_mode ) ( u_part3_copy test_mode ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_part0 core_rst_n ) ( u_part1 core_rst_n ) ( u_part2 core_rst_n ) ( u_part3_copy core_rst_n ) ( u_core_reset_sync.first_stage$_DFF_PN0_ RESET_B ) ( u_core_reset_sync.second_stage$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - _30001_ ( _30001_ Y ) ( u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ D ) ( u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ D ) ( u_fft.sampled\[29\]$_DFF_PP0_ D ) ( u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ D ) + USE SIGNAL ;
    - u_capture.u_fifo.read_data\[23\] ( _30001_ A ) ( u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_ Q ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - u_servo.integrator\[30\] ( _30001_ B ) ( u_servo.integrator\[30\]$_DFFE_PP0P_ Q ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - _30002_ ( _30002_ Y ) ( u_mbist.u_tap.state\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_mbist.u_tap.data_shift\[10\] ( _30002_ A ) ( u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_ Q ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - tap_tms ( PIN tap_tms ) ( _30002_ B ) + USE SIGNAL ;
    - tie_high_522 ( u_core_reset_sync.first_stage$_DFF_PN0__522 L_HI ) ( u_core_reset_sync.first_stage$_DFF_PN0_ D ) + USE SIGNAL ;
    - smp_i[0] ( PIN smp_i[0] ) ( u_capture.input_i\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_capture.u_fifo.read_data\[22\] ( u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ Q ) ( u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_ D ) ( u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - u_capture.u_fifo.read_gray\[0\] ( u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_ Q ) ( u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_ D ) ( u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_ D ) ( u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - u_fft.u_butterfly.rotated_imag\[21\] ( u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ Q ) ( u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_ D ) ( u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_fft.u_butterfly.rotated_imag\[20\] ( u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_ Q ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - u_fft.sampled\[29\] ( u_fft.sampled\[29\]$_DFF_PP0_ Q ) ( u_mbist.done$_DFFE_PP0P_ D ) ( u_mbist.done$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - u_mbist.done ( u_mbist.done$_DFFE_PP0P_ Q ) ( u_fft.issue\[29\]$_DFFE_PP0P_ D ) ( u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_ D ) ( u_fft.issue\[29\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - u_fft.u_peak.peak_power\[0\] ( u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ Q ) ( u_servo.integrator\[30\]$_DFFE_PP0P_ D ) ( u_core_reset_sync.first_stage$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_core_reset_sync.first_stage ( u_core_reset_sync.first_stage$_DFF_PN0_ Q ) ( u_core_reset_sync.second_stage$_DFF_PN0_ D ) ( u_core_reset_sync.second_stage$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_core_reset_sync.second_stage ( u_core_reset_sync.second_stage$_DFF_PN0_ Q ) ( u_servo.integrator\[30\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - u_capture.input_i\[0\] ( u_capture.input_i\[0\]$_DFF_P_ Q ) ( u_capture.delayed_sample\[0\]$_DFF_P_ D ) ( u_capture.delayed_sample\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_capture.delayed_sample\[0\] ( u_capture.delayed_sample\[0\]$_DFF_P_ Q ) ( u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\] ( u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_ Q ) ( u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_ D ) ( u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_capture.u_fifo.u_read_pointer_sync.q\[0\] ( u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_ Q ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - u_mbist.u_tap.state\[0\] ( u_mbist.u_tap.state\[0\]$_DFF_PP0_ Q ) ( u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_mbist.u_status_sync.first_stage\[0\] ( u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_ Q ) ( u_mbist.u_status_sync.q\[0\]$_DFF_PP0_ D ) ( u_mbist.u_status_sync.q\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_mbist.u_status_sync.q\[0\] ( u_mbist.u_status_sync.q\[0\]$_DFF_PP0_ Q ) ( u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_ D ) ( u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0_0 A ) + USE SIGNAL ;
    - scan_in_0_0 ( scan_in_buffer_0_0 X ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
    - part_scan_0_1_0 ( u_part0 scan_out[0] ) ( u_part1 scan_in[0] ) + USE SIGNAL ;
    - part_scan_1_2_0 ( u_part1 scan_out[0] ) ( u_part2 scan_in[0] ) + USE SIGNAL ;
    - part_scan_2_3_0 ( u_part2 scan_out[0] ) ( u_part3_copy scan_in[0] ) + USE SIGNAL ;
    - top_scan_link_0 ( u_part3_copy scan_out[0] ) ( load_slew_top_0_0 A ) + USE SIGNAL ;
    - top_scan_link_0_0 ( load_slew_top_0_0 X ) ( u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_in_buffer_1_0 A ) + USE SIGNAL ;
    - scan_in_1_0 ( scan_in_buffer_1_0 X ) ( scan_in_buffer_1_1 A ) + USE SIGNAL ;
    - scan_in_1_1 ( scan_in_buffer_1_1 X ) ( u_part0 scan_in[1] ) + USE SIGNAL ;
    - part_scan_0_1_1 ( u_part0 scan_out[1] ) ( u_part1 scan_in[1] ) + USE SIGNAL ;
    - part_scan_1_2_1 ( u_part1 scan_out[1] ) ( u_part2 scan_in[1] ) + USE SIGNAL ;
    - part_scan_2_3_1 ( u_part2 scan_out[1] ) ( u_part3_copy scan_in[1] ) + USE SIGNAL ;
    - top_scan_link_1 ( u_part3_copy scan_out[1] ) ( u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_part0 scan_in[2] ) + USE SIGNAL ;
    - part_scan_0_1_2 ( u_part0 scan_out[2] ) ( u_part1 scan_in[2] ) + USE SIGNAL ;
    - part_scan_1_2_2 ( u_part1 scan_out[2] ) ( u_part2 scan_in[2] ) + USE SIGNAL ;
    - part_scan_2_3_2 ( u_part2 scan_out[2] ) ( u_part3_copy scan_in[2] ) + USE SIGNAL ;
    - top_scan_link_2 ( u_part3_copy scan_out[2] ) ( u_fft.sampled\[29\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 X ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_in_buffer_3_0 A ) + USE SIGNAL ;
    - scan_in_3_0 ( scan_in_buffer_3_0 X ) ( u_part0 scan_in[3] ) + USE SIGNAL ;
    - part_scan_0_1_3 ( u_part0 scan_out[3] ) ( u_part1 scan_in[3] ) + USE SIGNAL ;
    - part_scan_1_2_3 ( u_part1 scan_out[3] ) ( u_part2 scan_in[3] ) + USE SIGNAL ;
    - part_scan_2_3_3 ( u_part2 scan_out[3] ) ( u_part3_copy scan_in[3] ) + USE SIGNAL ;
    - top_scan_link_3 ( u_part3_copy scan_out[3] ) ( u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_capture.input_i\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 X ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_mbist.u_tap.state\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 X ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - sample_rst_n ( PIN sample_rst_n ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) + USE SIGNAL ;
    - smp_i[1] ( PIN smp_i[1] ) + USE SIGNAL ;
    - smp_q[0] ( PIN smp_q[0] ) + USE SIGNAL ;
    - smp_q[1] ( PIN smp_q[1] ) + USE SIGNAL ;
    - tap_tdi ( PIN tap_tdi ) + USE SIGNAL ;
    - tap_tdo ( PIN tap_tdo ) + USE SIGNAL ;
    - tap_trst_n ( PIN tap_trst_n ) + USE SIGNAL ;
    - pkt_in_valid ( PIN pkt_in_valid ) + USE SIGNAL ;
    - pkt_in_ready ( PIN pkt_in_ready ) + USE SIGNAL ;
    - pkt_in_last ( PIN pkt_in_last ) + USE SIGNAL ;
    - pkt_in_data[0] ( PIN pkt_in_data[0] ) + USE SIGNAL ;
    - pkt_in_data[1] ( PIN pkt_in_data[1] ) + USE SIGNAL ;
    - pkt_out_valid ( PIN pkt_out_valid ) + USE SIGNAL ;
    - pkt_out_ready ( PIN pkt_out_ready ) + USE SIGNAL ;
    - pkt_out_last ( PIN pkt_out_last ) + USE SIGNAL ;
    - pkt_out_data[0] ( PIN pkt_out_data[0] ) + USE SIGNAL ;
    - pkt_out_data[1] ( PIN pkt_out_data[1] ) + USE SIGNAL ;
    - synth_strobe ( PIN synth_strobe ) + USE SIGNAL ;
    - synth_fcw[0] ( PIN synth_fcw[0] ) + USE SIGNAL ;
    - synth_fcw[1] ( PIN synth_fcw[1] ) + USE SIGNAL ;
    - synth_phase[0] ( PIN synth_phase[0] ) + USE SIGNAL ;
    - synth_phase[1] ( PIN synth_phase[1] ) + USE SIGNAL ;
END NETS
END DESIGN
