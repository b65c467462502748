module ime_tb_sched
  import ime_tb_state_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [7:0]          req_valid,
  output logic [7:0]          req_ready,
  input  logic [7:0]          req_write,
  input  logic [8*34-1:0]     req_addr,
  input  logic [8*128-1:0]    req_data,
  input  logic [8*16-1:0]     req_mask,
  output logic [7:0]          rsp_valid,
  input  logic [7:0]          rsp_ready,
  output logic [8*128-1:0]    rsp_data
);


  typedef struct {
    logic [27:0] line;
    logic [511:0] data;
    longint unsigned due;
  } pending_read_t;

  pending_read_t reads [CHANNELS][$];
  int response_beat [CHANNELS];
  int write_beat [CHANNELS];
  logic [27:0] write_line [CHANNELS];
  logic [511:0] write_data [CHANNELS];
  int cycles_since_reset;

  int data_reads [CHANNELS];
  int check_reads [CHANNELS];
  int check_writes [CHANNELS];

  logic [7:0] req_stalled;
  logic [8*34-1:0] held_addr;
  logic [8*128-1:0] held_data;
  logic [8*16-1:0] held_mask;
  logic [7:0] held_write;
  int pattern_step [CHANNELS];
  int stall_length [CHANNELS];

  initial begin
    rsp_valid = '0;
    rsp_data = '0;
    req_ready = '0;
    req_stalled = '0;
    cycles_since_reset = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      response_beat[c] = 0;
      write_beat[c] = 0;
      data_reads[c] = 0;
      check_reads[c] = 0;
      check_writes[c] = 0;
      sched_data_writes[c] = 0;
      sched_pending[c] = 0;
      pattern_step[c] = c;
      stall_length[c] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      // both neighbours drop what is outstanding
      for (int c = 0; c < CHANNELS; c++) begin
        reads[c].delete();
        response_beat[c] = 0;
        write_beat[c] = 0;
        sched_pending[c] = 0;
      end
      rsp_valid <= '0;
      req_ready <= '0;
      req_stalled <= '0;
      cycles_since_reset = 0;
    end else begin
      cycles_since_reset = test_mode ? 0 : cycles_since_reset + 1;
      for (int c = 0; c < CHANNELS; c++) begin
        logic [33:0] address;
        logic [27:0] line;
        logic [30:0] key;
        pending_read_t entry;

        address = req_addr[34*c +: 34];
        line = address[33:6];
        key = key_of(c, line);

        if (judging && req_stalled[c] && (!req_valid[c] || req_write[c] !== held_write[c]
                                          || address !== held_addr[34*c +: 34]
                                          || req_data[128*c +: 128] !== held_data[128*c +: 128]
                                          || req_mask[16*c +: 16] !== held_mask[16*c +: 16])) begin
          fail($sformatf("scheduler %0d: request beat changed while stalled", c));
        end
        if (judging && cycles_since_reset > 4 && !test_mode && !rsp_ready[c]) begin
          fail($sformatf("scheduler %0d: response ready low outside reset", c));
        end

        // request beat
        if (req_valid[c] && req_ready[c] && judging) begin
          sched_accessed[key] = 1'b1;
          if (req_write[c]) begin
            if (address[5:4] != write_beat[c][1:0] || address[3:0] != 4'd0
                || (write_beat[c] != 0 && line != write_line[c])) begin
              fail($sformatf("scheduler %0d: write beat %0d address %h out of order", c, write_beat[c], address));
            end
            if (write_beat[c] == 0) begin
              write_line[c] = line;
              write_data[c] = memory_line(1'b1, key);
            end
            for (int n = 0; n < 16; n++) begin
              if (req_mask[16*c + n]) begin
                write_data[c][128*write_beat[c] + 8*n +: 8] = req_data[128*c + 8*n +: 8];
              end
            end
            write_beat[c]++;
            if (write_beat[c] == 4) begin
              write_beat[c] = 0;
              dram[key_of(c, write_line[c])] = write_data[c];
              if (is_carve(write_line[c])) begin
                check_writes[c]++;
              end else begin
                sched_data_writes[c]++;
                sched_last_write_cycle[c] = cycle;
              end
            end
          end else begin
            if (address[5:0] != 6'd0 || req_data[128*c +: 128] != '0 || req_mask[16*c +: 16] != '0) begin
              fail($sformatf("scheduler %0d: read %h with nonzero offset, data or mask", c, address));
            end
            entry.line = line;
            entry.data = memory_line(1'b1, key);
            if (armed_flips.exists(key)) begin
              entry.data = entry.data ^ armed_flips[key];
              armed_flips.delete(key);
            end
            entry.due = cycle + longint'(sched_latency);
            reads[c].push_back(entry);
            if (is_carve(line)) begin
              check_reads[c]++;
            end else begin
              data_reads[c]++;
            end
          end
        end
        // stalls as seen at the pins
        if (req_valid[c] && !req_ready[c]) begin
          sched_stall_cycles[c]++;
          if (!req_stalled[c]) begin
            sched_first_stalls[c]++;
            if (req_write[c] && is_carve(line)) begin
              sched_write_back_stalls[c]++;
            end
          end
          stall_length[c]++;
          if (stall_length[c] > sched_longest_stall[c]) begin
            sched_longest_stall[c] = stall_length[c];
          end
        end else begin
          stall_length[c] = 0;
        end

        req_stalled[c] <= req_valid[c] && !req_ready[c];
        held_write[c] <= req_write[c];
        held_addr[34*c +: 34] <= req_addr[34*c +: 34];
        held_data[128*c +: 128] <= req_data[128*c +: 128];
        held_mask[16*c +: 16] <= req_mask[16*c +: 16];
        req_ready[c] <= next_ready(sched_ready_pattern[c], pattern_step[c], sched_first_drop[c], req_valid[c],
                                   sched_stall_percent);
        pattern_step[c]++;

        // response beat
        if (rsp_valid[c] && rsp_ready[c]) begin
          if (response_beat[c] == 0) begin
            sched_beat0_cycle[c] = cycle;
          end
          response_beat[c]++;
          if (response_beat[c] == 4) begin
            response_beat[c] = 0;
            void'(reads[c].pop_front());
          end
        end
        sched_pending[c] = reads[c].size() + (write_beat[c] != 0 ? 1 : 0);
        if (reads[c].size() != 0 && reads[c][0].due <= cycle + 1) begin
          rsp_valid[c] <= 1'b1;
          rsp_data[128*c +: 128] <= reads[c][0].data[128*response_beat[c] +: 128];
        end else begin
          rsp_valid[c] <= 1'b0;
          rsp_data[128*c +: 128] <= '0;
        end
      end
    end
  end

endmodule
