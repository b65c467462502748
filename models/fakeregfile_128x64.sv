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

  // a stuck data bit for memory test runs, armed only by +mbist_fault naming part of this instance
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;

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

  // a read of the entry written on the same edge returns the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~stuck_mask) | stuck_value;
    end
  end

endmodule
