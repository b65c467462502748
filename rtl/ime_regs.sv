module ime_regs
  import ime_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     test_mode,

  input  logic                     acc_valid,
  output logic                     acc_ready,
  input  logic                     acc_write,
  input  logic [11:0]              acc_addr,
  input  logic [31:0]              acc_wdata,
  output logic [31:0]              acc_rdata,
  output logic                     acc_error,

  output logic                     bc_valid,
  input  logic                     bc_ready,
  output logic [1:0]               bc_kind,
  output logic [4:0]               bc_addr,
  output logic [31:0]              bc_data,

  input  logic                     rec_valid,
  input  logic [1:0]               rec_kind,
  input  logic [CHAN_W-1:0]        rec_chan,
  input  logic [3:0]               rec_count,
  input  logic [LINE_W-1:0]        rec_line,

  input  logic [CHANNELS-1:0]      status_key_pending,
  input  logic [CHANNELS-1:0]      status_flush_done,
  input  logic                     mbist_running
);

  localparam logic [31:0] ID_VALUE = 32'h494D_0001;
  localparam int KEY_WORDS = 8;

  logic [9:0] word;

  logic is_id;
  logic is_control;
  logic is_status;
  logic is_key;
  logic is_commit;
  logic is_region;
  logic is_carve;
  logic is_log;
  logic is_err_clear;
  logic needs_broadcast;
  logic read_only;
  logic refused;

  logic                         engine_enable;
  logic                         flush_request;
  logic [3:0]                   region_enable;
  logic [3:0]                   region_encrypt;
  logic [3:0][LINE_W-1:0]       region_base;
  logic [3:0][LINE_W-1:0]       region_limit;
  logic [LINE_W-1:0]            carve_base;
  logic [KEY_WORDS-1:0][31:0]   key_words;

  logic       commit_send;
  logic       commit_wait;
  logic [3:0] commit_index;
  logic [5:0] commit_count;
  logic       commit_pending;

  logic [CHANNELS-1:0][2:0][15:0] err_count;
  logic [CHANNELS-1:0]            last_valid;
  logic [CHANNELS-1:0][1:0]       last_kind;
  logic [CHANNELS-1:0][LINE_W-1:0] last_line;

  logic        broadcast_free;
  logic        access_fire;
  logic        write_fire;
  logic        config_fire;
  logic [4:0]  config_addr;
  logic [31:0] config_data;
  logic [2:0]  region_index;
  logic [CHAN_W-1:0] log_chan;
  logic [15:0] count_selected;
  logic [15:0] count_next;

  // address decode
  assign word = acc_addr[11:2];
  assign is_id = word == 10'h000;
  assign is_control = word == 10'h001;
  assign is_status = word == 10'h002;
  assign is_key = word >= 10'h004 && word <= 10'h00B;
  assign is_commit = word == 10'h00C;
  assign is_region = word[9:3] == 7'h02;
  assign is_carve = word == 10'h018;
  assign is_log = word[9:5] == 5'h02;
  assign is_err_clear = word == 10'h080;

  assign region_index = word[2:0];
  assign log_chan = word[4:2];

  assign commit_pending = commit_send | commit_wait;
  assign needs_broadcast = is_control | is_region | is_carve;
  assign read_only = is_id | is_status | is_log;
  assign refused = commit_pending & (is_key | (is_commit & acc_wdata[0]));

  // read data and error
  always_comb begin
    acc_rdata = '0;
    if (!acc_write) begin
      if (is_id) begin
        acc_rdata = ID_VALUE;
      end else if (is_control) begin
        acc_rdata[0] = engine_enable;
      end else if (is_status) begin
        acc_rdata[0] = commit_pending;
        acc_rdata[1] = &status_flush_done;
        acc_rdata[2] = mbist_running;
        acc_rdata[15:8] = status_key_pending;
      end else if (is_region && !region_index[0]) begin
        acc_rdata[31] = region_enable[region_index[2:1]];
        acc_rdata[30] = region_encrypt[region_index[2:1]];
        acc_rdata[27:0] = region_base[region_index[2:1]];
      end else if (is_region) begin
        acc_rdata[27:0] = region_limit[region_index[2:1]];
      end else if (is_carve) begin
        acc_rdata[27:0] = carve_base;
      end else if (is_log && word[1:0] == 2'd3) begin
        acc_rdata[31] = last_valid[log_chan];
        acc_rdata[29:28] = last_kind[log_chan];
        acc_rdata[27:0] = last_line[log_chan];
      end else if (is_log && word[1]) begin
        acc_rdata[15:0] = err_count[log_chan][2];
      end else if (is_log && word[0]) begin
        acc_rdata[15:0] = err_count[log_chan][1];
      end else if (is_log) begin
        acc_rdata[15:0] = err_count[log_chan][0];
      end
    end
  end

  always_comb begin
    if (acc_write) begin
      acc_error = read_only | refused | !(needs_broadcast | is_key | is_commit | is_err_clear);
    end else begin
      acc_error = !(read_only | needs_broadcast | is_key | is_commit | is_err_clear);
    end
  end

  // configuration writes wait for the broadcast register
  assign broadcast_free = !bc_valid | bc_ready;
  assign acc_ready = !(acc_write & needs_broadcast) | (broadcast_free & !commit_send & !flush_request);
  assign access_fire = acc_valid & acc_ready;
  assign write_fire = access_fire & acc_write & !acc_error;
  assign config_fire = write_fire & needs_broadcast;

  always_comb begin
    config_addr = CFG_CONTROL;
    config_data = {31'b0, acc_wdata[0]};
    if (is_region && !region_index[0]) begin
      config_addr = CFG_REGION0_BASE + 5'(region_index);
      config_data = {acc_wdata[31:30], 2'b00, acc_wdata[27:0]};
    end else if (is_region) begin
      config_addr = CFG_REGION0_BASE + 5'(region_index);
      config_data = {4'b0, acc_wdata[27:0]};
    end else if (is_carve) begin
      config_addr = CFG_CARVE_BASE;
      config_data = {4'b0, acc_wdata[27:0]};
    end
  end

  // configuration copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
      region_enable <= '0;
      region_encrypt <= '0;
      region_base <= '0;
      region_limit <= '0;
      carve_base <= '0;
    end else if (config_fire) begin
      if (is_control) begin
        engine_enable <= acc_wdata[0];
      end
      if (is_region && !region_index[0]) begin
        region_enable[region_index[2:1]] <= acc_wdata[31];
        region_encrypt[region_index[2:1]] <= acc_wdata[30];
        region_base[region_index[2:1]] <= acc_wdata[27:0];
      end
      if (is_region && region_index[0]) begin
        region_limit[region_index[2:1]] <= acc_wdata[27:0];
      end
      if (is_carve) begin
        carve_base <= acc_wdata[27:0];
      end
    end
  end

  // key staging, never scanned
  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      key_words <= '0;
    end else if (!rst_n) begin
      key_words <= '0;
    end else if (write_fire && is_key) begin
      key_words[word[2:0] - 3'd4] <= acc_wdata;
    end
  end

  // key commit sequence
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      commit_send <= 1'b0;
      commit_wait <= 1'b0;
      commit_index <= '0;
      commit_count <= '0;
    end else if (commit_send) begin
      if (broadcast_free) begin
        commit_index <= commit_index + 4'd1;
        if (commit_index == 4'd8) begin
          commit_send <= 1'b0;
          commit_wait <= 1'b1;
          commit_count <= '0;
        end
      end
    end else if (commit_wait) begin
      if (commit_count != '1) begin
        if (!bc_valid) begin
          commit_count <= commit_count + 6'd1;
        end
      end else if (status_key_pending == '0) begin
        commit_wait <= 1'b0;
      end
    end else if (write_fire && is_commit && acc_wdata[0]) begin
      commit_send <= 1'b1;
      commit_index <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flush_request <= 1'b0;
    end else if (config_fire && is_control && acc_wdata[1]) begin
      flush_request <= 1'b1;
    end else if (broadcast_free && !commit_send) begin
      flush_request <= 1'b0;
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bc_valid <= 1'b0;
      bc_kind <= '0;
      bc_addr <= '0;
      bc_data <= '0;
    end else if (broadcast_free) begin
      if (commit_send && commit_index == 4'd8) begin
        bc_valid <= 1'b1;
        bc_kind <= BC_KEY_COMMIT;
        bc_addr <= '0;
        bc_data <= '0;
      end else if (commit_send) begin
        bc_valid <= 1'b1;
        bc_kind <= BC_CFG_WRITE;
        bc_addr <= CFG_DATA_KEY0 + 5'(commit_index[2:0]);
        bc_data <= key_words[commit_index[2:0]];
      end else if (flush_request) begin
        bc_valid <= 1'b1;
        bc_kind <= BC_FLUSH;
        bc_addr <= '0;
        bc_data <= '0;
      end else if (config_fire) begin
        bc_valid <= 1'b1;
        bc_kind <= BC_CFG_WRITE;
        bc_addr <= config_addr;
        bc_data <= config_data;
      end else begin
        bc_valid <= 1'b0;
      end
    end
  end

  // error logs, one shared saturating adder, each record carrying a count of one kind
  logic [16:0] count_sum;

  always_comb begin
    case (rec_kind)
      2'd0: count_selected = err_count[rec_chan][0];
      2'd1: count_selected = err_count[rec_chan][1];
      default: count_selected = err_count[rec_chan][2];
    endcase
  end
  assign count_sum = {1'b0, count_selected} + 17'(rec_count);
  assign count_next = count_sum[16] ? 16'hFFFF : count_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n || (write_fire && is_err_clear && acc_wdata[0])) begin
      err_count <= '0;
      last_valid <= '0;
      last_kind <= '0;
      last_line <= '0;
    end else if (rec_valid) begin
      case (rec_kind)
        2'd0: err_count[rec_chan][0] <= count_next;
        2'd1: err_count[rec_chan][1] <= count_next;
        2'd2: err_count[rec_chan][2] <= count_next;
        default: ;
      endcase
      last_valid[rec_chan] <= 1'b1;
      last_kind[rec_chan] <= rec_kind;
      last_line[rec_chan] <= rec_line;
    end
  end

endmodule
