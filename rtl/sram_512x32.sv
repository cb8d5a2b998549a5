module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  (* keep *) logic        en_q;
  (* keep *) logic        we_q;
  (* keep *) logic [8:0]  addr_q;
  (* keep *) logic [31:0] wdata_q;
  logic [31:0] dout;

  // launch registers, kept apart for each macro so that they stand in its channel
  (* keep *) always_ff @(posedge clk) begin
    en_q <= en;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~(en_q & ~scan_en)),
    .web0   (~we_q),
    .wmask0 (4'hf),
    .addr0  (addr_q),
    .din0   (wdata_q),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // capture register right at dout0, loaded at every edge; rdata is valid
  // only in the third cycle after a read request
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
