module squarer (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [30:0] square
);

  logic [14:0] folded;
  logic [30:0] low_sum;
  logic [30:0] high_sum;
  logic [30:0] low_rows;
  logic [30:0] high_rows;

  // a negative value is squared as (~value + 1)^2 = folded^2 + 2 folded + 1,
  // which keeps the carry chain of a negation out of the first stage
  assign folded = value[14:0] ^ {15{value[15]}};

  always_comb begin
    low_sum = value[15] ? {15'd0, folded, 1'b1} : 31'd0;
    for (int i = 0; i < 7; i++) begin
      low_sum = low_sum + (31'(folded[i]) << (2 * i));
      low_sum = low_sum + (folded[i] ? ((31'(folded) >> (i + 1)) << (2 * i + 2)) : 31'd0);
    end
    high_sum = '0;
    for (int i = 7; i < 15; i++) begin
      high_sum = high_sum + (31'(folded[i]) << (2 * i));
      high_sum = high_sum + (folded[i] ? ((31'(folded) >> (i + 1)) << (2 * i + 2)) : 31'd0);
    end
  end

  always_ff @(posedge clk) begin
    low_rows <= low_sum;
    high_rows <= high_sum;
  end

  always_ff @(posedge clk) begin
    square <= low_rows + high_rows;
  end

endmodule
