module multiplier (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic signed [24:0] low_product;
  logic signed [23:0] high_product;
  logic signed [24:0] low_partial;
  logic signed [23:0] high_partial;

  // partial products of the low and high bytes of b
  assign low_product = $signed(a) * $signed({1'b0, b[7:0]});
  assign high_product = $signed(a) * $signed(b[15:8]);

  always_ff @(posedge clk) begin
    low_partial <= low_product;
    high_partial <= high_product;
  end

  always_ff @(posedge clk) begin
    product <= {high_partial, 8'd0} + 32'(low_partial);
  end

endmodule
