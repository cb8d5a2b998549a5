module interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        apply_now,
  input  logic        step_valid,
  input  logic [3:0]  step,
  output logic        chip_valid,
  output logic [63:0] chip_data,
  output logic        jd_smp_valid,
  output logic        jd_smp_phase,
  output logic [31:0] jd_smp_data,
  output logic        step_pending,
  output logic [3:0]  pending_step,
  output logic [15:0] applied_timing,
  output logic [15:0] applied_timing_next
);

  logic [4:0][31:0] sample_history;
  logic [2:0][31:0] half_history;
  logic [31:0]      half_sample;
  logic [3:0][8:0]  inner_sum;
  logic [3:0][8:0]  outer_sum;
  logic             take_q;

  logic signed [4:0] samples_needed;
  logic signed [4:0] samples_needed_next;
  logic              odd_position;
  logic              emit;
  logic              phase1_valid;
  logic [31:0]       phase0_word;
  logic [31:0]       phase1_word;

  logic              step_known;
  logic [3:0]        step_value;
  logic              apply;
  logic signed [4:0] step_position;
  logic signed [4:0] step_advance;

  // sample history, newest in slot 0
  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_history <= {sample_history[3:0], in_data};
    end
  end

  // half-band sums of the new half position, one word behind the newest
  for (genvar c = 0; c < 4; c++) begin : g_component
    logic signed [8:0]  inner;
    logic signed [8:0]  outer;
    logic signed [12:0] weighted;
    logic signed [8:0]  shifted;

    assign inner = $signed({sample_history[1][8*c+7], sample_history[1][8*c +: 8]}) + $signed({sample_history[0][8*c+7], sample_history[0][8*c +: 8]});
    assign outer = $signed({sample_history[2][8*c+7], sample_history[2][8*c +: 8]}) + $signed({in_data[8*c+7], in_data[8*c +: 8]});

    // loaded in every cycle and used only in the cycle after a take
    always_ff @(posedge clk) begin
      inner_sum[c] <= inner;
      outer_sum[c] <= outer;
    end

    assign weighted = ($signed({{4{inner_sum[c][8]}}, inner_sum[c]}) <<< 3) + $signed({{4{inner_sum[c][8]}}, inner_sum[c]}) - $signed({{4{outer_sum[c][8]}}, outer_sum[c]}) + 13'sd8;
    assign shifted = weighted[12:4];

    // saturate when the two top bits differ
    assign half_sample[8*c +: 8] = (shifted[8] != shifted[7]) ? {shifted[8], {7{~shifted[8]}}} : shifted[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else if (clear) begin
      take_q <= 1'b0;
    end else begin
      take_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_q) begin
      half_history <= {half_history[1:0], half_sample};
    end
  end

  // step to apply after the chip at APPLY_CHIP, a new step replacing the pending one
  assign step_known = step_valid | step_pending;
  assign step_value = step_valid ? step : pending_step;
  assign apply = apply_now & step_known & ~clear;
  assign step_position = $signed({step_value[3], step_value}) + $signed({4'd0, odd_position});
  assign step_advance = step_position >>> 1;

  // the emission waits for the half sample of the newest word
  assign emit = (samples_needed <= 5'sd0) & ~take_q;

  always_comb begin
    samples_needed_next = samples_needed;
    if (in_valid) begin
      samples_needed_next = samples_needed_next - 5'sd1;
    end
    if (emit) begin
      samples_needed_next = samples_needed_next + 5'sd4;
    end
    if (apply) begin
      samples_needed_next = samples_needed_next + step_advance;
    end
  end

  // chip 0 lies at position 8 and waits for input sample 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_needed <= 5'sd9;
      odd_position <= 1'b0;
    end else if (clear) begin
      samples_needed <= 5'sd9;
      odd_position <= 1'b0;
    end else begin
      samples_needed <= samples_needed_next;
      if (apply) begin
        odd_position <= step_position[0];
      end
    end
  end

  // chip words, held until the next chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      phase1_valid <= 1'b0;
      phase0_word <= '0;
      phase1_word <= '0;
    end else if (clear) begin
      chip_valid <= 1'b0;
      phase1_valid <= 1'b0;
      phase0_word <= '0;
      phase1_word <= '0;
    end else begin
      chip_valid <= emit;
      phase1_valid <= chip_valid;
      if (emit) begin
        phase0_word <= odd_position ? half_history[2] : sample_history[4];
        phase1_word <= odd_position ? half_history[0] : sample_history[2];
      end
    end
  end

  assign chip_data = {phase1_word, phase0_word};
  assign jd_smp_valid = chip_valid | phase1_valid;
  assign jd_smp_phase = phase1_valid;
  assign jd_smp_data = phase1_valid ? phase1_word : phase0_word;

  // pending step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
      pending_step <= '0;
    end else if (clear) begin
      step_pending <= 1'b0;
      pending_step <= '0;
    end else if (apply) begin
      step_pending <= 1'b0;
      pending_step <= '0;
    end else if (step_valid) begin
      step_pending <= 1'b1;
      pending_step <= step;
    end
  end

  // the frame timer word is formed from the timing after this cycle's apply
  assign applied_timing_next = apply ? applied_timing + {{12{step_value[3]}}, step_value} : applied_timing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_timing <= '0;
    end else begin
      applied_timing <= applied_timing_next;
    end
  end

endmodule
