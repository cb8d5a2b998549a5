module cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  input  logic         pkt_in_last,
  input  logic [31:0]  pkt_in_data,

  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic         pkt_out_last,
  output logic [31:0]  pkt_out_data,

  input  logic         meas_begin,
  input  logic         align_lost,

  output logic [15:0]  period,
  output logic [15:0]  period_next,
  output logic [15:0]  region_start,
  output logic [7:0]   window_offset,
  output logic [15:0]  apply_chip,
  output logic [3:0]   cell_enable,
  output logic [7:0]   rel_thresh,
  output logic [31:0]  abs_min,
  output logic [2:0]   avg_shift,
  output logic [6:0]   ref_tap,
  output logic [6:0]   early_margin,
  output logic [7:0]   timing_gain,
  output logic [7:0]   xo_kp,
  output logic [7:0]   xo_ki,
  output logic [511:0] codes,
  output logic [3:0]   cell_restart,
  output logic         region_restart,

  output logic         align_valid,
  output logic [15:0]  align_offset,

  output logic         pkt_req,
  output logic [1:0]   pkt_cell,
  output logic [8:0]   pkt_addr,
  input  logic         pkt_gnt,
  input  logic [127:0] est_rdata,

  input  logic [15:0]  chip_count,
  input  logic         meas_complete,
  input  logic         meas_empty,
  input  logic         overrun,
  input  logic         abandon,
  input  logic         jd_abort,
  input  logic         busy,
  input  logic [3:0]   cell_path_valid,
  input  logic [3:0]   cell_profile_valid,
  input  logic [43:0]  cell_offset,
  input  logic [127:0] cell_power,
  input  logic [127:0] cell_noise,
  input  logic         serving_path_valid,
  input  logic         rotation_valid,
  input  logic         prev_taps_valid,
  input  logic [15:0]  rotation,
  input  logic         step_pending,
  input  logic [3:0]   pending_step,
  input  logic [15:0]  applied_timing,
  input  logic [15:0]  ft_word,
  input  logic [15:0]  xo_word
);

  logic [15:0]  write_cfg;
  logic [15:0]  write_code;
  logic [31:0]  write_data;
  logic         commit;
  logic         request_valid;
  logic         request_estimates;
  logic [1:0]   request_cell;
  logic         request_take;
  logic         packet_error;
  logic         write_rejected;

  logic         in_reset;
  logic         commit_pending;
  logic         no_region;
  logic         commit_now;
  logic         region_changed;
  logic         commit_apply;
  logic [3:0]   code_written;
  logic [3:0]   cell_changed;

  logic [15:0]  period_shadow;
  logic [15:0]  region_start_shadow;
  logic [7:0]   window_offset_shadow;
  logic [15:0]  apply_chip_shadow;
  logic [31:0]  cell_shadow;
  logic [7:0]   rel_thresh_shadow;
  logic [31:0]  abs_min_shadow;
  logic [2:0]   avg_shift_shadow;
  logic [6:0]   ref_tap_shadow;
  logic [6:0]   early_margin_shadow;
  logic [7:0]   timing_gain_shadow;
  logic [7:0]   xo_kp_shadow;
  logic [7:0]   xo_ki_shadow;
  logic [511:0] code_shadow;
  logic [15:0]  shadow_clock;
  logic [15:0]  code_clock;

  logic [31:0]  cell_active;
  logic         active_clock;

  logic [15:0]  measurement_count;
  logic [7:0]   overrun_count;
  logic [7:0]   abandon_count;
  logic [7:0]   packet_error_count;
  logic [7:0]   rejected_write_count;
  logic [7:0]   jd_abort_count;
  logic [575:0] status_words;

  pkt_parser u_parser (
    .clk               (clk),
    .rst_n             (rst_n),
    .pkt_in_valid      (pkt_in_valid),
    .pkt_in_ready      (pkt_in_ready),
    .pkt_in_last       (pkt_in_last),
    .pkt_in_data       (pkt_in_data),
    .commit_pending    (commit_pending),
    .period            (period_next),
    .request_take      (request_take),
    .write_cfg         (write_cfg),
    .write_code        (write_code),
    .write_data        (write_data),
    .commit            (commit),
    .align_valid       (align_valid),
    .request_valid     (request_valid),
    .request_estimates (request_estimates),
    .request_cell      (request_cell),
    .packet_error      (packet_error),
    .write_rejected    (write_rejected)
  );

  assign align_offset = write_data[15:0];

  // the gates are open during reset so that the gated registers also take
  // their reset values in simulation when the reset is low from time zero
  assign in_reset = ~rst_n;

  // shadow registers, one clock gate each
  for (genvar index = 0; index < 16; index++) begin : g_shadow_gate
    clock_gate u_shadow_gate (
      .clk     (clk),
      .enable  (write_cfg[index] | in_reset),
      .scan_en (scan_en),
      .gclk    (shadow_clock[index])
    );
  end

  always_ff @(posedge shadow_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      period_shadow <= 16'd6400;
    end else begin
      period_shadow <= write_data[15:0];
    end
  end

  always_ff @(posedge shadow_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      region_start_shadow <= 16'd0;
    end else begin
      region_start_shadow <= write_data[15:0];
    end
  end

  always_ff @(posedge shadow_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      window_offset_shadow <= 8'd64;
    end else begin
      window_offset_shadow <= write_data[7:0];
    end
  end

  always_ff @(posedge shadow_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      apply_chip_shadow <= 16'd6352;
    end else begin
      apply_chip_shadow <= write_data[15:0];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_cell_shadow
    logic [7:0] entry;

    always_ff @(posedge shadow_clock[4 + c] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 8'd0;
      end else begin
        entry <= write_data[7:0];
      end
    end

    assign cell_shadow[8 * c +: 8] = entry;
  end

  always_ff @(posedge shadow_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      rel_thresh_shadow <= 8'd64;
    end else begin
      rel_thresh_shadow <= write_data[7:0];
    end
  end

  always_ff @(posedge shadow_clock[9] or negedge rst_n) begin
    if (!rst_n) begin
      abs_min_shadow <= 32'd4096;
    end else begin
      abs_min_shadow <= write_data;
    end
  end

  always_ff @(posedge shadow_clock[10] or negedge rst_n) begin
    if (!rst_n) begin
      avg_shift_shadow <= 3'd2;
    end else begin
      avg_shift_shadow <= write_data[2:0];
    end
  end

  always_ff @(posedge shadow_clock[11] or negedge rst_n) begin
    if (!rst_n) begin
      ref_tap_shadow <= 7'd16;
    end else begin
      ref_tap_shadow <= write_data[6:0];
    end
  end

  always_ff @(posedge shadow_clock[12] or negedge rst_n) begin
    if (!rst_n) begin
      early_margin_shadow <= 7'd8;
    end else begin
      early_margin_shadow <= write_data[6:0];
    end
  end

  always_ff @(posedge shadow_clock[13] or negedge rst_n) begin
    if (!rst_n) begin
      timing_gain_shadow <= 8'd8;
    end else begin
      timing_gain_shadow <= write_data[7:0];
    end
  end

  always_ff @(posedge shadow_clock[14] or negedge rst_n) begin
    if (!rst_n) begin
      xo_kp_shadow <= 8'd16;
    end else begin
      xo_kp_shadow <= write_data[7:0];
    end
  end

  always_ff @(posedge shadow_clock[15] or negedge rst_n) begin
    if (!rst_n) begin
      xo_ki_shadow <= 8'd4;
    end else begin
      xo_ki_shadow <= write_data[7:0];
    end
  end

  // shadow code tables, word 4c + w holds b[32w + 31 : 32w] of cell c
  for (genvar word = 0; word < 16; word++) begin : g_code_shadow
    clock_gate u_code_gate (
      .clk     (clk),
      .enable  (write_code[word] | in_reset),
      .scan_en (scan_en),
      .gclk    (code_clock[word])
    );

    logic [31:0] bits;

    always_ff @(posedge code_clock[word] or negedge rst_n) begin
      if (!rst_n) begin
        bits <= 32'd0;
      end else begin
        bits <= write_data;
      end
    end

    assign code_shadow[32 * word +: 32] = bits;
  end

  // A commit also applies at once while the active set can open no region, since no measurement could start it and
  // every write would be refused meanwhile.
  assign no_region = region_start >= period;
  assign commit_now = meas_begin | ((align_lost | no_region) & ~busy);
  assign region_changed = (period_shadow != period) | (region_start_shadow != region_start);

  // commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_apply <= 1'b0;
      region_restart <= 1'b0;
    end else begin
      commit_pending <= commit | (commit_pending & ~commit_now);
      commit_apply <= commit_pending & commit_now;
      region_restart <= commit_apply & region_changed;
    end
  end

  // an ALIGN that meets a commit being applied is checked and reduced with the new PERIOD, which numbers its next chip
  assign period_next = (commit_apply | (commit_pending & commit_now)) ? period_shadow : period;

  for (genvar c = 0; c < 4; c++) begin : g_restart
    assign cell_changed[c] = cell_shadow[8 * c +: 8] != cell_active[8 * c +: 8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_written <= 4'd0;
      cell_restart <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        code_written[c] <= (code_written[c] & ~commit_apply) | (write_code[4 * c +: 4] != 4'd0);
      end
      cell_restart <= {4{commit_apply}} & (cell_changed | code_written);
    end
  end

  // active set
  clock_gate u_active_gate (
    .clk     (clk),
    .enable  (commit_apply | in_reset),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      period <= 16'd6400;
      region_start <= 16'd0;
      window_offset <= 8'd64;
      apply_chip <= 16'd6352;
      cell_active <= 32'd0;
      rel_thresh <= 8'd64;
      abs_min <= 32'd4096;
      avg_shift <= 3'd2;
      ref_tap <= 7'd16;
      early_margin <= 7'd8;
      timing_gain <= 8'd8;
      xo_kp <= 8'd16;
      xo_ki <= 8'd4;
      codes <= 512'd0;
    end else begin
      period <= period_shadow;
      region_start <= region_start_shadow;
      window_offset <= window_offset_shadow;
      apply_chip <= apply_chip_shadow;
      cell_active <= cell_shadow;
      rel_thresh <= rel_thresh_shadow;
      abs_min <= abs_min_shadow;
      avg_shift <= avg_shift_shadow;
      ref_tap <= ref_tap_shadow;
      early_margin <= early_margin_shadow;
      timing_gain <= timing_gain_shadow;
      xo_kp <= xo_kp_shadow;
      xo_ki <= xo_ki_shadow;
      codes <= code_shadow;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_enable
    assign cell_enable[c] = cell_active[8 * c + 7];
  end

  // status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measurement_count <= 16'd0;
      overrun_count <= 8'd0;
      abandon_count <= 8'd0;
      packet_error_count <= 8'd0;
      rejected_write_count <= 8'd0;
      jd_abort_count <= 8'd0;
    end else begin
      if (meas_complete || meas_empty) begin
        measurement_count <= measurement_count + 16'd1;
      end
      if (overrun && overrun_count != 8'hff) begin
        overrun_count <= overrun_count + 8'd1;
      end
      if (abandon && abandon_count != 8'hff) begin
        abandon_count <= abandon_count + 8'd1;
      end
      if (packet_error && packet_error_count != 8'hff) begin
        packet_error_count <= packet_error_count + 8'd1;
      end
      if (write_rejected && rejected_write_count != 8'hff) begin
        rejected_write_count <= rejected_write_count + 8'd1;
      end
      if (jd_abort && jd_abort_count != 8'hff) begin
        jd_abort_count <= jd_abort_count + 8'd1;
      end
    end
  end

  // status words
  assign status_words[31:0] = {chip_count, measurement_count};
  assign status_words[63:32] = {overrun_count, abandon_count, packet_error_count, rejected_write_count};
  assign status_words[95:64] = {jd_abort_count, 16'd0, 1'b0, step_pending, prev_taps_valid, rotation_valid,
                                serving_path_valid, busy, commit_pending, align_lost};
  assign status_words[127:96] = {xo_word, ft_word};
  assign status_words[159:128] = {{12{pending_step[3]}}, pending_step, applied_timing};

  for (genvar c = 0; c < 4; c++) begin : g_cell_status
    assign status_words[160 + 96 * c +: 32] = {cell_path_valid[c], cell_profile_valid[c], 14'd0,
                                               {5{cell_offset[11 * c + 10]}}, cell_offset[11 * c +: 11]};
    assign status_words[192 + 96 * c +: 32] = cell_power[32 * c +: 32];
    assign status_words[224 + 96 * c +: 32] = cell_noise[32 * c +: 32];
  end

  assign status_words[575:544] = {16'd0, rotation};

  pkt_response u_response (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (request_valid),
    .request_estimates (request_estimates),
    .request_cell      (request_cell),
    .request_take      (request_take),
    .pkt_out_valid     (pkt_out_valid),
    .pkt_out_ready     (pkt_out_ready),
    .pkt_out_last      (pkt_out_last),
    .pkt_out_data      (pkt_out_data),
    .pkt_req           (pkt_req),
    .pkt_cell          (pkt_cell),
    .pkt_addr          (pkt_addr),
    .pkt_gnt           (pkt_gnt),
    .est_rdata         (est_rdata),
    .status_words      (status_words),
    .measurement_count (measurement_count)
  );

endmodule
