module fe_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  output logic        valid_q,
  output logic [31:0] data_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= fe_data;
  end

endmodule
