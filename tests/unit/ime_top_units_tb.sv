`timescale 1ns / 1ps

module ime_top_units_tb;
  import ime_pkg::*;

  // clocks, each can be stopped
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  bit clk_run = 1'b1;
  bit reg_clk_run = 1'b1;
  bit tck_run = 1'b1;

  always #0.5 if (clk_run) clk = !clk;
  initial begin
    #0.37;
    forever #2.5 if (reg_clk_run) reg_clk = !reg_clk;
  end
  initial begin
    #1.13;
    forever #10 if (tck_run) tck = !tck;
  end

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_error;

  // top units, wired as in the top
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic clear;
  logic reg_clear;
  logic clear_done;
  logic scan_shift_en;

  logic        acc_valid;
  logic        acc_ready;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_error;

  logic        reg_bc_valid;
  logic        reg_bc_ready;
  logic [1:0]  reg_bc_kind;
  logic [4:0]  reg_bc_addr;
  logic [31:0] reg_bc_data;
  logic        bist_bc_valid;
  logic [1:0]  bist_bc_kind;
  logic [4:0]  bist_bc_addr;
  logic [31:0] bist_bc_data;

  logic              rec_valid;
  logic [1:0]        rec_kind;
  logic [CHAN_W-1:0] rec_chan;
  logic [3:0]        rec_count;
  logic [LINE_W-1:0] rec_line;

  logic [CHANNELS-1:0]      status_key_pending;
  logic [CHANNELS-1:0]      status_flush_done;
  logic [CHANNELS-1:0]      status_quiesced;
  logic [CHANNELS-1:0][3:0] status_bist_fail;

  logic [CHANNELS-1:0]       bc_valid;
  logic [CHANNELS-1:0][1:0]  bc_kind;
  logic [CHANNELS-1:0][4:0]  bc_addr;
  logic [CHANNELS-1:0][31:0] bc_data;
  logic [CHANNELS-1:0]       evt_valid;
  logic [CHANNELS-1:0]       evt_ready;
  logic [CHANNELS-1:0][1:0]  evt_kind;
  logic [CHANNELS-1:0][31:0] evt_data;
  logic [CHANNELS-1:0]       key_pending;
  logic [CHANNELS-1:0]       flush_done;
  logic [CHANNELS-1:0]       bist_quiesced;
  logic [CHANNELS-1:0][3:0]  bist_fail;

  logic                  mbist_start_toggle;
  logic                  mbist_clear_toggle;
  logic                  mbist_running;
  logic                  mbist_done;
  logic                  mbist_pass;
  logic [4*CHANNELS-1:0] mbist_fail_map;

  ime_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_sync_n)
  );

  ime_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_async_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_rst_sync_n)
  );

  ime_top_scan_clear u_scan_clear (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clear         (clear),
    .reg_clear     (reg_clear),
    .clear_done    (clear_done),
    .scan_shift_en (scan_shift_en)
  );

  ime_csr_if u_csr_if (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_sync_n),
    .reg_clear (reg_clear),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .csr_error (csr_error),
    .clk       (clk),
    .rst_n     (core_rst_sync_n),
    .clear     (clear),
    .acc_valid (acc_valid),
    .acc_ready (acc_ready),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata),
    .acc_error (acc_error)
  );

  ime_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_sync_n),
    .clear              (clear),
    .test_mode          (test_mode),
    .acc_valid          (acc_valid),
    .acc_ready          (acc_ready),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_rdata          (acc_rdata),
    .acc_error          (acc_error),
    .bc_valid           (reg_bc_valid),
    .bc_ready           (reg_bc_ready),
    .bc_kind            (reg_bc_kind),
    .bc_addr            (reg_bc_addr),
    .bc_data            (reg_bc_data),
    .rec_valid          (rec_valid),
    .rec_kind           (rec_kind),
    .rec_chan           (rec_chan),
    .rec_count          (rec_count),
    .rec_line           (rec_line),
    .status_key_pending (status_key_pending),
    .status_flush_done  (status_flush_done),
    .mbist_running      (mbist_running)
  );

  ime_tap u_tap (
    .tck           (tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .start_toggle  (mbist_start_toggle),
    .clear_toggle  (mbist_clear_toggle),
    .bist_done     (mbist_done),
    .bist_pass     (mbist_pass),
    .bist_fail_map (mbist_fail_map)
  );

  ime_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_sync_n),
    .tap_trst_n       (tap_trst_n),
    .start_toggle     (mbist_start_toggle),
    .clear_toggle     (mbist_clear_toggle),
    .bc_valid         (bist_bc_valid),
    .bc_kind          (bist_bc_kind),
    .bc_addr          (bist_bc_addr),
    .bc_data          (bist_bc_data),
    .status_quiesced  (status_quiesced),
    .status_bist_fail (status_bist_fail),
    .running          (mbist_running),
    .done             (mbist_done),
    .pass             (mbist_pass),
    .fail_map         (mbist_fail_map)
  );

  ime_spine u_spine (
    .clk                (clk),
    .rst_n              (core_rst_sync_n),
    .rst_async_n        (rst_n),
    .test_mode          (test_mode),
    .clear              (clear),
    .bist_bc_valid      (bist_bc_valid),
    .bist_bc_kind       (bist_bc_kind),
    .bist_bc_addr       (bist_bc_addr),
    .bist_bc_data       (bist_bc_data),
    .reg_bc_valid       (reg_bc_valid),
    .reg_bc_ready       (reg_bc_ready),
    .reg_bc_kind        (reg_bc_kind),
    .reg_bc_addr        (reg_bc_addr),
    .reg_bc_data        (reg_bc_data),
    .bc_valid           (bc_valid),
    .bc_kind            (bc_kind),
    .bc_addr            (bc_addr),
    .bc_data            (bc_data),
    .evt_valid          (evt_valid),
    .evt_ready          (evt_ready),
    .evt_kind           (evt_kind),
    .evt_data           (evt_data),
    .key_pending        (key_pending),
    .flush_done         (flush_done),
    .bist_quiesced      (bist_quiesced),
    .bist_fail          (bist_fail),
    .rec_valid          (rec_valid),
    .rec_kind           (rec_kind),
    .rec_chan           (rec_chan),
    .rec_count          (rec_count),
    .rec_line           (rec_line),
    .status_key_pending (status_key_pending),
    .status_flush_done  (status_flush_done),
    .status_quiesced    (status_quiesced),
    .status_bist_fail   (status_bist_fail)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("check failed: %s", what);
    end
  endtask

  // stand-in partitions
  int evt_goal [CHANNELS];
  int key_hold [CHANNELS];
  int fail_channel = 5;
  int fail_macro = 2;
  int model_ops [CHANNELS];
  int model_op_errors [CHANNELS];
  int model_commits [CHANNELS];
  logic [7:0][31:0] model_keys [CHANNELS];
  logic [31:0] model_region_base [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_model
    logic [7:0][31:0] key_seen;
    logic [31:0]      config_seen [32];
    int commits = 0;
    int flushes = 0;
    int pending_left = 0;
    int flush_left = -1;
    int quiesce_left = -1;
    bit in_bist = 1'b0;
    int ops = 0;
    int op_errors = 0;
    int clears = 0;
    int exits = 0;
    int sent = 0;
    logic kp = 1'b0;
    logic fd = 1'b0;
    logic bq = 1'b0;
    logic [3:0] bf = '0;

    assign key_pending[c] = kp;
    assign flush_done[c] = fd;
    assign bist_quiesced[c] = bq;
    assign bist_fail[c] = bf;
    assign model_ops[c] = ops;
    assign model_op_errors[c] = op_errors;
    assign model_commits[c] = commits;
    assign model_keys[c] = key_seen;
    assign model_region_base[c] = config_seen[8];
    assign evt_valid[c] = sent < evt_goal[c];
    assign evt_kind[c] = 2'(sent % 3);
    assign evt_data[c] = {4'd1, 28'(1000 * c + sent)};

    function automatic logic [13:0] expected_op(input int index);
      int background;
      int rest;
      int element;
      int step;
      int address;
      bit phase;
      bit read_value;
      background = index / 2560;
      rest = index % 2560;
      if (rest < 256) begin
        return {2'(background), 1'b0, BIST_OP_WRITE, 8'(rest)};
      end else if (rest >= 2304) begin
        return {2'(background), 1'b0, BIST_OP_READ, 8'(rest - 2304)};
      end
      element = 1 + (rest - 256) / 512;
      step = (rest - 256) % 512;
      address = step / 2;
      phase = step[0];
      if (element >= 3) begin
        address = 255 - address;
      end
      read_value = element == 2 || element == 4;
      if (phase) begin
        return {2'(background), !read_value, BIST_OP_WRITE, 8'(address)};
      end
      return {2'(background), read_value, BIST_OP_READ, 8'(address)};
    endfunction

    always @(posedge clk) begin
      if (evt_valid[c] && evt_ready[c]) begin
        sent++;
      end
      if (pending_left > 0) begin
        pending_left--;
        if (pending_left == 0) kp <= 1'b0;
      end
      if (flush_left > 0) begin
        flush_left--;
        if (flush_left == 0) fd <= 1'b1;
      end
      if (quiesce_left > 0) begin
        quiesce_left--;
        if (quiesce_left == 0) begin
          bq <= 1'b1;
          in_bist = 1'b1;
        end
      end
      if (bc_valid[c]) begin
        case (bc_kind[c])
          BC_CFG_WRITE: begin
            config_seen[bc_addr[c]] = bc_data[c];
            if (bc_addr[c] < 5'd8) key_seen[bc_addr[c][2:0]] = bc_data[c];
          end
          BC_KEY_COMMIT: begin
            commits++;
            kp <= 1'b1;
            pending_left = key_hold[c];
          end
          BC_FLUSH: begin
            flushes++;
            fd <= 1'b0;
            flush_left = 10;
          end
          default: begin
            case (bc_data[c][10:8])
              BIST_OP_ENTER: quiesce_left = 6 + c;
              BIST_OP_EXIT: begin
                exits++;
                in_bist = 1'b0;
                bq <= 1'b0;
              end
              BIST_OP_CLEAR: begin
                clears++;
                bf <= '0;
                ops = 0;
              end
              default: begin
                if (!in_bist) op_errors++;
                if (bc_data[c][13:0] != expected_op(ops)) op_errors++;
                if (c == fail_channel && bc_data[c][10:8] == BIST_OP_READ && bc_data[c][7:0] == 8'h21 && bc_data[c][13:12] == 2'd2) begin
                  bf[fail_macro] <= 1'b1;
                end
                ops++;
              end
            endcase
          end
        endcase
      end
    end
  end

  // register port, four-phase from the reg_clk side
  int access_cycles;

  task automatic csr_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= addr;
    csr_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && waited < 4000);
    check(csr_ack, "register port answered");
    rdata = csr_rdata;
    error = csr_error;
    access_cycles = waited;
    csr_req <= 1'b0;
    csr_write <= 1'b0;
    csr_wdata <= '0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && waited < 100);
    check(!csr_ack, "acknowledge dropped");
  endtask

  task automatic csr_read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic expected_error);
    logic [31:0] rdata;
    logic error;
    csr_access(1'b0, addr, '0, rdata, error);
    check(rdata === expected && error === expected_error,
          $sformatf("read 0x%03h gave 0x%08h error %0b, expected 0x%08h error %0b", addr, rdata, error, expected, expected_error));
  endtask

  task automatic csr_write_expect(input logic [11:0] addr, input logic [31:0] wdata, input logic expected_error);
    logic [31:0] rdata;
    logic error;
    csr_access(1'b1, addr, wdata, rdata, error);
    check(error === expected_error, $sformatf("write 0x%03h error %0b, expected %0b", addr, error, expected_error));
  endtask

  // tap, inputs change on the falling edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle();
    bit tdo;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit tdo;
    captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // stimulus
  logic [31:0] rdata;
  logic        error;
  logic [3:0]  ir_captured;
  logic [63:0] dr_captured;
  logic [7:0][31:0] keys;
  int          start_cycle;
  int          done_cycle;
  int          cycle = 0;
  bit          pending_seen;

  always @(posedge clk) cycle++;

  // commit status may not drop while any stand-in still holds key_pending
  always @(posedge clk) begin
    if (u_regs.commit_wait && !u_regs.commit_pending) begin
      check(1'b0, "commit state");
    end
  end

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      evt_goal[c] = 0;
      key_hold[c] = 300 + 40 * c;
    end

    // resets
    repeat (10) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    // plain accesses through the crossing
    csr_read_expect(12'h000, 32'h494D_0001, 1'b0);
    $display("register read took %0d reg_clk cycles from request to acknowledge", access_cycles);
    csr_read_expect(12'h00C, 32'h0, 1'b1);
    csr_read_expect(12'h300, 32'h0, 1'b1);
    csr_write_expect(12'h000, 32'h1234_5678, 1'b1);
    csr_write_expect(12'h008, 32'h1, 1'b1);
    csr_read_expect(12'h010, 32'h0, 1'b0);
    csr_write_expect(12'h040, 32'hFFFF_FFFF, 1'b0);
    csr_read_expect(12'h040, 32'hCFFF_FFFF, 1'b0);
    csr_write_expect(12'h05C, 32'h0ABC_DEF0, 1'b0);
    csr_read_expect(12'h05C, 32'h0ABC_DEF0, 1'b0);
    csr_write_expect(12'h060, 32'h0876_5432, 1'b0);
    csr_read_expect(12'h060, 32'h0876_5432, 1'b0);
    repeat (20) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      check(model_region_base[c] === 32'hCFFF_FFFF, $sformatf("region 0 base reaches channel %0d", c));
    end
    check(gen_model[7].config_seen[15] === 32'h0ABC_DEF0, "region 3 limit broadcast");
    check(gen_model[3].config_seen[16] === 32'h0876_5432, "carve-out base broadcast");

    // control and flush
    csr_write_expect(12'h004, 32'h3, 1'b0);
    csr_read_expect(12'h004, 32'h1, 1'b0);
    repeat (40) @(posedge clk);
    check(gen_model[6].config_seen[17] === 32'h1, "control broadcast");
    check(gen_model[6].flushes == 1, "flush broadcast");
    csr_read_expect(12'h008, 32'h2, 1'b0);

    // key staging and commit
    for (int k = 0; k < 8; k++) begin
      keys[k] = $urandom;
      csr_write_expect(12'h010 + 12'(4 * k), keys[k], 1'b0);
    end
    csr_write_expect(12'h030, 32'h1, 1'b0);
    csr_access(1'b0, 12'h008, '0, rdata, error);
    check(rdata[0] && rdata[1], "commit pending in status");
    csr_write_expect(12'h014, 32'hDEAD_BEEF, 1'b1);
    csr_write_expect(12'h030, 32'h1, 1'b1);
    csr_write_expect(12'h048, 32'h8000_0100, 1'b0);
    pending_seen = 1'b0;
    for (int i = 0; i < 100; i++) begin
      csr_access(1'b0, 12'h008, '0, rdata, error);
      if (rdata[15:8] != 8'h00) pending_seen = 1'b1;
      if (!rdata[0]) break;
    end
    check(!rdata[0], "commit finished");
    check(pending_seen, "per-channel key pending seen in status");
    check(key_pending == '0, "stand-ins idle when commit ends");
    for (int c = 0; c < CHANNELS; c++) begin
      check(model_commits[c] == 1, $sformatf("one commit reaches channel %0d", c));
      check(model_keys[c] == keys, $sformatf("key words reach channel %0d", c));
    end
    check(gen_model[4].config_seen[10] === 32'h8000_0100, "region write during commit");
    csr_write_expect(12'h014, 32'hDEAD_BEEF, 1'b0);

    // error logs from the collection lane
    evt_goal[0] = 7;
    evt_goal[3] = 5;
    evt_goal[7] = 4;
    repeat (120) @(posedge clk);
    csr_read_expect(12'h100, 32'd3, 1'b0);
    csr_read_expect(12'h104, 32'd2, 1'b0);
    csr_read_expect(12'h108, 32'd2, 1'b0);
    csr_read_expect(12'h10C, 32'h8000_0006, 1'b0);
    csr_read_expect(12'h130, 32'd2, 1'b0);
    csr_read_expect(12'h138, 32'd1, 1'b0);
    csr_read_expect(12'h13C, 32'h9000_0BBC, 1'b0);
    csr_read_expect(12'h170, 32'd2, 1'b0);
    csr_read_expect(12'h17C, 32'h8000_1B5B, 1'b0);
    csr_read_expect(12'h110, 32'd0, 1'b0);
    csr_write_expect(12'h17C, 32'h0, 1'b1);
    csr_write_expect(12'h200, 32'h1, 1'b0);
    csr_read_expect(12'h100, 32'd0, 1'b0);
    csr_read_expect(12'h17C, 32'd0, 1'b0);

    // counts saturate
    evt_goal[2] = 3 * 65537;
    wait (gen_model[2].sent == evt_goal[2]);
    repeat (20) @(posedge clk);
    csr_read_expect(12'h120, 32'h0000_FFFF, 1'b0);
    csr_read_expect(12'h124, 32'h0000_FFFF, 1'b0);
    csr_read_expect(12'h128, 32'h0000_FFFF, 1'b0);
    csr_write_expect(12'h200, 32'h1, 1'b0);
    csr_read_expect(12'h124, 32'd0, 1'b0);

    // tap reset with tck stopped
    tap_idle();
    tap_shift_ir(4'b1111, ir_captured);
    check(ir_captured == 4'b0001, "instruction capture value");
    @(negedge tck);
    tck_run = 1'b0;
    #7;
    tap_trst_n = 1'b0;
    #13;
    check(tap_tdo === 1'b0, "tdo cleared by trst");
    tap_trst_n = 1'b1;
    #5;
    tck_run = 1'b1;
    check(u_tap.instruction == 4'b0001, "idcode selected by trst");
    tap_step(1'b0, 1'b0, error);
    tap_shift_dr(32, 64'h0, dr_captured);
    check(dr_captured[31:0] == 32'h14D4_5001, $sformatf("idcode 0x%08h", dr_captured[31:0]));

    // bypass, named and by default
    tap_shift_ir(4'b1111, ir_captured);
    tap_shift_dr(9, 64'h0AD, dr_captured);
    check(dr_captured[8:0] == 9'h15A, $sformatf("bypass shift 0x%03h", dr_captured[8:0]));
    tap_shift_ir(4'b0110, ir_captured);
    tap_shift_dr(9, 64'h1F0, dr_captured);
    check(dr_captured[8:0] == 9'h1E0, $sformatf("unused code bypass 0x%03h", dr_captured[8:0]));

    // status before any run
    tap_shift_ir(4'b1001, ir_captured);
    tap_shift_dr(34, 64'h0, dr_captured);
    check(dr_captured[33:0] == 34'h0, "status idle");

    // mbist run
    tap_shift_ir(4'b1000, ir_captured);
    tap_shift_dr(2, 64'h1, dr_captured);
    start_cycle = cycle;
    wait (mbist_running);
    csr_read_expect(12'h008, 32'h6, 1'b0);
    csr_write_expect(12'h044, 32'h0000_0400, 1'b0);
    wait (mbist_done);
    done_cycle = cycle;
    $display("mbist took %0d clk cycles from the tap update to done", done_cycle - start_cycle);
    check(done_cycle - start_cycle < 20000, "mbist under 20000 cycles");
    check(done_cycle - start_cycle > 10240, "mbist covers the march");
    repeat (20) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      check(model_ops[c] == 10240 && model_op_errors[c] == 0, $sformatf("march sequence in channel %0d", c));
    end
    check(gen_model[5].clears == 1 && gen_model[5].exits == 1, $sformatf("clear and exit broadcast %0d %0d", gen_model[5].clears, gen_model[5].exits));
    tap_shift_ir(4'b1001, ir_captured);
    tap_shift_dr(34, 64'h0, dr_captured);
    check(dr_captured[0] == 1'b1, "status done");
    check(dr_captured[1] == 1'b0, "status fail");
    check(dr_captured[33:2] == 32'h0040_0000, $sformatf("failing macro map 0x%08h", dr_captured[33:2]));
    csr_read_expect(12'h044, 32'h0000_0400, 1'b0);
    check(gen_model[2].config_seen[9] === 32'h0000_0400, "region write held behind mbist");

    // clean run, then clear the status
    fail_channel = 9;
    tap_shift_ir(4'b1000, ir_captured);
    tap_shift_dr(2, 64'h1, dr_captured);
    wait (mbist_running);
    wait (mbist_done);
    tap_shift_ir(4'b1001, ir_captured);
    tap_shift_dr(34, 64'h0, dr_captured);
    check(dr_captured[33:0] == 34'h3, "second run passes");
    tap_shift_ir(4'b1000, ir_captured);
    tap_shift_dr(2, 64'h2, dr_captured);
    tap_shift_ir(4'b1001, ir_captured);
    tap_shift_dr(34, 64'h0, dr_captured);
    tap_shift_dr(34, 64'h0, dr_captured);
    check(dr_captured[33:0] == 34'h0, "status cleared");

    // tap reset alone must not start a run
    tap_shift_ir(4'b1000, ir_captured);
    tap_shift_dr(2, 64'h1, dr_captured);
    wait (mbist_running);
    wait (mbist_done);
    check(mbist_start_toggle == 1'b1, "toggle left high");
    tap_trst_n = 1'b0;
    repeat (3) @(posedge tck);
    tap_trst_n = 1'b1;
    repeat (200) @(posedge clk);
    check(!mbist_running, "tap reset starts no run");

    // core reset alone, with clk stopped so the access cannot finish
    clk_run = 1'b0;
    fork
      csr_access(1'b0, 12'h000, '0, rdata, error);
      begin
        repeat (6) @(posedge reg_clk);
        rst_n = 1'b0;
      end
    join
    check(rdata === 32'h0 && error === 1'b1, "core reset answers with an error");
    csr_read_expect(12'h000, 32'h0, 1'b1);
    clk_run = 1'b1;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    csr_read_expect(12'h000, 32'h494D_0001, 1'b0);
    csr_read_expect(12'h040, 32'h0, 1'b0);

    // an access right after a minimum core reset is answered normally at every phase
    for (int k = 0; k < 10; k++) begin
      #0.29;
      rst_n = 1'b0;
      repeat (32) @(posedge clk);
      #0.1;
      repeat (k) #0.5;
      rst_n = 1'b1;
      repeat (4) @(posedge clk);
      csr_read_expect(12'h000, 32'h494D_0001, 1'b0);
    end

    // an access in a core reset is refused
    #0.29;
    rst_n = 1'b0;
    csr_read_expect(12'h000, 32'h0, 1'b1);
    csr_write_expect(12'h004, 32'h1, 1'b1);
    repeat (32) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    csr_read_expect(12'h004, 32'h0, 1'b0);

    // register reset alone: a request the core never saw has no effect
    csr_write_expect(12'h04C, 32'h0000_0055, 1'b0);
    clk_run = 1'b0;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= 1'b1;
    csr_addr <= 12'h04C;
    csr_wdata <= 32'h0000_0077;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    check(!csr_ack, "no acknowledge in register reset");
    csr_req <= 1'b0;
    clk_run = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    check(!csr_ack, "no acknowledge after register reset");
    csr_read_expect(12'h04C, 32'h0000_0055, 1'b0);

    // register reset alone: an access the core holds completes, and the next one waits for it
    tap_shift_ir(4'b1000, ir_captured);
    tap_shift_dr(2, 64'h1, dr_captured);
    wait (gen_model[0].ops == 0);
    wait (gen_model[0].ops > 100);
    csr_write_expect(12'h050, 32'h0000_0123, 1'b0);
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= 1'b1;
    csr_addr <= 12'h04C;
    csr_wdata <= 32'h0000_0077;
    wait (u_csr_if.engaged);
    repeat (2) @(posedge reg_clk);
    check(u_csr_if.acc_valid && !u_csr_if.acc_ready, "core holds the access");
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    check(!csr_ack, "no acknowledge in register reset");
    csr_req <= 1'b0;
    reg_rst_n = 1'b1;
    check(mbist_running, "write still held behind mbist");
    csr_read_expect(12'h04C, 32'h0000_0077, 1'b0);
    check(gen_model[0].ops == 10240, $sformatf("read answered after the held write, ops %0d", gen_model[0].ops));

    wait (!mbist_running);

    // scan entry: nothing shifts until the register side has cleared
    csr_write_expect(12'h01C, 32'hA5A5_A5A5, 1'b0);
    check(u_regs.key_words != '0, "key staged");
    reg_clk_run = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #0.1;
    check(u_regs.key_words == '0, "keys cleared by test_mode");
    repeat (50) @(posedge clk);
    check(!clear_done && !scan_shift_en, "shift held off with reg_clk stopped");
    check(u_spine.east_data == '0, $sformatf("broadcast lanes cleared %h", u_spine.east_data));
    reg_clk_run = 1'b1;
    repeat (10) @(posedge reg_clk);
    check(clear_done && scan_shift_en, "shift enabled after both clears");
    check(u_csr_if.acc_wdata == '0 && csr_rdata == '0, "register port data cleared");
    test_mode = 1'b0;
    scan_en = 1'b0;
    #0.1;
    check(!clear_done && !scan_shift_en, "scan clear off in function mode");
    check(!clear && !reg_clear, "no clear as test_mode falls");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
