module sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  logic [7:0][31:0] storage;

  logic [3:0] wr_pointer;
  logic [3:0] wr_pointer_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_in_wr;
  logic       full;
  logic       write;

  logic [3:0] rd_pointer;
  logic [3:0] rd_pointer_next;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_in_rd;
  logic       empty;

  // write side
  assign full = wr_gray == {~rd_gray_in_wr[3:2], rd_gray_in_wr[1:0]};
  assign write = wr_en & ~full;
  assign wr_pointer_next = wr_pointer + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage[wr_pointer[2:0]] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(4)) u_sync_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_in_wr)
  );

  // read side
  sync_2ff #(.WIDTH(4)) u_sync_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_in_rd)
  );

  assign empty = rd_gray == wr_gray_in_rd;
  assign rd_pointer_next = rd_pointer + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rd_clear) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= ~empty;
      if (!empty) begin
        rd_pointer <= rd_pointer_next;
        rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
      end
    end
  end

  // the word is stable here, since the synchronized pointer passed it two edges ago
  always_ff @(posedge rd_clk) begin
    if (!empty) begin
      rd_data <= storage[rd_pointer[2:0]];
    end
  end

endmodule
