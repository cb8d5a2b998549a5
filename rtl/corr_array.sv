module corr_array #(
  parameter int LANES = 32,
  localparam int GROUPS = (LANES + 7) / 8
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [GROUPS-1:0]    group_enable,
  input  logic [GROUPS-1:0]    group_first,
  input  logic [GROUPS-1:0]    group_last,
  input  logic [16*GROUPS-1:0] group_sample,
  input  logic [2*GROUPS-1:0]  group_index,
  input  logic [LANES-1:0]     code_tap,
  input  logic                 chain_enable,
  output logic [31:0]          chain_out
);

  logic [GROUPS-1:0]    accumulate_clk;
  logic [GROUPS-1:0]    chain_clk;
  logic [LANES:0][31:0] shadow;

  // lane group clocks
  for (genvar k = 0; k < GROUPS; k++) begin : group
    clock_gate u_gate_accumulate (
      .clk     (clk),
      .enable  (group_enable[k]),
      .scan_en (scan_en),
      .gclk    (accumulate_clk[k])
    );

    clock_gate u_gate_chain (
      .clk     (clk),
      .enable  (chain_enable),
      .scan_en (scan_en),
      .gclk    (chain_clk[k])
    );
  end

  // lanes, drained towards lane 0
  for (genvar l = 0; l < LANES; l++) begin : lane
    corr_lane #(
      .LANE (l)
    ) u_lane (
      .accumulate_clk (accumulate_clk[l/8]),
      .chain_clk      (chain_clk[l/8]),
      .sample         (group_sample[16*(l/8) +: 16]),
      .index          (group_index[2*(l/8) +: 2]),
      .code_bit       (code_tap[l]),
      .first          (group_first[l/8]),
      .last           (group_last[l/8]),
      .chain_in       (shadow[l+1]),
      .shadow         (shadow[l])
    );
  end

  assign shadow[LANES] = 32'd0;
  assign chain_out = shadow[0];

endmodule
