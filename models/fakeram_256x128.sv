module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // a stuck data bit for memory test runs, armed only by +mbist_fault naming part of this instance
  logic [127:0] stuck_mask;
  logic [127:0] stuck_value;

  string fault_name;
  string fault_part;
  int fault_bit;
  int fault_value;

  initial begin
    stuck_mask = '0;
    stuck_value = '0;
    fault_name = $sformatf("%m");
    if ($value$plusargs("mbist_fault=%s", fault_part)) begin
      for (int i = 0; i + fault_part.len() <= fault_name.len(); i++) begin
        if (fault_name.substr(i, i + fault_part.len() - 1) == fault_part) begin
          if (!$value$plusargs("mbist_fault_bit=%d", fault_bit)) begin
            fault_bit = 0;
          end
          if (!$value$plusargs("mbist_fault_value=%d", fault_value)) begin
            fault_value = 0;
          end
          stuck_mask[fault_bit] = 1'b1;
          stuck_value[fault_bit] = fault_value[0];
          $display("%s: read data bit %0d stuck at %0d", fault_name, fault_bit, fault_value[0]);
          break;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_value;
    end
  end

endmodule
