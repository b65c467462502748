package ime_tb_state_pkg;

  import ime_tb_aes_pkg::*;
  import ime_tb_hsiao_pkg::*;

  localparam int CHANNELS = 8;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] DATA_KEY0 = 12'h010;
  localparam logic [11:0] TWEAK_KEY0 = 12'h020;
  localparam logic [11:0] KEY_COMMIT = 12'h030;
  localparam logic [11:0] REGION_BASE0 = 12'h040;
  localparam logic [11:0] CARVE_BASE = 12'h060;
  localparam logic [11:0] ERR_CORRECTED0 = 12'h100;
  localparam logic [11:0] ERR_CLEAR = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h494D_0001;

  // memory map used by every run
  localparam logic [27:0] DEFAULT_CARVE = 28'hE38_E38E;
  localparam logic [27:0] PLAIN_CARVE = 28'h080_0000;
  localparam logic [27:0] ENCRYPTED_LINES = 28'h000_1000;
  localparam logic [27:0] PLAIN_LINES = 28'h010_1000;
  localparam logic [27:0] OVERLAP_LINES = 28'h018_1000;
  localparam logic [27:0] DISABLED_LINES = 28'h020_1000;

  // failures

  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= 30) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  longint unsigned cycle = 0;
  bit judging = 1'b0;

  // pins the runs drive, signals they watch
  event clock_tick;
  event register_tick;
  logic core_rst_n = 1'b0;
  logic register_rst_n = 1'b0;
  logic trst_pin = 1'b0;
  logic test_mode_pin = 1'b0;
  bit tck_running = 1'b1;
  logic [7:0] seen_host_req_ready;
  logic [7:0] seen_host_rsp_valid;
  logic [7:0] seen_sched_req_valid;

  // register port requests, served by the register driver
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
  } csr_request_t;

  csr_request_t csr_request;
  int csr_requested = 0;
  int csr_completed = 0;
  logic [31:0] csr_result_data;
  logic csr_result_error;
  bit csr_abort_on_reset = 1'b0;
  bit csr_aborted = 1'b0;
  event csr_raised;

  // TAP steps, served by the TAP driver
  logic tap_step_tms;
  logic tap_step_tdi;
  logic tap_step_tdo;
  logic tap_reset_tms = 1'b1;
  int tap_requested = 0;
  int tap_completed = 0;
  longint unsigned tap_update_cycle = 0;

  // scheduler model state seen by the runs
  int sched_latency = 48;
  int sched_pending [CHANNELS];
  int sched_data_writes [CHANNELS];
  longint unsigned sched_last_write_cycle [CHANNELS];
  longint unsigned sched_beat0_cycle [CHANNELS];
  bit sched_accessed [bit [30:0]];
  bit host_busy [CHANNELS];

  // back-pressure from the neighbours: percent of cycles with ready low
  int host_stall_percent = 0;
  int sched_stall_percent = 0;

  // fixed ready patterns, one character a cycle ('1' high, '0' low), repeated; empty leaves the random stalls
  string host_ready_pattern [CHANNELS];
  string sched_ready_pattern [CHANNELS];
  bit host_first_drop [CHANNELS];
  bit sched_first_drop [CHANNELS];

  // stalls seen at the pins
  int host_stall_cycles [CHANNELS];
  int host_first_stalls [CHANNELS];
  int host_longest_stall [CHANNELS];
  int sched_stall_cycles [CHANNELS];
  int sched_first_stalls [CHANNELS];
  int sched_longest_stall [CHANNELS];
  int sched_write_back_stalls [CHANNELS];

  // ready for the next cycle
  function automatic logic next_ready(input string pattern, input int step, input bit first_drop, input logic valid,
                                      input int stall_percent);
    logic ready;
    if (pattern.len() == 0) begin
      ready = $urandom_range(99) >= stall_percent;
    end else begin
      ready = pattern[step % pattern.len()] == "1";
    end
    if (first_drop && valid !== 1'b1) begin
      ready = 1'b0;
    end
    return ready;
  endfunction

  function automatic void clear_stall_counts();
    for (int c = 0; c < CHANNELS; c++) begin
      host_stall_cycles[c] = 0;
      host_first_stalls[c] = 0;
      host_longest_stall[c] = 0;
      sched_stall_cycles[c] = 0;
      sched_first_stalls[c] = 0;
      sched_longest_stall[c] = 0;
      sched_write_back_stalls[c] = 0;
    end
  endfunction

  // configuration as software set it

  typedef struct packed {
    logic enable;
    logic encrypt;
    logic [27:0] base;
    logic [27:0] limit;
  } region_t;

  logic [127:0] data_key = '0;
  logic [127:0] tweak_key = '0;
  logic [127:0] next_data_key = '0;
  logic [127:0] next_tweak_key = '0;
  region_t region [4];
  logic [27:0] carve_base = '0;

  // while a commit is in progress either key set is accepted
  bit key_window = 1'b0;

  function automatic bit is_encrypted(input logic [27:0] line);
    for (int r = 0; r < 4; r++) begin
      if (region[r].enable && region[r].encrypt && region[r].base <= line && line < region[r].limit) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_carve(input logic [27:0] line);
    return line >= carve_base;
  endfunction

  function automatic logic [27:0] check_line_of(input logic [27:0] line);
    return carve_base + {3'd0, line[27:3]};
  endfunction

  function automatic logic [30:0] key_of(input int channel, input logic [27:0] line);
    return {channel[2:0], line};
  endfunction

  // memories: dram is what the scheduler models hold, golden is the reference result

  logic [511:0] dram [bit [30:0]];
  logic [511:0] golden [bit [30:0]];
  bit touched [bit [30:0]];

  typedef struct {
    logic [511:0] data;
    logic [63:0] check;
  } stored_t;

  // error log model

  typedef struct {
    int corrected;
    int uncorrectable;
    int carve;
    bit last_valid;
    logic [1:0] last_kind;
    logic [27:0] last_line;
    bit last_either;
  } log_t;

  log_t log_expected [CHANNELS];

  function automatic void log_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      log_expected[c] = '{default: 0};
    end
  endfunction

  function automatic bit word_whole(input logic [63:0] mask);
    for (int w = 0; w < 8; w++) begin
      if (mask[8*w +: 8] != 8'h00 && mask[8*w +: 8] != 8'hff) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // host side queues

  typedef struct {
    bit write;
    logic [27:0] line;
    logic [511:0] data;
    logic [63:0] mask;
    int gap;
  } host_command_t;

  typedef struct {
    logic [127:0] data;
    bit error;
    bit alternative;
    logic [127:0] other_data;
    bit other_error;
    logic [27:0] line;
    int beat;
  } expected_beat_t;

  host_command_t host_queue [CHANNELS][$];
  expected_beat_t expected_queue [CHANNELS][$];
  logic [511:0] received_lines [CHANNELS][$];

  // one-time flips of the data the scheduler returns for a line, armed by the next host read of it
  logic [511:0] response_flips [bit [30:0]];
  logic [511:0] armed_flips [bit [30:0]];

  // lines whose stored result depends on which key a write used during a commit
  stored_t ambiguous_new [bit [30:0]];
  stored_t ambiguous_old [bit [30:0]];

  int reads_done [CHANNELS];
  int host_data_writes [CHANNELS];
  int writes_accepted [CHANNELS];
  longint unsigned last_response_cycle [CHANNELS];
  longint unsigned last_beat0_cycle [CHANNELS];
  longint unsigned last_read_taken_cycle [CHANNELS];
  int error_beats [CHANNELS];

  function automatic void host_read(input int channel, input logic [27:0] line, input int gap = 0);
    host_command_t command;
    command.write = 1'b0;
    command.line = line;
    command.data = '0;
    command.mask = '0;
    command.gap = gap;
    host_queue[channel].push_back(command);
  endfunction

  function automatic void host_write(input int channel, input logic [27:0] line, input logic [511:0] data,
                                     input logic [63:0] mask = '1, input int gap = 0);
    host_command_t command;
    command.write = 1'b1;
    command.line = line;
    command.data = data;
    command.mask = mask;
    command.gap = gap;
    host_queue[channel].push_back(command);
  endfunction

  // every read answered and every admitted line write seen at the scheduler
  function automatic bit sched_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (sched_pending[c] != 0 || sched_data_writes[c] != host_data_writes[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit host_channel_idle(input int c);
    return !host_busy[c] && host_queue[c].size() == 0 && expected_queue[c].size() == 0;
  endfunction

  function automatic bit host_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!host_channel_idle(c)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // after a core reset the reference restarts from what the scheduler holds
  function automatic void adopt_dram();
    golden = dram;
    touched.delete();
    response_flips.delete();
    armed_flips.delete();
    ambiguous_new.delete();
    ambiguous_old.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      host_queue[c].delete();
      expected_queue[c].delete();
      received_lines[c].delete();
      host_data_writes[c] = sched_data_writes[c];
    end
    log_clear();
  endfunction

  // an absent line reads as zero, and is never read through the array, which would add it
  function automatic logic [511:0] memory_line(input bit from_dram, input logic [30:0] key);
    if (from_dram) begin
      if (dram.exists(key)) begin
        return dram[key];
      end
      return '0;
    end
    if (golden.exists(key)) begin
      return golden[key];
    end
    return '0;
  endfunction

  function automatic stored_t stored_get(input bit from_dram, input int channel, input logic [27:0] line);
    stored_t result;
    logic [511:0] check_line;
    result.data = memory_line(from_dram, key_of(channel, line));
    check_line = memory_line(from_dram, key_of(channel, check_line_of(line)));
    result.check = check_line[64*line[2:0] +: 64];
    return result;
  endfunction

  function automatic void stored_put(input bit to_dram, input int channel, input logic [27:0] line,
                                     input stored_t value);
    logic [511:0] check_line;
    logic [30:0] check_key;
    check_key = key_of(channel, check_line_of(line));
    check_line = memory_line(to_dram, check_key);
    check_line[64*line[2:0] +: 64] = value.check;
    if (to_dram) begin
      dram[key_of(channel, line)] = value.data;
      dram[check_key] = check_line;
    end else begin
      golden[key_of(channel, line)] = value.data;
      golden[check_key] = check_line;
    end
  endfunction

  // reference model

  class reference;

    // write encoded data into both memories (bench preload, never seen by the engine)
    static function void preload(input int channel, input logic [27:0] line, input logic [511:0] plain);
      stored_t value;
      value.data = is_encrypted(line) ? aes_model::xts_line(data_key, tweak_key, aes_model::line_sequence(channel, line), plain, 1'b0) : plain;
      value.check = hsiao_model::encode_line(value.data);
      stored_put(1'b1, channel, line, value);
      stored_put(1'b0, channel, line, value);
    endfunction

    static function void log_record(input int channel, input int kind, input logic [27:0] line);
      case (kind)
        0: log_expected[channel].corrected = (log_expected[channel].corrected < 65535) ? log_expected[channel].corrected + 1 : 65535;
        1: log_expected[channel].uncorrectable = (log_expected[channel].uncorrectable < 65535) ? log_expected[channel].uncorrectable + 1 : 65535;
        default: log_expected[channel].carve = (log_expected[channel].carve < 65535) ? log_expected[channel].carve + 1 : 65535;
      endcase
      log_expected[channel].last_either = log_expected[channel].last_valid && log_expected[channel].last_line == line
                                          && kind == 1 && log_expected[channel].last_kind == 2'd0;
      log_expected[channel].last_valid = 1'b1;
      log_expected[channel].last_kind = kind[1:0];
      log_expected[channel].last_line = line;
    endfunction

    // correct every word, report what was found
    static function logic [511:0] correct_line(input stored_t value, output logic [7:0] bad_words,
                                                  output bit any_corrected);
      logic [511:0] result;
      logic [63:0] word;
      word_status_t status;
      bad_words = '0;
      any_corrected = 1'b0;
      for (int w = 0; w < 8; w++) begin
        status = decode(value.data[64*w +: 64], value.check[8*w +: 8], word);
        result[64*w +: 64] = word;
        if (status == WORD_CORRECTED) begin
          any_corrected = 1'b1;
        end
        if (status == WORD_UNCORRECTABLE) begin
          bad_words[w] = 1'b1;
        end
      end
      return result;
    endfunction

    // read result: plaintext of four beats and the error flag of each
    static function void read_result(input stored_t value, input int channel, input logic [27:0] line,
                                        input logic [127:0] use_data_key, input logic [127:0] use_tweak_key,
                                        output logic [511:0] plain, output logic [3:0] beat_error,
                                        output bit any_corrected, output bit any_uncorrectable);
      logic [7:0] bad_words;
      logic [511:0] corrected;
      corrected = correct_line(value, bad_words, any_corrected);
      plain = is_encrypted(line) ? aes_model::xts_line(use_data_key, use_tweak_key, aes_model::line_sequence(channel, line), corrected, 1'b1) : corrected;
      for (int b = 0; b < 4; b++) begin
        beat_error[b] = bad_words[2*b] | bad_words[2*b+1];
      end
      any_uncorrectable = bad_words != 0;
    endfunction

    // stored line after a write, following the request outcome table
    static function stored_t write_result(input stored_t old, input int channel, input logic [27:0] line,
                                             input logic [511:0] data, input logic [63:0] mask,
                                             input logic [127:0] use_data_key, input logic [127:0] use_tweak_key,
                                             output bit any_corrected, output bit any_uncorrectable);
      stored_t result;
      logic [511:0] plain;
      logic [511:0] merged;
      logic [7:0] bad_words;
      logic [7:0] poison_words;
      bit encrypted;
      encrypted = is_encrypted(line);
      any_corrected = 1'b0;
      any_uncorrectable = 1'b0;
      result = old;

      if (mask == '1) begin
        result.data = encrypted ? aes_model::xts_line(use_data_key, use_tweak_key, aes_model::line_sequence(channel, line), data, 1'b0) : data;
        result.check = hsiao_model::encode_line(result.data);
        return result;
      end

      if (!encrypted && word_whole(mask)) begin
        for (int w = 0; w < 8; w++) begin
          if (mask[8*w]) begin
            result.data[64*w +: 64] = data[64*w +: 64];
            result.check[8*w +: 8] = encode(data[64*w +: 64]);
          end
        end
        return result;
      end

      plain = correct_line(old, bad_words, any_corrected);
      any_uncorrectable = bad_words != 0;
      if (encrypted) begin
        plain = aes_model::xts_line(use_data_key, use_tweak_key, aes_model::line_sequence(channel, line), plain, 1'b1);
      end
      for (int n = 0; n < 64; n++) begin
        merged[8*n +: 8] = mask[n] ? data[8*n +: 8] : plain[8*n +: 8];
      end
      poison_words = '0;
      for (int w = 0; w < 8; w++) begin
        if (encrypted) begin
          if ((bad_words[2*(w/2)] || bad_words[2*(w/2)+1]) && mask[16*(w/2) +: 16] != 16'hffff) begin
            poison_words[w] = 1'b1;
          end
        end else if (bad_words[w] && mask[8*w +: 8] != 8'hff) begin
          poison_words[w] = 1'b1;
        end
      end
      result.data = encrypted ? aes_model::xts_line(use_data_key, use_tweak_key, aes_model::line_sequence(channel, line), merged, 1'b0) : merged;
      result.check = hsiao_model::encode_line(result.data);
      for (int w = 0; w < 8; w++) begin
        if (poison_words[w]) begin
          result.check[8*w +: 8] = result.check[8*w +: 8] ^ POISON;
        end
      end
      return result;
    endfunction

    // reference action at admission, once a request is fully sent
    static function void admit(input int channel, input host_command_t command);
      stored_t old;
      stored_t updated;
      stored_t other;
      logic [511:0] plain;
      logic [511:0] other_plain;
      logic [3:0] beat_error;
      logic [3:0] other_error;
      bit corrected;
      bit uncorrectable;
      bit ignore_corrected;
      bit ignore_uncorrectable;
      expected_beat_t beat;
      logic [30:0] key;

      key = key_of(channel, command.line);
      touched[key_of(channel, check_line_of(command.line))] = 1'b1;

      if (is_carve(command.line)) begin
        log_record(channel, 2, command.line);
        if (!command.write) begin
          for (int b = 0; b < 4; b++) begin
            beat = '{data: '0, error: 1'b1, alternative: 1'b0, other_data: '0, other_error: 1'b0,
                     line: command.line, beat: b};
            expected_queue[channel].push_back(beat);
          end
        end
        return;
      end

      if (ambiguous_new.exists(key)) begin
        fail($sformatf("bench: channel %0d line %h used again before its key was resolved", channel, command.line));
      end
      old = stored_get(1'b0, channel, command.line);

      if (!command.write) begin
        if (response_flips.exists(key)) begin
          old.data = old.data ^ response_flips[key];
          armed_flips[key] = response_flips[key];
          response_flips.delete(key);
        end
        read_result(old, channel, command.line, data_key, tweak_key, plain, beat_error, corrected, uncorrectable);
        other_plain = plain;
        other_error = beat_error;
        if (key_window && is_encrypted(command.line)) begin
          read_result(old, channel, command.line, next_data_key, next_tweak_key, other_plain, other_error,
                      ignore_corrected, ignore_uncorrectable);
        end
        for (int b = 0; b < 4; b++) begin
          beat.data = plain[128*b +: 128];
          beat.error = beat_error[b];
          beat.alternative = key_window && is_encrypted(command.line);
          beat.other_data = other_plain[128*b +: 128];
          beat.other_error = other_error[b];
          beat.line = command.line;
          beat.beat = b;
          expected_queue[channel].push_back(beat);
        end
      end else begin
        updated = write_result(old, channel, command.line, command.data, command.mask, data_key, tweak_key,
                               corrected, uncorrectable);
        if (key_window && is_encrypted(command.line)) begin
          other = write_result(old, channel, command.line, command.data, command.mask, next_data_key, next_tweak_key,
                               ignore_corrected, ignore_uncorrectable);
          if (other.data != updated.data) begin
            ambiguous_new[key] = other;
            ambiguous_old[key] = updated;
          end
        end
        stored_put(1'b0, channel, command.line, updated);
        writes_accepted[channel]++;
        host_data_writes[channel]++;
      end

      if (corrected) begin
        log_record(channel, 0, command.line);
      end
      if (uncorrectable) begin
        log_record(channel, 1, command.line);
      end
    endfunction

    // after a commit, adopt whichever key the engine used for each write in the window
    static function void resolve_ambiguous();
      logic [30:0] key;
      stored_t actual;
      if (ambiguous_new.first(key)) begin
        do begin
          actual = stored_get(1'b1, int'(key[30:28]), key[27:0]);
          if (actual.data == ambiguous_new[key].data) begin
            stored_put(1'b0, int'(key[30:28]), key[27:0], ambiguous_new[key]);
          end else if (actual.data != ambiguous_old[key].data) begin
            fail($sformatf("channel %0d line %h written during the key commit matches neither key",
                           key[30:28], key[27:0]));
          end
        end while (ambiguous_new.next(key));
      end
      ambiguous_new.delete();
      ambiguous_old.delete();
    endfunction

    // every line of the scheduler memory equals the reference (after a flush, check lines included)
    static function int compare_dram(input bit include_check_lines, input string when);
      logic [30:0] key;
      int mismatches;
      mismatches = 0;
      if (golden.first(key)) begin
        do begin
          if ((include_check_lines || !is_carve(key[27:0])) && memory_line(1'b1, key) !== golden[key]) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("%s: channel %0d line %h in DRAM %h, expected %h", when, key[30:28], key[27:0],
                             memory_line(1'b1, key), golden[key]));
            end
          end
        end while (golden.next(key));
      end
      if (dram.first(key)) begin
        do begin
          if ((include_check_lines || !is_carve(key[27:0])) && !golden.exists(key) && dram[key] != '0) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("%s: channel %0d line %h written in DRAM, never by the host", when, key[30:28], key[27:0]));
            end
          end
        end while (dram.next(key));
      end
      return mismatches;
    endfunction

    // flip a data or check bit of one line in both memories
    static function void inject(input int channel, input logic [27:0] line, input int position, input bit in_check);
      stored_t value;
      if (in_check && touched.exists(key_of(channel, check_line_of(line)))) begin
        fail($sformatf("bench: check byte of channel %0d line %h changed while it may be cached", channel, line));
      end
      for (int pass = 0; pass < 2; pass++) begin
        value = stored_get(pass == 0, channel, line);
        if (in_check) begin
          value.check[position] = ~value.check[position];
        end else begin
          value.data[position] = ~value.data[position];
        end
        stored_put(pass == 0, channel, line, value);
      end
    endfunction

  endclass

  function automatic void preload(input int channel, input logic [27:0] line, input logic [511:0] plain);
    reference::preload(channel, line, plain);
  endfunction

  function automatic void admit(input int channel, input host_command_t command);
    reference::admit(channel, command);
  endfunction

  function automatic void resolve_ambiguous();
    reference::resolve_ambiguous();
  endfunction

  function automatic int compare_dram(input bit include_check_lines, input string when);
    return reference::compare_dram(include_check_lines, when);
  endfunction

  function automatic void inject(input int channel, input logic [27:0] line, input int position, input bit in_check);
    reference::inject(channel, line, position, in_check);
  endfunction

endpackage
