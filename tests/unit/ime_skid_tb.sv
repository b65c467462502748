module ime_skid_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        in_valid;
  logic        in_ready;
  logic [15:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [15:0] out_data;

  ime_skid #(
    .WIDTH (16)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  logic [15:0] sent [$];
  int errors = 0;
  int accepted = 0;
  int delivered = 0;
  logic        held_valid = 1'b0;
  logic [15:0] held_data;

  // one cycle: drive at the falling edge, then score what the rising edge will take
  task automatic step(input int valid_percent, input int ready_percent);
    @(negedge clk);

    // an offered beat stays until taken
    if (held_valid && !(out_valid && out_data === held_data)) begin
      $error("output beat %h withdrawn", held_data);
      errors++;
    end

    if (!(in_valid && !in_ready)) begin
      in_valid = $urandom_range(99) < valid_percent;
      in_data = 16'($urandom);
    end
    out_ready = $urandom_range(99) < ready_percent;

    if (in_valid && in_ready) begin
      sent.push_back(in_data);
      accepted++;
    end
    if (out_valid && out_ready) begin
      if (sent.size() == 0) begin
        $error("output beat %h with nothing sent", out_data);
        errors++;
      end else if (out_data !== sent.pop_front()) begin
        $error("output beat %h out of order", out_data);
        errors++;
      end
      delivered++;
    end
    held_valid = out_valid && !out_ready;
    held_data = out_data;
  endtask

  int start_count;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      $error("out_valid set in reset");
      errors++;
    end
    rst_n = 1'b1;

    // random mixes
    repeat (2000) step(50, 50);
    repeat (2000) step(90, 30);
    repeat (2000) step(30, 90);
    repeat (1000) step(100, 100);

    // full rate: one beat every cycle
    start_count = delivered;
    repeat (200) step(100, 100);
    if (delivered - start_count != 200) begin
      $error("full rate gave %0d beats in 200 cycles", delivered - start_count);
      errors++;
    end

    // stall with both entries full, then release
    repeat (5) step(100, 0);
    if (in_ready !== 1'b0 || out_valid !== 1'b1) begin
      $error("two entries do not fill under stall");
      errors++;
    end
    repeat (2000) step(70, 70);

    // drain
    repeat (10) step(0, 100);
    if (sent.size() != 0 || out_valid) begin
      $error("%0d beats lost", sent.size());
      errors++;
    end

    // reset empties both entries
    repeat (5) step(100, 0);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (out_valid !== 1'b0 || in_ready !== 1'b1) begin
      $error("reset leaves a beat behind");
      errors++;
    end

    $display("accepted %0d delivered %0d", accepted, delivered);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
