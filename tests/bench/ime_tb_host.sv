module ime_tb_host
  import ime_tb_state_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic [7:0]          req_valid,
  input  logic [7:0]          req_ready,
  output logic [7:0]          req_write,
  output logic [8*34-1:0]     req_addr,
  output logic [8*128-1:0]    req_data,
  output logic [8*16-1:0]     req_mask,
  input  logic [7:0]          rsp_valid,
  output logic [7:0]          rsp_ready,
  input  logic [8*128-1:0]    rsp_data,
  input  logic [7:0]          rsp_error
);


  host_command_t current [CHANNELS];
  int beat [CHANNELS];
  int wait_cycles [CHANNELS];
  int mismatches [CHANNELS];
  logic [511:0] assembled [CHANNELS];

  logic [8*128-1:0] held_rsp_data;
  logic [7:0] held_rsp_error;
  logic [7:0] rsp_stalled;
  int pattern_step [CHANNELS];
  int stall_length [CHANNELS];

  initial begin
    req_valid = '0;
    req_write = '0;
    req_addr = '0;
    req_data = '0;
    req_mask = '0;
    rsp_ready = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      host_busy[c] = 1'b0;
      beat[c] = 0;
      wait_cycles[c] = 0;
      mismatches[c] = 0;
      error_beats[c] = 0;
      pattern_step[c] = c;
      stall_length[c] = 0;
    end
    rsp_stalled = '0;
  end

  task automatic check_beat(input int c, input logic [127:0] data, input logic error);
    expected_beat_t expected;
    bit match;
    if (expected_queue[c].size() == 0) begin
      fail($sformatf("host %0d: response beat with no read outstanding", c));
      return;
    end
    expected = expected_queue[c].pop_front();
    match = data === expected.data && error === expected.error;
    if (!match && expected.alternative) begin
      match = data === expected.other_data && error === expected.other_error;
    end
    if (!match) begin
      mismatches[c]++;
      fail($sformatf("host %0d: line %h beat %0d data %h error %b, expected %h error %b", c, expected.line,
                     expected.beat, data, error, expected.data, expected.error));
    end
    if (error === 1'b1) begin
      error_beats[c]++;
    end
    if (expected.beat == 0) begin
      last_beat0_cycle[c] = cycle;
    end
    assembled[c][128*expected.beat +: 128] = data;
    if (expected.beat == 3) begin
      received_lines[c].push_back(assembled[c]);
      reads_done[c]++;
      last_response_cycle[c] = cycle;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        host_busy[c] = 1'b0;
        beat[c] = 0;
      end
      req_valid <= '0;
      rsp_ready <= '0;
      rsp_stalled <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        // handshake rules on the response side
        if (judging && rsp_stalled[c] && (!rsp_valid[c] || rsp_data[128*c +: 128] !== held_rsp_data[128*c +: 128]
                                          || rsp_error[c] !== held_rsp_error[c])) begin
          fail($sformatf("host %0d: response beat changed while stalled", c));
        end

        if (rsp_valid[c] && rsp_ready[c]) begin
          if (judging) begin
            check_beat(c, rsp_data[128*c +: 128], rsp_error[c]);
          end
        end
        // stalls as seen at the pins
        if (rsp_valid[c] && !rsp_ready[c]) begin
          host_stall_cycles[c]++;
          if (!rsp_stalled[c]) begin
            host_first_stalls[c]++;
          end
          stall_length[c]++;
          if (stall_length[c] > host_longest_stall[c]) begin
            host_longest_stall[c] = stall_length[c];
          end
        end else begin
          stall_length[c] = 0;
        end

        rsp_stalled[c] <= rsp_valid[c] && !rsp_ready[c];
        held_rsp_data[128*c +: 128] <= rsp_data[128*c +: 128];
        held_rsp_error[c] <= rsp_error[c];
        rsp_ready[c] <= next_ready(host_ready_pattern[c], pattern_step[c], host_first_drop[c], rsp_valid[c],
                                   host_stall_percent);
        pattern_step[c]++;

        // request side
        if (req_valid[c] && req_ready[c]) begin
          if (!current[c].write) begin
            last_read_taken_cycle[c] = cycle;
          end
          if (!current[c].write || beat[c] == 3) begin
            admit(c, current[c]);
            host_busy[c] = 1'b0;
            beat[c] = 0;
            wait_cycles[c] = current[c].gap;
          end else begin
            beat[c]++;
          end
        end
        if (!host_busy[c] && wait_cycles[c] > 0) begin
          wait_cycles[c]--;
        end else if (!host_busy[c] && host_queue[c].size() != 0) begin
          current[c] = host_queue[c].pop_front();
          host_busy[c] = 1'b1;
          beat[c] = 0;
        end
        req_valid[c] <= host_busy[c];
        req_write[c] <= host_busy[c] && current[c].write;
        req_addr[34*c +: 34] <= {current[c].line, beat[c][1:0], 4'd0};
        req_data[128*c +: 128] <= current[c].write ? current[c].data[128*beat[c] +: 128] : '0;
        req_mask[16*c +: 16] <= current[c].write ? current[c].mask[16*beat[c] +: 16] : '0;
      end
    end
  end

endmodule
