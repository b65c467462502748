module ime_scan_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clear,
  output logic scan_shift_en
);

  // these registers are left out of the chains, so test_mode alone clears them
  logic [3:0] count;
  logic       clear_done;

  always_ff @(posedge clk or negedge test_mode) begin
    if (!test_mode) begin
      count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      count <= count + 4'd1;
      clear_done <= count == 4'd7;
    end
  end

  assign clear = test_mode && !clear_done;
  assign scan_shift_en = scan_en && test_mode && clear_done;

endmodule
