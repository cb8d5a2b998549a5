module tf_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic [1:0]   res_cell,
  input  logic         res_phase,
  input  logic [6:0]   res_tap,
  input  logic [15:0]  res_i0,
  input  logic [15:0]  res_q0,
  input  logic [15:0]  res_i1,
  input  logic [15:0]  res_q1,
  input  logic         cell_done,
  input  logic [1:0]   cell_done_id,
  input  logic         meas_begin,
  input  logic [3:0]   meas_cells,
  input  logic         path_done,
  input  logic [1:0]   path_cell,
  input  logic         path_valid,
  input  logic [10:0]  path_offset,
  input  logic [7:0]   timing_gain,
  input  logic [7:0]   xo_kp,
  input  logic [7:0]   xo_ki,
  input  logic [15:0]  applied_timing_next,
  input  logic         taps_clear,
  output logic         step_valid,
  output logic [3:0]   step,
  output logic         xo_valid,
  output logic [15:0]  xo_word,
  output logic         ft_valid,
  output logic [15:0]  ft_word,
  output logic         serving_path_valid,
  output logic         rotation_valid,
  output logic         prev_taps_valid,
  output logic [15:0]  rotation
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PRODUCT = 3'd1;
  localparam logic [2:0] SUM = 3'd2;
  localparam logic [2:0] NORMALIZE = 3'd3;
  localparam logic [2:0] ITERATE = 3'd4;
  localparam logic [2:0] DONE = 3'd5;

  logic         active;
  logic         loop_pending;
  logic         begin_held;
  logic         begin_ready;
  logic         begin_delay;
  logic         cells_delay;
  logic         serving_off;
  logic         spoiled;
  logic         gclk;

  logic         accept;
  logic [1:0]   write_slot;
  logic [7:0]   slot_position [0:2];
  logic [63:0]  slot_estimate [0:2];
  logic [15:0]  hold_i1;
  logic [15:0]  hold_q1;
  logic [6:1]   stage_valid;
  logic [1:0]   stage_slot [1:6];
  logic [15:0]  first_a;
  logic [15:0]  second_a;
  logic [15:0]  first_b;
  logic [15:0]  second_b;
  logic [31:0]  product_a;
  logic [31:0]  product_b;
  logic [30:0]  pair_first;
  logic [30:0]  pair_second;
  logic [30:0]  tap_power;

  logic [3:0]   entry_valid;
  logic [30:0]  entry_power [0:3];
  logic [7:0]   entry_position [0:3];
  logic [63:0]  entry_estimate [0:3];
  logic [3:0]   greater;
  logic [7:0]   old_position [0:3];
  logic [63:0]  old_estimate [0:3];
  logic [63:0]  current_estimate [0:3];

  logic         serving_delay;
  logic         serving_end;
  logic [2:0]   state;
  logic         eligible;
  logic [3:0]   product_count;
  logic [4:1]   product_stage;
  logic [4:1]   product_part;
  logic [31:0]  product_new;
  logic [31:0]  product_old;
  logic [30:0]  term;
  logic [35:0]  sum_re;
  logic [35:0]  sum_im;
  logic         re_in_range;
  logic         im_in_range;
  logic [19:0]  cordic_x;
  logic [19:0]  cordic_y;
  logic [19:0]  shifted_x;
  logic [19:0]  shifted_y;
  logic [3:0]   iteration;
  logic [15:0]  angle;
  logic [15:0]  angle_step;
  logic         rotation_ok;

  logic         path_known;
  logic         path_ok;
  logic [10:0]  offset_value;
  logic         loop_run;
  logic         loop_finished;
  logic [2:0]   loop_count;
  logic         loop_update;
  logic [27:0]  step_scaled;
  logic [3:0]   step_value;
  logic [15:0]  integral;
  logic [17:0]  integral_sum;
  logic [18:0]  word_sum;

  // A measurement can begin a few cycles before the loop update of the previous one when cell 0 is the last
  // enabled cell. Its begin is held until that update, because the two would otherwise share the loop state.
  assign loop_pending = path_known & ~loop_finished;
  assign begin_ready = (meas_begin | begin_held) & ~loop_pending;

  // clock gate, open from meas_begin to the loop update
  assign serving_off = cells_delay & ~meas_cells[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      begin_held <= 1'b0;
      begin_delay <= 1'b0;
      cells_delay <= 1'b0;
    end else begin
      begin_held <= (meas_begin | begin_held) & loop_pending;
      begin_delay <= begin_ready;
      cells_delay <= begin_delay;
      if (meas_begin) begin
        active <= 1'b1;
      end else if (serving_off | (loop_update & ~begin_held)) begin
        active <= 1'b0;
      end
    end
  end

  // a clear after the commit point also spoils the list being built
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_taps_valid <= 1'b0;
      eligible <= 1'b0;
      spoiled <= 1'b0;
    end else begin
      if (cells_delay) begin
        eligible <= prev_taps_valid & ~taps_clear;
        spoiled <= 1'b0;
      end else if (taps_clear) begin
        spoiled <= 1'b1;
      end
      if (taps_clear | serving_off) begin
        prev_taps_valid <= 1'b0;
      end else if (loop_update) begin
        prev_taps_valid <= path_ok & ~spoiled;
      end
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // serving-cell results
  assign accept = res_valid & (res_cell == 2'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], accept};
      if (accept) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      slot_position[write_slot] <= {res_phase, res_tap};
      slot_estimate[write_slot] <= {res_q1, res_i1, res_q0, res_i0};
      hold_i1 <= res_i1;
      hold_q1 <= res_q1;
    end
    stage_slot[1] <= write_slot;
    for (int k = 2; k <= 6; k++) begin
      stage_slot[k] <= stage_slot[k - 1];
    end
  end

  // new estimates at the previous list's positions
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (accept & ({res_phase, res_tap} == old_position[k])) begin
        current_estimate[k] <= {res_q1, res_i1, res_q0, res_i0};
      end else if ((state == PRODUCT) & (product_count[1:0] == 2'd3)) begin
        current_estimate[k] <= (k == 3) ? current_estimate[k] : current_estimate[k + 1];
      end
    end
  end

  // multiplier operands: tap power, rotation products, loop gains
  assign product_new = product_count[1] ? current_estimate[0][63:32] : current_estimate[0][31:0];
  assign product_old = product_count[1] ? old_estimate[0][63:32] : old_estimate[0][31:0];

  always_ff @(posedge gclk) begin
    if (accept) begin
      first_a <= res_i0;
      second_a <= res_i0;
      first_b <= res_q0;
      second_b <= res_q0;
    end else if (stage_valid[1]) begin
      first_a <= hold_i1;
      second_a <= hold_i1;
      first_b <= hold_q1;
      second_b <= hold_q1;
    end else if (state == PRODUCT) begin
      first_a <= product_count[0] ? product_new[31:16] : product_new[15:0];
      second_a <= product_old[15:0];
      first_b <= product_count[0] ? product_new[15:0] : product_new[31:16];
      second_b <= product_old[31:16];
    end else if (loop_run & (loop_count == 3'd0)) begin
      first_a <= {{5{offset_value[10]}}, offset_value};
      second_a <= {8'd0, timing_gain};
      first_b <= angle;
      second_b <= {8'd0, xo_ki};
    end else if (loop_run & (loop_count == 3'd1)) begin
      first_a <= angle;
      second_a <= {8'd0, xo_kp};
    end
  end

  multiplier u_multiplier_a (
    .clk     (gclk),
    .a       (first_a),
    .b       (second_a),
    .product (product_a)
  );

  multiplier u_multiplier_b (
    .clk     (gclk),
    .a       (first_b),
    .b       (second_b),
    .product (product_b)
  );

  // tap power
  always_ff @(posedge gclk) begin
    if (stage_valid[3]) begin
      pair_first <= product_a[30:0] + product_b[30:0];
    end
    if (stage_valid[4]) begin
      pair_second <= product_a[30:0] + product_b[30:0];
    end
    if (stage_valid[5]) begin
      tap_power <= pair_first + pair_second;
    end
  end

  // strongest four, sorted, so an equal power never displaces an earlier position
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      greater[k] = ~entry_valid[k] | (tap_power > entry_power[k]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (begin_delay) begin
      entry_valid <= '0;
    end else if (stage_valid[6]) begin
      entry_valid <= {entry_valid[2:0], 1'b1};
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (stage_valid[6]) begin
        if ((k > 0) && greater[(k > 0) ? k - 1 : 0]) begin
          entry_power[k] <= entry_power[(k > 0) ? k - 1 : 0];
          entry_position[k] <= entry_position[(k > 0) ? k - 1 : 0];
          entry_estimate[k] <= entry_estimate[(k > 0) ? k - 1 : 0];
        end else if (greater[k]) begin
          entry_power[k] <= tap_power;
          entry_position[k] <= slot_position[stage_slot[6]];
          entry_estimate[k] <= slot_estimate[stage_slot[6]];
        end
      end else if ((state == PRODUCT) & (product_count[1:0] == 2'd3) & (k < 3)) begin
        entry_position[k] <= entry_position[(k < 3) ? k + 1 : 3];
        entry_estimate[k] <= entry_estimate[(k < 3) ? k + 1 : 3];
      end
    end
  end

  // the new list moves into the previous list as the products are taken
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        old_position[k] <= '0;
      end
    end else if ((state == PRODUCT) & (product_count[1:0] == 2'd3)) begin
      for (int k = 0; k < 3; k++) begin
        old_position[k] <= old_position[k + 1];
      end
      old_position[3] <= entry_position[0];
    end
  end

  always_ff @(posedge gclk) begin
    if ((state == PRODUCT) & (product_count[1:0] == 2'd3)) begin
      for (int k = 0; k < 3; k++) begin
        old_estimate[k] <= old_estimate[k + 1];
      end
      old_estimate[3] <= entry_estimate[0];
    end
  end

  // the last power is sorted in before the first list shift
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      serving_delay <= 1'b0;
      serving_end <= 1'b0;
    end else begin
      serving_delay <= cell_done & (cell_done_id == 2'd0);
      serving_end <= serving_delay;
    end
  end

  // rotation sum: re += a c + b d, im += b c - a d
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_stage <= '0;
      product_part <= '0;
    end else begin
      product_stage <= {product_stage[3:1], state == PRODUCT};
      product_part <= {product_part[3:1], product_count[0]};
    end
  end

  always_ff @(posedge gclk) begin
    if (product_stage[3]) begin
      if (product_part[3]) begin
        term <= product_a[30:0] - product_b[30:0];
      end else begin
        term <= product_a[30:0] + product_b[30:0];
      end
    end
  end

  assign re_in_range = (sum_re[35:17] == {19{sum_re[35]}});
  assign im_in_range = (sum_im[35:17] == {19{sum_im[35]}});

  // vectoring cordic, one iteration a cycle
  assign shifted_x = $signed(cordic_x) >>> iteration;
  assign shifted_y = $signed(cordic_y) >>> iteration;

  always_comb begin
    case (iteration)
      4'd0:    angle_step = 16'd8192;
      4'd1:    angle_step = 16'd4836;
      4'd2:    angle_step = 16'd2555;
      4'd3:    angle_step = 16'd1297;
      4'd4:    angle_step = 16'd651;
      4'd5:    angle_step = 16'd326;
      4'd6:    angle_step = 16'd163;
      4'd7:    angle_step = 16'd81;
      4'd8:    angle_step = 16'd41;
      4'd9:    angle_step = 16'd20;
      4'd10:   angle_step = 16'd10;
      4'd11:   angle_step = 16'd5;
      4'd12:   angle_step = 16'd3;
      default: angle_step = 16'd1;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      product_count <= '0;
      sum_re <= '0;
      sum_im <= '0;
      cordic_x <= '0;
      cordic_y <= '0;
      iteration <= '0;
      angle <= '0;
      rotation_ok <= 1'b0;
    end else begin
      if (product_stage[4]) begin
        if (product_part[4]) begin
          sum_im <= sum_im + {{5{term[30]}}, term};
        end else begin
          sum_re <= sum_re + {{5{term[30]}}, term};
        end
      end
      case (state)
        IDLE: begin
          if (serving_end) begin
            state <= PRODUCT;
            product_count <= '0;
            sum_re <= '0;
            sum_im <= '0;
          end
        end

        PRODUCT: begin
          product_count <= product_count + 4'd1;
          if (product_count == 4'd15) begin
            state <= SUM;
          end
        end

        SUM: begin
          if (product_stage == 4'd0) begin
            if (eligible & ((sum_re != 36'd0) | (sum_im != 36'd0))) begin
              state <= NORMALIZE;
            end else begin
              state <= DONE;
              rotation_ok <= 1'b0;
            end
          end
        end

        NORMALIZE: begin
          if (re_in_range & im_in_range) begin
            state <= ITERATE;
            iteration <= '0;
            if (sum_re[35]) begin
              cordic_x <= -sum_re[19:0];
              cordic_y <= -sum_im[19:0];
              angle <= 16'd32768;
            end else begin
              cordic_x <= sum_re[19:0];
              cordic_y <= sum_im[19:0];
              angle <= 16'd0;
            end
          end else begin
            sum_re <= {sum_re[35], sum_re[35:1]};
            sum_im <= {sum_im[35], sum_im[35:1]};
          end
        end

        ITERATE: begin
          if (cordic_y[19]) begin
            cordic_x <= cordic_x - shifted_y;
            cordic_y <= cordic_y + shifted_x;
            angle <= angle - angle_step;
          end else begin
            cordic_x <= cordic_x + shifted_y;
            cordic_y <= cordic_y - shifted_x;
            angle <= angle + angle_step;
          end
          iteration <= iteration + 4'd1;
          if (iteration == 4'd13) begin
            state <= DONE;
            rotation_ok <= 1'b1;
          end
        end

        DONE: begin
          if (begin_delay) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // serving-cell first path
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      path_known <= 1'b0;
      path_ok <= 1'b0;
      offset_value <= '0;
    end else if (begin_delay) begin
      path_known <= 1'b0;
    end else if (path_done & (path_cell == 2'd0)) begin
      path_known <= 1'b1;
      path_ok <= path_valid;
      offset_value <= path_offset;
    end
  end

  // loop filters, both updated in one cycle
  assign step_scaled = product_a[31:4];
  assign integral_sum = {{2{integral[15]}}, integral} + product_b[25:8];
  assign word_sum = {{3{integral[15]}}, integral} + product_a[24:6];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      loop_run <= 1'b0;
      loop_finished <= 1'b0;
      loop_count <= '0;
      loop_update <= 1'b0;
      step_value <= '0;
      integral <= '0;
      step_valid <= 1'b0;
      step <= '0;
      ft_valid <= 1'b0;
      ft_word <= '0;
      xo_valid <= 1'b0;
      xo_word <= '0;
      serving_path_valid <= 1'b0;
      rotation_valid <= 1'b0;
      rotation <= '0;
    end else begin
      loop_update <= 1'b0;
      step_valid <= 1'b0;
      ft_valid <= 1'b0;
      xo_valid <= 1'b0;
      if (begin_delay) begin
        loop_finished <= 1'b0;
      end else if (~loop_run & ~loop_finished & path_known & (state == DONE)) begin
        loop_run <= 1'b1;
        loop_count <= '0;
      end

      // a measurement without the serving cell has neither path nor rotation
      if (serving_off) begin
        serving_path_valid <= 1'b0;
        rotation_valid <= 1'b0;
        rotation <= '0;
      end
      if (loop_run) begin
        loop_count <= loop_count + 3'd1;
      end

      // timing step and integral
      if (loop_run & (loop_count == 3'd3)) begin
        if ($signed(step_scaled) > 28'sd7) begin
          step_value <= 4'd7;
        end else if ($signed(step_scaled) < -28'sd7) begin
          step_value <= 4'b1001;
        end else begin
          step_value <= step_scaled[3:0];
        end
        if (rotation_ok & path_ok) begin
          if ($signed(integral_sum) > 18'sd32767) begin
            integral <= 16'h7fff;
          end else if ($signed(integral_sum) < -18'sd32768) begin
            integral <= 16'h8000;
          end else begin
            integral <= integral_sum[15:0];
          end
        end
      end

      // outputs
      if (loop_run & (loop_count == 3'd4)) begin
        loop_run <= 1'b0;
        loop_finished <= 1'b1;
        loop_update <= 1'b1;
        serving_path_valid <= path_ok;
        rotation_valid <= rotation_ok & path_ok;
        rotation <= (rotation_ok & path_ok) ? angle : 16'd0;
        if (path_ok) begin
          step_valid <= 1'b1;
          step <= step_value;
          ft_valid <= 1'b1;
          // the step reaches interp a cycle later, after any apply of this cycle
          ft_word <= applied_timing_next + {{12{step_value[3]}}, step_value};
        end
        if (rotation_ok & path_ok) begin
          xo_valid <= 1'b1;
          if ($signed(word_sum) > 19'sd32767) begin
            xo_word <= 16'h7fff;
          end else if ($signed(word_sum) < -19'sd32768) begin
            xo_word <= 16'h8000;
          end else begin
            xo_word <= word_sum[15:0];
          end
        end
      end
    end
  end

endmodule
