module tds_sync #(
  parameter int LANES = 32
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fe,
  input  logic         rst_fe_n,
  input  logic         fe_valid,
  input  logic [31:0]  fe_data,
  output logic         jd_smp_valid,
  output logic         jd_smp_phase,
  output logic [31:0]  jd_smp_data,
  output logic         jd_est_valid,
  input  logic         jd_est_ready,
  output logic         jd_est_last,
  output logic [31:0]  jd_est_data,
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  input  logic         pkt_in_last,
  input  logic [31:0]  pkt_in_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic         pkt_out_last,
  output logic [31:0]  pkt_out_data,
  output logic         xo_valid,
  output logic [15:0]  xo_word,
  output logic         ft_valid,
  output logic [15:0]  ft_word,
  input  logic         sym_in_valid,
  input  logic [127:0] sym_in_data,
  output logic         sym_out_valid,
  output logic [127:0] sym_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic rst_core_sync_n;
  logic rst_fe_sync_n;
  logic rst_core_in_fe_n;
  logic rst_fe_in_core_n;
  logic fe_side_rst_n;
  logic fe_reset_core;
  logic fe_clear;

  // sample path
  logic        fe_word_valid;
  logic [31:0] fe_word;
  logic        sample_valid;
  logic [31:0] sample_word;
  logic        chip_valid;
  logic [63:0] chip_data;
  logic        apply_now;
  logic        step_valid;
  logic [3:0]  step;
  logic        step_pending;
  logic [3:0]  pending_step;
  logic [15:0] applied_timing;
  logic [15:0] applied_timing_next;

  // capture
  logic        meas_start;
  logic        meas_region;
  logic        read_region;
  logic        abandon;
  logic        align_lost;
  logic [15:0] chip_count;
  logic        smp_rd_req;
  logic        smp_rd_ant;
  logic [8:0]  smp_rd_addr;
  logic        smp_rd_gnt;
  logic [31:0] smp_rd_data;

  // active configuration
  logic [15:0]  period;
  logic [15:0]  period_next;
  logic [15:0]  region_start;
  logic [7:0]   window_offset;
  logic [15:0]  apply_chip;
  logic [3:0]   cell_enable;
  logic [7:0]   rel_thresh;
  logic [31:0]  abs_min;
  logic [2:0]   avg_shift;
  logic [6:0]   ref_tap;
  logic [6:0]   early_margin;
  logic [7:0]   timing_gain;
  logic [7:0]   xo_kp;
  logic [7:0]   xo_ki;
  logic [511:0] codes;
  logic [3:0]   cell_restart;
  logic         region_restart;
  logic         align_valid;
  logic [15:0]  align_offset;

  // measurement
  logic         meas_begin;
  logic [3:0]   meas_cells;
  logic         meas_empty;
  logic         meas_complete;
  logic         overrun;
  logic         busy;

  // estimate SRAMs
  logic         corr_req;
  logic         corr_we;
  logic [1:0]   corr_cell;
  logic [8:0]   corr_addr;
  logic [31:0]  corr_wdata;
  logic         jd_req;
  logic [8:0]   jd_addr;
  logic         jd_gnt;
  logic         pkt_req;
  logic [1:0]   pkt_cell;
  logic [8:0]   pkt_addr;
  logic         pkt_gnt;
  logic [127:0] est_rdata;
  logic         jd_abort;

  // correlator results
  logic         res_valid;
  logic [1:0]   res_cell;
  logic         res_phase;
  logic [6:0]   res_tap;
  logic [15:0]  res_i0;
  logic [15:0]  res_q0;
  logic [15:0]  res_i1;
  logic [15:0]  res_q1;
  logic         cell_done;
  logic [1:0]   cell_done_id;
  logic         cell_done_last;

  // paths and loops
  logic         path_done;
  logic [1:0]   path_cell;
  logic         path_valid;
  logic [10:0]  path_offset;
  logic [3:0]   cell_path_valid;
  logic [3:0]   cell_profile_valid;
  logic [43:0]  cell_offset;
  logic [127:0] cell_power;
  logic [127:0] cell_noise;
  logic         taps_clear;
  logic         serving_path_valid;
  logic         rotation_valid;
  logic         prev_taps_valid;
  logic [15:0]  rotation;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_reset_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_sync_n)
  );

  reset_sync u_reset_core_in_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_in_fe_n)
  );

  reset_sync u_reset_fe_in_core (
    .clk       (clk_core),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_in_core_n)
  );

  // The front-end reset asserts with no relation to clk_core, so the core side takes it through two more stages and
  // every core register that it clears acts at the same clk_core edge, synchronously.
  assign fe_side_rst_n = rst_fe_sync_n & rst_core_in_fe_n;
  assign fe_reset_core = ~rst_fe_in_core_n;

  sync_2ff u_sync_fe_reset (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (fe_reset_core),
    .q     (fe_clear)
  );

  fe_rx u_fe_rx (
    .clk      (clk_fe),
    .rst_n    (fe_side_rst_n),
    .fe_valid (fe_valid),
    .fe_data  (fe_data),
    .valid_q  (fe_word_valid),
    .data_q   (fe_word)
  );

  sample_fifo u_sample_fifo (
    .wr_clk   (clk_fe),
    .wr_rst_n (fe_side_rst_n),
    .wr_en    (fe_word_valid),
    .wr_data  (fe_word),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_sync_n),
    .rd_clear (fe_clear),
    .rd_valid (sample_valid),
    .rd_data  (sample_word)
  );

  interp u_interp (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .clear               (fe_clear),
    .in_valid            (sample_valid),
    .in_data             (sample_word),
    .apply_now           (apply_now),
    .step_valid          (step_valid),
    .step                (step),
    .chip_valid          (chip_valid),
    .chip_data           (chip_data),
    .jd_smp_valid        (jd_smp_valid),
    .jd_smp_phase        (jd_smp_phase),
    .jd_smp_data         (jd_smp_data),
    .step_pending        (step_pending),
    .pending_step        (pending_step),
    .applied_timing      (applied_timing),
    .applied_timing_next (applied_timing_next)
  );

  capture u_capture (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .fe_clear       (fe_clear),
    .region_restart (region_restart),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .period         (period),
    .period_next    (period_next),
    .region_start   (region_start),
    .window_offset  (window_offset),
    .apply_chip     (apply_chip),
    .align_valid    (align_valid),
    .align_offset   (align_offset),
    .apply_now      (apply_now),
    .meas_start     (meas_start),
    .meas_region    (meas_region),
    .read_region    (read_region),
    .abandon        (abandon),
    .align_lost     (align_lost),
    .chip_count     (chip_count),
    .smp_rd_req     (smp_rd_req),
    .smp_rd_ant     (smp_rd_ant),
    .smp_rd_addr    (smp_rd_addr),
    .smp_rd_gnt     (smp_rd_gnt),
    .smp_rd_data    (smp_rd_data)
  );

  corr_ctrl #(
    .LANES (LANES)
  ) u_corr_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .meas_start     (meas_start),
    .meas_region    (meas_region),
    .read_region    (read_region),
    .window_offset  (window_offset),
    .cell_enable    (cell_enable),
    .codes          (codes),
    .meas_complete  (meas_complete),
    .meas_begin     (meas_begin),
    .meas_cells     (meas_cells),
    .meas_empty     (meas_empty),
    .overrun        (overrun),
    .busy           (busy),
    .smp_rd_req     (smp_rd_req),
    .smp_rd_ant     (smp_rd_ant),
    .smp_rd_addr    (smp_rd_addr),
    .smp_rd_gnt     (smp_rd_gnt),
    .smp_rd_data    (smp_rd_data),
    .corr_req       (corr_req),
    .corr_we        (corr_we),
    .corr_cell      (corr_cell),
    .corr_addr      (corr_addr),
    .corr_wdata     (corr_wdata),
    .corr_rdata     (est_rdata),
    .res_valid      (res_valid),
    .res_cell       (res_cell),
    .res_phase      (res_phase),
    .res_tap        (res_tap),
    .res_i0         (res_i0),
    .res_q0         (res_q0),
    .res_i1         (res_i1),
    .res_q1         (res_q1),
    .cell_done      (cell_done),
    .cell_done_id   (cell_done_id),
    .cell_done_last (cell_done_last)
  );

  est_mem u_est_mem (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .corr_req   (corr_req),
    .corr_we    (corr_we),
    .corr_cell  (corr_cell),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .jd_req     (jd_req),
    .jd_addr    (jd_addr),
    .jd_gnt     (jd_gnt),
    .pkt_req    (pkt_req),
    .pkt_cell   (pkt_cell),
    .pkt_addr   (pkt_addr),
    .pkt_gnt    (pkt_gnt),
    .rdata      (est_rdata)
  );

  profile u_profile (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .res_valid          (res_valid),
    .res_cell           (res_cell),
    .res_phase          (res_phase),
    .res_tap            (res_tap),
    .res_i0             (res_i0),
    .res_q0             (res_q0),
    .res_i1             (res_i1),
    .res_q1             (res_q1),
    .cell_done          (cell_done),
    .cell_done_id       (cell_done_id),
    .cell_done_last     (cell_done_last),
    .meas_begin         (meas_begin),
    .avg_shift          (avg_shift),
    .rel_thresh         (rel_thresh),
    .abs_min            (abs_min),
    .ref_tap            (ref_tap),
    .early_margin       (early_margin),
    .cell_restart       (cell_restart),
    .path_done          (path_done),
    .path_cell          (path_cell),
    .path_valid         (path_valid),
    .path_offset        (path_offset),
    .path_power         (),
    .noise              (),
    .meas_complete      (meas_complete),
    .cell_path_valid    (cell_path_valid),
    .cell_profile_valid (cell_profile_valid),
    .cell_offset        (cell_offset),
    .cell_power         (cell_power),
    .cell_noise         (cell_noise)
  );

  // the serving-cell taps are dropped by any break in the measurement sequence
  assign taps_clear = abandon | overrun | cell_restart[0] | fe_clear;

  tf_unit u_tf_unit (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .res_valid           (res_valid),
    .res_cell            (res_cell),
    .res_phase           (res_phase),
    .res_tap             (res_tap),
    .res_i0              (res_i0),
    .res_q0              (res_q0),
    .res_i1              (res_i1),
    .res_q1              (res_q1),
    .cell_done           (cell_done),
    .cell_done_id        (cell_done_id),
    .meas_begin          (meas_begin),
    .meas_cells          (meas_cells),
    .path_done           (path_done),
    .path_cell           (path_cell),
    .path_valid          (path_valid),
    .path_offset         (path_offset),
    .timing_gain         (timing_gain),
    .xo_kp               (xo_kp),
    .xo_ki               (xo_ki),
    .applied_timing_next (applied_timing_next),
    .taps_clear          (taps_clear),
    .step_valid          (step_valid),
    .step                (step),
    .xo_valid            (xo_valid),
    .xo_word             (xo_word),
    .ft_valid            (ft_valid),
    .ft_word             (ft_word),
    .serving_path_valid  (serving_path_valid),
    .rotation_valid      (rotation_valid),
    .prev_taps_valid     (prev_taps_valid),
    .rotation            (rotation)
  );

  jd_reader u_jd_reader (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .cell_done    (cell_done),
    .cell_done_id (cell_done_id),
    .meas_begin   (meas_begin),
    .jd_req       (jd_req),
    .jd_addr      (jd_addr),
    .jd_gnt       (jd_gnt),
    .est_rdata    (est_rdata[31:0]),
    .jd_est_valid (jd_est_valid),
    .jd_est_ready (jd_est_ready),
    .jd_est_last  (jd_est_last),
    .jd_est_data  (jd_est_data),
    .jd_abort     (jd_abort)
  );

  cfg u_cfg (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .pkt_in_valid       (pkt_in_valid),
    .pkt_in_ready       (pkt_in_ready),
    .pkt_in_last        (pkt_in_last),
    .pkt_in_data        (pkt_in_data),
    .pkt_out_valid      (pkt_out_valid),
    .pkt_out_ready      (pkt_out_ready),
    .pkt_out_last       (pkt_out_last),
    .pkt_out_data       (pkt_out_data),
    .meas_begin         (meas_begin),
    .align_lost         (align_lost),
    .period             (period),
    .period_next        (period_next),
    .region_start       (region_start),
    .window_offset      (window_offset),
    .apply_chip         (apply_chip),
    .cell_enable        (cell_enable),
    .rel_thresh         (rel_thresh),
    .abs_min            (abs_min),
    .avg_shift          (avg_shift),
    .ref_tap            (ref_tap),
    .early_margin       (early_margin),
    .timing_gain        (timing_gain),
    .xo_kp              (xo_kp),
    .xo_ki              (xo_ki),
    .codes              (codes),
    .cell_restart       (cell_restart),
    .region_restart     (region_restart),
    .align_valid        (align_valid),
    .align_offset       (align_offset),
    .pkt_req            (pkt_req),
    .pkt_cell           (pkt_cell),
    .pkt_addr           (pkt_addr),
    .pkt_gnt            (pkt_gnt),
    .est_rdata          (est_rdata),
    .chip_count         (chip_count),
    .meas_complete      (meas_complete),
    .meas_empty         (meas_empty),
    .overrun            (overrun),
    .abandon            (abandon),
    .jd_abort           (jd_abort),
    .busy               (busy),
    .cell_path_valid    (cell_path_valid),
    .cell_profile_valid (cell_profile_valid),
    .cell_offset        (cell_offset),
    .cell_power         (cell_power),
    .cell_noise         (cell_noise),
    .serving_path_valid (serving_path_valid),
    .rotation_valid     (rotation_valid),
    .prev_taps_valid    (prev_taps_valid),
    .rotation           (rotation),
    .step_pending       (step_pending),
    .pending_step       (pending_step),
    .applied_timing     (applied_timing),
    .ft_word            (ft_word),
    .xo_word            (xo_word)
  );

  sym_pipe u_sym_pipe (
    .clk       (clk_core),
    .in_valid  (sym_in_valid),
    .in_data   (sym_in_data),
    .out_valid (sym_out_valid),
    .out_data  (sym_out_data)
  );

  // chains are stitched at scan insertion
  assign scan_out = '0;

endmodule
