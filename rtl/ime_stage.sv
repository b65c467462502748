module ime_stage (
  input  logic         clk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [127:0] wdata,
  input  logic [15:0]  wmask_bytes,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_wen,
  input  logic [6:0]   bist_waddr,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_ren,
  input  logic [6:0]   bist_raddr,
  output logic [63:0]  bist_rdata_low,
  output logic [63:0]  bist_rdata_high
);

  // byte mask to bit mask
  logic [127:0] wmask_bits;

  for (genvar index = 0; index < 16; index++) begin : g_mask
    assign wmask_bits[8*index +: 8] = {8{wmask_bytes[index]}};
  end

  // low and high halves
  ime_sram_2p u_low (
    .clk        (clk),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata[63:0]),
    .wmask      (wmask_bits[63:0]),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (rdata[63:0]),
    .bist_sel   (bist_sel),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr)
  );

  ime_sram_2p u_high (
    .clk        (clk),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata[127:64]),
    .wmask      (wmask_bits[127:64]),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (rdata[127:64]),
    .bist_sel   (bist_sel),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr)
  );

  assign bist_rdata_low = rdata[63:0];
  assign bist_rdata_high = rdata[127:64];

endmodule
