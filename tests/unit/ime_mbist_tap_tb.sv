`timescale 1ns / 1ps

module ime_mbist_tap_tb;
  import ime_pkg::*;

  localparam int STATUS_W = 2 + 4 * CHANNELS;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam realtime LATE_WINDOW = 1.5ns;
  localparam realtime SWEEP_STEP = 0.25ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  logic start_toggle = 1'b0;
  logic clear_toggle = 1'b0;
  logic [CHANNELS-1:0][3:0] bist_fail = '0;

  logic                  running;
  logic                  done;
  logic                  pass;
  logic [4*CHANNELS-1:0] fail_map;
  logic                  bc_valid;
  logic [1:0]            bc_kind;
  logic [4:0]            bc_addr;
  logic [31:0]           bc_data;
  logic                  tap_start_toggle;
  logic                  tap_clear_toggle;

  always #0.5ns clk = !clk;

  // The toggles come from the bench rather than the TAP, so a start or a clear can be placed anywhere against tck.
  ime_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .tap_trst_n       (tap_trst_n),
    .start_toggle     (start_toggle),
    .clear_toggle     (clear_toggle),
    .bc_valid         (bc_valid),
    .bc_kind          (bc_kind),
    .bc_addr          (bc_addr),
    .bc_data          (bc_data),
    .status_quiesced  ('1),
    .status_bist_fail (bist_fail),
    .running          (running),
    .done             (done),
    .pass             (pass),
    .fail_map         (fail_map)
  );

  // late resolution of the first synchronizer stage
  logic [STATUS_W-1:0] status;
  logic [STATUS_W-1:0] status_before;
  logic [STATUS_W-1:0] late_bits = '0;
  logic [STATUS_W-1:0] status_seen_by_tap;

  assign status = {fail_map, pass, done};

  // A bit in late_bits reaches the synchronizer 1.5 ns after it changes, so a tck edge within 1.5 ns of the change
  // still samples the old value. A metastable flop resolves either way, so done and the other bits are made late in
  // turn, never together.
  always @(status) begin
    status_before <= #(LATE_WINDOW) status;
  end

  assign status_seen_by_tap = (status & ~late_bits) | (status_before & late_bits);

  ime_tap u_tap (
    .tck           (tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .start_toggle  (tap_start_toggle),
    .clear_toggle  (tap_clear_toggle),
    .bist_done     (status_seen_by_tap[0]),
    .bist_pass     (status_seen_by_tap[1]),
    .bist_fail_map (status_seen_by_tap[STATUS_W-1:2])
  );

  int errors = 0;
  int captures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("%0t ERROR %s", $time, what);
      end
    end
  endtask

  // status changes, as offsets from the last toggle
  realtime toggle_time;
  realtime first_change;
  realtime last_change;
  bit changed;

  always @(status) begin
    if (!changed) begin
      first_change = $realtime - toggle_time;
    end
    last_change = $realtime - toggle_time;
    changed = 1'b1;
  end

  // tck is driven step by step, 20 ns a cycle, and a rising edge may be put off to a chosen time
  realtime next_rise = 0;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo, input realtime rise = 0);
    tap_tms = tms;
    tap_tdi = tdi;
    if (rise > next_rise) begin
      next_rise = rise;
    end
    if (next_rise < $realtime) begin
      next_rise = $realtime;
    end
    #(next_rise - $realtime);
    tck = 1'b1;
    tdo = tap_tdo;
    #10ns;
    tck = 1'b0;
    next_rise = $realtime + 10ns;
  endtask

  task automatic tap_idle(input int count);
    bit tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_load_status();
    bit tdo;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) tap_step(i == 3, IR_MBIST_STATUS[i], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle, the first rising edge at sample_time: the first stage samples there, the second one edge
  // later, and Capture-DR takes the second stage one edge after that.
  task automatic tap_read_status(input realtime sample_time, output logic [STATUS_W-1:0] captured);
    bit tdo;
    check(sample_time >= next_rise, $sformatf("bench: sample at %0.2f ns is already past", sample_time / 1ns));
    while (next_rise + 20ns <= sample_time) begin
      tap_step(1'b0, 1'b0, tdo);
    end
    tap_step(1'b1, 1'b0, tdo, sample_time);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < STATUS_W; i++) begin
      tap_step(i == STATUS_W - 1, 1'b0, tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // a start during a run is ignored, so the next one waits for running to fall
  int runs_ended = 0;
  int runs_ended_at_start;

  always @(negedge running) begin
    runs_ended++;
  end

  // results of the last finished run and of the run in progress
  logic                  shown_pass;
  logic [4*CHANNELS-1:0] shown_map;
  logic                  next_pass;
  logic [4*CHANNELS-1:0] next_map;

  // toggles move 0.3 ns after a clk edge, at least 10 ns after the last tck edge
  task automatic toggle(input bit clear);
    while ($realtime < next_rise) begin
      @(posedge clk);
    end
    @(posedge clk);
    #0.3ns;
    changed = 1'b0;
    toggle_time = $realtime;
    if (clear) begin
      clear_toggle = !clear_toggle;
    end else begin
      runs_ended_at_start = runs_ended;
      start_toggle = !start_toggle;
    end
  endtask

  // the failing macros are read only at the end of the run
  task automatic start_run(input logic [4*CHANNELS-1:0] map);
    bist_fail = map;
    next_map = map;
    next_pass = map == '0;
    toggle(1'b0);
  endtask

  task automatic finish_run();
    while (runs_ended == runs_ended_at_start || !done) begin
      tap_idle(1);
    end
    tap_idle(2);
    shown_pass = next_pass;
    shown_map = next_map;
  endtask

  int done_captures [3];
  int empty_captures [3];
  int wrong_captures [3];
  string event_names [3] = '{"start", "run end", "clear"};

  task automatic judge(input int event_kind, input realtime offset, input logic [STATUS_W-1:0] captured,
                       input logic expected_pass, input logic [4*CHANNELS-1:0] expected_map);
    bit right;
    captures++;
    if (captured[0] === 1'b1) begin
      done_captures[event_kind]++;
      right = captured[1] === expected_pass && captured[STATUS_W-1:2] === expected_map;
    end else begin
      empty_captures[event_kind]++;
      right = captured === '0;
    end
    if (!right) begin
      wrong_captures[event_kind]++;
    end
    check(right, $sformatf("%s, sample %0.2f ns after the toggle, late %s: MBIST_STATUS %h, expected %h or 0",
                           event_names[event_kind], offset / 1ns, late_bits[0] ? "done" : "pass and map", captured,
                           {expected_map, expected_pass, 1'b1}));
  endtask

  // one run with a status read after each event, sample times given from each toggle
  task automatic run_and_read(input logic [4*CHANNELS-1:0] map, input realtime start_sample,
                              input realtime end_sample, input bit clear, input realtime clear_sample);
    realtime start_time;
    logic [STATUS_W-1:0] captured;
    start_run(map);
    start_time = toggle_time;
    tap_read_status(start_time + start_sample, captured);
    judge(0, start_sample, captured, shown_pass, shown_map);
    tap_read_status(start_time + end_sample, captured);
    judge(1, end_sample, captured, next_pass, next_map);
    finish_run();
    if (clear) begin
      toggle(1'b1);
      tap_read_status(toggle_time + clear_sample, captured);
      judge(2, clear_sample, captured, shown_pass, shown_map);
    end
  endtask

  // status changes of each event, from one run without late bits that follows a run with the other map
  realtime start_first;
  realtime start_last;
  realtime end_first;
  realtime end_last;
  realtime clear_first;
  realtime clear_last;

  task automatic calibrate(input logic [4*CHANNELS-1:0] maps [2]);
    late_bits = '0;
    start_run(maps[0]);
    finish_run();

    start_run(maps[1]);
    wait (changed);
    tap_idle(2);
    start_first = first_change;
    start_last = last_change;
    changed = 1'b0;
    finish_run();
    check(changed, "bench: no status change at the end of the run");
    end_first = first_change;
    end_last = last_change;

    toggle(1'b1);
    wait (changed);
    tap_idle(2);
    clear_first = first_change;
    clear_last = last_change;
    check(!done, "bench: done still set after a clear");
    $display("status changes after the toggle: start %0.1f to %0.1f ns, run end %0.1f to %0.1f ns, clear %0.1f to %0.1f ns",
             start_first / 1ns, start_last / 1ns, end_first / 1ns, end_last / 1ns, clear_first / 1ns,
             clear_last / 1ns);
    start_run(maps[0]);
    finish_run();
  endtask

  // Sample points run from just before the first change of an event to past the late window of its last one. The
  // first run of a point starts from a result and ends in a clear, the second starts from the clear and leaves a
  // result for the next point.
  task automatic sweep(input logic [4*CHANNELS-1:0] maps [2]);
    int points;
    realtime reach;
    realtime start_sample;
    realtime end_sample;
    realtime clear_sample;
    reach = start_last - start_first;
    reach = end_last - end_first > reach ? end_last - end_first : reach;
    reach = clear_last - clear_first > reach ? clear_last - clear_first : reach;
    points = int'((reach + LATE_WINDOW + 1ns) / SWEEP_STEP) + 1;
    for (int mask = 0; mask < 2; mask++) begin
      late_bits = mask == 0 ? STATUS_W'(1) : ~STATUS_W'(1);
      for (int k = 0; k < points; k++) begin
        start_sample = start_first - 0.4ns + SWEEP_STEP * k;
        end_sample = end_first - 0.4ns + SWEEP_STEP * k;
        clear_sample = clear_first - 0.4ns + SWEEP_STEP * k;
        run_and_read(maps[1], start_sample, end_sample, 1'b1, clear_sample);
        run_and_read(maps[0], start_sample, end_sample, 1'b0, 0);
      end
    end
    late_bits = '0;
  endtask

  logic [4*CHANNELS-1:0] good [2] = '{'0, '0};
  logic [4*CHANNELS-1:0] failing [2] = '{32'h0100_0020, 32'h0000_9000};

  initial begin
    repeat (4) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (4) @(posedge clk);
    tap_load_status();
    shown_pass = 1'b0;
    shown_map = '0;

    calibrate(good);
    sweep(good);

    // a different map in every other run
    calibrate(failing);
    sweep(failing);

    for (int e = 0; e < 3; e++) begin
      $display("%s: %0d captures with done set, %0d with done clear, %0d wrong", event_names[e], done_captures[e],
               empty_captures[e], wrong_captures[e]);
      check(done_captures[e] > 0 && empty_captures[e] > 0,
            $sformatf("bench: the %s samples do not straddle the change of done", event_names[e]));
    end
    $display("%0d captures", captures);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
