module ime_link_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // host port
  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [33:0]  host_req_addr;
  logic [127:0] host_req_data;
  logic [15:0]  host_req_mask;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [127:0] host_rsp_data;
  logic         host_rsp_error;

  // scheduler port
  logic         sched_req_valid;
  logic         sched_req_ready;
  logic         sched_req_write;
  logic [33:0]  sched_req_addr;
  logic [127:0] sched_req_data;
  logic [15:0]  sched_req_mask;
  logic         sched_rsp_valid;
  logic         sched_rsp_ready;
  logic [127:0] sched_rsp_data;

  // core side, host requests looped to the scheduler and back
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [33:0]  req_addr;
  logic [127:0] req_data;
  logic [15:0]  req_mask;
  logic         req_room;
  logic         req_room_two;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [127:0] rsp_data;
  logic         rsp_room;
  logic         rsp_room_two;

  // a beat enters a port buffer when one entry is free and none entered in the previous cycle, or two are free
  logic req_push;
  logic rsp_push;
  logic req_pushed = 1'b0;
  logic rsp_pushed = 1'b0;

  assign req_ready = (req_room && !req_pushed) || req_room_two;
  assign rsp_ready = (rsp_room && !rsp_pushed) || rsp_room_two;
  assign req_push = req_valid && req_ready;
  assign rsp_push = rsp_valid && rsp_ready;

  always @(posedge clk) begin
    req_pushed <= req_push;
    rsp_pushed <= rsp_push;
  end

  ime_host_if u_host (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_data  (host_req_data),
    .host_req_mask  (host_req_mask),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_error (host_rsp_error),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .rsp_valid      (rsp_push),
    .rsp_room       (rsp_room),
    .rsp_room_two   (rsp_room_two),
    .rsp_data       (rsp_data),
    .rsp_error      (rsp_data[0] ^ rsp_data[127])
  );

  ime_sched_if u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .sched_req_valid (sched_req_valid),
    .sched_req_ready (sched_req_ready),
    .sched_req_write (sched_req_write),
    .sched_req_addr  (sched_req_addr),
    .sched_req_data  (sched_req_data),
    .sched_req_mask  (sched_req_mask),
    .sched_rsp_valid (sched_rsp_valid),
    .sched_rsp_ready (sched_rsp_ready),
    .sched_rsp_data  (sched_rsp_data),
    .req_valid       (req_push),
    .req_room        (req_room),
    .req_room_two    (req_room_two),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_mask        (req_mask),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data)
  );

  logic [178:0] requests [$];
  logic [127:0] responses [$];
  int errors = 0;
  int request_count = 0;
  int response_count = 0;

  // beats held in each port buffer, and how often the sender had to wait or the buffer was full
  int req_held = 0;
  int rsp_held = 0;
  int req_waits = 0;
  int rsp_waits = 0;
  int req_full = 0;
  int rsp_full = 0;

  task automatic check_room(input string side, input logic room, input logic room_two, input int held);
    if (room !== (held < 3) || room_two !== (held < 2)) begin
      $error("%s buffer holds %0d beats but reports room %b, room for two %b", side, held, room, room_two);
      errors++;
    end
  endtask

  // drive at the falling edge, then score what the rising edge will take
  task automatic step(input int valid_percent, input int ready_percent);
    @(negedge clk);
    if (!(host_req_valid && !host_req_ready)) begin
      host_req_valid = $urandom_range(99) < valid_percent;
      host_req_write = 1'($urandom);
      host_req_addr = {2'($urandom), $urandom};
      host_req_data = {$urandom, $urandom, $urandom, $urandom};
      host_req_mask = 16'($urandom);
    end
    if (!(sched_rsp_valid && !sched_rsp_ready)) begin
      sched_rsp_valid = $urandom_range(99) < valid_percent;
      sched_rsp_data = {$urandom, $urandom, $urandom, $urandom};
    end
    sched_req_ready = $urandom_range(99) < ready_percent;
    host_rsp_ready = $urandom_range(99) < ready_percent;

    check_room("request", req_room, req_room_two, req_held);
    check_room("response", rsp_room, rsp_room_two, rsp_held);
    req_full += req_held == 3 ? 1 : 0;
    rsp_full += rsp_held == 3 ? 1 : 0;
    req_waits += req_valid && !req_ready ? 1 : 0;
    rsp_waits += rsp_valid && !rsp_ready ? 1 : 0;
    req_held += (req_push ? 1 : 0) - (sched_req_valid && sched_req_ready ? 1 : 0);
    rsp_held += (rsp_push ? 1 : 0) - (host_rsp_valid && host_rsp_ready ? 1 : 0);

    if (host_req_valid && host_req_ready) begin
      requests.push_back({host_req_write, host_req_addr, host_req_data, host_req_mask});
    end
    if (sched_req_valid && sched_req_ready) begin
      if (requests.size() == 0 ||
          {sched_req_write, sched_req_addr, sched_req_data, sched_req_mask} !== requests.pop_front()) begin
        $error("scheduler request out of order");
        errors++;
      end
      request_count++;
    end
    if (sched_rsp_valid && sched_rsp_ready) begin
      responses.push_back(sched_rsp_data);
    end
    if (host_rsp_valid && host_rsp_ready) begin
      if (responses.size() == 0 || host_rsp_data !== responses[0] ||
          host_rsp_error !== (responses[0][0] ^ responses[0][127])) begin
        $error("host response out of order");
        errors++;
      end
      if (responses.size() != 0) begin
        void'(responses.pop_front());
      end
      response_count++;
    end
  endtask

  task automatic expect_ports(input logic level, input string when);
    if ({host_req_ready, host_rsp_valid, sched_req_valid, sched_rsp_ready} !== {4{level}}) begin
      $error("port handshakes %b %s", {host_req_ready, host_rsp_valid, sched_req_valid, sched_rsp_ready}, when);
      errors++;
    end
  endtask

  initial begin
    host_req_valid = 1'b0;
    sched_rsp_valid = 1'b1;
    sched_req_ready = 1'b1;
    host_rsp_ready = 1'b1;
    repeat (3) @(negedge clk);
    #2;
    expect_ports(1'b0, "in reset");
    @(negedge clk);
    sched_rsp_valid = 1'b0;
    rst_n = 1'b1;

    repeat (3000) step(60, 60);

    // with ready held high a beat passes every cycle
    repeat (20) step(100, 100);
    req_waits = 0;
    rsp_waits = 0;
    repeat (1000) step(100, 100);
    if (req_waits != 0 || rsp_waits != 0) begin
      $error("full rate: the sender waited %0d cycles on requests and %0d on responses", req_waits, rsp_waits);
      errors++;
    end

    repeat (1000) step(90, 40);
    repeat (40) step(0, 100);
    if (req_full == 0 || rsp_full == 0) begin
      $error("a port buffer never filled (request %0d cycles, response %0d cycles)", req_full, rsp_full);
      errors++;
    end

    // one beat parked on each side, then reset in mid cycle
    step(100, 100);
    @(negedge clk);
    host_req_valid = 1'b0;
    sched_rsp_valid = 1'b0;
    sched_req_ready = 1'b0;
    host_rsp_ready = 1'b0;
    repeat (6) @(negedge clk);
    host_req_valid = 1'b1;
    sched_rsp_valid = 1'b1;
    #2;
    expect_ports(1'b1, "before reset");
    rst_n = 1'b0;
    #1;
    expect_ports(1'b0, "after reset asserted");
    requests.delete();
    responses.delete();
    req_held = 0;
    rsp_held = 0;
    repeat (2) @(negedge clk);
    expect_ports(1'b0, "in reset");
    if (req_valid !== 1'b0 || rsp_valid !== 1'b0) begin
      $error("core side valid in reset");
      errors++;
    end
    rst_n = 1'b1;
    host_req_valid = 1'b0;
    sched_rsp_valid = 1'b0;
    repeat (1000) step(60, 60);
    repeat (40) step(0, 100);
    if (requests.size() != 0 || responses.size() != 0) begin
      $error("%0d requests and %0d responses lost", requests.size(), responses.size());
      errors++;
    end

    $display("requests %0d responses %0d", request_count, response_count);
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
