module pkt_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic        pkt_in_last,
  input  logic [31:0] pkt_in_data,

  input  logic        commit_pending,
  input  logic [15:0] period,
  input  logic        request_take,

  output logic [15:0] write_cfg,
  output logic [15:0] write_code,
  output logic [31:0] write_data,
  output logic        commit,
  output logic        align_valid,
  output logic        request_valid,
  output logic        request_estimates,
  output logic [1:0]  request_cell,
  output logic        packet_error,
  output logic        write_rejected
);

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] EXPECT_PAYLOAD = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  localparam logic [3:0] WRITE_CFG = 4'd1;
  localparam logic [3:0] WRITE_CODE = 4'd2;
  localparam logic [3:0] COMMIT = 4'd3;
  localparam logic [3:0] ALIGN = 4'd4;
  localparam logic [3:0] STATUS_REQ = 4'd5;
  localparam logic [3:0] EST_READ = 4'd6;

  logic        accept;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word_data;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  payload_type;
  logic [3:0]  payload_index;

  logic [3:0]  header_type;
  logic [9:0]  header_length;
  logic [7:0]  header_argument;
  logic        header_known;
  logic        header_good;
  logic        argument_good;
  logic        has_payload;

  logic        cfg_good;
  logic [16:0] offset_sum;
  logic        align_good;

  logic        execute_cfg;
  logic        execute_code;
  logic        execute_commit;
  logic        execute_align;
  logic        execute_request;
  logic        error;
  logic        rejected;

  logic        waiting;
  logic        waiting_estimates;
  logic [1:0]  waiting_cell;
  logic        waiting_next;
  logic        maybe_request;

  // input register
  assign accept = pkt_in_valid & pkt_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word_last <= pkt_in_last;
    word_data <= pkt_in_data;
  end

  // header checks
  assign header_type = word_data[23:20];
  assign header_length = word_data[19:10];
  assign header_argument = word_data[9:2];

  assign header_known = header_type >= WRITE_CFG && header_type <= EST_READ;
  assign has_payload = header_type == WRITE_CFG || header_type == WRITE_CODE || header_type == ALIGN;

  always_comb begin
    argument_good = 1'b1;
    if (header_type == WRITE_CFG) begin
      argument_good = header_argument[7:4] == 4'd0;
    end
    if (header_type == EST_READ) begin
      argument_good = header_argument[7:2] == 6'd0;
    end
  end

  assign header_good = word_data[31:24] == 8'hA5
                     & ~word_data[1]
                     & ~^word_data
                     & header_known
                     & header_length == {9'd0, has_payload};

  // payload range checks
  always_comb begin
    cfg_good = 1'b1;
    if (payload_index == 4'd0) begin
      cfg_good = word_data[15:8] != 8'd0;
    end
    if (payload_index == 4'd2) begin
      cfg_good = ~word_data[7] | word_data[6:0] == 7'd0;
    end
  end

  assign offset_sum = {1'b0, period} + {word_data[15], word_data[15:0]};
  assign align_good = word_data[15] ? ~offset_sum[16] & offset_sum[15:0] != 16'd0 : word_data[15:0] < period;

  // packet decode
  always_comb begin
    state_next = state;
    execute_cfg = 1'b0;
    execute_code = 1'b0;
    execute_commit = 1'b0;
    execute_align = 1'b0;
    execute_request = 1'b0;
    error = 1'b0;
    rejected = 1'b0;

    if (word_valid) begin
      case (state)
        EXPECT_HEADER: begin
          if (!header_good || !argument_good || has_payload == word_last) begin
            error = 1'b1;
            if (!word_last) begin
              state_next = DISCARD;
            end
          end else if (has_payload) begin
            state_next = EXPECT_PAYLOAD;
          end else if (header_type == COMMIT) begin
            execute_commit = 1'b1;
          end else begin
            execute_request = 1'b1;
          end
        end

        EXPECT_PAYLOAD: begin
          if (!word_last) begin
            error = 1'b1;
            state_next = DISCARD;
          end else begin
            state_next = EXPECT_HEADER;
            case (payload_type)
              WRITE_CFG[1:0]: begin
                error = ~cfg_good;
                rejected = cfg_good & commit_pending;
                execute_cfg = cfg_good & ~commit_pending;
              end
              WRITE_CODE[1:0]: begin
                rejected = commit_pending;
                execute_code = ~commit_pending;
              end
              // align
              default: begin
                error = ~align_good;
                execute_align = align_good;
              end
            endcase
          end
        end

        default: begin
          if (word_last) begin
            state_next = EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
      payload_type <= 2'd0;
      payload_index <= 4'd0;
    end else begin
      state <= state_next;
      if (word_valid && state == EXPECT_HEADER) begin
        payload_type <= header_type[1:0];
        payload_index <= header_argument[3:0];
      end
    end
  end

  // actions, one cycle after the final word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cfg <= 16'd0;
      write_code <= 16'd0;
      commit <= 1'b0;
      align_valid <= 1'b0;
      packet_error <= 1'b0;
      write_rejected <= 1'b0;
    end else begin
      write_cfg <= {16{execute_cfg}} & (16'd1 << payload_index);
      write_code <= {16{execute_code}} & (16'd1 << payload_index);
      commit <= execute_commit;
      align_valid <= execute_align;
      packet_error <= error;
      write_rejected <= rejected;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= word_data;
  end

  // a request goes straight to the response engine when it is idle, and
  // waits here while a response is sent
  assign request_valid = waiting | execute_request;
  assign request_estimates = waiting ? waiting_estimates : header_type == EST_READ;
  assign request_cell = waiting ? waiting_cell : header_argument[1:0];
  assign waiting_next = request_valid & ~request_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      waiting_estimates <= 1'b0;
      waiting_cell <= 2'd0;
    end else begin
      waiting <= waiting_next;
      if (execute_request) begin
        waiting_estimates <= header_type == EST_READ;
        waiting_cell <= header_argument[1:0];
      end
    end
  end

  // ready is dropped for one cycle after any word that could be a request, so
  // that the decode of the input register decides before another word is taken
  assign maybe_request = accept
                       & pkt_in_last
                       & pkt_in_data[31:24] == 8'hA5
                       & (pkt_in_data[23:20] == STATUS_REQ | pkt_in_data[23:20] == EST_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_in_ready <= 1'b0;
    end else begin
      pkt_in_ready <= ~maybe_request & ~waiting_next;
    end
  end

endmodule
