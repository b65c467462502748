module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // faults for memory test runs, armed by plusargs (ime_fault_pkg)
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;
  logic [63:0] couple_mask;
  logic [6:0]  couple_row;
  logic [63:0] word;

  initial begin
    int fault_bit;
    int fault_value;
    int couple_bit;
    stuck_mask = '0;
    stuck_value = '0;
    couple_mask = '0;
    couple_row = 1;
    if (ime_fault_pkg::named("mbist_fault", $sformatf("%m"))) begin
      fault_bit = ime_fault_pkg::bounded("mbist_fault_bit", 0, 0, 63, $sformatf("%m"));
      fault_value = ime_fault_pkg::bounded("mbist_fault_value", 0, 0, 1, $sformatf("%m"));
      stuck_mask[fault_bit] = 1'b1;
      stuck_value[fault_bit] = fault_value[0];
      $display("%m: read data bit %0d stuck at %0d", fault_bit, fault_value);
    end
    if (ime_fault_pkg::named("mbist_couple", $sformatf("%m"))) begin
      couple_bit = ime_fault_pkg::bounded("mbist_couple_bit", 0, 0, 63, $sformatf("%m"));
      couple_row = 7'(ime_fault_pkg::bounded("mbist_couple_row", 1, 1, 127, $sformatf("%m")));
      couple_mask[couple_bit] = 1'b1;
      $display("%m: a read of address %0d returns bit %0d of address %0d", couple_row, couple_bit, couple_row - 1);
    end
  end

  // the word that a read returns, with the armed faults
  always_comb begin
    word = memory[raddr_in];
    if (raddr_in == couple_row) begin
      word = (word & ~couple_mask) | (memory[couple_row - 1] & couple_mask);
    end
    word = (word & ~stuck_mask) | stuck_value;
  end

  // a read of the entry written on the same edge returns the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end

endmodule
