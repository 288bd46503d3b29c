VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3337440 2113020 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 6953 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 0 979020 N DO 6953 BY 1 STEP 480 0 ;
TRACKS X 480 DO 6952 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 5030 STEP 420 LAYER Metal1 ;
VIAS 1 ;
    - top_via_10000 + RECT TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + RECT TopVia2 ( -1000 -1000 ) ( 1000 1000 ) + RECT TopMetal2 ( -5000 -5000 ) ( 5000 5000 ) ;
END VIAS
REGIONS 1 ;
    - read_band_u_fft_u_bank0_u_sram ( 903360 999985 ) ( 1588850 1015105 ) ;
END REGIONS
COMPONENTS 58 ;
    - u_part0 corr_part + FIXED ( 60000 1299880 ) N ;
    - u_part1 corr_part + FIXED ( 1683360 1299880 ) FN ;
    - u_part2 corr_part + FIXED ( 60000 3780 ) FS ;
    - u_part3 corr_part + FIXED ( 1683360 3780 ) S ;
    - u_capture.u_buffer0.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 159840 1098540 ) N ;
    - u_capture.u_buffer1.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 159840 822700 ) FS ;
    - u_fft.u_bank0.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 903360 1020105 ) N ;
    - u_fft.u_bank1.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1748640 872700 ) FS ;
    - clkbuf_core_0 sg13g2_buf_8 + PLACED ( 700800 979020 ) N ;
    - u_peak_gate.u_cell sg13g2_slgcp_1 + PLACED ( 700800 982800 ) FS ;
    - clkbuf_tck_0 sg13g2_buf_4 + PLACED ( 700800 986580 ) N ;
    - scan_en_buffer sg13g2_buf_8 + PLACED ( 700800 990360 ) FS ;
    - _30001_ sg13g2_nand2_1 + PLACED ( 700800 994140 ) N ;
    - _30002_ sg13g2_nand2_1 + PLACED ( 700800 997920 ) FS ;
    - u_core_reset_sync.first_stage$_DFF_PN0__522 sg13g2_tiehi + PLACED ( 700800 1001700 ) N ;
    - u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1005480 ) FS ;
    - u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1009260 ) N ;
    - u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1013040 ) FS ;
    - u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1016820 ) N ;
    - u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1020600 ) FS ;
    - u_fft.sampled\[29\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1024380 ) N ;
    - u_mbist.done$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1028160 ) FS ;
    - u_fft.issue\[29\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1031940 ) N ;
    - u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1035720 ) FS ;
    - u_core_reset_sync.first_stage$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1039500 ) N ;
    - u_core_reset_sync.second_stage$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1043280 ) FS ;
    - u_servo.integrator\[30\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1047060 ) N ;
    - u_capture.input_i\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1050840 ) FS ;
    - u_capture.delayed_sample\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1054620 ) N ;
    - u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1058400 ) FS ;
    - u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1062180 ) N ;
    - u_mbist.u_tap.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1065960 ) FS ;
    - u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1069740 ) N ;
    - u_mbist.u_status_sync.q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1073520 ) FS ;
    - u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 700800 1077300 ) N ;
    - scan_in_buffer_0_0 sg13g2_buf_2 + PLACED ( 700800 1081080 ) FS ;
    - load_slew_top_0_0 sg13g2_buf_2 + PLACED ( 700800 1084860 ) N ;
    - scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 700800 1088640 ) FS ;
    - scan_in_buffer_1_0 sg13g2_dlygate4sd3_1 + PLACED ( 700800 1092420 ) N ;
    - scan_in_buffer_1_1 sg13g2_buf_2 + PLACED ( 700800 1096200 ) FS ;
    - scan_out_buffer_1 sg13g2_buf_2 + PLACED ( 700800 1099980 ) N ;
    - scan_out_buffer_2 sg13g2_buf_2 + PLACED ( 700800 1103760 ) FS ;
    - scan_in_buffer_3_0 sg13g2_buf_2 + PLACED ( 700800 1107540 ) N ;
    - scan_out_buffer_3 sg13g2_buf_2 + PLACED ( 700800 1111320 ) FS ;
    - scan_out_buffer_4 sg13g2_buf_2 + PLACED ( 700800 1115100 ) N ;
    - scan_out_buffer_5 sg13g2_buf_2 + PLACED ( 700800 1118880 ) FS ;
    - spare_00_flop sg13g2_sdfrbpq_1 + PLACED ( 652800 1054620 ) N ;
    - spare_00_inv0 sg13g2_inv_1 + PLACED ( 669600 1054620 ) N ;
    - spare_00_inv1 sg13g2_inv_1 + PLACED ( 671040 1054620 ) N ;
    - spare_00_nand2 sg13g2_nand2_1 + PLACED ( 672480 1054620 ) N ;
    - spare_00_nor2 sg13g2_nor2_1 + PLACED ( 674400 1054620 ) N ;
    - spare_00_aoi21 sg13g2_a21oi_1 + PLACED ( 676320 1054620 ) N ;
    - spare_00_oai21 sg13g2_o21ai_1 + PLACED ( 678720 1054620 ) N ;
    - spare_00_mux2 sg13g2_mux2_1 + PLACED ( 681120 1054620 ) N ;
    - spare_00_buf sg13g2_buf_1 + PLACED ( 685920 1054620 ) N ;
    - spare_00_tiehi sg13g2_tiehi + PLACED ( 687840 1054620 ) N ;
    - spare_00_tielo0 sg13g2_tielo + PLACED ( 689760 1054620 ) N ;
    - spare_00_tielo1 sg13g2_tielo + PLACED ( 691680 1054620 ) N ;
END COMPONENTS
PINS 45 ;
    - sample_clk + NET sample_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 840000 ) N ;
    - sample_rst_n + NET sample_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 856380 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 872760 ) N ;
    - smp_i[0] + NET smp_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 889140 ) N ;
    - smp_i[1] + NET smp_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 905520 ) N ;
    - smp_q[0] + NET smp_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 921900 ) N ;
    - smp_q[1] + NET smp_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 938280 ) N ;
    - tap_tck + NET tap_tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 954660 ) N ;
    - tap_tdi + NET tap_tdi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 971040 ) N ;
    - tap_tdo + NET tap_tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 987420 ) N ;
    - tap_tms + NET tap_tms + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1003800 ) N ;
    - tap_trst_n + NET tap_trst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1020180 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1036560 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1052940 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1069320 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1085700 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1102080 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1118460 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1134840 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1151220 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1167600 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1183980 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1200360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1216740 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1233120 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1249500 ) N ;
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
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 30000 16780 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 1668480 16780 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 3307200 16780 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 856800 1987880 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 2480160 1987880 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 30000 2095830 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 1668480 2095830 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 3307200 2095830 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 856800 124730 ) N
      + PORT
        + LAYER TopMetal2 ( -25000 -11000 ) ( 25000 11000 )
        + FIXED ( 2480160 124730 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 58000 1780 ) ( 1655600 814700 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal2 22000 + SHAPE STRIPE ( 0 16780 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 44780 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 232680 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 260680 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 448580 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 476580 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 664480 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 692480 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 880380 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 908380 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1096280 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1124280 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1312180 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1340180 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1528080 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1556080 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1743980 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1771980 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1959880 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1987880 ) ( 3337440 * )
      NEW TopMetal1 20000 + SHAPE STRIPE ( 23000 5780 ) ( * 1998880 )
      NEW TopMetal1 9000 + SHAPE STRIPE ( 1662100 5780 ) ( * 1998880 )
      NEW TopMetal1 20000 + SHAPE STRIPE ( 3290960 5780 ) ( * 1998880 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 91800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 331800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 571800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 811800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1051800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1291800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1531800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1771800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2011800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2251800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2491800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2731800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2971800 815850 ) ( * 1296730 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 3211800 815850 ) ( * 1296730 )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1035105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1075105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1115105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1155105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1195105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 887700 ) ( 2440160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 927700 ) ( 2440160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 967700 ) ( 2440160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 1007700 ) ( 2440160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 1047700 ) ( 2440160 * )
      NEW TopMetal1 0 + SHAPE STRIPE ( 91800 16780 ) top_via_10000 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 22000 + SHAPE STRIPE ( 0 124730 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 152730 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 340630 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 368630 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 556530 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 584530 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 772430 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 800430 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 988330 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1016330 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1204230 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1232230 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1420130 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1448130 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1636030 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1664030 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1851930 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 1879930 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 2067830 ) ( 3337440 * )
      NEW TopMetal2 22000 + SHAPE STRIPE ( 0 2095830 ) ( 3337440 * )
      NEW TopMetal1 20000 + SHAPE STRIPE ( 46000 113730 ) ( * 2106830 )
      NEW TopMetal1 9000 + SHAPE STRIPE ( 1674860 113730 ) ( * 2106830 )
      NEW TopMetal1 20000 + SHAPE STRIPE ( 3313960 113730 ) ( * 2106830 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 121800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 361800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 601800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 841800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1081800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1321800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1561800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 1801800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2041800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2281800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2521800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 2761800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 3001800 819630 ) ( * 1292950 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 3241800 819630 ) ( * 1292950 )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1055105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1095105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1135105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1175105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 909505 1215105 ) ( 1596800 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 907700 ) ( 2440160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 947700 ) ( 2440160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 987700 ) ( 2440160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 1027700 ) ( 2440160 * )
      NEW Metal5 3000 + SHAPE STRIPE ( 1754785 1067700 ) ( 2440160 * )
      NEW TopMetal1 0 + SHAPE STRIPE ( 121800 124730 ) top_via_10000 ;
END SPECIALNETS
NETS 94 ;
    - core_clk ( PIN core_clk ) ( clkbuf_core_0 A ) ( u_peak_gate.u_cell CLK ) ( u_part0 core_clk ) ( u_part1 core_clk ) ( u_part2 core_clk ) ( u_part3 core_clk ) + USE SIGNAL ;
    - clk_core_0 ( clkbuf_core_0 X ) ( u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ CLK ) ( u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_ CLK ) ( u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_ CLK ) ( u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ CLK ) ( u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_ CLK ) ( u_fft.sampled\[29\]$_DFF_PP0_ CLK ) ( u_mbist.done$_DFFE_PP0P_ CLK ) ( u_fft.issue\[29\]$_DFFE_PP0P_ CLK ) ( u_core_reset_sync.first_stage$_DFF_PN0_ CLK ) ( u_core_reset_sync.second_stage$_DFF_PN0_ CLK ) ( u_servo.integrator\[30\]$_DFFE_PP0P_ CLK ) ( spare_00_flop CLK ) + USE SIGNAL ;
    - u_peak_gate.gated_clk ( u_peak_gate.u_cell GCLK ) ( u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ CLK ) + USE SIGNAL ;
    - u_fft.issue\[29\] ( u_peak_gate.u_cell GATE ) ( u_fft.issue\[29\]$_DFFE_PP0P_ Q ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - tap_tck ( PIN tap_tck ) ( clkbuf_tck_0 A ) + USE SIGNAL ;
    - clk_tck_0 ( clkbuf_tck_0 X ) ( u_mbist.u_tap.state\[0\]$_DFF_PP0_ CLK ) ( u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_ CLK ) ( u_mbist.u_status_sync.q\[0\]$_DFF_PP0_ CLK ) ( u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_ CLK ) + USE SIGNAL ;
    - sample_clk ( PIN sample_clk ) ( u_capture.input_i\[0\]$_DFF_P_ CLK ) ( u_capture.delayed_sample\[0\]$_DFF_P_ CLK ) ( u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_ CLK ) ( u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_tree ( scan_en_buffer X ) ( u_part0 scan_en ) ( u_part1 scan_en ) ( u_part2 scan_en ) ( u_part3 scan_en ) ( u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ SCE ) ( u_capture.u_fifo.read_gray\[0\]$_DFFE_PP0P_ SCE ) ( u_capture.u_fifo.read_data\[23\]$_DFFE_PP0P_ SCE ) ( u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ SCE ) ( u_fft.u_butterfly.rotated_imag\[20\]$_DFF_PP0_ SCE ) ( u_fft.sampled\[29\]$_DFF_PP0_ SCE ) ( u_mbist.done$_DFFE_PP0P_ SCE ) ( u_fft.issue\[29\]$_DFFE_PP0P_ SCE ) ( u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ SCE ) ( u_core_reset_sync.first_stage$_DFF_PN0_ SCE ) ( u_core_reset_sync.second_stage$_DFF_PN0_ SCE ) ( u_servo.integrator\[30\]$_DFFE_PP0P_ SCE ) ( u_capture.input_i\[0\]$_DFF_P_ SCE ) ( u_capture.delayed_sample\[0\]$_DFF_P_ SCE ) ( u_capture.u_fifo.u_read_pointer_sync.first_stage\[0\]$_DFF_PP0_ SCE ) ( u_capture.u_fifo.u_read_pointer_sync.q\[0\]$_DFF_PP0_ SCE ) ( u_mbist.u_tap.state\[0\]$_DFF_PP0_ SCE ) ( u_mbist.u_status_sync.first_stage\[0\]$_DFF_PP0_ SCE ) ( u_mbist.u_status_sync.q\[0\]$_DFF_PP0_ SCE ) ( u_mbist.u_tap.data_shift\[10\]$_DFFE_PP0P_ SCE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_peak_gate.u_cell SCE ) ( u_part0 test_mode ) ( u_part1 test_mode ) ( u_part2 test_mode ) ( u_part3 test_mode ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_part0 core_rst_n ) ( u_part1 core_rst_n ) ( u_part2 core_rst_n ) ( u_part3 core_rst_n ) ( u_core_reset_sync.first_stage$_DFF_PN0_ RESET_B ) ( u_core_reset_sync.second_stage$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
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
    - part_scan_2_3_0 ( u_part2 scan_out[0] ) ( u_part3 scan_in[0] ) + USE SIGNAL ;
    - top_scan_link_0 ( u_part3 scan_out[0] ) ( load_slew_top_0_0 A ) + USE SIGNAL ;
    - top_scan_link_0_0 ( load_slew_top_0_0 X ) ( u_capture.u_fifo.read_data\[22\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_in_buffer_1_0 A ) + USE SIGNAL ;
    - scan_in_1_0 ( scan_in_buffer_1_0 X ) ( scan_in_buffer_1_1 A ) + USE SIGNAL ;
    - scan_in_1_1 ( scan_in_buffer_1_1 X ) ( u_part0 scan_in[1] ) + USE SIGNAL ;
    - part_scan_0_1_1 ( u_part0 scan_out[1] ) ( u_part1 scan_in[1] ) + USE SIGNAL ;
    - part_scan_1_2_1 ( u_part1 scan_out[1] ) ( u_part2 scan_in[1] ) + USE SIGNAL ;
    - part_scan_2_3_1 ( u_part2 scan_out[1] ) ( u_part3 scan_in[1] ) + USE SIGNAL ;
    - top_scan_link_1 ( u_part3 scan_out[1] ) ( u_fft.u_butterfly.rotated_imag\[21\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_part0 scan_in[2] ) + USE SIGNAL ;
    - part_scan_0_1_2 ( u_part0 scan_out[2] ) ( u_part1 scan_in[2] ) + USE SIGNAL ;
    - part_scan_1_2_2 ( u_part1 scan_out[2] ) ( u_part2 scan_in[2] ) + USE SIGNAL ;
    - part_scan_2_3_2 ( u_part2 scan_out[2] ) ( u_part3 scan_in[2] ) ( u_fft.sampled\[29\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - top_scan_link_2 ( u_part3 scan_out[2] ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 X ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_in_buffer_3_0 A ) + USE SIGNAL ;
    - scan_in_3_0 ( scan_in_buffer_3_0 X ) ( u_part0 scan_in[3] ) + USE SIGNAL ;
    - part_scan_0_1_3 ( u_part0 scan_out[3] ) ( u_part1 scan_in[3] ) + USE SIGNAL ;
    - part_scan_1_2_3 ( u_part1 scan_out[3] ) ( u_part2 scan_in[3] ) + USE SIGNAL ;
    - part_scan_2_3_3 ( u_part2 scan_out[3] ) ( u_part3 scan_in[3] ) + USE SIGNAL ;
    - top_scan_link_3 ( u_part3 scan_out[3] ) ( u_fft.u_peak.peak_power\[0\]$_DFFE_PP0P_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_capture.input_i\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 X ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_mbist.u_tap.state\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 X ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - spare_00_low0 ( spare_00_flop D ) ( spare_00_flop SCD ) ( spare_00_flop SCE ) ( spare_00_inv0 A ) ( spare_00_inv1 A ) ( spare_00_nor2 A ) ( spare_00_nor2 B ) ( spare_00_buf A ) ( spare_00_tielo0 L_LO ) + USE SIGNAL ;
    - spare_00_high ( spare_00_flop RESET_B ) ( spare_00_nand2 A ) ( spare_00_nand2 B ) ( spare_00_mux2 S ) ( spare_00_tiehi L_HI ) + USE SIGNAL ;
    - spare_00_low1 ( spare_00_aoi21 A1 ) ( spare_00_aoi21 A2 ) ( spare_00_aoi21 B1 ) ( spare_00_oai21 A1 ) ( spare_00_oai21 A2 ) ( spare_00_oai21 B1 ) ( spare_00_mux2 A0 ) ( spare_00_mux2 A1 ) ( spare_00_tielo1 L_LO ) + USE SIGNAL ;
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
