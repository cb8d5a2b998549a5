module corr_bcast #(
  parameter int LANES = 32,
  localparam int GROUPS = (LANES + 7) / 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 root_valid,
  input  logic                 root_first,
  input  logic                 root_last,
  input  logic                 root_load,
  input  logic                 root_jump,
  input  logic [15:0]          root_sample,
  input  logic [1:0]           root_index,
  input  logic [GROUPS-1:0]    root_active,
  output logic [GROUPS-1:0]    group_enable,
  output logic [GROUPS-1:0]    group_first,
  output logic [GROUPS-1:0]    group_last,
  output logic [16*GROUPS-1:0] group_sample,
  output logic [2*GROUPS-1:0]  group_index,
  output logic                 ring_step,
  output logic                 ring_load,
  output logic                 ring_jump
);

  // one copy register per group of eight lanes
  // keep stops synthesis from merging the copies back into one register
  for (genvar k = 0; k < GROUPS; k++) begin : group
    (* keep *) logic        copy_enable;
    (* keep *) logic        copy_first;
    (* keep *) logic        copy_last;
    (* keep *) logic [15:0] copy_sample;
    (* keep *) logic [1:0]  copy_index;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_enable <= 1'b0;
        copy_first <= 1'b0;
        copy_last <= 1'b0;
      end else begin
        copy_enable <= root_valid & root_active[k];
        copy_first <= root_first;
        copy_last <= root_last;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      copy_sample <= root_sample;
      copy_index <= root_index;
    end

    assign group_enable[k] = copy_enable;
    assign group_first[k] = copy_first;
    assign group_last[k] = copy_last;
    assign group_sample[16*k +: 16] = copy_sample;
    assign group_index[2*k +: 2] = copy_index;
  end

  // ring controls at the depth of the lane inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_step <= 1'b0;
      ring_load <= 1'b0;
      ring_jump <= 1'b0;
    end else begin
      ring_step <= root_valid;
      ring_load <= root_load;
      ring_jump <= root_jump;
    end
  end

endmodule
