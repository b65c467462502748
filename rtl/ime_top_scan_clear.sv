module ime_top_scan_clear (
  input  logic clk,
  input  logic reg_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clear,
  output logic reg_clear,
  output logic clear_done,
  output logic scan_shift_en
);

  logic mode_core;
  logic mode_reg;
  logic core_cleared;
  logic reg_cleared;
  logic reg_cleared_seen;

  // test_mode into each domain
  ime_sync #(
    .WIDTH(1)
  ) u_sync_mode_core (
    .clk      (clk),
    .rst_n    (test_mode),
    .async_in (test_mode),
    .sync_out (mode_core)
  );

  ime_sync #(
    .WIDTH(1)
  ) u_sync_mode_reg (
    .clk      (reg_clk),
    .rst_n    (test_mode),
    .async_in (test_mode),
    .sync_out (mode_reg)
  );

  // one clear cycle in each domain, none as test_mode falls
  always_ff @(posedge reg_clk or negedge test_mode) begin
    if (!test_mode) begin
      reg_cleared <= 1'b0;
    end else if (mode_reg) begin
      reg_cleared <= 1'b1;
    end
  end

  assign reg_clear = test_mode & mode_reg & !reg_cleared;

  always_ff @(posedge clk or negedge test_mode) begin
    if (!test_mode) begin
      core_cleared <= 1'b0;
    end else if (mode_core) begin
      core_cleared <= 1'b1;
    end
  end

  assign clear = test_mode & mode_core & !core_cleared;

  // shifting waits for the register side, so a stopped reg_clk keeps it off
  ime_sync #(
    .WIDTH(1)
  ) u_sync_cleared (
    .clk      (clk),
    .rst_n    (test_mode),
    .async_in (reg_cleared),
    .sync_out (reg_cleared_seen)
  );

  always_ff @(posedge clk or negedge test_mode) begin
    if (!test_mode) begin
      clear_done <= 1'b0;
    end else if (core_cleared && reg_cleared_seen) begin
      clear_done <= 1'b1;
    end
  end

  assign scan_shift_en = scan_en & test_mode & clear_done;

endmodule
