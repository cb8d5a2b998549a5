module corr_ctrl #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         meas_start,
  input  logic         meas_region,
  output logic         read_region,
  input  logic [7:0]   window_offset,
  input  logic [3:0]   cell_enable,
  input  logic [511:0] codes,
  input  logic         meas_complete,
  output logic         meas_begin,
  output logic [3:0]   meas_cells,
  output logic         meas_empty,
  output logic         overrun,
  output logic         busy,

  output logic         smp_rd_req,
  output logic         smp_rd_ant,
  output logic [8:0]   smp_rd_addr,
  input  logic         smp_rd_gnt,
  input  logic [31:0]  smp_rd_data,

  output logic         corr_req,
  output logic         corr_we,
  output logic [1:0]   corr_cell,
  output logic [8:0]   corr_addr,
  output logic [31:0]  corr_wdata,
  input  logic [127:0] corr_rdata,

  output logic         res_valid,
  output logic [1:0]   res_cell,
  output logic         res_phase,
  output logic [6:0]   res_tap,
  output logic [15:0]  res_i0,
  output logic [15:0]  res_q0,
  output logic [15:0]  res_i1,
  output logic [15:0]  res_q1,
  output logic         cell_done,
  output logic [1:0]   cell_done_id,
  output logic         cell_done_last
);

  localparam int GROUPS = (LANES + 7) / 8;
  localparam int SHIFT_GROUPS = (128 + LANES - 1) / LANES;
  localparam logic [1:0] LAST_GROUP = 2'(SHIFT_GROUPS - 1);
  localparam logic [5:0] LAST_LANE = 6'(LANES - 1);

  logic                 begin_delay;
  logic                 launch;
  logic                 sequence_start;
  logic [3:0]           cells_latched;
  logic                 region;
  logic [7:0]           window_base;
  logic [3:0]           cells_pending;
  logic [1:0]           next_cell;

  logic                 pass_setup;
  logic                 pass_read;
  logic [1:0]           pass_cell;
  logic                 pass_phase;
  logic [1:0]           pass_group;
  logic                 pass_antenna;
  logic [6:0]           pass_shift;
  logic [6:0]           sample_count;
  logic                 read_granted;
  logic                 pass_end;
  logic                 cell_final;
  logic                 meas_final;

  logic [2:0]           delay_valid;
  logic [2:0]           delay_first;
  logic [2:0]           delay_last;
  logic [2:0]           delay_load;
  logic [2:0]           delay_jump;
  logic [2:0]           delay_phase;
  logic [2:0][1:0]      delay_index;

  logic                 root_valid;
  logic                 root_first;
  logic                 root_last;
  logic                 root_load;
  logic                 root_jump;
  logic [15:0]          root_sample;
  logic [1:0]           root_index;
  logic [1:0]           root_group;
  logic [GROUPS-1:0]    root_active;

  logic [GROUPS-1:0]    group_enable;
  logic [GROUPS-1:0]    group_first;
  logic [GROUPS-1:0]    group_last;
  logic [16*GROUPS-1:0] group_sample;
  logic [2*GROUPS-1:0]  group_index;
  logic                 ring_step;
  logic                 ring_load;
  logic                 ring_jump;
  logic [127:0]         ring_code;
  logic [LANES-1:0]     code_tap;
  logic                 chain_enable;
  logic [31:0]          chain_out;

  logic [1:0]           done_cell;
  logic                 done_phase;
  logic                 done_antenna;
  logic [6:0]           done_shift;
  logic                 done_cell_final;
  logic                 done_meas_final;

  logic                 drain_start;
  logic                 emit;
  logic                 emit_more;
  logic                 emit_end;
  logic [1:0]           drain_cell;
  logic                 drain_phase;
  logic                 drain_antenna;
  logic [6:0]           drain_tap;
  logic [5:0]           drain_index;
  logic                 drain_cell_final;
  logic                 drain_meas_final;

  logic [2:0]           slot_valid;
  logic [2:0]           slot_antenna;
  logic [2:0]           slot_phase;
  logic [2:0]           slot_final;
  logic [2:0]           slot_meas_final;
  logic [2:0][1:0]      slot_cell;
  logic [2:0][6:0]      slot_tap;

  logic                 estimate_read;
  logic                 write_antenna0;
  logic                 write_antenna1;
  logic [31:0]          read_value;
  logic                 res_final;
  logic                 res_meas_final;

  // measurement start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_begin <= 1'b0;
      overrun <= 1'b0;
      busy <= 1'b0;
      begin_delay <= 1'b0;
      launch <= 1'b0;
      sequence_start <= 1'b0;
      meas_empty <= 1'b0;
      cells_latched <= 4'd0;
      region <= 1'b0;
      window_base <= 8'd0;
    end else begin
      meas_begin <= meas_start & ~busy;
      overrun <= meas_start & busy;
      begin_delay <= meas_begin;
      launch <= begin_delay;
      sequence_start <= launch;
      meas_empty <= sequence_start & (cells_latched == 4'd0);
      if (meas_start & ~busy) begin
        busy <= 1'b1;
        region <= meas_region;
        window_base <= window_offset;
      end else if (meas_complete | meas_empty) begin
        busy <= 1'b0;
      end
      if (launch) begin
        cells_latched <= cell_enable;
      end
    end
  end

  // a commit reaches the active set two cycles after meas_begin, so the enables are taken then
  // and passed straight on in that cycle
  assign meas_cells = launch ? cell_enable : cells_latched;

  // sample half of the running or last measurement
  assign read_region = region;

  // pass sequence: cell, phase, shift group, antenna
  assign next_cell = cells_pending[0] ? 2'd0 :
                     cells_pending[1] ? 2'd1 :
                     cells_pending[2] ? 2'd2 : 2'd3;
  assign read_granted = pass_read & smp_rd_gnt;
  assign pass_end = read_granted & (sample_count == 7'd127);
  assign cell_final = pass_phase & (pass_group == LAST_GROUP) & pass_antenna;
  assign meas_final = cell_final & (cells_pending == 4'd0);

  // each pass begins with one cycle without a read, which carries the ring load or jump
  // and gives the drain of 64 results room in a pass of 129 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_pending <= 4'd0;
      pass_setup <= 1'b0;
      pass_read <= 1'b0;
      pass_cell <= 2'd0;
      pass_phase <= 1'b0;
      pass_group <= 2'd0;
      pass_antenna <= 1'b0;
      pass_shift <= 7'd0;
      sample_count <= 7'd0;
    end else begin
      if (launch) begin
        cells_pending <= cell_enable;
      end
      if (sequence_start & (cells_pending != 4'd0)) begin
        pass_setup <= 1'b1;
        pass_cell <= next_cell;
        cells_pending[next_cell] <= 1'b0;
      end
      if (pass_setup) begin
        pass_setup <= 1'b0;
        pass_read <= 1'b1;
      end
      if (read_granted) begin
        sample_count <= sample_count + 7'd1;
      end
      if (pass_end) begin
        pass_read <= 1'b0;
        pass_setup <= ~meas_final;
        pass_antenna <= ~pass_antenna;
        if (pass_antenna) begin
          if (pass_group != LAST_GROUP) begin
            pass_group <= pass_group + 2'd1;
            pass_shift <= pass_shift + 7'(LANES);
          end else begin
            pass_group <= 2'd0;
            pass_shift <= 7'd0;
            pass_phase <= ~pass_phase;
            if (pass_phase) begin
              pass_cell <= next_cell;
              cells_pending[next_cell] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // window reads
  assign smp_rd_req = pass_read;
  assign smp_rd_ant = pass_antenna;
  assign smp_rd_addr = {region, window_base + {1'b0, sample_count}};

  // read latency, three cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 3'd0;
      delay_first <= 3'd0;
      delay_last <= 3'd0;
      delay_load <= 3'd0;
      delay_jump <= 3'd0;
    end else begin
      delay_valid <= {delay_valid[1:0], read_granted};
      delay_first <= {delay_first[1:0], read_granted & (sample_count == 7'd0)};
      delay_last <= {delay_last[1:0], pass_end};
      delay_load <= {delay_load[1:0], pass_setup & ~pass_antenna & (pass_group == 2'd0)};
      delay_jump <= {delay_jump[1:0], pass_setup & ~pass_antenna & (pass_group != 2'd0)};
    end
  end

  always_ff @(posedge clk) begin
    delay_phase <= {delay_phase[1:0], pass_phase};
    delay_index <= {delay_index[1:0], sample_count[1:0] - pass_shift[1:0]};
  end

  // broadcast root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_first <= 1'b0;
      root_last <= 1'b0;
      root_load <= 1'b0;
      root_jump <= 1'b0;
      root_group <= 2'd0;
    end else begin
      root_valid <= delay_valid[2];
      root_first <= delay_first[2];
      root_last <= delay_last[2];
      root_load <= delay_load[2];
      root_jump <= delay_jump[2];
      if (delay_load[2]) begin
        root_group <= 2'd0;
      end else if (delay_jump[2]) begin
        root_group <= root_group + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    root_sample <= delay_phase[2] ? smp_rd_data[31:16] : smp_rd_data[15:0];
    root_index <= delay_index[2];
  end

  // lane groups with a shift below 128
  always_comb begin
    for (int k = 0; k < GROUPS; k++) begin
      root_active[k] = LANES * int'(root_group) + 8 * k < 128;
    end
  end

  corr_bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk          (clk),
    .rst_n        (rst_n),
    .root_valid   (root_valid),
    .root_first   (root_first),
    .root_last    (root_last),
    .root_load    (root_load),
    .root_jump    (root_jump),
    .root_sample  (root_sample),
    .root_index   (root_index),
    .root_active  (root_active),
    .group_enable (group_enable),
    .group_first  (group_first),
    .group_last   (group_last),
    .group_sample (group_sample),
    .group_index  (group_index),
    .ring_step    (ring_step),
    .ring_load    (ring_load),
    .ring_jump    (ring_jump)
  );

  // code ring, loaded from the cell of the current pass
  assign ring_code = codes[128*pass_cell +: 128];

  corr_ring #(
    .LANES (LANES)
  ) u_ring (
    .clk  (clk),
    .load (ring_load),
    .jump (ring_jump),
    .step (ring_step),
    .code (ring_code),
    .tap  (code_tap)
  );

  corr_array #(
    .LANES (LANES)
  ) u_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .group_enable (group_enable),
    .group_first  (group_first),
    .group_last   (group_last),
    .group_sample (group_sample),
    .group_index  (group_index),
    .code_tap     (code_tap),
    .chain_enable (chain_enable),
    .chain_out    (chain_out)
  );

  // pass waiting for its drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_cell_final <= 1'b0;
      done_meas_final <= 1'b0;
    end else if (pass_end) begin
      done_cell_final <= cell_final;
      done_meas_final <= meas_final;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      done_cell <= pass_cell;
      done_phase <= pass_phase;
      done_antenna <= pass_antenna;
      done_shift <= pass_shift;
    end
  end

  // drain slots, one every two cycles from the cycle before the shadow copy
  assign drain_start = delay_last[2];
  assign emit_end = (drain_index == LAST_LANE) | (drain_tap == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit <= 1'b0;
      emit_more <= 1'b0;
      drain_cell_final <= 1'b0;
      drain_meas_final <= 1'b0;
    end else if (drain_start) begin
      emit <= 1'b1;
      emit_more <= 1'b1;
      drain_cell_final <= done_cell_final;
      drain_meas_final <= done_meas_final;
    end else if (emit) begin
      emit <= 1'b0;
      emit_more <= ~emit_end;
    end else if (emit_more) begin
      emit <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_cell <= done_cell;
      drain_phase <= done_phase;
      drain_antenna <= done_antenna;
      drain_tap <= done_shift;
      drain_index <= 6'd0;
    end else if (~emit & emit_more) begin
      drain_tap <= drain_tap + 7'd1;
      drain_index <= drain_index + 6'd1;
    end
  end

  // an antenna 0 result is written two cycles after its slot, and an antenna 1 result is read at its slot and
  // written three cycles later, so two drains never meet on the port even at 64 lanes without stalls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 3'd0;
      slot_final <= 3'd0;
      slot_meas_final <= 3'd0;
      chain_enable <= 1'b0;
    end else begin
      slot_valid <= {slot_valid[1:0], emit};
      slot_final <= {slot_final[1:0], emit & emit_end & drain_cell_final};
      slot_meas_final <= {slot_meas_final[1:0], emit & emit_end & drain_meas_final};
      chain_enable <= root_last | (slot_valid[0] & ~slot_antenna[0]) | (slot_valid[1] & slot_antenna[1]);
    end
  end

  always_ff @(posedge clk) begin
    slot_antenna <= {slot_antenna[1:0], drain_antenna};
    slot_phase <= {slot_phase[1:0], drain_phase};
    slot_cell <= {slot_cell[1:0], drain_cell};
    slot_tap <= {slot_tap[1:0], drain_tap};
  end

  // estimate SRAM port
  assign estimate_read = emit & drain_antenna;
  assign write_antenna0 = slot_valid[1] & ~slot_antenna[1];
  assign write_antenna1 = slot_valid[2] & slot_antenna[2];
  assign corr_req = estimate_read | write_antenna0 | write_antenna1;
  assign corr_we = write_antenna0 | write_antenna1;
  assign corr_wdata = chain_out;

  always_comb begin
    corr_cell = slot_cell[1];
    corr_addr = {1'b0, slot_phase[1], slot_tap[1]};
    if (write_antenna1) begin
      corr_cell = slot_cell[2];
      corr_addr = {1'b1, slot_phase[2], slot_tap[2]};
    end
    if (estimate_read) begin
      corr_cell = drain_cell;
      corr_addr = {1'b0, drain_phase, drain_tap};
    end
  end

  // results with both antennas
  assign read_value = corr_rdata[32*slot_cell[2] +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_final <= 1'b0;
      res_meas_final <= 1'b0;
      cell_done <= 1'b0;
      cell_done_id <= 2'd0;
      cell_done_last <= 1'b0;
    end else begin
      res_valid <= write_antenna1;
      res_final <= write_antenna1 & slot_final[2];
      res_meas_final <= write_antenna1 & slot_meas_final[2];
      cell_done <= res_final;
      cell_done_last <= res_meas_final;
      if (res_final) begin
        cell_done_id <= res_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_antenna1) begin
      res_cell <= slot_cell[2];
      res_phase <= slot_phase[2];
      res_tap <= slot_tap[2];
      res_i0 <= read_value[15:0];
      res_q0 <= read_value[31:16];
      res_i1 <= chain_out[15:0];
      res_q1 <= chain_out[31:16];
    end
  end

endmodule
