module pkt_response (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request_valid,
  input  logic         request_estimates,
  input  logic [1:0]   request_cell,
  output logic         request_take,

  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic         pkt_out_last,
  output logic [31:0]  pkt_out_data,

  output logic         pkt_req,
  output logic [1:0]   pkt_cell,
  output logic [8:0]   pkt_addr,
  input  logic         pkt_gnt,
  input  logic [127:0] est_rdata,

  input  logic [575:0] status_words,
  input  logic [15:0]  measurement_count
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] STATUS = 2'd1;
  localparam logic [1:0] ESTIMATE = 2'd2;
  localparam logic [1:0] TRAILER = 2'd3;

  logic        responding;
  logic        estimates;
  logic [1:0]  response_cell;
  logic        header_issued;
  logic [9:0]  payload_index;
  logic        issue_done;
  logic        drained;

  logic [3:0]  occupancy;
  logic        room;
  logic        issue_wanted;
  logic [1:0]  issue_kind;
  logic        issue_last;
  logic        issue;

  logic [15:0] first_count;
  logic [15:0] last_count;

  logic [3:0]  stage_valid;
  logic [1:0]  stage_kind [3];
  logic        stage_last [4];
  logic [31:0] stage_data;

  logic        push_now;
  logic [31:0] stage_word;
  logic [31:0] push_data;
  logic        push_last;
  logic        push;

  logic [32:0] fifo_entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        fifo_empty;
  logic        bypass;
  logic        fifo_write;
  logic        fifo_read;
  logic        offer;
  logic        offer_last;
  logic [31:0] offer_data;

  logic        skid_valid;
  logic        skid_last;
  logic [31:0] skid_data;
  logic        out_free;

  // response sequence
  assign request_take = request_valid & ~responding;

  // response end
  assign drained = issue_done
                 & stage_valid == 4'd0
                 & fifo_empty
                 & ~skid_valid
                 & ~pkt_out_valid;

  // reads are issued while fewer than six words are in flight or held, which
  // keeps a word a cycle across the read latency and the extra data stage
  assign occupancy = {3'd0, pkt_out_valid}
                   + {3'd0, skid_valid}
                   + fifo_count
                   + {3'd0, stage_valid[0]}
                   + {3'd0, stage_valid[1]}
                   + {3'd0, stage_valid[2]}
                   + {3'd0, stage_valid[3]};
  assign room = occupancy < 4'd6;
  assign issue_wanted = responding & ~issue_done & room;

  always_comb begin
    if (!header_issued) begin
      issue_kind = HEADER;
    end else if (!estimates) begin
      issue_kind = STATUS;
    end else if (!payload_index[9]) begin
      issue_kind = ESTIMATE;
    end else begin
      issue_kind = TRAILER;
    end
  end

  assign issue_last = estimates ? payload_index[9] : payload_index[4:0] == 5'd17;
  assign pkt_req = issue_wanted & issue_kind == ESTIMATE;
  assign pkt_cell = response_cell;
  assign pkt_addr = payload_index[8:0];
  assign issue = issue_wanted & (issue_kind != ESTIMATE | pkt_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      responding <= 1'b0;
      estimates <= 1'b0;
      response_cell <= 2'd0;
      header_issued <= 1'b0;
      payload_index <= 10'd0;
      issue_done <= 1'b0;
    end else begin
      if (request_take) begin
        responding <= 1'b1;
        estimates <= request_estimates;
        response_cell <= request_cell;
        header_issued <= 1'b0;
        payload_index <= 10'd0;
        issue_done <= 1'b0;
      end else begin
        if (drained) begin
          responding <= 1'b0;
        end
        if (issue) begin
          header_issued <= 1'b1;
          if (header_issued) begin
            payload_index <= payload_index + 10'd1;
            issue_done <= issue_last;
          end
        end
      end
    end
  end

  // measurement count at the reads of addresses 0 and 511
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_count <= 16'd0;
      last_count <= 16'd0;
    end else if (issue && issue_kind == ESTIMATE) begin
      if (payload_index[8:0] == 9'd0) begin
        first_count <= measurement_count;
      end
      if (payload_index[8:0] == 9'd511) begin
        last_count <= measurement_count;
      end
    end
  end

  // estimate responses pass the SRAM read latency as a whole, status
  // responses are formed at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      for (int stage = 0; stage < 3; stage++) begin
        stage_kind[stage] <= HEADER;
      end
      for (int stage = 0; stage < 4; stage++) begin
        stage_last[stage] <= 1'b0;
      end
    end else begin
      stage_valid <= {stage_valid[2:0], issue & estimates};
      stage_kind[0] <= issue_kind;
      stage_last[0] <= issue_last & header_issued;
      for (int stage = 1; stage < 3; stage++) begin
        stage_kind[stage] <= stage_kind[stage - 1];
      end
      for (int stage = 1; stage < 4; stage++) begin
        stage_last[stage] <= stage_last[stage - 1];
      end
    end
  end

  // the estimate SRAMs stand at the die's edges, so their words get a
  // register stage of their own before the output buffer
  always_ff @(posedge clk) begin
    stage_data <= stage_word;
  end

  always_comb begin
    case (stage_kind[2])
      HEADER: stage_word = {12'h5A6, 10'd513, 6'd0, response_cell, 1'b0, ^response_cell};
      ESTIMATE: stage_word = est_rdata[32 * response_cell +: 32];
      default: stage_word = {first_count, last_count};
    endcase
  end

  assign push_now = issue & ~estimates;
  assign push = push_now | stage_valid[3];
  assign push_last = push_now ? issue_last & header_issued : stage_last[3];

  always_comb begin
    if (!push_now) begin
      push_data = stage_data;
    end else if (header_issued) begin
      push_data = status_words[32 * payload_index[4:0] +: 32];
    end else begin
      push_data = {12'h5A5, 10'd18, 8'd0, 1'b0, 1'b0};
    end
  end

  // output buffer, read into the skid register whenever that is empty, so
  // that pkt_out_ready reaches only the output register enable and skid_valid
  assign fifo_empty = fifo_count == 4'd0;
  assign bypass = push & fifo_empty & ~skid_valid;
  assign fifo_write = push & ~bypass;
  assign fifo_read = ~fifo_empty & ~skid_valid;
  assign offer = push | ~fifo_empty;
  assign {offer_last, offer_data} = fifo_empty ? {push_last, push_data} : fifo_entry[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, fifo_write} - {3'd0, fifo_read};
    end
  end

  // skid register
  assign out_free = ~pkt_out_valid | pkt_out_ready;

  always_ff @(posedge clk) begin
    if (!skid_valid && offer) begin
      skid_last <= offer_last;
      skid_data <= offer_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~out_free & (skid_valid | offer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_out_valid <= 1'b0;
      pkt_out_last <= 1'b0;
      pkt_out_data <= 32'd0;
    end else if (out_free) begin
      pkt_out_valid <= skid_valid | offer;
      if (skid_valid) begin
        pkt_out_last <= skid_last;
        pkt_out_data <= skid_data;
      end else if (offer) begin
        pkt_out_last <= offer_last;
        pkt_out_data <= offer_data;
      end
    end
  end

endmodule
