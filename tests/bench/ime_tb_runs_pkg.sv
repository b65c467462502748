package ime_tb_runs_pkg;

  import ime_pkg::ROUND_STAGES;
  import ime_tb_aes_pkg::*;
  import ime_tb_hsiao_pkg::*;
  import ime_tb_state_pkg::*;

  localparam logic [3:0] TAP_BYPASS = 4'b1111;
  localparam logic [3:0] TAP_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] TAP_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D4_5001;

  class runs;

    static int latency;

    // register port

    static task csr_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic error);
      csr_request = '{write: write, address: address, wdata: wdata};
      csr_requested++;
      wait (csr_completed == csr_requested);
      rdata = csr_result_data;
      error = csr_result_error;
    endtask

    static task csr_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
      logic [31:0] rdata;
      logic error;
      csr_access(1'b1, address, wdata, rdata, error);
      if (!csr_aborted && error !== expect_error) begin
        fail($sformatf("register write %h = %h: error %b, expected %b", address, wdata, error, expect_error));
      end
    endtask

    static task csr_read(input logic [11:0] address, output logic [31:0] rdata);
      logic error;
      csr_access(1'b0, address, '0, rdata, error);
      if (!csr_aborted && error !== 1'b0) begin
        fail($sformatf("register read %h: error set", address));
      end
    endtask

    static task csr_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1,
                           input bit expect_error = 1'b0);
      logic [31:0] rdata;
      logic error;
      csr_access(1'b0, address, '0, rdata, error);
      if (!csr_aborted && (error !== expect_error || (rdata & mask) !== (value & mask))) begin
        fail($sformatf("register read %h: %h error %b, expected %h error %b", address, rdata, error, value,
                       expect_error));
      end
    endtask

    // test access port

    static task tap_step(input logic tms, input logic tdi, output logic tdo);
      tap_step_tms = tms;
      tap_step_tdi = tdi;
      tap_requested++;
      wait (tap_completed == tap_requested);
      tdo = tap_step_tdo;
    endtask

    // tdo must be 0 outside the shift states
    static task tap_idle_step(input logic tms);
      logic tdo;
      tap_step(tms, 1'b0, tdo);
      if (tdo !== 1'b0) begin
        fail("tap: tdo high outside Shift-IR and Shift-DR");
      end
    endtask

    static task tap_logic_reset();
      for (int i = 0; i < 5; i++) begin
        tap_idle_step(1'b1);
      end
      tap_idle_step(1'b0);
    endtask

    // from run-test/idle back to run-test/idle, with an optional stop in Pause after pause_after bits
    static task tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out, input int pause_after = 0);
      data_out = '0;
      tap_idle_step(1'b1);
      if (instruction) begin
        tap_idle_step(1'b1);
      end
      tap_idle_step(1'b0);
      tap_idle_step(1'b0);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1 || i == pause_after - 1, data_in[i], data_out[i]);
        if (i == pause_after - 1 && i != length - 1) begin
          tap_idle_step(1'b0);
          tap_idle_step(1'b0);
          tap_idle_step(1'b1);
          tap_idle_step(1'b0);
        end
      end
      tap_idle_step(1'b1);
      tap_update_cycle = cycle;
      tap_idle_step(1'b0);
    endtask

    static task tap_load_instruction(input logic [3:0] instruction, input int pause_after = 0);
      logic [63:0] out;
      tap_shift(1'b1, 4, {60'd0, instruction}, out, pause_after);
      if (out[3:0] !== 4'b0001) begin
        fail($sformatf("tap: instruction capture %b, expected 0001", out[3:0]));
      end
    endtask

    static task tap_read_idcode(input string when, input int pause_after = 0);
      logic [63:0] out;
      tap_shift(1'b0, 32, 64'd0, out, pause_after);
      if (out[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("tap %s: IDCODE %h, expected %h", when, out[31:0], IDCODE_VALUE));
      end
    endtask

    static task tap_check_bypass();
      logic [63:0] out;
      tap_load_instruction(TAP_BYPASS);
      tap_shift(1'b0, 9, 64'h0ab, out);
      if (out[8:0] !== {8'hab, 1'b0}) begin
        fail($sformatf("tap: bypass returned %h", out[8:0]));
      end
    endtask

    static task tap_mbist_control(input logic [1:0] value, input int pause_after = 0);
      logic [63:0] out;
      tap_load_instruction(TAP_MBIST_CTRL, pause_after);
      tap_shift(1'b0, 2, {62'd0, value}, out, pause_after);
    endtask

    static task tap_mbist_status(output logic [33:0] status, input int pause_after = 0);
      logic [63:0] out;
      tap_load_instruction(TAP_MBIST_STATUS, pause_after);
      tap_shift(1'b0, 34, 64'd0, out, pause_after);
      status = out[33:0];
    endtask

    // tms stays high from before the reset until the next step
    static task tap_pulse_reset(input realtime width);
      tap_reset_tms = 1'b1;
      trst_pin = 1'b0;
      #(width);
      trst_pin = 1'b1;
    endtask

    // common steps

    static task clocks(input int count);
      repeat (count) @(clock_tick);
    endtask

    static function logic [511:0] random_line();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = $urandom;
      end
      return value;
    endfunction

    static function logic [127:0] random_key();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // neither full nor whole words, so always a read-merge-write
    static function logic [63:0] random_partial_mask();
      logic [63:0] mask;
      do begin
        mask = {$urandom, $urandom};
      end while (mask == '1 || word_whole(mask));
      return mask;
    endfunction

    static function void print_figure(input string name, input real value);
      $display("FIGURE %s %0.2f", name, value);
    endfunction

    static task finish_run();
      int lines_read;
      int lines_written;
      lines_read = 0;
      lines_written = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        lines_read += reads_done[c];
        lines_written += sched_data_writes[c];
      end
      $display("checked %0d read lines at the host port and %0d line writes at the scheduler port in %0d cycles",
               lines_read, lines_written, cycle);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d checks failed, first: %s", failures, first_failure);
        $error("bench failed");
      end
      $finish;
    endtask

    static task core_reset(input int length);
      #0.29ns;
      core_rst_n = 1'b0;
      clocks(length);
      adopt_dram();
      #0.41ns;
      core_rst_n = 1'b1;
      clocks(4);
    endtask

    static task register_reset(input int length);
      #0.53ns;
      register_rst_n = 1'b0;
      repeat (length) @(register_tick);
      #0.61ns;
      register_rst_n = 1'b1;
    endtask

    static task set_region(input int r, input bit enable, input bit encrypt, input logic [27:0] base,
                              input logic [27:0] limit);
      region[r] = '{enable: enable, encrypt: encrypt, base: base, limit: limit};
      csr_write(REGION_BASE0 + 12'(8 * r), {enable, encrypt, 2'b00, base});
      csr_write(REGION_BASE0 + 12'(8 * r + 4), {4'd0, limit});
    endtask

    static task stage_keys(input logic [127:0] new_data_key, input logic [127:0] new_tweak_key);
      for (int k = 0; k < 4; k++) begin
        csr_write(DATA_KEY0 + 12'(4 * k), new_data_key[32*k +: 32]);
        csr_write(TWEAK_KEY0 + 12'(4 * k), new_tweak_key[32*k +: 32]);
      end
    endtask

    static task wait_commit(input int timeout_cycles, output int waited);
      logic [31:0] status;
      longint unsigned start;
      start = cycle;
      do begin
        csr_read(STATUS, status);
      end while (status[0] && cycle - start < longint'(timeout_cycles));
      waited = int'(cycle - start);
      if (status[0]) begin
        fail($sformatf("key commit still pending after %0d cycles", waited));
      end
    endtask

    static task configure(input logic [127:0] new_data_key, input logic [127:0] new_tweak_key);
      int waited;
      stage_keys(new_data_key, new_tweak_key);
      csr_write(KEY_COMMIT, 32'd1);
      wait_commit(4000, waited);
      data_key = new_data_key;
      tweak_key = new_tweak_key;
      next_data_key = new_data_key;
      next_tweak_key = new_tweak_key;
      set_region(0, 1'b1, 1'b1, 28'h000_0000, 28'h010_0000);
      set_region(1, 1'b1, 1'b0, 28'h010_0000, 28'h020_0000);
      set_region(2, 1'b1, 1'b1, 28'h018_0000, 28'h019_0000);
      set_region(3, 1'b0, 1'b1, 28'h020_0000, 28'h030_0000);
      carve_base = DEFAULT_CARVE;
      csr_write(CARVE_BASE, {4'd0, DEFAULT_CARVE});
      csr_write(CONTROL, 32'd1);
      clocks(64);
    endtask

    // from reset values: no region, so every line below the carve-out is plaintext
    static task configure_plain();
      carve_base = PLAIN_CARVE;
      csr_write(CARVE_BASE, {4'd0, PLAIN_CARVE});
      csr_write(CONTROL, 32'd1);
      clocks(64);
    endtask

    // every request answered, both links quiet
    static task drain(input string when, input int timeout_cycles = 20000);
      longint unsigned start;
      int quiet;
      start = cycle;
      quiet = 0;
      while (quiet < 64 && cycle - start < longint'(timeout_cycles)) begin
        @(clock_tick);
        if (host_idle() && sched_idle() && seen_sched_req_valid == 8'h00
            && seen_host_rsp_valid == 8'h00) begin
          quiet++;
        end else begin
          quiet = 0;
        end
      end
      if (quiet < 64) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (!host_channel_idle(c)) begin
            fail($sformatf("%s: channel %0d not drained after %0d cycles (%0d commands queued, %0d beats owed)",
                           when, c, timeout_cycles, host_queue[c].size(), expected_queue[c].size()));
          end
        end
        for (int c = 0; c < CHANNELS; c++) begin
          if (sched_pending[c] != 0 || sched_data_writes[c] != host_data_writes[c]) begin
            fail($sformatf("%s: channel %0d has %0d scheduler transfers open and %0d of %0d line writes done",
                           when, c, sched_pending[c], sched_data_writes[c], host_data_writes[c]));
          end
        end
        fail($sformatf("%s: links not quiet after %0d cycles (scheduler request valid %b)", when, timeout_cycles,
                       seen_sched_req_valid));
      end
    endtask

    static task check_logs(input string when);
      logic [31:0] value;
      logic [31:0] expected;
      for (int c = 0; c < CHANNELS; c++) begin
        csr_expect(ERR_CORRECTED0 + 12'(16 * c), log_expected[c].corrected);
        csr_expect(ERR_CORRECTED0 + 12'(16 * c + 4), log_expected[c].uncorrectable);
        csr_expect(ERR_CORRECTED0 + 12'(16 * c + 8), log_expected[c].carve);
        csr_read(ERR_CORRECTED0 + 12'(16 * c + 12), value);
        expected = log_expected[c].last_valid ? {1'b1, 1'b0, log_expected[c].last_kind, log_expected[c].last_line} : '0;
        if (value !== expected && !(log_expected[c].last_either && value === (expected & ~32'h3000_0000))) begin
          fail($sformatf("%s: ERR_LAST %0d is %h, expected %h", when, c, value, expected));
        end
      end
    endtask

    // preload lines through the bench memories, so no check line is cached
    static task preload_lines(input int channel, input logic [27:0] first, input int count);
      for (int i = 0; i < count; i++) begin
        preload(channel, first + 28'(i), random_line());
      end
    endtask

    static task wait_reads(input int channel, input int target, input int timeout_cycles = 20000);
      longint unsigned start;
      start = cycle;
      while (reads_done[channel] < target && cycle - start < longint'(timeout_cycles)) begin
        @(clock_tick);
      end
      if (reads_done[channel] < target) begin
        fail($sformatf("channel %0d: %0d of %0d reads answered", channel, reads_done[channel], target));
      end
    endtask

    static task wait_data_writes(input int channel, input int target, input int timeout_cycles = 20000);
      longint unsigned start;
      start = cycle;
      while (sched_data_writes[channel] < target && cycle - start < longint'(timeout_cycles)) begin
        @(clock_tick);
      end
      if (sched_data_writes[channel] < target) begin
        fail($sformatf("channel %0d: %0d of %0d line writes seen at the scheduler", channel,
                       sched_data_writes[channel], target));
      end
    endtask

    // cycles per line over the responses after the first warm ones
    static task read_rate(input int channel, input int warm, input int count, output real rate);
      int base;
      longint unsigned start;
      base = reads_done[channel];
      wait_reads(channel, base + warm);
      start = last_response_cycle[channel];
      wait_reads(channel, base + count);
      rate = real'(last_response_cycle[channel] - start) / real'(count - warm);
    endtask

    static task write_rate(input int channel, input int warm, input int count, output real rate);
      int base;
      longint unsigned start;
      base = sched_data_writes[channel];
      wait_data_writes(channel, base + warm);
      start = sched_last_write_cycle[channel];
      wait_data_writes(channel, base + count);
      rate = real'(sched_last_write_cycle[channel] - start) / real'(count - warm);
    endtask

    static task read_back(input int channel, input logic [27:0] first, input int count, input int stride = 1);
      for (int i = 0; i < count; i++) begin
        host_read(channel, first + 28'(i * stride));
      end
    endtask

    // runs

    static task run_workload();
      configure(random_key(), random_key());
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 64; i++) begin
          host_write(c, ENCRYPTED_LINES + 28'(i), random_line());
        end
      end
      drain("workload set-up");
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 96; i++) begin
          host_write(c, ENCRYPTED_LINES + 28'(i % 64), random_line(), random_partial_mask());
        end
      end
      drain("workload", 40000);
      for (int c = 0; c < CHANNELS; c++) begin
        read_back(c, ENCRYPTED_LINES + 28'(c), 8, 8);
      end
      drain("workload read-back");
      void'(compare_dram(1'b0, "workload"));
    endtask

    static task run_throughput();
      real rate;
      configure(random_key(), random_key());
      $display("FIGURE round_stages %0d", ROUND_STAGES);

      // beyond L = 56 only the plaintext rate is of interest
      if (latency > 56) begin
        run_plaintext_rate(1'b1);
        return;
      end

      // encrypted reads on check-line hits
      for (int i = 0; i < 64; i++) begin
        host_write(0, ENCRYPTED_LINES + 28'(i), random_line());
      end
      drain("encrypted set-up");
      for (int i = 0; i < 96; i++) begin
        host_read(0, ENCRYPTED_LINES + 28'(i % 64));
      end
      read_rate(0, 16, 96, rate);
      print_figure("encrypted_line_cycles", rate);
      if (rate * ROUND_STAGES > 50.0) begin
        $display("note: encrypted line rate %0.2f misses 50 / R", rate);
      end
      drain("encrypted reads");

      for (int i = 0; i < 96; i++) begin
        host_write(0, ENCRYPTED_LINES + 28'(i % 64), random_line());
      end
      write_rate(0, 16, 96, rate);
      print_figure("encrypted_write_line_cycles", rate);
      drain("encrypted writes");

      // encrypted partial writes
      for (int i = 0; i < 96; i++) begin
        host_write(0, ENCRYPTED_LINES + 28'(i % 64), random_line(), random_partial_mask());
      end
      write_rate(0, 16, 96, rate);
      print_figure("partial_write_cycles", rate);
      if (rate * ROUND_STAGES > 90.0) begin
        $display("note: partial write rate %0.2f misses 90 / R", rate);
      end
      drain("partial writes");

      run_plaintext_rate(1'b0);
      all_channel_rate();
    endtask

    // plaintext reads on check-line hits in every channel at once, each within twice the four-cycle rate
    static task all_channel_rate();
      int base [CHANNELS];
      longint unsigned start [CHANNELS];
      bit started [CHANNELS];
      longint unsigned begun;
      real rate;
      real worst;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 64; i++) begin
          host_write(c, PLAIN_LINES + 28'h800 + 28'(i), random_line());
        end
      end
      drain("all-channel set-up");
      for (int c = 0; c < CHANNELS; c++) begin
        base[c] = reads_done[c];
        started[c] = 1'b0;
        read_back(c, PLAIN_LINES + 28'h800, 64);
        read_back(c, PLAIN_LINES + 28'h800, 32);
      end
      begun = cycle;
      while (cycle - begun < 4000) begin
        @(clock_tick);
        for (int c = 0; c < CHANNELS; c++) begin
          if (!started[c] && reads_done[c] >= base[c] + 32) begin
            started[c] = 1'b1;
            start[c] = last_response_cycle[c];
          end
        end
        if (host_idle()) begin
          break;
        end
      end
      drain("all-channel reads");
      worst = 0.0;
      for (int c = 0; c < CHANNELS; c++) begin
        rate = real'(last_response_cycle[c] - start[c]) / 64.0;
        if (!started[c] || reads_done[c] != base[c] + 96 || rate > 8.0) begin
          fail($sformatf("channel %0d: plaintext reads with all channels busy at %0.2f cycles a line", c, rate));
        end
        worst = rate > worst ? rate : worst;
      end
      $display("plaintext reads with all channels busy: worst channel %0.2f cycles a line", worst);
      void'(compare_dram(1'b0, "all-channel reads"));
    endtask

    static task run_plaintext_rate(input bit long_latency);
      real rate;
      int sample;
      int worst;

      // plaintext reads on check-line hits
      for (int i = 0; i < 64; i++) begin
        host_write(1, PLAIN_LINES + 28'(i), random_line());
      end
      drain("plaintext set-up");
      for (int i = 0; i < 128; i++) begin
        host_read(1, PLAIN_LINES + 28'(i % 64));
      end
      read_rate(1, 32, 128, rate);
      print_figure(long_latency ? "plaintext_line_cycles_l96" : "plaintext_line_cycles", rate);
      if (!long_latency && rate > 4.0) begin
        $display("note: plaintext line rate %0.2f misses 4 cycles", rate);
      end
      if (long_latency && rate > real'(latency + 8) / 16.0) begin
        $display("note: plaintext line rate %0.2f at L = %0d misses (L + 8) / 16", rate, latency);
      end
      drain("plaintext reads");

      // latency of a lone plaintext read on a check-line hit
      worst = 0;
      for (int i = 0; i < 4; i++) begin
        host_read(1, PLAIN_LINES + 28'(8 * i + 3));
        drain("latency sample");
        sample = int'(last_beat0_cycle[1] - sched_beat0_cycle[1]);
        worst = sample > worst ? sample : worst;
      end
      if (!long_latency) begin
        print_figure("plaintext_read_latency_cycles", worst);
        if (worst > 5) begin
          $display("note: plaintext read latency %0d misses 5 cycles", worst);
        end
      end
      void'(compare_dram(1'b0, "throughput"));
    endtask

    // data line whose check line differs by step, or by an xor fold of step into the index
    static function logic [27:0] alias_of(input logic [27:0] line, input int step);
      logic [27:0] check_line;
      check_line = check_line_of(line);
      if (step < 0) begin
        check_line = check_line ^ 28'((-step << 6) | -step);
      end else begin
        check_line = check_line + 28'(step);
      end
      if (check_line < carve_base) begin
        return line;
      end
      return 28'({check_line - carve_base, 3'b000}) | 28'(line[2:0]);
    endfunction

    static task run_ordering();
      logic [511:0] same;
      logic [27:0] line;
      logic [27:0] far_read;
      logic [27:0] far_write;
      int alias_candidates [$];
      alias_candidates = '{64, 128, 4096, -1, -5, -21, -63};
      configure(random_key(), random_key());
      host_stall_percent = 25;
      sched_stall_percent = 25;

      // read after write to one line, in flight
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 4; i++) begin
          line = (c == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'(i);
          host_write(c, line, random_line());
          host_read(c, line);
          host_write(c, line, random_line(), random_partial_mask());
          host_read(c, line);
          host_write(c, line, random_line(), 64'h00ff_ff00_0000_ffff);
          host_write(c, line, random_line(), random_partial_mask());
          host_read(c, line);
        end
      end
      drain("read after write");

      // lines 2k and 2k+1 share one check-byte entry
      for (int gap = 0; gap < 12; gap += 3) begin
        for (int c = 2; c < 4; c++) begin
          line = (c == 2 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h40 + 28'(2 * gap);
          host_write(c, line, random_line(), '1, gap);
          host_write(c, line + 28'd1, random_line(), random_partial_mask(), gap);
          host_write(c, line, random_line(), random_partial_mask(), gap);
          host_write(c, line + 28'd1, random_line(), '1, gap);
          host_read(c, line + 28'd1);
          host_read(c, line);
        end
      end
      drain("neighbour lines");

      // lines 2k and 2k+1 back to back on a check-line hit
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          host_read(c, (c == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h60 + 28'(2 * k));
        end
      end
      drain("neighbour warm-up");
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          line = (c == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h60 + 28'(2 * k);
          host_write(c, line, random_line());
          host_write(c, line + 28'd1, random_line(), k % 2 == 0 ? '1 : random_partial_mask());
          host_read(c, line);
          host_read(c, line + 28'd1);
        end
      end
      drain("neighbours on a hit");

      // a write on a hit, then at once a line whose check line may share its cache entry
      for (int c = 0; c < 2; c++) begin
        line = (c == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h70;
        foreach (alias_candidates[i]) begin
          far_read = alias_of(line, alias_candidates[i]);
          if (far_read == line || is_encrypted(far_read) != is_encrypted(line)) begin
            continue;
          end
          host_read(c, line);
          drain("alias warm-up");
          host_write(c, line, random_line(), i % 2 == 0 ? '1 : random_partial_mask());
          host_read(c, far_read);
          host_read(c, line);
          host_write(c, line + 28'd1, random_line(), random_partial_mask());
          host_write(c, far_read, random_line());
          host_read(c, line + 28'd1);
        end
      end
      drain("aliasing check lines");

      // different lines of one check line
      for (int i = 0; i < 48; i++) begin
        for (int c = 4; c < 6; c++) begin
          line = (c == 4 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h80 + 28'($urandom_range(7));
          case ($urandom_range(3))
            0: host_read(c, line);
            1: host_write(c, line, random_line());
            2: host_write(c, line, random_line(), random_partial_mask());
            default: host_write(c, line, random_line(), {8{$urandom_range(1) ? 8'hff : 8'h00}});
          endcase
        end
      end
      drain("one check line");

      // requests racing evictions: more check lines than the cache holds, revisited at random
      for (int i = 0; i < 100; i++) begin
        for (int c = 4; c < 8; c++) begin
          line = (c < 6 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h1000 + 28'(8 * $urandom_range(159))
                 + 28'($urandom_range(7));
          if ($urandom_range(3) == 0) begin
            line = (c < 6 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h1000 + 28'(512 * $urandom_range(15));
          end
          case ($urandom_range(2))
            0: host_read(c, line);
            1: host_write(c, line, random_line());
            default: host_write(c, line, random_line(), random_partial_mask());
          endcase
        end
      end
      drain("evictions", 60000);
      void'(compare_dram(1'b0, "ordering"));

      run_ready_patterns();
      host_stall_percent = 25;
      sched_stall_percent = 25;

      // responses held back for a long time, then released
      host_stall_percent = 100;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 12; i++) begin
          host_read(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'(i));
          host_write(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'(i + 8), random_line(), random_partial_mask());
        end
      end
      clocks(1500);
      host_stall_percent = 0;
      sched_stall_percent = 0;
      drain("long host stall");

      // scheduler requests held while four writes and twelve reads fill the in-flight table and more reads wait
      for (int c = 0; c < CHANNELS; c++) begin
        sched_ready_pattern[c] = "0";
        for (int i = 0; i < 4; i++) begin
          host_write(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h500 + 28'(8 * i), random_line(),
                     i == 3 ? random_partial_mask() : '1);
        end
        read_back(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'd8, 16);
      end
      clocks(600);
      for (int c = 0; c < CHANNELS; c++) begin
        sched_ready_pattern[c] = "";
      end
      drain("in-flight table full");

      // one line, two channels: ciphertext differs and follows each channel's tweak
      same = random_line();
      host_write(0, ENCRYPTED_LINES + 28'h200, same);
      host_write(1, ENCRYPTED_LINES + 28'h200, same);
      drain("two channels");
      if (dram[key_of(0, ENCRYPTED_LINES + 28'h200)] == dram[key_of(1, ENCRYPTED_LINES + 28'h200)]) begin
        fail("one line in two channels has equal ciphertext");
      end
      if (dram[key_of(1, ENCRYPTED_LINES + 28'h200)] != aes_model::xts_line(data_key, tweak_key,
          aes_model::line_sequence(1, ENCRYPTED_LINES + 28'h200), same, 1'b0)) begin
        fail("channel 1 ciphertext differs from the XTS reference");
      end

      // region edges and overlap
      for (int c = 0; c < CHANNELS; c++) begin
        host_write(c, 28'h00F_FFFF, random_line());
        host_write(c, 28'h010_0000, random_line());
        host_write(c, OVERLAP_LINES, random_line());
        host_write(c, DISABLED_LINES, random_line());
        host_read(c, 28'h00F_FFFF);
        host_read(c, 28'h010_0000);
        host_read(c, OVERLAP_LINES);
        host_read(c, DISABLED_LINES);
      end
      drain("region edges");
      for (int c = 0; c < CHANNELS; c++) begin
        if (dram[key_of(c, 28'h010_0000)] != golden[key_of(c, 28'h010_0000)]
            || dram[key_of(c, DISABLED_LINES)] != golden[key_of(c, DISABLED_LINES)]) begin
          fail($sformatf("channel %0d: region edge line stored wrongly", c));
        end
      end

      // plaintext read behind an encrypted read
      for (int i = 0; i < 8; i++) begin
        host_read(2, ENCRYPTED_LINES + 28'(i));
        host_read(2, PLAIN_LINES + 28'(i));
        host_read(2, PLAIN_LINES + 28'(i + 1));
      end
      drain("mixed reads");

      // carve-out accesses: error beats, no scheduler access, logged
      far_read = DEFAULT_CARVE + 28'h10_0000;
      far_write = DEFAULT_CARVE + 28'h10_0101;
      for (int c = 0; c < CHANNELS; c++) begin
        host_read(c, ENCRYPTED_LINES + 28'h3);
        host_read(c, far_read);
        host_read(c, PLAIN_LINES + 28'h3);
        host_write(c, far_write, random_line());
        host_write(c, far_write, random_line(), random_partial_mask());
        host_read(c, far_write);
      end
      drain("carve-out");
      for (int c = 0; c < CHANNELS; c++) begin
        if (sched_accessed.exists(key_of(c, far_read)) || sched_accessed.exists(key_of(c, far_write))) begin
          fail($sformatf("channel %0d: carve-out request reached the scheduler", c));
        end
      end
      check_logs("ordering");

      // write back everything and compare check bytes
      csr_write(CONTROL, 32'd3);
      wait_flush(20000);
      void'(compare_dram(1'b1, "ordering after flush"));
    endtask

    // single drops, every other cycle, two and three cycles low and a long hold, in turn on every channel from its
    // own phase, and on channels 4 to 7 also a drop in the first cycle a beat is presented
    static task set_ready_patterns(input bit host);
      string pattern;
      string rotated;
      pattern = "1110111011101010101011001100111000111000101100111000111101111";
      for (int i = 0; i < 40; i++) begin
        pattern = {pattern, "0"};
      end
      for (int c = 0; c < CHANNELS; c++) begin
        rotated = {pattern.substr(11 * c, pattern.len() - 1), pattern.substr(0, 11 * c - 1)};
        host_ready_pattern[c] = host ? rotated : "";
        host_first_drop[c] = host && c >= 4;
        sched_ready_pattern[c] = host ? "" : rotated;
        sched_first_drop[c] = !host && c >= 4;
      end
    endtask

    static task check_stalls(input bit host, input string when);
      for (int c = 0; c < CHANNELS; c++) begin
        int cycles;
        int first;
        int longest;
        cycles = host ? host_stall_cycles[c] : sched_stall_cycles[c];
        first = host ? host_first_stalls[c] : sched_first_stalls[c];
        longest = host ? host_longest_stall[c] : sched_longest_stall[c];
        $display("%s: channel %0d held %0d beats for %0d cycles, longest %0d", when, c, first, cycles, longest);
        if (!host) begin
          $display("%s: channel %0d held %0d check-line write-back beats", when, c, sched_write_back_stalls[c]);
        end
        if (first == 0 || longest < 20 || (!host && sched_write_back_stalls[c] == 0)) begin
          fail($sformatf("%s: channel %0d pattern did not hold the beats it should", when, c));
        end
      end
    endtask

    static task run_ready_patterns();
      logic [27:0] line;

      // host responses: plaintext hits, encrypted and carve-out reads back to back
      for (int c = 0; c < CHANNELS; c++) begin
        preload_lines(c, PLAIN_LINES + 28'h400, 16);
        preload_lines(c, ENCRYPTED_LINES + 28'h400, 16);
        host_read(c, PLAIN_LINES + 28'h400);
        host_read(c, PLAIN_LINES + 28'h408);
      end
      drain("ready pattern warm-up");
      set_ready_patterns(1'b1);
      clear_stall_counts();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 16; i++) begin
          host_read(c, PLAIN_LINES + 28'h400 + 28'(i));
          host_read(c, PLAIN_LINES + 28'h400 + 28'((i + 7) % 16));
          if (i % 2 == 0) begin
            host_read(c, ENCRYPTED_LINES + 28'h400 + 28'(i));
          end
          if (i % 4 == 1) begin
            host_read(c, DEFAULT_CARVE + 28'h20 + 28'(i));
          end
          host_read(c, PLAIN_LINES + 28'h400 + 28'((i + 3) % 16));
        end
      end
      drain("host ready patterns");
      check_stalls(1'b1, "host ready patterns");

      // scheduler requests: line writes, and check-line write-backs as more check lines than the cache holds are dirtied
      set_ready_patterns(1'b0);
      clear_stall_counts();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 72; i++) begin
          line = (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h3000 + 28'(8 * i + i % 8);
          host_write(c, line, random_line(), i % 4 == 0 ? random_partial_mask() : '1);
          if (i % 6 == 5) begin
            host_read(c, line);
          end
        end
      end
      drain("scheduler ready patterns", 60000);
      check_stalls(1'b0, "scheduler ready patterns");
      for (int c = 0; c < CHANNELS; c++) begin
        sched_ready_pattern[c] = "";
        sched_first_drop[c] = 1'b0;
      end
      void'(compare_dram(1'b0, "ready patterns"));
    endtask

    static task wait_flush(input int timeout_cycles);
      logic [31:0] status;
      longint unsigned start;
      start = cycle;
      do begin
        csr_read(STATUS, status);
      end while (!status[1] && cycle - start < longint'(timeout_cycles));
      if (!status[1]) begin
        fail("flush not done");
      end
    endtask

    // ready high for one to three cycles, then low for 120 to 330, eight times over
    static function string sparse_ready();
      string pattern;
      int high;
      int low;
      pattern = "";
      for (int burst = 0; burst < 8; burst++) begin
        high = $urandom_range(3, 1);
        low = $urandom_range(330, 120);
        for (int i = 0; i < high + low; i++) begin
          pattern = {pattern, i < high ? "1" : "0"};
        end
      end
      return pattern;
    endfunction

    // Five dirty check lines per channel are flushed while scheduler ready comes for one to three cycles in 120 to
    // 330. Flush done must wait for the last write-back beat, because the core reset that follows it drops a held one.
    static task flush_with_held_write_backs();
      logic [511:0] written [CHANNELS][5];
      logic [7:0] holding;
      configure_plain();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 5; i++) begin
          written[c][i] = random_line();
          host_write(c, 28'h200 + 28'(8 * i + c), written[c][i]);
        end
      end
      drain("held flush set-up");

      for (int c = 0; c < CHANNELS; c++) begin
        sched_ready_pattern[c] = sparse_ready();
      end
      clear_stall_counts();
      csr_write(CONTROL, 32'd3);
      wait_flush(20000);
      holding = seen_sched_req_valid;
      if (holding !== 8'h00) begin
        fail($sformatf("held flush: STATUS shows flush done while scheduler request valid is %b", holding));
      end
      void'(compare_dram(1'b1, "held flush done"));
      for (int c = 0; c < CHANNELS; c++) begin
        if (sched_write_back_stalls[c] == 0) begin
          fail($sformatf("held flush: channel %0d never held a write-back beat", c));
        end
        sched_ready_pattern[c] = "";
      end

      // nothing may be lost to the reset
      core_reset_all(32);
      configure_plain();
      for (int c = 0; c < CHANNELS; c++) begin
        error_beats[c] = 0;
        for (int i = 0; i < 5; i++) begin
          host_read(c, 28'h200 + 28'(8 * i + c));
        end
      end
      drain("reads after the held flush");
      for (int c = 0; c < CHANNELS; c++) begin
        if (error_beats[c] != 0) begin
          fail($sformatf("held flush: channel %0d read back %0d beats with the error flag", c, error_beats[c]));
        end
        for (int i = 0; i < 5 && i < received_lines[c].size(); i++) begin
          if (received_lines[c][i] !== written[c][i]) begin
            fail($sformatf("held flush: channel %0d line %h read back %h, written %h", c, 28'h200 + 28'(8 * i + c),
                           received_lines[c][i], written[c][i]));
          end
        end
      end
    endtask

    // one error pattern per line, lines in separate check lines
    static task inject_pattern(input int channel, input logic [27:0] line, input int kind, input int word);
      int first;
      int second;
      first = $urandom_range(63);
      second = (first + 1 + $urandom_range(62)) % 64;
      case (kind)
        0: inject(channel, line, 64 * word + first, 1'b0);
        1: inject(channel, line, 8 * word + first % 8, 1'b1);
        2: begin
          inject(channel, line, 64 * word + first, 1'b0);
          inject(channel, line, 64 * word + second, 1'b0);
        end
        3: begin
          inject(channel, line, 8 * word + first % 8, 1'b1);
          inject(channel, line, 8 * word + (first % 8 + 1 + second % 7) % 8, 1'b1);
        end
        default: begin
          inject(channel, line, 64 * word + first, 1'b0);
          inject(channel, line, 8 * word + second % 8, 1'b1);
        end
      endcase
    endtask

    static task run_errors();
      logic [27:0] line;
      logic [63:0] mask;
      int channel;
      int index;
      configure(random_key(), random_key());
      host_stall_percent = 10;
      sched_stall_percent = 10;

      // every kind in every word, plaintext and encrypted
      index = 0;
      for (int encrypted = 0; encrypted < 2; encrypted++) begin
        for (int kind = 0; kind < 5; kind++) begin
          for (int word = 0; word < 8; word++) begin
            channel = index % CHANNELS;
            line = (encrypted ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h4000 + 28'(8 * index);
            preload(channel, line, random_line());
            inject_pattern(channel, line, kind, word);
            host_read(channel, line);
            host_read(channel, line, 5);
            index++;
          end
        end
      end

      // a corrected and an uncorrectable word in one line
      for (int c = 0; c < CHANNELS; c++) begin
        line = ENCRYPTED_LINES + 28'h6000 + 28'(8 * c);
        preload(c, line, random_line());
        inject_pattern(c, line, 0, c % 8);
        inject_pattern(c, line, 2, (c + 3) % 8);
        host_read(c, line);
      end
      // flips on the returned data alone: the second read is clean
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 2; k++) begin
          line = (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h7000 + 28'(8 * k);
          response_flips[key_of(c, line)] = 512'd1 << (64 * ((c + k) % 8) + $urandom_range(63));
          if (k == 1) begin
            response_flips[key_of(c, line)][64 * ((c + k) % 8) + (c * 7 + 1) % 64] = 1'b1;
          end
          host_read(c, line);
          host_read(c, line, 3);
        end
      end
      drain("error reads");
      check_logs("error reads");

      // partial writes over an uncorrectable word
      index = 0;
      for (int encrypted = 0; encrypted < 2; encrypted++) begin
        for (int shape = 0; shape < 3; shape++) begin
          for (int word = 0; word < 8; word++) begin
            channel = index % CHANNELS;
            line = (encrypted ? ENCRYPTED_LINES : PLAIN_LINES) + 28'h8000 + 28'(8 * index);
            preload(channel, line, random_line());
            inject_pattern(channel, line, 2, word);
            mask = random_partial_mask();
            if (encrypted) begin
              case (shape)
                0: begin
                  mask[16*(word/2) +: 16] = 16'hffff;
                  mask[8*(word ^ 1) + $urandom_range(7)] = 1'b0;
                end
                1: mask[16*(word/2) +: 16] = 16'hffff;
                default: mask[16*(word/2) +: 16] = 16'h0000;
              endcase
            end else begin
              case (shape)
                0: mask[8*word +: 8] = 8'hff ^ (8'd1 << $urandom_range(7));
                1: mask[8*word +: 8] = 8'hff;
                default: mask[8*word +: 8] = 8'h00;
              endcase
            end
            if (mask == '1 || (!encrypted && word_whole(mask))) begin
              mask[8*((word + 2) % 8)] = 1'b0;
              mask[8*((word + 2) % 8) + 1] = 1'b1;
            end
            host_write(channel, line, random_line(), mask);
            host_read(channel, line);
            index++;
          end
        end
      end
      drain("partial writes over errors");
      check_logs("partial writes over errors");

      csr_write(ERR_CLEAR, 32'd1);
      log_clear();
      clocks(32);
      check_logs("after ERR_CLEAR");

      // a corrected word in each of 96 lines, read on all channels at once at the full rate
      host_stall_percent = 0;
      sched_stall_percent = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 96; i++) begin
          line = PLAIN_LINES + 28'hA000 + 28'(i);
          preload(c, line, random_line());
          inject(c, line, 64 * $urandom_range(7) + $urandom_range(63), 1'b0);
        end
        read_back(c, PLAIN_LINES + 28'hA000, 96);
      end
      drain("corrected words on every channel");

      // the last records may still be on the collection lane
      clocks(200);
      check_logs("corrected words on every channel");
      void'(compare_dram(1'b0, "errors"));
    endtask

    static task run_keys();
      logic [127:0] new_data_key;
      logic [127:0] new_tweak_key;
      logic [31:0] status;
      int waited;
      configure(random_key(), random_key());

      // lines written under the old keys
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 24; i++) begin
          host_write(c, ENCRYPTED_LINES + 28'(i), random_line(), i % 3 == 0 ? random_partial_mask() : '1);
        end
      end
      drain("old keys");

      // sustained traffic across the commit
      new_data_key = random_key();
      new_tweak_key = random_key();
      stage_keys(new_data_key, new_tweak_key);
      next_data_key = new_data_key;
      next_tweak_key = new_tweak_key;
      key_window = 1'b1;
      for (int i = 0; i < 40; i++) begin
        for (int c = 0; c < 4; c++) begin
          host_read(c, ENCRYPTED_LINES + 28'(i % 24));
          host_write(c, ENCRYPTED_LINES + 28'h100 + 28'(i), random_line(), c % 2 == 0 ? random_partial_mask() : '1);
        end
        host_read(4, PLAIN_LINES + 28'(i % 8));
        host_write(5, ENCRYPTED_LINES + 28'h100 + 28'(i), random_line(), random_partial_mask());
      end
      clocks(300);
      csr_write(KEY_COMMIT, 32'd1);
      csr_read(STATUS, status);
      if (!status[0]) begin
        fail($sformatf("STATUS %h: commit not pending under sustained traffic", status));
      end else begin
        // staging and commit are refused while pending
        csr_write(DATA_KEY0, 32'hdead_beef, 1'b1);
        csr_write(TWEAK_KEY0 + 12'd12, 32'hdead_beef, 1'b1);
        csr_write(KEY_COMMIT, 32'd1, 1'b1);
      end
      wait_commit(16 * 90 / ROUND_STAGES + latency + 2000, waited);
      print_figure("key_commit_cycles", waited);
      csr_expect(STATUS, 32'h0, 32'h0000_ff01);
      key_window = 1'b0;
      data_key = new_data_key;
      tweak_key = new_tweak_key;
      drain("commit traffic", 40000);
      resolve_ambiguous();

      // old data deciphered with the new keys, new data correct
      for (int c = 0; c < 6; c++) begin
        read_back(c, ENCRYPTED_LINES, 24);
        read_back(c, ENCRYPTED_LINES + 28'h100, 40);
      end
      drain("after commit");

      // the refused writes left the staged keys alone
      csr_write(KEY_COMMIT, 32'd1);
      wait_commit(4000, waited);
      for (int c = 0; c < 2; c++) begin
        read_back(c, ENCRYPTED_LINES + 28'h100, 8);
      end
      drain("second commit");

      // a commit while a partial write is in flight
      host_write(6, ENCRYPTED_LINES + 28'h300, random_line());
      drain("partial write set-up");
      new_data_key = random_key();
      new_tweak_key = random_key();
      stage_keys(new_data_key, new_tweak_key);
      next_data_key = new_data_key;
      next_tweak_key = new_tweak_key;
      key_window = 1'b1;
      host_write(6, ENCRYPTED_LINES + 28'h300, random_line(), random_partial_mask());
      csr_write(KEY_COMMIT, 32'd1);
      wait_commit(4000, waited);
      key_window = 1'b0;
      data_key = new_data_key;
      tweak_key = new_tweak_key;
      drain("partial write commit");
      resolve_ambiguous();
      host_read(6, ENCRYPTED_LINES + 28'h300);
      drain("partial write read");

      // a commit with every channel idle, then encrypted traffic with no other register write in between
      new_data_key = random_key();
      new_tweak_key = random_key();
      stage_keys(new_data_key, new_tweak_key);
      csr_write(KEY_COMMIT, 32'd1);
      wait_commit(4000, waited);
      data_key = new_data_key;
      tweak_key = new_tweak_key;
      next_data_key = new_data_key;
      next_tweak_key = new_tweak_key;
      for (int c = 0; c < CHANNELS; c++) begin
        host_write(c, ENCRYPTED_LINES + 28'h380, random_line());
        host_write(c, ENCRYPTED_LINES + 28'h381, random_line(), random_partial_mask());
        host_read(c, ENCRYPTED_LINES + 28'h380);
        host_read(c, ENCRYPTED_LINES + 28'h381);
      end
      drain("idle commit");
      void'(compare_dram(1'b0, "keys"));
    endtask

    // start a run through the TAP, wait for STATUS bit 2 to rise and fall, then read the result
    static task mbist_run_once(output logic [33:0] result, output longint unsigned cycles);
      logic [31:0] status;
      longint unsigned start;
      tap_mbist_control(2'b01);
      start = tap_update_cycle;
      do begin
        csr_read(STATUS, status);
      end while (!status[2] && cycle - start < 4000);
      if (!status[2]) begin
        fail("STATUS bit 2 never showed MBIST running");
      end
      do begin
        csr_read(STATUS, status);
      end while (status[2] && cycle - start < 40000);
      cycles = cycle - start;
      if (status[2]) begin
        fail("MBIST still running after 40000 cycles");
      end
      tap_mbist_status(result);
    endtask

    // +mbist_fault and +mbist_couple put a fault in a macro model each, and the map must then hold exactly
    // bit +mbist_fail_bit, plus bit +mbist_fail_also when the two faults sit in different macros. No
    // traffic is sent, because a faulty macro also serves the links.
    static task run_mbist_fault();
      logic [33:0] result;
      logic [33:0] expected;
      longint unsigned cycles;
      int fail_bit;
      int also_bit;
      if (!$value$plusargs("mbist_fail_bit=%d", fail_bit) || fail_bit < 2 || fail_bit > 33) begin
        fail("a macro fault needs +mbist_fail_bit between 2 and 33");
        return;
      end
      expected = (34'd1 << fail_bit) | 34'd1;

      if ($test$plusargs("mbist_fail_also=")) begin
        if (!$value$plusargs("mbist_fail_also=%d", also_bit) || also_bit < 2 || also_bit > 33) begin
          fail("+mbist_fail_also must be between 2 and 33");
          return;
        end
        if (also_bit == fail_bit) begin
          fail("+mbist_fail_also must differ from +mbist_fail_bit");
          return;
        end
        expected |= 34'd1 << also_bit;
      end

      tap_logic_reset();
      mbist_run_once(result, cycles);
      if (result !== expected) begin
        fail($sformatf("MBIST_STATUS %h with a faulty macro, expected %h", result, expected));
      end

      // the clear empties the map as well
      tap_mbist_control(2'b10);
      tap_mbist_status(result);
      if (result !== '0) begin
        fail($sformatf("MBIST_STATUS %h after clear", result));
      end
    endtask

    static task run_mbist();
      logic [63:0] out;
      logic [33:0] result;
      logic [31:0] status;
      longint unsigned start;
      longint unsigned cycles;
      string fault;
      if ($value$plusargs("mbist_fault=%s", fault) || $value$plusargs("mbist_couple=%s", fault)) begin
        run_mbist_fault();
        return;
      end

      // an expected fail bit with no fault armed would otherwise pass as a plain run
      if ($test$plusargs("mbist_fail_bit=") || $test$plusargs("mbist_fail_also=")) begin
        fail("an expected fail bit given without +mbist_fault or +mbist_couple");
        return;
      end

      configure(random_key(), random_key());
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 32; i++) begin
          host_write(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'(8 * i), random_line(),
                     i % 2 == 0 ? random_partial_mask() : '1);
        end
      end
      drain("before MBIST");
      tap_logic_reset();
      tap_read_idcode("with a pause in Shift-DR", 13);
      tap_mbist_status(result, 2);
      if (result[0] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS %h: done before any run", result));
      end

      // start in mid-traffic
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 24; i++) begin
          host_write(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'(8 * i + 1), random_line(),
                     random_partial_mask());
          host_read(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'(8 * i));
        end
      end
      clocks(200);
      mbist_run_once(result, cycles);
      print_figure("mbist_cycles", real'(cycles));
      if (cycles > 19999) begin
        $display("note: MBIST took %0d cycles, over 19999", cycles);
      end
      if (result !== {32'd0, 2'b11}) begin
        fail($sformatf("MBIST_STATUS %h after the run, expected done and pass", result));
      end
      drain("after MBIST", 40000);
      void'(compare_dram(1'b0, "after MBIST"));

      // data written before the run reads back clean from DRAM check lines
      for (int c = 0; c < CHANNELS; c++) begin
        read_back(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES), 24, 8);
        read_back(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'd1, 24, 8);
      end
      drain("reads after MBIST");

      // pauses in Shift-IR and Shift-DR keep the scanned bits
      tap_mbist_status(result, 1);
      if (result !== {32'd0, 2'b11}) begin
        fail($sformatf("MBIST_STATUS %h read with pauses, expected done and pass", result));
      end
      tap_load_instruction(TAP_BYPASS, 3);
      tap_shift(1'b0, 9, 64'h0cd, out, 5);
      if (out[8:0] !== {8'hcd, 1'b0}) begin
        fail($sformatf("tap: bypass with a pause returned %h", out[8:0]));
      end

      // clearing the result
      tap_mbist_control(2'b10, 1);
      tap_mbist_status(result);
      if (result[0] !== 1'b0 || result[33:2] !== '0) begin
        fail($sformatf("MBIST_STATUS %h after clear", result));
      end

      // a second run survives a TAP reset
      tap_mbist_control(2'b01);
      start = tap_update_cycle;
      clocks(3000);
      tap_pulse_reset(10ns);

      // a clear and a start during the run are ignored
      tap_logic_reset();
      tap_mbist_control(2'b10);
      tap_mbist_control(2'b01);
      do begin
        csr_read(STATUS, status);
      end while (status[2] && cycle - start < 40000);
      clocks(300);
      csr_expect(STATUS, 32'h0, 32'h4);
      tap_mbist_status(result);
      if (result !== {32'd0, 2'b11}) begin
        fail($sformatf("MBIST_STATUS %h after a run with a TAP reset", result));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        read_back(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'd1, 8, 8);
      end
      drain("reads after second MBIST");
      csr_write(CONTROL, 32'd3);
      wait_flush(20000);
      void'(compare_dram(1'b1, "MBIST after flush"));
    endtask

    static task run_stream();
      real rate;
      longint unsigned start;
      int issued;
      configure(random_key(), random_key());

      // sequential plaintext stream, a check-line miss every eight lines
      preload_lines(0, DISABLED_LINES, 256);
      read_back(0, DISABLED_LINES, 256);
      read_rate(0, 32, 256, rate);
      print_figure("stream_line_cycles", rate);
      drain("stream");

      // copy one plaintext region into another, 16 reads ahead
      preload_lines(1, PLAIN_LINES, 96);
      start = cycle;
      issued = 0;
      for (int i = 0; i < 96; i++) begin
        while (issued < 96 && issued < i + 16) begin
          host_read(1, PLAIN_LINES + 28'(issued));
          issued++;
        end
        while (received_lines[1].size() == 0) begin
          @(clock_tick);
        end
        host_write(1, DISABLED_LINES + 28'h1000 + 28'(i), received_lines[1].pop_front());
        if (cycle - start > 40000) begin
          fail("copy stalled");
          break;
        end
      end
      wait_data_writes(1, 96);
      print_figure("copy_line_cycles", real'(sched_last_write_cycle[1] - start) / 96.0);
      drain("copy");
      read_back(1, DISABLED_LINES + 28'h1000, 96);
      drain("copy read-back");
      for (int i = 0; i < 96; i++) begin
        if (golden[key_of(1, DISABLED_LINES + 28'h1000 + 28'(i))] != golden[key_of(1, PLAIN_LINES + 28'(i))]) begin
          fail($sformatf("copy: line %0d differs from its source", i));
          break;
        end
      end
      void'(compare_dram(1'b0, "stream"));

      csr_write(CONTROL, 32'd3);
      wait_flush(20000);
      void'(compare_dram(1'b1, "stream after flush"));
      core_reset_all(32);
      configure_plain();
      read_among_missing_writes();
      void'(compare_dram(1'b0, "writes missing the cache"));
    endtask

    // One read in a stream of plaintext full writes at the host rate. Each write has a check line of its own, so
    // it misses the cache and, once the cache is full, evicts a dirty line. The read must not wait for the stream.
    static task read_among_missing_writes();
      longint unsigned start;
      longint unsigned waited;
      int line;
      int answered;
      answered = reads_done[0];
      for (line = 0; line < 20; line++) begin
        host_write(0, 28'h2_0000 + 28'(8 * line), random_line());
      end
      preload(0, 28'h40, random_line());
      host_read(0, 28'h40);
      start = cycle;
      while (cycle - start < 8000) begin
        while (host_queue[0].size() < 3) begin
          host_write(0, 28'h2_0000 + 28'(8 * line), random_line());
          line++;
        end
        @(clock_tick);
      end
      drain("writes missing the cache");
      waited = last_beat0_cycle[0] - last_read_taken_cycle[0];
      $display("read among %0d writes missing the cache: first beat %0d cycles after the request", line, waited);
      if (reads_done[0] != answered + 1 || waited > 1000) begin
        fail($sformatf("read among writes missing the cache answered %0d cycles after the request, over 1000", waited));
      end
    endtask

    // core reset also returns the bench's copy of the configuration to its reset state
    static function void forget_configuration();
      for (int r = 0; r < 4; r++) begin
        region[r] = '0;
      end
      carve_base = '0;
      data_key = '0;
      tweak_key = '0;
      next_data_key = '0;
      next_tweak_key = '0;
    endfunction

    static task core_reset_all(input int length);
      core_reset(length);
      forget_configuration();
    endtask

    static task mixed_traffic(input int count);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < count; i++) begin
          host_write(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'(i % 16), random_line(),
                     i % 3 == 0 ? random_partial_mask() : '1);
          host_read(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES) + 28'((i + 5) % 16));
        end
      end
    endtask

    static task run_resets();
      logic [127:0] kept_data_key;
      logic [127:0] kept_tweak_key;
      logic [31:0] rdata;
      logic error;
      logic [31:0] previous;
      logic [31:0] written;
      logic ignored;
      kept_data_key = random_key();
      kept_tweak_key = random_key();
      configure(kept_data_key, kept_tweak_key);
      host_stall_percent = 10;
      sched_stall_percent = 10;

      // core reset alone in mid-traffic, minimum length
      mixed_traffic(32);
      clocks(400);
      core_reset_all(32);
      csr_expect(REGION_BASE0, 32'h0);
      csr_expect(CONTROL, 32'h0);
      host_read(3, PLAIN_LINES + 28'd3);
      configure(kept_data_key, kept_tweak_key);
      for (int c = 0; c < CHANNELS; c++) begin
        read_back(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES), 16);
      end
      drain("after core reset");

      // register reset alone in mid-traffic, then an access in its first cycle
      mixed_traffic(16);
      clocks(100);
      register_reset(8);
      csr_expect(ID, ID_VALUE);
      csr_expect(REGION_BASE0, {region[0].enable, region[0].encrypt, 2'b00, region[0].base});
      drain("register reset in traffic");
      void'(compare_dram(1'b0, "register reset in traffic"));

      // register reset in each cycle of a transfer
      csr_abort_on_reset = 1'b1;
      for (int k = 0; k < 14; k++) begin
        previous = {1'b0, 1'b1, 2'b00, 28'(k)};
        csr_write(REGION_BASE0 + 12'd24, previous);
        written = {1'b0, 1'b1, 2'b00, 28'(k + 100)};
        fork
          csr_access(k % 2 == 0, k % 2 == 0 ? REGION_BASE0 + 12'd24 : ID, written, rdata, error);
          begin
            repeat (k / 2) @(register_tick);
            register_reset(8);
          end
        join
        if (!csr_aborted && k % 2 == 1 && (error !== 1'b0 || rdata !== ID_VALUE)) begin
          fail($sformatf("register reset after %0d cycles: completed read returned %h error %b", k / 2, rdata, error));
        end
        csr_access(1'b0, REGION_BASE0 + 12'd24, '0, rdata, error);
        if (error !== 1'b0 || (rdata !== previous && !(k % 2 == 0 && rdata === written))) begin
          fail($sformatf("register reset after %0d cycles: REGION_BASE3 %h error %b", k / 2, rdata, error));
        end
      end
      csr_abort_on_reset = 1'b0;
      set_region(3, 1'b0, 1'b1, 28'h020_0000, 28'h030_0000);

      // core reset in each cycle of a transfer: the port still answers
      for (int k = 0; k < 12; k++) begin
        if (k % 4 == 0) begin
          csr_write(CONTROL, 32'd1);
        end
        fork
          csr_access(1'b0, CONTROL, '0, rdata, error);
          begin
            repeat (k) @(register_tick);
            core_reset_all(32);
          end
        join
        if (!(rdata === 32'd1 && error === 1'b0) && !(rdata === 32'd0)) begin
          fail($sformatf("core reset after %0d register cycles: read returned %h error %b", k, rdata, error));
        end
        if (rdata === 32'd0 && error === 1'b0 && k % 4 == 0 && k < 2) begin
          fail("core reset: read answered 0 without error before the reset");
        end
      end

      // core reset while ID is read, at 60 offsets after csr_req rises: either the ID or an error with zero data
      for (int k = 0; k < 60; k++) begin
        fork
          csr_access(1'b0, ID, '0, rdata, error);
          begin
            @(csr_raised);
            #(0.5ns * k);
            core_rst_n = 1'b0;
            clocks(32);
            adopt_dram();
            forget_configuration();
            #0.41ns;
            core_rst_n = 1'b1;
          end
        join
        clocks(4);
        if (!(rdata === ID_VALUE && error === 1'b0) && !(rdata === 32'h0 && error === 1'b1)) begin
          fail($sformatf("core reset %0.1f ns after csr_req: ID read returned %h error %b", 0.5 * k, rdata, error));
        end
      end

      // the port answers with an error while the core is in reset
      #0.29ns;
      core_rst_n = 1'b0;
      csr_expect(ID, 32'h0, '1, 1'b1);
      csr_write(CONTROL, 32'd1, 1'b1);
      clocks(32);
      adopt_dram();
      core_rst_n = 1'b1;
      csr_expect(CONTROL, 32'h0);

      // TAP reset alone with tck stopped, in mid-traffic and after a partial scan
      configure(kept_data_key, kept_tweak_key);
      mixed_traffic(16);
      tap_logic_reset();
      tap_load_instruction(TAP_BYPASS);
      tap_step(1'b1, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      tap_step(1'b0, 1'b1, ignored);
      tck_running = 1'b0;
      #30ns;
      tap_pulse_reset(10ns);
      #30ns;
      tck_running = 1'b1;
      tap_idle_step(1'b0);
      tap_read_idcode("after a TAP reset with tck stopped");
      tap_check_bypass();
      drain("TAP reset in traffic");
      void'(compare_dram(1'b0, "TAP reset in traffic"));

      // all resets together at their minimum lengths
      mixed_traffic(8);
      clocks(150);
      #0.29ns;
      core_rst_n = 1'b0;
      register_rst_n = 1'b0;
      tap_pulse_reset(10ns);
      fork
        begin
          repeat (8) @(register_tick);
          #0.61ns;
          register_rst_n = 1'b1;
        end
        begin
          clocks(32);
          adopt_dram();
          for (int r = 0; r < 4; r++) begin
            region[r] = '0;
          end
          data_key = '0;
          tweak_key = '0;
          carve_base = '0;
          #0.41ns;
          core_rst_n = 1'b1;
        end
      join
      csr_expect(ID, ID_VALUE);
      tap_idle_step(1'b0);
      tap_read_idcode("after all resets");
      host_read(5, PLAIN_LINES + 28'd2);
      configure(kept_data_key, kept_tweak_key);
      for (int c = 0; c < CHANNELS; c++) begin
        read_back(c, (c % 2 == 0 ? ENCRYPTED_LINES : PLAIN_LINES), 16);
      end
      drain("after all resets");
      mixed_traffic(8);
      drain("traffic after all resets");
      void'(compare_dram(1'b0, "resets"));
    endtask

    // each region alone over the test lines, encrypted, plaintext and disabled. In the plaintext phase another
    // region's base is written again unchanged with its encrypt bit set, which must not reach region r.
    static task region_alone();
      region_t kept [4];
      logic [27:0] first;
      logic [27:0] line;
      int other;
      kept = region;
      first = 28'h040_0000;
      for (int r = 0; r < 4; r++) begin
        other = r == 2 ? 3 : 2;
        for (int phase = 0; phase < 3; phase++) begin
          set_region(r, phase != 2, phase != 1, first, first + 28'h100);
          if (phase == 1) begin
            csr_write(REGION_BASE0 + 12'(8 * other), {region[other].enable, region[other].encrypt, 2'b00,
                                                      region[other].base});
          end
          line = first + 28'(16 * (3 * r + phase));
          for (int c = 0; c < CHANNELS; c++) begin
            host_write(c, line, random_line());
            host_write(c, line + 28'd1, random_line(), random_partial_mask());
            host_read(c, line);
            host_read(c, line + 28'd1);
          end
          drain($sformatf("region %0d alone, phase %0d", r, phase));
        end
        set_region(r, kept[r].enable, kept[r].encrypt, kept[r].base, kept[r].limit);
      end
      void'(compare_dram(1'b0, "regions alone"));
    endtask

    static task run_registers();
      logic [11:0] unmapped [$];
      logic [27:0] line;
      int accepted_before;
      unmapped = '{12'h00C, 12'h034, 12'h038, 12'h03C, 12'h064, 12'h080, 12'h0FC, 12'h180, 12'h1FC, 12'h204,
                   12'h400, 12'hFFC};

      // reset values
      csr_expect(ID, ID_VALUE);
      csr_expect(CONTROL, 32'h0);
      csr_expect(STATUS, 32'h0, 32'h0000_ff07);
      for (int k = 0; k < 4; k++) begin
        csr_expect(DATA_KEY0 + 12'(4 * k), 32'h0);
        csr_expect(TWEAK_KEY0 + 12'(4 * k), 32'h0);
      end
      csr_expect(KEY_COMMIT, 32'h0);
      for (int r = 0; r < 8; r++) begin
        csr_expect(REGION_BASE0 + 12'(4 * r), 32'h0);
      end
      csr_expect(CARVE_BASE, 32'h0);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 4; k++) begin
          csr_expect(ERR_CORRECTED0 + 12'(16 * c + 4 * k), 32'h0);
        end
      end
      csr_expect(ERR_CLEAR, 32'h0);

      // ERR_LAST again, back to back and one register cycle later
      for (int c = 0; c < CHANNELS; c++) begin
        csr_expect(ERR_CORRECTED0 + 12'(16 * c + 12), 32'h0);
        csr_expect(ERR_CORRECTED0 + 12'(16 * c + 12), 32'h0);
        @(register_tick);
        csr_expect(ERR_CORRECTED0 + 12'(16 * c + 12), 32'h0);
      end

      // unmapped addresses
      foreach (unmapped[i]) begin
        csr_expect(unmapped[i], 32'h0, '1, 1'b1);
        csr_write(unmapped[i], 32'hffff_ffff, 1'b1);
      end

      // read-only registers ignore writes
      csr_write(ID, 32'h1234_5678, 1'b1);
      csr_write(STATUS, 32'hffff_ffff, 1'b1);
      csr_write(ERR_CORRECTED0 + 12'h014, 32'h0000_1234, 1'b1);
      csr_write(ERR_CORRECTED0 + 12'h07C, 32'h8000_1234, 1'b1);
      csr_expect(ID, ID_VALUE);
      csr_expect(ERR_CORRECTED0 + 12'h014, 32'h0);
      csr_expect(ERR_CORRECTED0 + 12'h07C, 32'h0);

      // read-write fields, reserved bits not judged
      for (int r = 0; r < 4; r++) begin
        csr_write(REGION_BASE0 + 12'(8 * r), 32'hffff_ffff);
        csr_write(REGION_BASE0 + 12'(8 * r + 4), 32'hffff_ffff);
      end
      csr_write(CARVE_BASE, 32'hffff_ffff);
      for (int r = 0; r < 4; r++) begin
        csr_expect(REGION_BASE0 + 12'(8 * r), 32'hcfff_ffff);
        csr_expect(REGION_BASE0 + 12'(8 * r + 4), 32'h0fff_ffff);
        csr_write(REGION_BASE0 + 12'(8 * r), 32'h4000_0000 | 32'(r * 32'h0123_4567 & 32'h0fff_ffff));
        csr_write(REGION_BASE0 + 12'(8 * r + 4), 32'(r * 32'h0765_4321 & 32'h0fff_ffff));
      end
      csr_expect(CARVE_BASE, 32'h0fff_ffff);
      for (int r = 0; r < 4; r++) begin
        csr_expect(REGION_BASE0 + 12'(8 * r), 32'h4000_0000 | 32'(r * 32'h0123_4567 & 32'h0fff_ffff));
        csr_expect(REGION_BASE0 + 12'(8 * r + 4), 32'(r * 32'h0765_4321 & 32'h0fff_ffff));
        csr_expect(REGION_BASE0 + 12'(8 * r + 3), 32'h4000_0000 | 32'(r * 32'h0123_4567 & 32'h0fff_ffff));
      end
      csr_write(CONTROL, 32'hffff_fffd);
      csr_expect(CONTROL, 32'd1);
      csr_write(CONTROL, 32'd0);
      csr_expect(CONTROL, 32'd0);
      csr_write(DATA_KEY0, 32'h1111_2222);
      csr_expect(DATA_KEY0, 32'h0);
      csr_write(KEY_COMMIT, 32'h0000_0002);
      csr_expect(STATUS, 32'h0);
      csr_expect(ID + 12'd3, ID_VALUE);
      csr_expect(ERR_CORRECTED0 + 12'h07E, 32'h0);

      // traffic, flush, then the link stays closed until a core reset
      configure(random_key(), random_key());
      csr_expect(STATUS, 32'h0, 32'h0000_ff07);
      mixed_traffic(24);
      clocks(200);
      csr_write(CONTROL, 32'd3);
      csr_expect(CONTROL, 32'd1, 32'h3);
      wait_flush(20000);
      void'(compare_dram(1'b1, "at flush done"));
      csr_expect(STATUS, 32'h2, 32'h0000_ff07);
      for (int c = 0; c < CHANNELS; c++) begin
        host_queue[c].delete();
      end
      clocks(400);
      for (int c = 0; c < CHANNELS; c++) begin
        if (expected_queue[c].size() != 0) begin
          fail($sformatf("flush: channel %0d still owes %0d read beats", c, expected_queue[c].size()));
        end
      end
      void'(compare_dram(1'b1, "after flush"));
      accepted_before = reads_done[0];
      host_read(0, PLAIN_LINES);
      clocks(200);
      if (seen_host_req_ready !== 8'h00 || reads_done[0] != accepted_before) begin
        fail($sformatf("host ready %b after the flush", seen_host_req_ready));
      end
      core_reset_all(40);
      csr_expect(STATUS, 32'h0, 32'h0000_ff07);
      csr_expect(CARVE_BASE, 32'h0);
      flush_with_held_write_backs();
      core_reset_all(32);
      configure(random_key(), random_key());
      for (int c = 0; c < CHANNELS; c++) begin
        read_back(c, PLAIN_LINES, 16);
      end
      drain("reads after flush and reset");
      region_alone();

      // scan entry clears the keys: encrypted lines now decipher under zero keys
      for (int i = 0; i < 4; i++) begin
        line = ENCRYPTED_LINES + 28'h5000 + 28'(8 * i);
        preload(2, line, random_line());
        host_read(2, line);
      end
      drain("before scan entry");
      #0.77ns;
      test_mode_pin = 1'b1;

      // every partition must have finished its clear within 64 cycles, and capture cycles run the design
      clocks(64);
      for (int c = 0; c < CHANNELS; c++) begin
        host_read(c, PLAIN_LINES + 28'h5000 + 28'(8 * c));
      end
      drain("reads in capture cycles after scan entry", 1000);
      test_mode_pin = 1'b0;
      clocks(20);
      data_key = '0;
      tweak_key = '0;
      next_data_key = '0;
      next_tweak_key = '0;
      for (int r = 0; r < 4; r++) begin
        set_region(r, region[r].enable, region[r].encrypt, region[r].base, region[r].limit);
      end
      csr_write(CARVE_BASE, {4'd0, carve_base});
      csr_write(CONTROL, 32'd1);
      clocks(64);
      for (int i = 0; i < 4; i++) begin
        host_read(2, ENCRYPTED_LINES + 28'h5000 + 28'(8 * i));
      end
      host_read(2, PLAIN_LINES + 28'h5000);
      drain("after scan entry");
      csr_write(ERR_CLEAR, 32'd1);
      csr_expect(ERR_CLEAR, 32'h0);
    endtask

    // run selection

    static task main();
      string test_name;
      int seed;
      int self_failures;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("latency=%d", latency)) begin
        latency = 48;
      end
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
      sched_latency = latency;

      self_failures = aes_model::self_test();
      if (self_failures != 0) begin
        fail($sformatf("reference AES or XTS model fails %0d published vectors", self_failures));
      end
      self_failures = hsiao_model::self_test();
      if (self_failures != 0) begin
        fail($sformatf("reference Hsiao model fails %0d checks", self_failures));
      end
      for (int r = 0; r < 4; r++) begin
        region[r] = '0;
      end
      log_clear();

      // every reset at start, longer than its minimum
      clocks(8);
      judging = 1'b1;
      tap_pulse_reset(20ns);
      clocks(40);
      adopt_dram();
      core_rst_n = 1'b1;
      register_rst_n = 1'b1;
      clocks(8);

      case (test_name)
        "workload": run_workload();
        "throughput": run_throughput();
        "ordering": run_ordering();
        "errors": run_errors();
        "keys": run_keys();
        "resets": run_resets();
        "registers": run_registers();
        "mbist": run_mbist();
        "stream": run_stream();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
