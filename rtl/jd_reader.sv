module jd_reader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cell_done,
  input  logic [1:0]  cell_done_id,
  input  logic        meas_begin,

  output logic        jd_req,
  output logic [8:0]  jd_addr,
  input  logic        jd_gnt,
  input  logic [31:0] est_rdata,

  output logic        jd_est_valid,
  input  logic        jd_est_ready,
  output logic        jd_est_last,
  output logic [31:0] jd_est_data,
  output logic        jd_abort
);

  localparam logic [31:0] ABORT_WORD = 32'h8000_8000;

  logic        streaming;
  logic        issue_done;
  logic [2:0]  occupancy;
  logic        issue;
  logic        cut;

  logic [2:0]  stage_valid;
  logic [2:0]  stage_last;

  logic [32:0] fifo_entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic        push;
  logic        bypass;
  logic        fifo_write;
  logic        fifo_read;
  logic        offer;
  logic        offer_last;
  logic [31:0] offer_data;
  logic        hand_last;

  logic        skid_valid;
  logic        skid_last;
  logic        skid_abort;
  logic [31:0] skid_data;
  logic        out_free;

  // a stream runs from the serving cell's done until its last word is on the
  // port, so a last word still in the skid register is cut too
  assign cut = meas_begin & (streaming | skid_valid & skid_last);

  // reads are issued while fewer than five words are in flight or held, which
  // keeps a word a cycle across the three-cycle read latency
  assign occupancy = {2'd0, jd_est_valid}
                   + {2'd0, skid_valid}
                   + fifo_count
                   + {2'd0, stage_valid[0]}
                   + {2'd0, stage_valid[1]}
                   + {2'd0, stage_valid[2]};
  assign jd_req = streaming & ~issue_done & occupancy != 3'd5;
  assign issue = jd_req & jd_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      issue_done <= 1'b0;
      jd_addr <= 9'd0;
      jd_abort <= 1'b0;
    end else begin
      jd_abort <= cut;
      if (cell_done && cell_done_id == 2'd0) begin
        streaming <= 1'b1;
        issue_done <= 1'b0;
        jd_addr <= 9'd0;
      end else if (cut || hand_last) begin
        streaming <= 1'b0;
      end else if (issue) begin
        jd_addr <= jd_addr + 9'd1;
        issue_done <= jd_addr == 9'd511;
      end
    end
  end

  // read latency stages, emptied by a cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
      stage_last <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue} & {3{~cut}};
      stage_last <= {stage_last[1:0], jd_addr == 9'd511};
    end
  end

  assign push = stage_valid[2];

  // output buffer, read into the skid register whenever that is empty, so
  // that jd_est_ready reaches only the output register enable and skid_valid
  assign fifo_empty = fifo_count == 3'd0;
  assign bypass = push & fifo_empty & ~skid_valid;
  assign fifo_write = push & ~bypass;
  assign fifo_read = ~fifo_empty & ~skid_valid;
  assign offer = push | ~fifo_empty;
  assign {offer_last, offer_data} = fifo_empty ? {stage_last[2], est_rdata} : fifo_entry[read_pointer];
  assign hand_last = offer & offer_last & ~skid_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= {stage_last[2], est_rdata};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else if (cut) begin
      read_pointer <= write_pointer;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_write} - {2'd0, fifo_read};
    end
  end

  // skid register, also holding the abort word while the port word waits
  assign out_free = ~jd_est_valid | jd_est_ready;

  always_ff @(posedge clk) begin
    if ((!skid_valid && offer) || cut) begin
      skid_last <= offer_last & ~cut;
      skid_abort <= cut;
      skid_data <= offer_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~out_free & (skid_valid | offer | cut);
    end
  end

  // the word on the port stays until taken, and the abort word follows it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jd_est_valid <= 1'b0;
      jd_est_last <= 1'b0;
      jd_est_data <= 32'd0;
    end else if (out_free) begin
      jd_est_valid <= cut | skid_valid | offer;
      if (cut || (skid_valid && skid_abort)) begin
        jd_est_last <= 1'b1;
        jd_est_data <= ABORT_WORD;
      end else if (skid_valid) begin
        jd_est_last <= skid_last;
        jd_est_data <= skid_data;
      end else if (offer) begin
        jd_est_last <= offer_last;
        jd_est_data <= offer_data;
      end
    end
  end

endmodule
