module corr_ring #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             load,
  input  logic             jump,
  input  logic             step,
  input  logic [127:0]     code,
  output logic [LANES-1:0] tap
);

  logic [127:0] position;

  // position l holds b[(i - s0 - l) mod 128] for window sample i
  always_ff @(posedge clk) begin
    for (int l = 0; l < 128; l++) begin
      if (load) begin
        position[l] <= code[(128 - l) % 128];
      end else if (jump) begin
        position[l] <= position[(l + LANES) % 128];
      end else if (step) begin
        position[l] <= position[(l + 127) % 128];
      end
    end
  end

  assign tap = position[LANES-1:0];

endmodule
