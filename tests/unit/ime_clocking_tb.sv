module ime_clocking_tb;

  logic clk = 1'b0;

  always #5 clk = !clk;

  int errors = 0;

  // synchronizer
  logic       sync_rst_n = 1'b0;
  logic [3:0] async_in = '0;
  logic [3:0] sync_out;

  ime_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk      (clk),
    .rst_n    (sync_rst_n),
    .async_in (async_in),
    .sync_out (sync_out)
  );

  // reset synchronizer
  logic rst_async_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_sync_n;

  ime_reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  // clock gate with a counter on the gated clock
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  logic latched;

  ime_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  task automatic expect_edges(input int cycles, input int expected, input string when);
    int start = gated_edges;
    repeat (cycles) @(negedge clk);
    if (gated_edges - start != expected) begin
      $error("%0d gated edges in %0d cycles, expected %0d %s", gated_edges - start, cycles, expected, when);
      errors++;
    end
  endtask

  task automatic check_sync(input logic [3:0] expected, input string when);
    if (sync_out !== expected) begin
      $error("sync_out %b, expected %b %s", sync_out, expected, when);
      errors++;
    end
  endtask

  task automatic check_reset(input logic expected, input string when);
    if (rst_sync_n !== expected) begin
      $error("rst_sync_n %b, expected %b %s", rst_sync_n, expected, when);
      errors++;
    end
  endtask

  initial begin
    // synchronizer: two edges of latency, reset to zero
    repeat (2) @(negedge clk);
    check_sync(4'b0000, "in reset");
    sync_rst_n = 1'b1;
    for (int trial = 0; trial < 20; trial++) begin
      async_in = 4'($urandom);
      if (trial == 0) begin
        async_in = 4'b1111;
      end
      @(negedge clk);
      @(negedge clk);
      check_sync(async_in, "after two edges");
      async_in = ~async_in;
      @(negedge clk);
      check_sync(~async_in, "after one edge");
      @(negedge clk);
      check_sync(async_in, "after two edges");
    end
    async_in = 4'b1111;
    @(negedge clk);
    @(negedge clk);
    sync_rst_n = 1'b0;
    @(negedge clk);
    check_sync(4'b0000, "after reset");
    sync_rst_n = 1'b1;
    @(negedge clk);
    check_sync(4'b0000, "one edge after reset");

    // reset synchronizer: asserted at once, released on the second edge
    repeat (2) @(negedge clk);
    check_reset(1'b0, "while asserted");
    rst_async_n = 1'b1;
    #1;
    check_reset(1'b0, "at release");
    @(negedge clk);
    check_reset(1'b0, "one edge after release");
    @(negedge clk);
    check_reset(1'b1, "two edges after release");
    @(posedge clk);
    #2;
    rst_async_n = 1'b0;
    #1;
    check_reset(1'b0, "right after assertion");
    @(negedge clk);
    rst_async_n = 1'b1;
    @(posedge clk);
    #1;
    rst_async_n = 1'b0;
    #1;
    check_reset(1'b0, "assertion during release");
    rst_async_n = 1'b1;
    repeat (3) @(negedge clk);
    check_reset(1'b1, "released again");

    // scan: the pin drives the reset
    test_mode = 1'b1;
    #1;
    check_reset(1'b1, "test mode, pin high");
    rst_async_n = 1'b0;
    #1;
    check_reset(1'b0, "test mode, pin low");
    @(posedge clk);
    #1;
    rst_async_n = 1'b1;
    #1;
    check_reset(1'b1, "test mode, pin released");
    test_mode = 1'b0;
    #1;
    check_reset(1'b0, "functional mode, flops still clear");
    @(negedge clk);
    @(negedge clk);
    check_reset(1'b0, "functional mode, one edge");
    @(negedge clk);
    check_reset(1'b1, "functional mode, released");

    // clock gate: enable, test enable, and changes while the clock is high
    @(negedge clk);
    expect_edges(10, 0, "disabled");
    enable = 1'b1;
    expect_edges(10, 10, "enabled");
    enable = 1'b0;
    test_enable = 1'b1;
    expect_edges(10, 10, "test enable");
    test_enable = 1'b0;
    expect_edges(10, 0, "disabled again");
    // the gated clock follows what was latched while the clock was low
    latched = 1'b0;
    for (int trial = 0; trial < 40; trial++) begin
      @(posedge clk);
      #1;
      if (gated_clk !== latched) begin
        $error("gated clock %b, expected %b", gated_clk, latched);
        errors++;
      end
      #1;
      enable = 1'($urandom);
      test_enable = 1'($urandom);
      #1;
      if (gated_clk !== latched) begin
        $error("gated clock moved while the clock was high");
        errors++;
      end
      #1;
      if (gated_clk !== latched) begin
        $error("gated clock moved while the clock was high");
        errors++;
      end
      @(negedge clk);
      #1;
      if (gated_clk !== 1'b0) begin
        $error("gated clock high while the clock is low");
        errors++;
      end
      latched = enable | test_enable;
    end
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b0;
    expect_edges(10, 0, "finally disabled");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
