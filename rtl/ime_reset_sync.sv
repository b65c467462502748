module ime_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;
  logic       test_mode_n;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // the pin drives reset directly in scan: rst_sync_n = test_mode ? rst_async_n : stages[1].
  // The select is one AND-OR cell, so that synthesis cannot add the consensus term (rst_async_n & stages[1]),
  // which would join the pin to every reset it drives in timing even with test mode held at 0.
  INVx2_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (test_mode_n),
    .B2 (stages[1]),
    .Y  (rst_sync_n)
  );

endmodule
