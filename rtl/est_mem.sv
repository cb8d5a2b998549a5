module est_mem (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         corr_req,
  input  logic         corr_we,
  input  logic [1:0]   corr_cell,
  input  logic [8:0]   corr_addr,
  input  logic [31:0]  corr_wdata,

  input  logic         jd_req,
  input  logic [8:0]   jd_addr,
  output logic         jd_gnt,

  input  logic         pkt_req,
  input  logic [1:0]   pkt_cell,
  input  logic [8:0]   pkt_addr,
  output logic         pkt_gnt,

  output logic [127:0] rdata
);

  logic [3:0]      corr_hit;
  logic [3:0]      pkt_hit;
  logic [3:0]      enable;
  logic [3:0]      write;
  logic [3:0][8:0] address;

  // priority: correlator, then jd_reader on SRAM 0, then packet read-out
  assign corr_hit = {4{corr_req}} & (4'd1 << corr_cell);
  assign jd_gnt = jd_req & ~corr_hit[0];
  assign pkt_gnt = pkt_req & ~corr_hit[pkt_cell] & ~(jd_req & (pkt_cell == 2'd0));
  assign pkt_hit = {4{pkt_gnt}} & (4'd1 << pkt_cell);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      enable[c] = corr_hit[c] | pkt_hit[c];
      write[c] = corr_hit[c] & corr_we;
      address[c] = corr_hit[c] ? corr_addr : pkt_addr;
    end
    enable[0] = corr_hit[0] | jd_gnt | pkt_hit[0];
    address[0] = corr_hit[0] ? corr_addr : (jd_gnt ? jd_addr : pkt_addr);
  end

  sram_512x32 u_sram_est0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (enable[0]),
    .we      (write[0]),
    .addr    (address[0]),
    .wdata   (corr_wdata),
    .rdata   (rdata[31:0])
  );

  sram_512x32 u_sram_est1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (enable[1]),
    .we      (write[1]),
    .addr    (address[1]),
    .wdata   (corr_wdata),
    .rdata   (rdata[63:32])
  );

  sram_512x32 u_sram_est2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (enable[2]),
    .we      (write[2]),
    .addr    (address[2]),
    .wdata   (corr_wdata),
    .rdata   (rdata[95:64])
  );

  sram_512x32 u_sram_est3 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (enable[3]),
    .we      (write[3]),
    .addr    (address[3]),
    .wdata   (corr_wdata),
    .rdata   (rdata[127:96])
  );

endmodule
