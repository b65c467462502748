module ime_xts_tb
  import ime_xts_tb_vectors::*;
#(
  parameter int STAGES = ime_pkg::ROUND_STAGES
);

  localparam int LATENCY = 22;
  localparam int WINDOW = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic [127:0] data_key = '0;
  logic [127:0] tweak_key = '0;
  logic         key_load = 1'b0;
  logic         key_ready;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [1:0]   job_slot = '0;
  logic [30:0]  job_tweak = '0;
  logic         blk_valid = 1'b0;
  logic         blk_ready;
  logic [1:0]   blk_slot = '0;
  logic [1:0]   blk_index = '0;
  logic         blk_decrypt = 1'b0;
  logic [127:0] blk_data = '0;
  logic         out_valid;
  logic [1:0]   out_slot;
  logic [1:0]   out_index;
  logic [127:0] out_data;
  logic [3:0]   tweak_valid;

  ime_xts #(.STAGES(STAGES)) dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int results = 0;
  int tweaks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // offered work and the results expected back
  typedef struct packed {
    logic [1:0]   slot;
    logic [1:0]   index;
    logic         decrypt;
    logic [127:0] data;
    logic [127:0] expected;
  } block_t;

  typedef struct packed {
    logic [1:0]  slot;
    logic [30:0] tweak;
  } job_t;

  block_t blocks [$];
  job_t   jobs [$];
  block_t pending [$];
  block_t offered;
  int     accepted_at [$];
  int     job_accepted_at [4];
  int     accept_cycles [$];
  logic [3:0] tweak_seen = '0;

  // drivers
  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      job_accepted_at[job_slot] = cycle;
      if (jobs.size() != 0) begin
        void'(jobs.pop_front());
      end
    end
    if (blk_valid && blk_ready) begin
      pending.push_back(offered);
      accepted_at.push_back(cycle);
      accept_cycles.push_back(cycle);
      if (blocks.size() != 0) begin
        void'(blocks.pop_front());
      end
    end
    job_valid <= jobs.size() != 0;
    if (jobs.size() != 0) begin
      job_slot <= jobs[0].slot;
      job_tweak <= jobs[0].tweak;
    end
    blk_valid <= blocks.size() != 0;
    if (blocks.size() != 0) begin
      blk_slot <= blocks[0].slot;
      blk_index <= blocks[0].index;
      blk_decrypt <= blocks[0].decrypt;
      blk_data <= blocks[0].data;
      offered <= blocks[0];
    end
  end

  // result and tweak checks
  always @(posedge clk) begin
    if (out_valid) begin
      if (pending.size() == 0) begin
        $error("unexpected result slot %0d index %0d", out_slot, out_index);
        errors++;
      end else begin
        if (out_data !== pending[0].expected || out_slot !== pending[0].slot || out_index !== pending[0].index) begin
          $error("result slot %0d index %0d got %h, want slot %0d index %0d %h", out_slot, out_index, out_data,
                 pending[0].slot, pending[0].index, pending[0].expected);
          errors++;
        end
        if (cycle - accepted_at[0] != LATENCY) begin
          $error("result latency %0d cycles, want %0d", cycle - accepted_at[0], LATENCY);
          errors++;
        end
        results++;
        void'(pending.pop_front());
        void'(accepted_at.pop_front());
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (tweak_valid[s] && !tweak_seen[s]) begin
        tweaks++;
        if (cycle - job_accepted_at[s] != LATENCY) begin
          $error("tweak latency of slot %0d is %0d cycles, want %0d", s, cycle - job_accepted_at[s], LATENCY);
          errors++;
        end
      end
    end
    tweak_seen <= tweak_valid;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_keys(input int key_set);
    int waited;
    @(negedge clk);
    data_key = DATA_KEY[key_set];
    tweak_key = TWEAK_KEY[key_set];
    key_load = 1'b1;
    @(negedge clk);
    key_load = 1'b0;
    waited = 0;
    @(posedge clk);
    while (!key_ready) begin
      @(posedge clk);
      waited++;
    end
    $display("key set %0d ready after %0d cycles", key_set, waited + 2);
  endtask

  task automatic queue_jobs(input int key_set);
    for (int s = 0; s < 4; s++) begin
      jobs.push_back('{slot: 2'(s), tweak: {CHANNEL, LINE[key_set][s]}});
    end
  endtask

  task automatic queue_blocks(input int key_set, input int mode);
    logic decrypt;
    for (int entry = 0; entry < 16; entry++) begin
      decrypt = mode == 2 ? 1'(entry % 2) : 1'(mode);
      blocks.push_back('{slot: 2'(entry / 4), index: 2'(entry % 4), decrypt: decrypt,
                         data: decrypt ? CIPHER[key_set][entry] : PLAIN[key_set][entry],
                         expected: decrypt ? PLAIN[key_set][entry] : CIPHER[key_set][entry]});
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((blocks.size() != 0 || jobs.size() != 0 || pending.size() != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      $error("engine did not drain");
      errors++;
    end
    wait_cycles(4);
  endtask

  int first;
  int in_window;
  int tweaks_before;

  initial begin
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;

    // encrypt four lines once every tweak is ready, measuring throughput
    load_keys(0);
    queue_jobs(0);
    while (tweak_valid != 4'hf) begin
      @(posedge clk);
    end
    accept_cycles.delete();
    queue_blocks(0, 0);
    drain();
    first = accept_cycles[0];
    in_window = 0;
    foreach (accept_cycles[n]) begin
      if (accept_cycles[n] - first < WINDOW) begin
        in_window++;
      end
    end
    $display("throughput %0d blocks in %0d cycles (%0d.%0d per 10 cycles), ring of %0d rounds", in_window, WINDOW,
             in_window * 10 / WINDOW, (in_window * 100 / WINDOW) % 10, STAGES);
    if (in_window * 10 != STAGES * WINDOW) begin
      $error("throughput below %0d blocks per 10 cycles", STAGES);
      errors++;
    end

    // decrypt the same lines
    queue_blocks(0, 1);
    drain();

    // new keys, with blocks queued before their tweaks exist, mixed directions
    load_keys(1);
    queue_jobs(1);
    queue_blocks(1, 2);
    drain();

    // back to the first keys, recomputing its tweaks
    load_keys(0);
    queue_jobs(0);
    queue_blocks(0, 2);
    drain();

    // scan-entry clear with blocks in flight, then the same work again
    if (results != 64 || tweaks != 12) begin
      $error("expected 64 results and 12 tweaks before the clear");
      errors++;
    end
    queue_jobs(0);
    queue_blocks(0, 0);
    wait_cycles(30);
    @(negedge clk);
    jobs.delete();
    blocks.delete();
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    if (key_ready || tweak_valid != 4'h0 || out_valid) begin
      $error("clear left key_ready %b tweak_valid %b out_valid %b", key_ready, tweak_valid, out_valid);
      errors++;
    end
    wait_cycles(2);
    pending.delete();
    accepted_at.delete();
    while (!key_ready) begin
      @(posedge clk);
    end
    tweaks_before = tweaks;
    queue_jobs(0);
    queue_blocks(0, 2);
    drain();

    $display("%0d results and %0d tweaks checked", results, tweaks);
    if (results != 80 || tweaks != tweaks_before + 4) begin
      $error("expected 16 results and 4 tweaks after the clear");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("timeout");
    $finish;
  end

endmodule
