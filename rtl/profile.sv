module profile (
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
  input  logic         cell_done_last,
  input  logic         meas_begin,
  input  logic [2:0]   avg_shift,
  input  logic [7:0]   rel_thresh,
  input  logic [31:0]  abs_min,
  input  logic [6:0]   ref_tap,
  input  logic [6:0]   early_margin,
  input  logic [3:0]   cell_restart,
  output logic         path_done,
  output logic [1:0]   path_cell,
  output logic         path_valid,
  output logic [10:0]  path_offset,
  output logic [31:0]  path_power,
  output logic [31:0]  noise,
  output logic         meas_complete,
  output logic [3:0]   cell_path_valid,
  output logic [3:0]   cell_profile_valid,
  output logic [43:0]  cell_offset,
  output logic [127:0] cell_power,
  output logic [127:0] cell_noise
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREPARE = 3'd1;
  localparam logic [2:0] SCAN = 3'd2;
  localparam logic [2:0] CLIMB = 3'd3;
  localparam logic [2:0] LEFT = 3'd4;
  localparam logic [2:0] SLOPE = 3'd5;
  localparam logic [2:0] CORRECT = 3'd6;
  localparam logic [2:0] FINISH = 3'd7;

  logic         active;
  logic         begin_delay;
  logic         gclk;

  logic [15:0]  operand_i;
  logic [15:0]  operand_q;
  logic [15:0]  hold_i1;
  logic [15:0]  hold_q1;
  logic [30:0]  square_i;
  logic [30:0]  square_q;
  logic [8:1]   stage_valid;
  logic [9:0]   stage_tag [1:7];
  logic [30:0]  pair_first;
  logic [30:0]  pair_second;
  logic [30:0]  tap_power;
  logic [31:0]  old_word;
  logic [31:0]  base_word;
  logic [32:0]  difference;
  logic [2:0]   shift_used;
  logic [32:0]  weighted;
  logic [31:0]  new_word;
  logic         write_pending;
  logic [9:0]   write_tag;
  logic         write_collide;
  logic         write_go;
  logic [38:0]  noise_sum;
  logic [38:0]  noise_next;
  logic [7:0]   word_count;
  logic [1:0]   word_cell;
  logic         first_word;
  logic         cell_end;
  logic         restart_in_cell;

  logic [2:0]   state;
  logic [3:0]   search_pending;
  logic [1:0]   search_cell;
  logic [1:0]   next_cell;
  logic         last_seen;
  logic [1:0]   last_cell;
  logic [2:0]   bit_index;
  logic [31:0]  search_noise;
  logic [37:0]  threshold;
  logic [8:0]   issue_index;
  logic [8:0]   return_index;
  logic [7:0]   position;
  logic [1:0]   climb_steps;
  logic         found;
  logic         left_known;
  logic         waiting;
  logic [31:0]  left_word;
  logic [31:0]  centre_word;
  logic [31:0]  right_word;
  logic [3:1]   search_tag;
  logic         word_ready;
  logic [31:0]  search_word;
  logic         word_passes;
  logic         climb_up;
  logic [32:0]  slope;
  logic [34:0]  slope_scaled;
  logic [34:0]  centre_wide;
  logic [9:0]   path_eighths;
  logic [10:0]  found_offset;
  logic [7:0]   start_position;
  logic [7:0]   read_index;
  logic [7:0]   read_position;
  logic         search_request;
  logic         search_issue;
  logic         in_flight;

  logic [1:0]   read_now;
  logic [1:0]   write_now;
  logic [1:0]   search_now;
  logic [1:0]   sram_en;
  logic [8:0]   sram_address [0:1];
  logic [31:0]  sram_rdata [0:1];

  // clock gate, open from meas_begin to meas_complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      begin_delay <= 1'b0;
    end else begin
      begin_delay <= meas_begin;
      if (meas_begin) begin
        active <= 1'b1;
      end else if (meas_complete) begin
        active <= 1'b0;
      end
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // squarers, shared by the two antennas over two cycles
  always_ff @(posedge gclk) begin
    if (res_valid) begin
      operand_i <= res_i0;
      operand_q <= res_q0;
      hold_i1 <= res_i1;
      hold_q1 <= res_q1;
    end else if (stage_valid[1]) begin
      operand_i <= hold_i1;
      operand_q <= hold_q1;
    end
  end

  squarer u_square_i (
    .clk    (gclk),
    .value  (operand_i),
    .square (square_i)
  );

  squarer u_square_q (
    .clk    (gclk),
    .value  (operand_q),
    .square (square_q)
  );

  // result pipeline: read in stage 1, old word in stage 4, new word in stage 7
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], res_valid};
    end
  end

  // tag is {cell, phase, tap}, and cell[0] selects the SRAM
  always_ff @(posedge gclk) begin
    stage_tag[1] <= {res_cell, res_phase, res_tap};
    for (int k = 2; k <= 7; k++) begin
      stage_tag[k] <= stage_tag[k - 1];
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[3]) begin
      pair_first <= square_i + square_q;
    end
    if (stage_valid[4]) begin
      pair_second <= square_i + square_q;
      old_word <= sram_rdata[stage_tag[4][8]];
    end
    if (stage_valid[5]) begin
      tap_power <= pair_first + pair_second;
    end
  end

  // average, or the power itself while the profile is not valid
  assign weighted = $signed(difference) >>> shift_used;

  always_ff @(posedge gclk) begin
    if (stage_valid[6]) begin
      if (cell_profile_valid[stage_tag[6][9:8]]) begin
        base_word <= old_word;
        difference <= {2'b00, tap_power} - {1'b0, old_word};
        shift_used <= avg_shift;
      end else begin
        base_word <= '0;
        difference <= {2'b00, tap_power};
        shift_used <= 3'd0;
      end
    end
    if (stage_valid[7]) begin
      new_word <= base_word + weighted[31:0];
      write_tag <= stage_tag[7];
    end
  end

  // a write that meets a stage 1 read on its SRAM waits one cycle
  assign write_collide = stage_valid[1] & (stage_tag[1][8] == write_tag[8]);
  assign write_go = write_pending & ~write_collide;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (stage_valid[7]) begin
      write_pending <= 1'b1;
    end else if (write_go) begin
      write_pending <= 1'b0;
    end
  end

  // noise floor, summed as the words are written
  assign noise_next = noise_sum + {7'd0, new_word};
  assign word_cell = write_tag[9:8];
  assign first_word = stage_valid[8] & (word_count == 8'd0);
  assign cell_end = stage_valid[8] & (word_count == 8'd255);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      noise_sum <= '0;
      word_count <= '0;
      cell_noise <= '0;
    end else if (begin_delay) begin
      noise_sum <= '0;
      word_count <= '0;
    end else if (stage_valid[8]) begin
      word_count <= word_count + 8'd1;
      if (cell_end) begin
        noise_sum <= '0;
        for (int c = 0; c < 4; c++) begin
          if (word_cell == 2'(c)) begin
            cell_noise[32 * c +: 32] <= {1'b0, noise_next[38:8]};
          end
        end
      end else begin
        noise_sum <= noise_next;
      end
    end
  end

  // profile valid once all 256 words of a cell are written since its restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_in_cell <= 1'b0;
      cell_profile_valid <= '0;
    end else begin
      if (first_word) begin
        restart_in_cell <= cell_restart[word_cell];
      end else if (cell_restart[word_cell]) begin
        restart_in_cell <= 1'b1;
      end
      for (int c = 0; c < 4; c++) begin
        if (cell_restart[c]) begin
          cell_profile_valid[c] <= 1'b0;
        end else if (cell_end & (word_cell == 2'(c)) & ~restart_in_cell) begin
          cell_profile_valid[c] <= 1'b1;
        end
      end
    end
  end

  // first-path search of each finished cell, in cell order
  assign next_cell = search_pending[0] ? 2'd0 :
                     search_pending[1] ? 2'd1 :
                     search_pending[2] ? 2'd2 : 2'd3;
  assign start_position = {ref_tap - early_margin, 1'b0};
  assign in_flight = (search_tag != 3'd0) | word_ready;
  assign word_passes = ({2'b00, search_word, 4'd0} >= threshold) & (search_word >= abs_min);
  assign climb_up = (climb_steps != 2'd3) & (search_word > centre_word);
  assign slope_scaled = {slope, 2'b00};
  assign centre_wide = {3'b000, centre_word};

  always_comb begin
    case (state)
      CLIMB:   read_index = position + 8'd1;
      LEFT:    read_index = position - 8'd1;
      default: read_index = issue_index[7:0];
    endcase
  end

  assign read_position = start_position + read_index;
  assign search_request = ((state == SCAN) & ~found & ~issue_index[8]) |
                          (((state == CLIMB) | (state == LEFT)) & ~waiting);
  assign search_issue = search_request & search_now[search_cell[0]];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      search_pending <= '0;
      last_seen <= 1'b0;
      last_cell <= '0;
    end else begin
      if (cell_done & cell_done_last) begin
        last_seen <= 1'b1;
        last_cell <= cell_done_id;
      end else if (begin_delay) begin
        last_seen <= 1'b0;
      end
      for (int c = 0; c < 4; c++) begin
        if (state == IDLE && search_pending != 4'd0 && next_cell == 2'(c)) begin
          search_pending[c] <= 1'b0;
        end else if (cell_end && word_cell == 2'(c)) begin
          search_pending[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      search_tag <= '0;
      word_ready <= 1'b0;
    end else begin
      search_tag <= {search_tag[2:1], search_issue};
      word_ready <= search_tag[3];
    end
  end

  always_ff @(posedge gclk) begin
    if (search_tag[3]) begin
      search_word <= sram_rdata[search_cell[0]];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_cell <= '0;
      bit_index <= '0;
      search_noise <= '0;
      threshold <= '0;
      issue_index <= '0;
      return_index <= '0;
      position <= '0;
      climb_steps <= '0;
      found <= 1'b0;
      left_known <= 1'b0;
      waiting <= 1'b0;
      left_word <= '0;
      centre_word <= '0;
      right_word <= '0;
      slope <= '0;
      path_eighths <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (search_pending != 4'd0) begin
            state <= PREPARE;
            search_cell <= next_cell;
            search_noise <= cell_noise[32 * next_cell +: 32];
            bit_index <= 3'd7;
            threshold <= '0;
          end
        end

        // threshold = noise * REL_THRESH, one bit a cycle
        PREPARE: begin
          threshold <= {threshold[36:0], 1'b0} + (rel_thresh[bit_index] ? {6'd0, search_noise} : 38'd0);
          bit_index <= bit_index - 3'd1;
          if (bit_index == 3'd0) begin
            state <= SCAN;
            issue_index <= '0;
            return_index <= '0;
            found <= 1'b0;
            left_known <= 1'b0;
            climb_steps <= '0;
          end
        end

        // reads in flight after the first pass are dropped
        SCAN: begin
          if (search_issue) begin
            issue_index <= issue_index + 9'd1;
          end
          if (word_ready & ~found) begin
            return_index <= return_index + 9'd1;
            if (word_passes) begin
              found <= 1'b1;
              position <= return_index[7:0];
              centre_word <= search_word;
              left_known <= (return_index != 9'd0);
            end else begin
              left_word <= search_word;
            end
          end
          if (~in_flight & found) begin
            state <= CLIMB;
            waiting <= 1'b0;
          end else if (~in_flight & return_index[8]) begin
            state <= FINISH;
          end
        end

        CLIMB: begin
          if (search_issue) begin
            waiting <= 1'b1;
          end
          if (word_ready) begin
            waiting <= 1'b0;
            if (climb_up) begin
              climb_steps <= climb_steps + 2'd1;
              position <= position + 8'd1;
              left_word <= centre_word;
              centre_word <= search_word;
              left_known <= 1'b1;
            end else begin
              right_word <= search_word;
              state <= left_known ? SLOPE : LEFT;
            end
          end
        end

        LEFT: begin
          if (search_issue) begin
            waiting <= 1'b1;
          end
          if (word_ready) begin
            waiting <= 1'b0;
            left_word <= search_word;
            state <= SLOPE;
          end
        end

        SLOPE: begin
          slope <= {1'b0, right_word} - {1'b0, left_word};
          state <= CORRECT;
        end

        // eighth-chip correction
        CORRECT: begin
          if ($signed(slope_scaled) > $signed(centre_wide)) begin
            path_eighths <= {position, 2'b00} + 10'd1;
          end else if ($signed(slope_scaled) < -$signed(centre_wide)) begin
            path_eighths <= {position, 2'b00} - 10'd1;
          end else begin
            path_eighths <= {position, 2'b00};
          end
          state <= FINISH;
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // path result and status
  assign found_offset = {1'b0, path_eighths} - {1'b0, early_margin, 3'b000};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      path_done <= 1'b0;
      path_cell <= '0;
      path_valid <= 1'b0;
      path_offset <= '0;
      path_power <= '0;
      noise <= '0;
      meas_complete <= 1'b0;
      cell_path_valid <= '0;
      cell_offset <= '0;
      cell_power <= '0;
    end else begin
      path_done <= (state == FINISH);
      meas_complete <= (state == FINISH) & last_seen & (last_cell == search_cell);
      if (state == FINISH) begin
        path_cell <= search_cell;
        path_valid <= found;
        noise <= search_noise;
        if (found) begin
          path_offset <= found_offset;
          path_power <= centre_word;
        end else begin
          path_offset <= '0;
          path_power <= '0;
        end
        for (int c = 0; c < 4; c++) begin
          if (search_cell == 2'(c)) begin
            cell_path_valid[c] <= found;
            cell_offset[11 * c +: 11] <= found ? found_offset : 11'd0;
            cell_power[32 * c +: 32] <= found ? centre_word : 32'd0;
          end
        end
      end
    end
  end

  // profile SRAM port: result read, then result write, then search
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_now[b] = stage_valid[1] & (stage_tag[1][8] == 1'(b));
      write_now[b] = write_go & (write_tag[8] == 1'(b));
      search_now[b] = ~read_now[b] & ~write_now[b];
      sram_en[b] = read_now[b] | write_now[b] | (search_request & search_now[b] & (search_cell[0] == 1'(b)));
      if (read_now[b]) begin
        sram_address[b] = {stage_tag[1][9], stage_tag[1][7:0]};
      end else if (write_now[b]) begin
        sram_address[b] = {write_tag[9], write_tag[7:0]};
      end else begin
        sram_address[b] = {search_cell[1], read_position[0], read_position[7:1]};
      end
    end
  end

  sram_512x32 u_sram_prof0 (
    .clk     (gclk),
    .scan_en (scan_en),
    .en      (sram_en[0]),
    .we      (write_now[0]),
    .addr    (sram_address[0]),
    .wdata   (new_word),
    .rdata   (sram_rdata[0])
  );

  sram_512x32 u_sram_prof1 (
    .clk     (gclk),
    .scan_en (scan_en),
    .en      (sram_en[1]),
    .we      (write_now[1]),
    .addr    (sram_address[1]),
    .wdata   (new_word),
    .rdata   (sram_rdata[1])
  );

endmodule
