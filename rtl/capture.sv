module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fe_clear,
  input  logic        region_restart,
  input  logic        chip_valid,
  input  logic [63:0] chip_data,
  input  logic [15:0] period,
  input  logic [15:0] period_next,
  input  logic [15:0] region_start,
  input  logic [7:0]  window_offset,
  input  logic [15:0] apply_chip,
  input  logic        align_valid,
  input  logic [15:0] align_offset,
  output logic        apply_now,
  output logic        meas_start,
  output logic        meas_region,
  input  logic        read_region,
  output logic        abandon,
  output logic        align_lost,
  output logic [15:0] chip_count,
  input  logic        smp_rd_req,
  input  logic        smp_rd_ant,
  input  logic [8:0]  smp_rd_addr,
  output logic        smp_rd_gnt,
  output logic [31:0] smp_rd_data
);

  logic        restart;
  logic        close;
  logic [15:0] align_shift;
  logic [15:0] align_base;
  logic [17:0] align_sum;
  logic [17:0] align_period;
  logic [17:0] align_wrapped;
  logic        align_use_wrapped;
  logic        started;
  logic [16:0] base;
  logic [16:0] sum_q;
  logic [17:0] wrapped;
  logic        count_done;
  logic [16:0] reduce_step;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage1_stale;
  logic        stage2_stale;

  logic        region_open;
  logic        region_bit;
  logic [7:0]  region_address;
  logic        window_ahead;
  logic        open_now;
  logic        write;
  logic        window_end;
  logic        write_bit;
  logic [7:0]  write_address;
  logic        write_q;
  logic [8:0]  write_address_q;

  logic        read_grant;
  logic        sample0_en;
  logic        sample1_en;
  logic [8:0]  sample_addr;
  logic [31:0] sample0_rdata;
  logic [31:0] sample1_rdata;
  logic [2:0]  read_antenna;

  assign restart = fe_clear | align_valid;
  assign close = restart | region_restart;

  // offsets add up modulo PERIOD until the next chip takes them
  assign align_base = chip_valid ? 16'd0 : align_shift;
  assign align_sum = {2'b00, align_base} + {{2{align_offset[15]}}, align_offset};
  assign align_period = align_offset[15] ? {2'b00, period_next} : -{2'b00, period_next};
  assign align_wrapped = {2'b00, align_base} + {{2{align_offset[15]}}, align_offset} + align_period;
  assign align_use_wrapped = align_offset[15] ? align_sum[17] : ~align_wrapped[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_lost <= 1'b1;
      align_shift <= '0;
    end else if (fe_clear) begin
      align_lost <= 1'b1;
      align_shift <= '0;
    end else if (align_valid) begin
      align_lost <= 1'b0;
      align_shift <= align_use_wrapped ? align_wrapped[15:0] : align_sum[15:0];
    end else if (chip_valid) begin
      align_shift <= '0;
    end
  end

  // sample counter, counting the chip before the first one as -1
  assign base = started ? {1'b0, chip_count} : 17'h1ffff;
  assign wrapped = {1'b0, sum_q} - {2'b00, period};
  assign count_done = wrapped[17] | (wrapped[16:0] < {1'b0, period});

  // A commit that lowers PERIOD can leave the sum at twice PERIOD or more. The sum is then reduced by the largest
  // PERIOD * 2^k that it holds, one step a cycle, before the chip is numbered. PERIOD is at least 256, so that takes
  // eight steps at most, well inside the 64 cycles between chips.
  always_comb begin
    reduce_step = {period, 1'b0};
    for (int k = 2; k <= 8; k++) begin
      if ({8'd0, sum_q} >= ({9'd0, period} << k)) begin
        reduce_step = 17'({9'd0, period} << k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      started <= 1'b0;
      chip_count <= '0;
      stage1_stale <= 1'b0;
      stage2_stale <= 1'b0;
    end else if (fe_clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      started <= 1'b0;
      chip_count <= '0;
    end else begin
      stage1_valid <= chip_valid | (stage1_valid & ~count_done);
      stage2_valid <= stage1_valid & count_done;
      stage2_stale <= stage1_stale | close;
      if (chip_valid) begin
        stage1_stale <= close;
      end else if (close) begin
        stage1_stale <= 1'b1;
      end
      if (chip_valid) begin
        sum_q <= base + {1'b0, align_shift} + 17'd1;
      end else if (stage1_valid & ~count_done) begin
        sum_q <= sum_q - reduce_step;
      end
      if (stage1_valid & count_done) begin
        started <= 1'b1;
        chip_count <= wrapped[17] ? sum_q[15:0] : wrapped[15:0];
      end
    end
  end

  // A chip that is counted, or still being numbered, when a region closes keeps its number but is not written, so that
  // it cannot open the region again after the close. A new region takes the sample SRAM half that the last measurement
  // started does not read, so that regions opened and closed while a measurement runs never overwrite its window.
  assign open_now = ~align_lost & (chip_count == region_start);
  assign write = stage2_valid & ~stage2_stale & (region_open | open_now);
  assign write_bit = open_now ? ~read_region : region_bit;
  assign write_address = open_now ? 8'd0 : region_address;
  assign window_end = write & (write_address == window_offset + 8'd127);

  // The window ahead is the region's first, or a second one that a commit of WINDOW_OFFSET alone placed after the
  // next address. WINDOW_OFFSET is at most 128, so its last address fits in 8 bits.
  assign window_ahead = region_open & (region_address <= window_offset + 8'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_open <= 1'b0;
      region_bit <= 1'b0;
      region_address <= '0;
      write_q <= 1'b0;
      write_address_q <= '0;
      meas_start <= 1'b0;
      meas_region <= 1'b0;
      abandon <= 1'b0;
      apply_now <= 1'b0;
    end else begin
      write_address_q <= {write_bit, write_address};
      apply_now <= stage2_valid & ~fe_clear & (chip_count == apply_chip);

      // the front-end reset clears the interpolator's chip word at this edge, so a write not yet issued is dropped
      write_q <= write & ~fe_clear;
      meas_start <= window_end & ~fe_clear;
      // a commit that moves the region closes it only when a measurement starts, with no window ahead
      abandon <= restart & window_ahead & ~(window_end & ~fe_clear);

      if (write) begin
        region_bit <= write_bit;
        region_address <= write_address + 8'd1;
      end
      if (window_end) begin
        meas_region <= write_bit;
      end
      if (close) begin
        region_open <= 1'b0;
      end else if (write) begin
        region_open <= write_address != 8'd255;
      end
    end
  end

  // sample SRAMs, the capture write taking the port first
  assign read_grant = smp_rd_req & ~write_q;
  assign smp_rd_gnt = read_grant;
  assign sample0_en = write_q | (read_grant & ~smp_rd_ant);
  assign sample1_en = write_q | (read_grant & smp_rd_ant);
  assign sample_addr = write_q ? write_address_q : smp_rd_addr;

  sram_512x32 u_sram_sample0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sample0_en),
    .we      (write_q),
    .addr    (sample_addr),
    .wdata   ({chip_data[47:32], chip_data[15:0]}),
    .rdata   (sample0_rdata)
  );

  sram_512x32 u_sram_sample1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sample1_en),
    .we      (write_q),
    .addr    (sample_addr),
    .wdata   ({chip_data[63:48], chip_data[31:16]}),
    .rdata   (sample1_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_antenna <= '0;
    end else begin
      read_antenna <= {read_antenna[1:0], smp_rd_ant};
    end
  end

  assign smp_rd_data = read_antenna[2] ? sample1_rdata : sample0_rdata;

endmodule
