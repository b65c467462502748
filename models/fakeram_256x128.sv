module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // faults for memory test runs, armed by plusargs (ime_fault_pkg)
  logic [127:0] stuck_mask;
  logic [127:0] stuck_value;
  logic [127:0] couple_mask;
  logic [7:0]   couple_row;
  logic [127:0] word;

  initial begin
    int fault_bit;
    int fault_value;
    int couple_bit;
    stuck_mask = '0;
    stuck_value = '0;
    couple_mask = '0;
    couple_row = 1;
    if (ime_fault_pkg::named("mbist_fault", $sformatf("%m"))) begin
      fault_bit = ime_fault_pkg::bounded("mbist_fault_bit", 0, 0, 127, $sformatf("%m"));
      fault_value = ime_fault_pkg::bounded("mbist_fault_value", 0, 0, 1, $sformatf("%m"));
      stuck_mask[fault_bit] = 1'b1;
      stuck_value[fault_bit] = fault_value[0];
      $display("%m: read data bit %0d stuck at %0d", fault_bit, fault_value);
    end
    if (ime_fault_pkg::named("mbist_couple", $sformatf("%m"))) begin
      couple_bit = ime_fault_pkg::bounded("mbist_couple_bit", 0, 0, 127, $sformatf("%m"));
      couple_row = 8'(ime_fault_pkg::bounded("mbist_couple_row", 1, 1, 255, $sformatf("%m")));
      couple_mask[couple_bit] = 1'b1;
      $display("%m: a read of address %0d returns bit %0d of address %0d", couple_row, couple_bit, couple_row - 1);
    end
  end

  // the word that a read returns, with the armed faults
  always_comb begin
    word = memory[addr_in];
    if (addr_in == couple_row) begin
      word = (word & ~couple_mask) | (memory[couple_row - 1] & couple_mask);
    end
    word = (word & ~stuck_mask) | stuck_value;
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= word;
    end
  end

endmodule
