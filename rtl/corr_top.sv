// ============================================================================
// corr_top.sv  -  correlator top level
// ============================================================================

module corr_top #(
  parameter int BINS_PER_CYCLE = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] pkt_in_data,
  input  logic        pkt_in_valid,
  input  logic        pkt_in_last,
  output logic        pkt_in_ready,
  output logic [15:0] pkt_out_data,
  output logic        pkt_out_valid,
  output logic        pkt_out_last,
  input  logic        pkt_out_ready,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  output logic [31:0] synth_fcw,
  output logic [15:0] synth_phase,
  output logic        synth_strobe,
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam int WORD_WIDTH    = 32 * BINS_PER_CYCLE;
  localparam int ADDRESS_WIDTH = 11 - BINS_PER_CYCLE;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       core_rst_sync_n;
  logic [3:0] part_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // Each partition gets its own registered copy, placed at its port, and
  // synchronizes it again behind the port.
  for (genvar p = 0; p < 4; p++) begin : gen_part_reset
    reset_sync u_part_reset (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .test_mode (test_mode),
      .rst_n_out (part_rst_n[p])
    );
  end

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================
  logic capture_clock_enable;
  logic fft_clock_enable;
  logic peak_clock_enable;
  logic servo_clock_enable;
  logic capture_clk;
  logic fft_clk;
  logic peak_clk;
  logic servo_clk;

  clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (capture_clock_enable),
    .test_mode (test_mode),
    .gclk      (capture_clk)
  );

  clock_gate u_fft_gate (
    .clk       (core_clk),
    .enable    (fft_clock_enable),
    .test_mode (test_mode),
    .gclk      (fft_clk)
  );

  clock_gate u_peak_gate (
    .clk       (core_clk),
    .enable    (peak_clock_enable),
    .test_mode (test_mode),
    .gclk      (peak_clk)
  );

  clock_gate u_servo_gate (
    .clk       (core_clk),
    .enable    (servo_clock_enable),
    .test_mode (test_mode),
    .gclk      (servo_clk)
  );

  // ==========================================================================
  // Packet input, registers and output
  // ==========================================================================
  logic        bus_busy;
  logic [3:0]  accumulation_open;
  logic        bist_running;
  logic        bist_en;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic        read_pending;
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic        read_done;
  logic        start_request;
  logic        load_header;
  logic        address_beat;
  logic        data_beat;
  logic        beat_last;
  logic [15:0] beat_data;
  logic        data_space;
  logic        load_open;
  logic        word_pending;
  logic        load_pending;
  logic        ref_write;
  logic [1:0]  word_candidate;
  logic [8:0]  word_address;
  logic [63:0] word_data;
  logic [3:0]  load_partitions;

  pkt_parser u_parser (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .pkt_in_data       (pkt_in_data),
    .pkt_in_valid      (pkt_in_valid),
    .pkt_in_last       (pkt_in_last),
    .pkt_in_ready      (pkt_in_ready),
    .bus_busy          (bus_busy),
    .accumulation_open (accumulation_open),
    .bist_active       (bist_running || bist_en),
    .write_strobe      (write_strobe),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_pending      (read_pending),
    .read_address      (read_address),
    .read_done         (read_done),
    .start_request     (start_request),
    .load_header       (load_header),
    .address_beat      (address_beat),
    .data_beat         (data_beat),
    .beat_last         (beat_last),
    .beat_data         (beat_data),
    .data_space        (data_space),
    .load_busy         (load_open || word_pending),
    .load_pending      (load_pending)
  );

  pkt_refload u_refload (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .load_header     (load_header),
    .address_beat    (address_beat),
    .data_beat       (data_beat),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .word_written    (ref_write),
    .load_open       (load_open),
    .word_pending    (word_pending),
    .data_space      (data_space),
    .word_candidate  (word_candidate),
    .word_address    (word_address),
    .word_data       (word_data),
    .load_partitions (load_partitions)
  );

  logic        load_working;
  logic        epoch_running;
  logic        start_queued;
  logic [15:0] epoch_count;
  logic [3:0]  mask;
  logic [5:0]  reps;
  logic [15:0] shift;
  logic [3:0]  servo_mask;
  logic [15:0] kp;
  logic [15:0] ki;
  logic [31:0] fcw_base;
  logic [15:0] spacing;
  logic        servo_enable;
  logic        servo_clear_request;

  pkt_registers u_registers (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .test_mode           (test_mode),
    .write_strobe        (write_strobe),
    .write_address       (write_address),
    .write_data          (write_data),
    .load_working        (load_working),
    .read_address        (read_address),
    .read_data           (read_data),
    .status              ({load_open || word_pending, bist_running, start_queued, epoch_running}),
    .epoch_count         (epoch_count),
    .mask                (mask),
    .reps                (reps),
    .shift               (shift),
    .servo_mask          (servo_mask),
    .kp                  (kp),
    .ki                  (ki),
    .fcw_base            (fcw_base),
    .spacing             (spacing),
    .servo_enable        (servo_enable),
    .servo_clear_request (servo_clear_request)
  );

  logic        result_request;
  logic        result_header_loaded;
  logic        result_done;
  logic        aborted;
  logic        servo_applied;
  logic        servo_restarted;
  logic [15:0] epoch_cycles;
  logic [15:0] last_broadcast_cycles;
  logic [15:0] accumulate_cycles;
  logic [7:0]  skip_count;
  logic [39:0] lags;
  logic [63:0] fines;
  logic [63:0] phases;
  logic [63:0] powers;

  pkt_formatter u_formatter (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .test_mode             (test_mode),
    .pkt_out_data          (pkt_out_data),
    .pkt_out_valid         (pkt_out_valid),
    .pkt_out_last          (pkt_out_last),
    .pkt_out_ready         (pkt_out_ready),
    .result_request        (result_request),
    .epoch_number          (epoch_count[7:0]),
    .aborted               (aborted),
    .servo_applied         (servo_applied),
    .servo_restarted       (servo_restarted),
    .mask                  (mask),
    .skip_count            (skip_count),
    .epoch_cycles          (epoch_cycles),
    .last_broadcast_cycles (last_broadcast_cycles),
    .accumulate_cycles     (accumulate_cycles),
    .lags                  (lags),
    .fines                 (fines),
    .phases                (phases),
    .powers                (powers),
    .synth_fcw             (synth_fcw),
    .synth_phase           (synth_phase),
    .result_header_loaded  (result_header_loaded),
    .result_done           (result_done),
    .read_pending          (read_pending),
    .read_address          (read_address),
    .read_data             (read_data),
    .read_done             (read_done)
  );

  // ==========================================================================
  // Epoch sequencer
  // ==========================================================================
  logic        sample_path_ready;
  logic        capture_wanted;
  logic        epoch_start;
  logic        epoch_end;
  logic        capture_start;
  logic        capture_done;
  logic        capture_skip;
  logic        start_forward;
  logic        start_broadcast;
  logic        broadcast_first;
  logic        start_readback;
  logic        start_inverse;
  logic [1:0]  candidate;
  logic        fft_busy;
  logic        fft_done;
  logic        capture_released;
  logic        broadcast_beat;
  logic [9:0]  peak_lag;
  logic [15:0] peak_fine;
  logic [15:0] peak_phase;
  logic [15:0] peak_power;
  logic        servo_update;
  logic        servo_clear;
  logic [3:0]  servo_select;
  logic        servo_done;
  logic        servo_updated;
  logic [3:0]  part_clk_en;
  logic        epoch_busy;

  epoch_ctrl u_epoch (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .test_mode             (test_mode),
    .start_request         (start_request),
    .bist_running          (bist_running),
    .bist_en               (bist_en),
    .epoch_busy            (epoch_busy),
    .epoch_running         (epoch_running),
    .start_queued          (start_queued),
    .epoch_count           (epoch_count),
    .load_working          (load_working),
    .mask                  (mask),
    .reps                  (reps),
    .servo_mask            (servo_mask),
    .load_pending          (load_pending),
    .load_active           (load_open || word_pending),
    .word_pending          (word_pending),
    .load_partitions       (load_partitions),
    .ref_write             (ref_write),
    .sample_path_ready     (sample_path_ready),
    .capture_wanted        (capture_wanted),
    .epoch_start           (epoch_start),
    .epoch_end             (epoch_end),
    .capture_start         (capture_start),
    .capture_done          (capture_done),
    .capture_skip          (capture_skip),
    .start_forward         (start_forward),
    .start_broadcast       (start_broadcast),
    .broadcast_first       (broadcast_first),
    .start_readback        (start_readback),
    .start_inverse         (start_inverse),
    .candidate             (candidate),
    .fft_busy              (fft_busy),
    .fft_done              (fft_done),
    .broadcast_beat        (broadcast_beat),
    .peak_lag              (peak_lag),
    .peak_fine             (peak_fine),
    .peak_phase            (peak_phase),
    .peak_power            (peak_power),
    .servo_clear_request   (servo_clear_request),
    .servo_update          (servo_update),
    .servo_clear           (servo_clear),
    .servo_select          (servo_select),
    .servo_done            (servo_done),
    .servo_updated         (servo_updated),
    .fft_clock_enable      (fft_clock_enable),
    .peak_clock_enable     (peak_clock_enable),
    .servo_clock_enable    (servo_clock_enable),
    .part_clk_en           (part_clk_en),
    .bus_busy              (bus_busy),
    .accumulation_open     (accumulation_open),
    .result_request        (result_request),
    .result_header_loaded  (result_header_loaded),
    .result_done           (result_done),
    .aborted               (aborted),
    .servo_applied         (servo_applied),
    .servo_restarted       (servo_restarted),
    .epoch_cycles          (epoch_cycles),
    .last_broadcast_cycles (last_broadcast_cycles),
    .accumulate_cycles     (accumulate_cycles),
    .skip_count            (skip_count),
    .lags                  (lags),
    .fines                 (fines),
    .phases                (phases),
    .powers                (powers)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================
  logic        cap_rd_en;
  logic [8:0]  cap_rd_addr;
  logic [63:0] cap_rd_data;
  logic [8:0]  bist_addr;
  logic [2:0]  bist_op;
  logic [1:0]  bist_pattern;
  logic        bist_compare;
  logic [15:0] bist_fail;

  capture u_capture (
    .core_clk           (core_clk),
    .write_clk          (capture_clk),
    .core_rst_n         (core_rst_sync_n),
    .core_port_rst_n    (core_rst_n),
    .sample_clk         (sample_clk),
    .sample_port_rst_n  (sample_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_valid          (smp_valid),
    .capture_wanted     (capture_wanted),
    .epoch_start        (epoch_start),
    .epoch_end          (epoch_end),
    .spacing            (spacing),
    .capture_start      (capture_start),
    .capture_done       (capture_done),
    .capture_skip       (capture_skip),
    .write_clock_enable (capture_clock_enable),
    .sample_path_ready  (sample_path_ready),
    .capture_released   (capture_released),
    .cap_rd_en          (cap_rd_en),
    .cap_rd_addr        (cap_rd_addr),
    .cap_rd_data        (cap_rd_data),
    .bist_en            (bist_en),
    .bist_addr          (bist_addr),
    .bist_op            (bist_op),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_fail          (bist_fail[1:0])
  );

  // ==========================================================================
  // FFT engine and peak search
  // ==========================================================================
  logic                     bc_valid;
  logic [ADDRESS_WIDTH-1:0] bc_addr;
  logic                     bc_first;
  logic [3:0]               bc_ref_wr;
  logic [WORD_WIDTH-1:0]    bc_data;
  logic [3:0]               rb_req;
  logic [ADDRESS_WIDTH-1:0] rb_addr;
  logic [3:0]               rb_valid;
  logic [4*WORD_WIDTH-1:0]  rb_data;

  fft #(
    .BINS_PER_CYCLE (BINS_PER_CYCLE)
  ) u_fft (
    .clk              (fft_clk),
    .peak_clk         (peak_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .start_forward    (start_forward),
    .start_broadcast  (start_broadcast),
    .broadcast_first  (broadcast_first),
    .start_readback   (start_readback),
    .start_inverse    (start_inverse),
    .candidate        (candidate),
    .busy             (fft_busy),
    .done             (fft_done),
    .capture_released (capture_released),
    .broadcast_beat   (broadcast_beat),
    .cap_rd_en        (cap_rd_en),
    .cap_rd_addr      (cap_rd_addr),
    .cap_rd_data      (cap_rd_data),
    .ref_wr_valid     (ref_write),
    .ref_wr_candidate (word_candidate),
    .ref_wr_addr      (word_address),
    .ref_wr_data      (word_data),
    .bc_valid         (bc_valid),
    .bc_addr          (bc_addr),
    .bc_first         (bc_first),
    .bc_ref_wr        (bc_ref_wr),
    .bc_data          (bc_data),
    .rb_req           (rb_req),
    .rb_addr          (rb_addr),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
    .peak_lag         (peak_lag),
    .peak_fine        (peak_fine),
    .peak_phase       (peak_phase),
    .peak_power       (peak_power),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_op          (bist_op),
    .bist_pattern     (bist_pattern),
    .bist_compare     (bist_compare),
    .bist_fail        (bist_fail[3:2])
  );

  // ==========================================================================
  // Servo
  // ==========================================================================
  servo u_servo (
    .clk          (servo_clk),
    .rst_n        (core_rst_sync_n),
    .update       (servo_update),
    .clear        (servo_clear),
    .select       (servo_select),
    .enable       (servo_enable),
    .lags         (lags),
    .fines        (fines),
    .phases       (phases),
    .kp           (kp),
    .ki           (ki),
    .fcw_base     (fcw_base),
    .done         (servo_done),
    .updated      (servo_updated),
    .synth_fcw    (synth_fcw),
    .synth_phase  (synth_phase),
    .synth_strobe (synth_strobe)
  );

  // ==========================================================================
  // Memory BIST and test access port
  // ==========================================================================
  mbist u_mbist (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .test_mode    (test_mode),
    .epoch_busy   (epoch_busy),
    .bist_running (bist_running),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  // The partition is hardened once with its own BINS_PER_CYCLE, so it is
  // placed without a parameter override, and the top's value must equal it.
  logic [3:0] scan_chain [5];

  assign scan_chain[0] = scan_in[3:0];
  assign scan_out      = {2'b00, scan_chain[4]};

  corr_part u_part0 (
    .core_clk     (core_clk),
    .core_rst_n   (part_rst_n[0]),
    .part_clk_en  (part_clk_en[0]),
    .bc_valid     (bc_valid),
    .bc_addr      (bc_addr),
    .bc_first     (bc_first),
    .bc_ref_wr    (bc_ref_wr[0]),
    .bc_data      (bc_data),
    .part_shift   (shift[3:0]),
    .rb_req       (rb_req[0]),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid[0]),
    .rb_data      (rb_data[WORD_WIDTH * 0 +: WORD_WIDTH]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[6:4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  corr_part u_part1 (
    .core_clk     (core_clk),
    .core_rst_n   (part_rst_n[1]),
    .part_clk_en  (part_clk_en[1]),
    .bc_valid     (bc_valid),
    .bc_addr      (bc_addr),
    .bc_first     (bc_first),
    .bc_ref_wr    (bc_ref_wr[1]),
    .bc_data      (bc_data),
    .part_shift   (shift[7:4]),
    .rb_req       (rb_req[1]),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid[1]),
    .rb_data      (rb_data[WORD_WIDTH * 1 +: WORD_WIDTH]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[9:7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  corr_part u_part2 (
    .core_clk     (core_clk),
    .core_rst_n   (part_rst_n[2]),
    .part_clk_en  (part_clk_en[2]),
    .bc_valid     (bc_valid),
    .bc_addr      (bc_addr),
    .bc_first     (bc_first),
    .bc_ref_wr    (bc_ref_wr[2]),
    .bc_data      (bc_data),
    .part_shift   (shift[11:8]),
    .rb_req       (rb_req[2]),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid[2]),
    .rb_data      (rb_data[WORD_WIDTH * 2 +: WORD_WIDTH]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[12:10]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3])
  );

  corr_part u_part3 (
    .core_clk     (core_clk),
    .core_rst_n   (part_rst_n[3]),
    .part_clk_en  (part_clk_en[3]),
    .bc_valid     (bc_valid),
    .bc_addr      (bc_addr),
    .bc_first     (bc_first),
    .bc_ref_wr    (bc_ref_wr[3]),
    .bc_data      (bc_data),
    .part_shift   (shift[15:12]),
    .rb_req       (rb_req[3]),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid[3]),
    .rb_data      (rb_data[WORD_WIDTH * 3 +: WORD_WIDTH]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[15:13]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4])
  );

endmodule
