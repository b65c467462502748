module ime_channel_tb;
  import ime_pkg::*;
  import ime_channel_tb_vectors::*;

  localparam logic [27:0] CARVE = 28'h0100000;
  localparam logic [27:0] REGION_BASE = 28'h0001000;
  localparam logic [27:0] REGION_LIMIT = 28'h0002000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] rst_age = '0;

  // the partition releases its own reset a few cycles after the pin
  always @(posedge clk) begin
    if (!rst_n) begin
      rst_age <= '0;
    end else if (rst_age != 4'd15) begin
      rst_age <= rst_age + 4'd1;
    end
  end
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  logic                host_req_valid;
  logic                host_req_ready;
  logic                host_req_write;
  logic [ADDR_W-1:0]   host_req_addr;
  logic [DATA_W-1:0]   host_req_data;
  logic [MASK_W-1:0]   host_req_mask;
  logic                host_rsp_valid;
  logic                host_rsp_ready;
  logic [DATA_W-1:0]   host_rsp_data;
  logic                host_rsp_error;
  logic                sched_req_valid;
  logic                sched_req_ready;
  logic                sched_req_write;
  logic [ADDR_W-1:0]   sched_req_addr;
  logic [DATA_W-1:0]   sched_req_data;
  logic [MASK_W-1:0]   sched_req_mask;
  logic                sched_rsp_valid;
  logic                sched_rsp_ready;
  logic [DATA_W-1:0]   sched_rsp_data;
  logic                bc_valid;
  logic [1:0]          bc_kind;
  logic [4:0]          bc_addr;
  logic [31:0]         bc_data;
  logic                evt_valid;
  logic                evt_ready;
  logic [1:0]          evt_kind;
  logic [31:0]         evt_data;
  logic                key_pending;
  logic                flush_done;
  logic                bist_quiesced;
  logic [3:0]          bist_fail;
  logic [1:0]          scan_out;

  ime_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .chan_id         (VEC_CHANNEL),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_data   (host_req_data),
    .host_req_mask   (host_req_mask),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_error  (host_rsp_error),
    .sched_req_valid (sched_req_valid),
    .sched_req_ready (sched_req_ready),
    .sched_req_write (sched_req_write),
    .sched_req_addr  (sched_req_addr),
    .sched_req_data  (sched_req_data),
    .sched_req_mask  (sched_req_mask),
    .sched_rsp_valid (sched_rsp_valid),
    .sched_rsp_ready (sched_rsp_ready),
    .sched_rsp_data  (sched_rsp_data),
    .bc_valid        (bc_valid),
    .bc_kind         (bc_kind),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_kind        (evt_kind),
    .evt_data        (evt_data),
    .key_pending     (key_pending),
    .flush_done      (flush_done),
    .bist_quiesced   (bist_quiesced),
    .bist_fail       (bist_fail)
  );

  int errors = 0;
  longint cycle = 0;
  int latency = 48;

  initial begin
    if ($value$plusargs("latency=%d", latency)) begin
      $display("scheduler latency %0d", latency);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // hsiao rule, written from the interface text
  function automatic logic [7:0] column(input int index);
    int rank;
    int weight;
    rank = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int value = 0; value < 256; value++) begin
        weight = $countones(value);
        if (weight == 3 + 2 * pass) begin
          if (rank == index) begin
            return 8'(value);
          end
          rank++;
        end
      end
    end
    return 8'h00;
  endfunction

  logic [7:0] columns [64];

  initial begin
    for (int i = 0; i < 64; i++) begin
      columns[i] = column(i);
    end
  end

  function automatic logic [7:0] encode_word(input logic [63:0] word);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (word[i]) begin
        check ^= columns[i];
      end
    end
    return check;
  endfunction

  // dram model, one entry per 16-byte beat
  logic [127:0] dram [logic [29:0]];

  function automatic logic [127:0] dram_read(input logic [29:0] beat_address);
    if (dram.exists(beat_address)) begin
      return dram[beat_address];
    end
    return '0;
  endfunction

  // scheduler model: in-order reads after LATENCY cycles, masked writes
  typedef struct {
    logic [27:0] line;
    longint      due;
  } pending_read_t;

  pending_read_t pending_reads [$];
  longint        write_times [$];
  int            response_beat = 0;
  int            carve_accesses = 0;
  int            sched_writes = 0;
  int            sched_reads = 0;
  longint        first_response_cycle = -1;
  bit            sched_stall = 1'b0;

  always @(posedge clk) begin
    sched_req_ready <= sched_stall ? ($urandom_range(3) != 0) : 1'b1;
    sched_rsp_valid <= 1'b0;
    if (sched_req_valid && sched_req_ready) begin
      if (sched_req_addr[33:6] >= CARVE) begin
        carve_accesses++;
      end
      if (sched_req_write) begin
        logic [127:0] old;
        sched_writes++;
        old = dram_read(sched_req_addr[33:4]);
        for (int b = 0; b < 16; b++) begin
          if (sched_req_mask[b]) begin
            old[8*b +: 8] = sched_req_data[8*b +: 8];
          end
        end
        dram[sched_req_addr[33:4]] = old;
        if (sched_req_addr[5:4] == 2'd3 && sched_req_addr[33:6] < CARVE) begin
          write_times.push_back(cycle);
        end
      end else begin
        pending_read_t request;
        sched_reads++;
        request.line = sched_req_addr[33:6];
        request.due = cycle + longint'(latency);
        pending_reads.push_back(request);
      end
    end
    if (pending_reads.size() > 0 && pending_reads[0].due <= cycle) begin
      sched_rsp_valid <= 1'b1;
      sched_rsp_data <= dram_read({pending_reads[0].line, 2'(response_beat)});
      if (response_beat == 0) begin
        first_response_cycle = cycle;
      end
      if (response_beat == 3) begin
        response_beat = 0;
        void'(pending_reads.pop_front());
      end else begin
        response_beat++;
      end
    end
    if (rst_age == 4'd15 && !test_mode && !sched_rsp_ready) begin
      $error("scheduler response not ready");
      errors++;
    end
  end

  // host request driver
  typedef struct {
    logic         write;
    logic [33:0]  address;
    logic [127:0] data;
    logic [15:0]  mask;
  } host_beat_t;

  host_beat_t host_queue [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      host_req_valid <= 1'b0;
    end else if (!host_req_valid || host_req_ready) begin
      if (host_queue.size() > 0) begin
        host_beat_t beat;
        beat = host_queue.pop_front();
        host_req_valid <= 1'b1;
        host_req_write <= beat.write;
        host_req_addr <= beat.address;
        host_req_data <= beat.data;
        host_req_mask <= beat.mask;
      end else begin
        host_req_valid <= 1'b0;
      end
    end
  end

  // expected host responses and the reference image of plaintext lines
  typedef struct {
    logic [127:0] data;
    logic         error;
    logic         check_data;
  } expected_t;

  expected_t    expected [$];
  longint       read_times [$];
  logic [127:0] image [logic [29:0]];
  int           responses = 0;
  longint       last_response_cycle = 0;
  longint       first_host_response_cycle = -1;
  bit           host_stall = 1'b0;

  always @(posedge clk) begin
    host_rsp_ready <= host_stall ? ($urandom_range(1) == 0) : 1'b1;
    if (host_rsp_valid && host_rsp_ready) begin
      responses++;
      last_response_cycle = cycle;
      if (responses % 4 == 0) begin
        read_times.push_back(cycle);
      end
      if (first_host_response_cycle < 0) begin
        first_host_response_cycle = cycle;
      end
      if (expected.size() == 0) begin
        $error("unexpected host response");
        errors++;
      end else begin
        expected_t want;
        want = expected.pop_front();
        if (host_rsp_error !== want.error || (want.check_data && host_rsp_data !== want.data)) begin
          $error("host response %h error %b, expected %h error %b", host_rsp_data, host_rsp_error, want.data, want.error);
          errors++;
        end
      end
    end
  end

  // engine activity
  int blocks_in = 0;
  int jobs_in = 0;

  always @(posedge clk) begin
    if (dut.blk_valid && dut.blk_ready) blocks_in++;
    if (dut.job_valid && dut.job_ready) jobs_in++;
  end

  // events
  int events [4];

  always @(posedge clk) begin
    evt_ready <= 1'b1;
    if (evt_valid && evt_ready) begin
      events[evt_kind]++;
    end
  end

  // stimulus helpers
  task automatic broadcast(input logic [1:0] kind, input logic [4:0] address, input logic [31:0] data);
    @(posedge clk);
    bc_valid <= 1'b1;
    bc_kind <= kind;
    bc_addr <= address;
    bc_data <= data;
    @(posedge clk);
    bc_valid <= 1'b0;
  endtask

  task automatic host_read(input logic [27:0] line);
    host_beat_t beat;
    beat.write = 1'b0;
    beat.address = {line, 6'h00};
    beat.data = '0;
    beat.mask = '0;
    host_queue.push_back(beat);
    for (int k = 0; k < 4; k++) begin
      expected_t want;
      want.data = image.exists({line, 2'(k)}) ? image[{line, 2'(k)}] : '0;
      want.error = 1'b0;
      want.check_data = 1'b1;
      expected.push_back(want);
    end
  endtask

  task automatic host_write(input logic [27:0] line, input logic [127:0] data [4], input logic [15:0] mask [4]);
    for (int k = 0; k < 4; k++) begin
      host_beat_t beat;
      logic [127:0] old;
      beat.write = 1'b1;
      beat.address = {line, 2'(k), 4'h0};
      beat.data = data[k];
      beat.mask = mask[k];
      host_queue.push_back(beat);
      old = image.exists({line, 2'(k)}) ? image[{line, 2'(k)}] : '0;
      for (int b = 0; b < 16; b++) begin
        if (mask[k][b]) begin
          old[8*b +: 8] = data[k][8*b +: 8];
        end
      end
      image[{line, 2'(k)}] = old;
    end
  endtask

  task automatic wait_idle(input int extra);
    int quiet;
    quiet = 0;
    while (quiet < extra) begin
      @(posedge clk);
      if (host_queue.size() == 0 && expected.size() == 0 && pending_reads.size() == 0 && !host_req_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // check bytes of a line as kept in the carve-out
  function automatic logic [63:0] stored_check(input logic [27:0] line);
    logic [27:0]  check_line;
    logic [127:0] entry;
    check_line = CARVE + (line >> 3);
    entry = dram_read({check_line, line[2:1]});
    return line[0] ? entry[127:64] : entry[63:0];
  endfunction

  function automatic logic [63:0] computed_check(input logic [27:0] line);
    logic [63:0]  check;
    logic [127:0] beat;
    for (int k = 0; k < 4; k++) begin
      beat = dram_read({line, 2'(k)});
      check[16*k +: 8] = encode_word(beat[63:0]);
      check[16*k + 8 +: 8] = encode_word(beat[127:64]);
    end
    return check;
  endfunction

  logic [127:0] data [4];
  logic [15:0]  mask [4];
  logic [15:0]  full [4] = '{16'hffff, 16'hffff, 16'hffff, 16'hffff};
  logic [27:0]  written [$];

  initial begin
    bc_valid = 1'b0;
    bc_kind = '0;
    bc_addr = '0;
    bc_data = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // configuration and keys
    for (int k = 0; k < 4; k++) begin
      broadcast(BC_CFG_WRITE, CFG_DATA_KEY0 + 5'(k), VEC_DATA_KEY[32*k +: 32]);
      broadcast(BC_CFG_WRITE, CFG_TWEAK_KEY0 + 5'(k), VEC_TWEAK_KEY[32*k +: 32]);
    end
    broadcast(BC_KEY_COMMIT, 5'd0, 32'd0);
    broadcast(BC_CFG_WRITE, CFG_REGION0_BASE, {2'b11, 2'b00, REGION_BASE});
    broadcast(BC_CFG_WRITE, CFG_REGION0_LIMIT, {4'b0, REGION_LIMIT});
    broadcast(BC_CFG_WRITE, CFG_CARVE_BASE, {4'b0, CARVE});
    broadcast(BC_CFG_WRITE, CFG_CONTROL, 32'd1);
    repeat (4) @(posedge clk);
    while (key_pending) @(posedge clk);

    // plaintext full write and read back
    for (int k = 0; k < 4; k++) data[k] = random_beat();
    host_write(28'h200, data, full);
    host_read(28'h200);
    written.push_back(28'h200);
    wait_idle(20);
    $display("plaintext full write: errors %0d", errors);

    // plaintext write of whole words, then a partial write
    for (int k = 0; k < 4; k++) data[k] = random_beat();
    mask = '{16'h00ff, 16'hff00, 16'h0000, 16'hffff};
    host_write(28'h200, data, mask);
    host_read(28'h200);
    for (int k = 0; k < 4; k++) data[k] = random_beat();
    mask = '{16'h0f31, 16'h8001, 16'h0000, 16'hfffe};
    host_write(28'h200, data, mask);
    host_read(28'h200);
    wait_idle(20);
    $display("plaintext word and partial writes: errors %0d", errors);

    // encrypted full write against the reference model
    host_write(VEC_LINE_FULL, VEC_PLAIN_FULL, full);
    wait_idle(200);
    for (int k = 0; k < 4; k++) begin
      if (dram_read({VEC_LINE_FULL, 2'(k)}) !== VEC_CIPHER_FULL[k]) begin
        $error("ciphertext beat %0d %h, expected %h", k, dram_read({VEC_LINE_FULL, 2'(k)}), VEC_CIPHER_FULL[k]);
        errors++;
      end
    end
    host_read(VEC_LINE_FULL);
    written.push_back(VEC_LINE_FULL);
    wait_idle(20);
    $display("encrypted full write: errors %0d", errors);

    // encrypted partial write
    host_write(VEC_LINE_PARTIAL, VEC_PLAIN_FIRST, full);
    host_write(VEC_LINE_PARTIAL, VEC_UPDATE, VEC_MASKS);
    wait_idle(300);
    for (int k = 0; k < 4; k++) begin
      if (dram_read({VEC_LINE_PARTIAL, 2'(k)}) !== VEC_CIPHER_MERGED[k]) begin
        $error("merged ciphertext beat %0d %h, expected %h", k, dram_read({VEC_LINE_PARTIAL, 2'(k)}), VEC_CIPHER_MERGED[k]);
        errors++;
      end
    end
    host_read(VEC_LINE_PARTIAL);
    written.push_back(VEC_LINE_PARTIAL);
    wait_idle(20);
    $display("encrypted partial write: errors %0d", errors);

    // lines 2k and 2k+1 back to back, then read back
    for (int k = 0; k < 4; k++) data[k] = random_beat();
    host_write(28'h302, data, full);
    for (int k = 0; k < 4; k++) data[k] = random_beat();
    host_write(28'h303, data, full);
    mask = '{16'h00ff, 16'h0000, 16'hff00, 16'h0000};
    for (int k = 0; k < 4; k++) data[k] = random_beat();
    host_write(28'h302, data, mask);
    host_read(28'h303);
    host_read(28'h302);
    written.push_back(28'h302);
    written.push_back(28'h303);
    wait_idle(20);
    $display("lines 2k and 2k+1: errors %0d", errors);

    // a miss whose victim is dirty: check lines 4096 apart share an index
    for (int k = 0; k < 4; k++) data[k] = random_beat();
    host_write(28'h400, data, full);
    written.push_back(28'h400);
    wait_idle(10);
    host_read(28'h8400);
    wait_idle(20);
    if (stored_check(28'h400) !== computed_check(28'h400)) begin
      $error("written-back check bytes %h, expected %h", stored_check(28'h400), computed_check(28'h400));
      errors++;
    end
    host_read(28'h400);
    wait_idle(20);
    $display("dirty victim: errors %0d", errors);

    // corrected and uncorrectable words
    dram[{28'h400, 2'd1}] = dram_read({28'h400, 2'd1}) ^ (128'h1 << 77);
    host_read(28'h400);
    wait_idle(20);
    dram[{28'h400, 2'd2}] = dram_read({28'h400, 2'd2}) ^ (128'h3 << 5);
    host_read(28'h400);
    expected[2].error = 1'b1;
    expected[2].data = dram_read({28'h400, 2'd2});
    wait_idle(20);
    if (events[EVT_CORRECTED] < 1 || events[EVT_UNCORRECTABLE] < 1) begin
      $error("events corrected %0d uncorrectable %0d", events[EVT_CORRECTED], events[EVT_UNCORRECTABLE]);
      errors++;
    end
    dram[{28'h400, 2'd2}] = dram_read({28'h400, 2'd2}) ^ (128'h3 << 5);
    $display("error correction: errors %0d", errors);

    // carve-out read and write
    begin
      int carve_before;
      carve_before = carve_accesses;
      for (int k = 0; k < 4; k++) begin
        expected_t want;
        want.data = '0;
        want.error = 1'b1;
        want.check_data = 1'b1;
        expected.push_back(want);
      end
      begin
        host_beat_t beat;
        beat.write = 1'b0;
        beat.address = {CARVE + 28'h5, 6'h0};
        beat.data = '0;
        beat.mask = '0;
        host_queue.push_back(beat);
        for (int k = 0; k < 4; k++) begin
          beat.write = 1'b1;
          beat.address = {CARVE + 28'h6, 2'(k), 4'h0};
          beat.data = random_beat();
          beat.mask = 16'hffff;
          host_queue.push_back(beat);
        end
      end
      wait_idle(20);
      if (carve_accesses != carve_before || events[EVT_CARVE_ACCESS] != 2) begin
        $error("carve-out accesses %0d, carve events %0d", carve_accesses - carve_before, events[EVT_CARVE_ACCESS]);
        errors++;
      end
    end
    $display("carve-out: errors %0d", errors);

    // sustained plaintext reads on check-line hits
    for (int n = 0; n < 64; n++) begin
      host_read(28'h800 + 28'(n));
    end
    wait_idle(10);
    begin
      longint start;
      longint latency;
      start = cycle;
      first_host_response_cycle = -1;
      for (int n = 0; n < 64; n++) begin
        host_read(28'h800 + 28'(n));
      end
      wait_idle(4);
      $display("FIGURE plaintext_line_cycles %0.2f", real'(read_times[read_times.size() - 1] - read_times[read_times.size() - 49]) / 48.0);
      host_read(28'h801);
      first_host_response_cycle = -1;
      wait_idle(4);
      latency = first_host_response_cycle - first_response_cycle - 1;
      $display("FIGURE plaintext_read_latency_cycles %0d", latency);
    end

    // sustained plaintext full writes on check-line hits
    for (int n = 0; n < 32; n++) begin
      host_read(28'h0c00 + 28'(n));
    end
    wait_idle(10);
    write_times.delete();
    for (int n = 0; n < 32; n++) begin
      for (int k = 0; k < 4; k++) data[k] = random_beat();
      host_write(28'h0c00 + 28'(n), data, full);
    end
    while (write_times.size() < 32) @(posedge clk);
    wait_idle(10);
    $display("FIGURE plaintext_write_line_cycles %0.2f", real'(write_times[31] - write_times[7]) / 24.0);
    for (int n = 0; n < 32; n++) begin
      host_read(28'h0c00 + 28'(n));
    end
    wait_idle(10);

    // sustained encrypted traffic, rates taken after the first eight lines
    write_times.delete();
    for (int n = 0; n < 32; n++) begin
      for (int k = 0; k < 4; k++) data[k] = random_beat();
      host_write(REGION_BASE + 28'h100 + 28'(n), data, full);
    end
    while (write_times.size() < 32) @(posedge clk);
    wait_idle(10);
    $display("FIGURE encrypted_write_line_cycles %0.2f", real'(write_times[31] - write_times[7]) / 24.0);
    read_times.delete();
    for (int n = 0; n < 32; n++) begin
      host_read(REGION_BASE + 28'h100 + 28'(n));
    end
    wait_idle(10);
    $display("encrypted reads from %0d to %0d, %0d blocks and %0d tweaks into the engine", read_times[0], read_times[31], blocks_in, jobs_in);
    $display("FIGURE encrypted_line_cycles %0.2f", real'(read_times[31] - read_times[7]) / 24.0);
    write_times.delete();
    for (int n = 0; n < 64; n++) begin
      for (int k = 0; k < 4; k++) begin
        data[k] = random_beat();
        mask[k] = 16'h0ff0;
      end
      host_write(REGION_BASE + 28'h100 + 28'(n), data, mask);
    end
    while (write_times.size() < 64) @(posedge clk);
    wait_idle(10);
    $display("FIGURE partial_write_cycles %0.2f", real'(write_times[63] - write_times[15]) / 48.0);
    for (int n = 0; n < 32; n++) begin
      host_read(REGION_BASE + 28'h100 + 28'(n));
    end
    wait_idle(10);
    $display("encrypted read back: errors %0d", errors);

    // random mix with back-pressure on both links, over lines written first
    for (int n = 0; n < 24; n++) begin
      for (int k = 0; k < 4; k++) data[k] = random_beat();
      host_write(28'h1000 + 28'(n), data, full);
      for (int k = 0; k < 4; k++) data[k] = random_beat();
      host_write(28'h0a00 + 28'(n), data, full);
      for (int k = 0; k < 4; k++) data[k] = random_beat();
      host_write(28'h8a00 + 28'(n), data, full);
      written.push_back(28'h8a00 + 28'(n));
    end
    wait_idle(10);
    sched_stall = 1'b1;
    host_stall = 1'b1;
    for (int n = 0; n < 300; n++) begin
      logic [27:0] line;
      case ($urandom_range(2))
        0: line = 28'h1000 + 28'($urandom_range(23));
        1: line = 28'h0a00 + 28'($urandom_range(23));
        default: line = 28'h8a00 + 28'($urandom_range(23));
      endcase
      if ($urandom_range(2) == 0) begin
        host_read(line);
      end else begin
        for (int k = 0; k < 4; k++) begin
          data[k] = random_beat();
          mask[k] = $urandom_range(3) == 0 ? 16'($urandom) : 16'hffff;
        end
        host_write(line, data, mask);
        written.push_back(line);
      end
    end
    wait_idle(40);
    sched_stall = 1'b0;
    host_stall = 1'b0;
    $display("random mix: errors %0d", errors);

    // key commit with encrypted traffic in flight, same keys so the image stays valid
    for (int n = 0; n < 6; n++) begin
      for (int k = 0; k < 4; k++) data[k] = random_beat();
      host_write(28'h1000 + 28'(n), data, full);
      host_read(28'h1000 + 28'(n));
      host_read(28'h0a00 + 28'(n));
    end
    repeat (30) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      broadcast(BC_CFG_WRITE, CFG_DATA_KEY0 + 5'(k), VEC_DATA_KEY[32*k +: 32]);
      broadcast(BC_CFG_WRITE, CFG_TWEAK_KEY0 + 5'(k), VEC_TWEAK_KEY[32*k +: 32]);
    end
    broadcast(BC_KEY_COMMIT, 5'd0, 32'd0);
    repeat (4) @(posedge clk);
    if (!key_pending) begin
      $error("key_pending not raised by the commit");
      errors++;
    end
    while (key_pending) @(posedge clk);
    for (int n = 0; n < 6; n++) begin
      host_read(28'h1000 + 28'(n));
    end
    wait_idle(20);
    $display("key commit: errors %0d", errors);

    // memory test entry and exit: the cache comes back empty and refills from the carve-out
    broadcast(BC_MBIST, 5'd0, {18'd0, 2'd1, 1'b0, BIST_OP_ENTER, 8'd0});
    while (!bist_quiesced) @(posedge clk);
    for (int a = 0; a < 256; a++) begin
      broadcast(BC_MBIST, 5'd0, {18'd0, 2'd2, 1'b1, BIST_OP_WRITE, 8'(a)});
    end
    broadcast(BC_MBIST, 5'd0, {18'd0, 2'd0, 1'b0, BIST_OP_EXIT, 8'd0});
    repeat (4) @(posedge clk);
    foreach (written[n]) begin
      if (written[n] != 28'h400) begin
        host_read(written[n]);
      end
    end
    wait_idle(20);
    $display("memory test entry and exit: errors %0d", errors);

    // flush writes back every dirty check line
    broadcast(BC_FLUSH, 5'd0, 32'd0);
    while (!flush_done) @(posedge clk);
    foreach (written[n]) begin
      if (written[n] != 28'h400 && stored_check(written[n]) !== computed_check(written[n])) begin
        $error("line %h check bytes %h in the carve-out, expected %h", written[n], stored_check(written[n]), computed_check(written[n]));
        errors++;
      end
    end
    if (host_req_ready) begin
      $error("host ready after flush");
      errors++;
    end
    $display("flush: errors %0d", errors);

    // scan entry clears the keys at once and the engine over eight cycles
    begin
      int clear_cycles;
      clear_cycles = 0;
      @(negedge clk);
      scan_en = 1'b1;
      test_mode = 1'b1;
      #1;
      if (dut.u_cfg.data_key !== '0 || dut.u_cfg.tweak_key !== '0 || dut.u_cfg.pending_data_key !== '0) begin
        $error("keys not cleared on test_mode");
        errors++;
      end
      for (int n = 0; n < 12; n++) begin
        if (dut.clear) clear_cycles++;
        if (dut.u_scan_clear.scan_shift_en && dut.clear) begin
          $error("shift enabled during the clear");
          errors++;
        end
        @(negedge clk);
      end
      if (clear_cycles != 8 || !dut.u_scan_clear.scan_shift_en || dut.u_xts.decrypt_key !== '0) begin
        $error("scan clear: %0d cycles, shift enable %b", clear_cycles, dut.u_scan_clear.scan_shift_en);
        errors++;
      end
    end
    $display("scan entry: errors %0d", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("time-out");
    $finish;
  end

endmodule
