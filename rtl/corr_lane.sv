module corr_lane #(
  parameter int LANE = 0
) (
  input  logic        accumulate_clk,
  input  logic        chain_clk,
  input  logic [15:0] sample,
  input  logic [1:0]  index,
  input  logic        code_bit,
  input  logic        first,
  input  logic        last,
  input  logic [31:0] chain_in,
  output logic [31:0] shadow
);

  logic [1:0]  rotation;
  logic        swap;
  logic        negate_i;
  logic        negate_q;
  logic [7:0]  term_i;
  logic [7:0]  term_q;
  logic [15:0] addend_i;
  logic [15:0] addend_q;
  logic [15:0] base_i;
  logic [15:0] base_q;
  logic [16:0] carry_sum_i;
  logic [16:0] carry_sum_q;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] accumulator_i;
  logic [15:0] accumulator_q;

  // element index of this lane, (i - s0 - l) mod 4
  assign rotation = index - 2'(LANE);

  // sample times conj(j^i b[i]) by swap and sign
  assign swap = rotation[0];
  assign negate_i = rotation[1] ^ code_bit;
  assign negate_q = rotation[1] ^ rotation[0] ^ code_bit;
  assign term_i = swap ? sample[15:8] : sample[7:0];
  assign term_q = swap ? sample[7:0] : sample[15:8];
  assign addend_i = {{8{term_i[7]}}, term_i} ^ {16{negate_i}};
  assign addend_q = {{8{term_q[7]}}, term_q} ^ {16{negate_q}};

  // accumulate
  // the negation's +1 enters as the carry of a 17-bit add, so each sum is one adder
  assign base_i = first ? 16'd0 : accumulator_i;
  assign base_q = first ? 16'd0 : accumulator_q;
  assign carry_sum_i = {base_i, 1'b1} + {addend_i, negate_i};
  assign carry_sum_q = {base_q, 1'b1} + {addend_q, negate_q};
  assign sum_i = carry_sum_i[16:1];
  assign sum_q = carry_sum_q[16:1];

  always_ff @(posedge accumulate_clk) begin
    accumulator_i <= sum_i;
    accumulator_q <= sum_q;
  end

  // shadow register in the readout chain
  always_ff @(posedge chain_clk) begin
    if (last) begin
      shadow <= {sum_q, sum_i};
    end else begin
      shadow <= chain_in;
    end
  end

endmodule
