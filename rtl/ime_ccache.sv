module ime_ccache
  import ime_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LINE_W-1:0]   carve_base,

  input  logic                op_valid,
  output logic                op_ready,
  input  logic                op_update,
  input  logic [LINE_W-1:0]   op_line,
  input  logic [63:0]         op_check,
  input  logic [7:0]          op_bytes,
  output logic                done_valid,
  output logic [63:0]         done_check,

  input  logic                flush_request,
  output logic                flush_done,
  input  logic                invalidate,

  output logic                sched_want,
  output logic                sched_want_write,
  input  logic                sched_grant,
  output logic [ADDR_W-1:0]   sched_addr,
  output logic [DATA_W-1:0]   sched_data,
  input  logic                fill_valid,
  input  logic [DATA_W-1:0]   fill_data,

  input  logic                bist_sel,
  input  logic                data_bist_ce,
  input  logic                data_bist_we,
  input  logic [7:0]          data_bist_addr,
  input  logic [127:0]        data_bist_wdata,
  output logic [127:0]        data_rdata,
  input  logic                tag_bist_ce,
  input  logic                tag_bist_we,
  input  logic [5:0]          tag_bist_addr,
  input  logic [27:0]         tag_bist_wdata,
  output logic [27:0]         tag_rdata
);

  typedef enum logic [2:0] {
    CACHE_IDLE,
    CACHE_COMPARE,
    CACHE_DECIDE,
    CACHE_WRITE_BACK,
    CACHE_FILL,
    CACHE_WAIT_FILL,
    CACHE_REPLAY,
    CACHE_FLUSH_TAG
  } cache_state_t;

  cache_state_t state;

  logic [CC_LINES-1:0]    line_valid;
  logic [CC_LINES-1:0]    line_dirty;
  logic                   op_is_update;
  logic [LINE_W-1:0]      line_q;
  logic [63:0]            check_q;
  logic [7:0]             bytes_q;
  logic [CC_TAG_W-1:0]    tag_q;
  logic [CC_INDEX_W-1:0]  index_q;
  logic                   hit_q;
  logic                   victim_dirty_q;
  logic [CC_TAG_W-1:0]    victim_q;
  logic [DATA_W-1:0]      entry_q;
  logic [1:0]             beat_q;
  logic                   flushing;
  logic [CC_INDEX_W-1:0]  flush_index;
  logic                   flush_scan;

  // check line and folded index of the offered operation
  logic [CC_TAG_W-1:0]   op_tag;
  logic [CC_INDEX_W-1:0] op_index;
  logic                  accept;

  assign op_tag = carve_base + CC_TAG_W'(op_line[LINE_W-1:3]);
  assign op_index = op_tag[5:0] ^ op_tag[11:6];
  assign op_ready = state == CACHE_IDLE && !flush_request;
  assign accept = op_valid && op_ready;

  // merged entry for an update
  logic [DATA_W-1:0] merged;

  always_comb begin
    merged = entry_q;
    for (int b = 0; b < 8; b++) begin
      // constant bases only, because Yosys writes a variable base on the left as a select at a
      // negative offset, which Verilator reads as zero, and the mutants check runs the bench on that
      if (bytes_q[b] && line_q[0]) begin
        merged[64 + 8 * b +: 8] = check_q[8 * b +: 8];
      end
      if (bytes_q[b] && !line_q[0]) begin
        merged[8 * b +: 8] = check_q[8 * b +: 8];
      end
    end
  end

  // macro ports
  logic                 tag_ce;
  logic                 tag_we;
  logic [5:0]           tag_addr;
  logic                 data_ce;
  logic                 data_we;
  logic [7:0]           data_addr;
  logic [DATA_W-1:0]    data_wdata;

  always_comb begin
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = index_q;
    data_ce = 1'b0;
    data_we = 1'b0;
    data_addr = {index_q, line_q[2:1]};
    data_wdata = merged;
    case (state)
      CACHE_IDLE: begin
        tag_ce = accept;
        tag_addr = op_index;
        data_ce = accept;
        data_addr = {op_index, op_line[2:1]};
        if (flush_scan) begin
          tag_ce = 1'b1;
          tag_addr = flush_index;
        end
      end
      CACHE_DECIDE: begin
        data_ce = hit_q && op_is_update;
        data_we = 1'b1;
      end
      CACHE_WRITE_BACK: begin
        data_ce = sched_grant;
        data_addr = {index_q, beat_q};
      end
      CACHE_FILL: begin
        tag_ce = sched_grant;
        tag_we = 1'b1;
      end
      CACHE_WAIT_FILL: begin
        data_ce = fill_valid;
        data_we = 1'b1;
        data_addr = {index_q, beat_q};
        data_wdata = fill_data;
      end
      CACHE_REPLAY: begin
        tag_ce = 1'b1;
        data_ce = 1'b1;
      end
      default: begin
      end
    endcase
  end

  ime_sram_1p #(
    .DEPTH (CC_LINES),
    .WIDTH (CC_TAG_W)
  ) u_tags (
    .clk        (clk),
    .ce         (tag_ce),
    .we         (tag_we),
    .addr       (tag_addr),
    .wdata      (tag_q),
    .rdata      (tag_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (tag_bist_ce),
    .bist_we    (tag_bist_we),
    .bist_addr  (tag_bist_addr),
    .bist_wdata (tag_bist_wdata)
  );

  ime_sram_1p #(
    .DEPTH (CC_ENTRIES),
    .WIDTH (DATA_W)
  ) u_data (
    .clk        (clk),
    .ce         (data_ce),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata),
    .rdata      (data_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (data_bist_ce),
    .bist_we    (data_bist_we),
    .bist_addr  (data_bist_addr),
    .bist_wdata (data_bist_wdata)
  );

  // a flush walks the indexes and writes back every dirty line
  assign flush_scan = state == CACHE_IDLE && flush_request && !flush_done && line_valid[flush_index] && line_dirty[flush_index];

  // scheduler requests
  assign sched_want = state == CACHE_WRITE_BACK || state == CACHE_FILL;
  assign sched_want_write = state == CACHE_WRITE_BACK;
  assign sched_data = data_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_addr <= '0;
    end else if (sched_grant && state == CACHE_WRITE_BACK) begin
      sched_addr <= {victim_q, beat_q, 4'b0};
    end else if (sched_grant) begin
      sched_addr <= {tag_q, 6'b0};
    end
  end

  // the hit is registered in the tag macro's read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      victim_dirty_q <= 1'b0;
      victim_q <= '0;
      entry_q <= '0;
    end else if (state == CACHE_COMPARE) begin
      hit_q <= line_valid[index_q] && tag_rdata == tag_q;
      victim_dirty_q <= line_valid[index_q] && line_dirty[index_q];
      victim_q <= tag_rdata;
      entry_q <= data_rdata;
    end else if (state == CACHE_FLUSH_TAG) begin
      victim_q <= tag_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CACHE_IDLE;
      op_is_update <= 1'b0;
      line_q <= '0;
      check_q <= '0;
      bytes_q <= '0;
      tag_q <= '0;
      index_q <= '0;
      beat_q <= '0;
      flushing <= 1'b0;
      flush_index <= '0;
      flush_done <= 1'b0;
      line_valid <= '0;
      line_dirty <= '0;
    end else begin
      case (state)
        CACHE_IDLE: begin
          if (!flush_request) begin
            flush_done <= 1'b0;
            flush_index <= '0;
          end
          if (flush_scan) begin
            index_q <= flush_index;
            flushing <= 1'b1;
            state <= CACHE_FLUSH_TAG;
          end else if (flush_request && !flush_done) begin
            flush_index <= flush_index + CC_INDEX_W'(1);
            flush_done <= flush_index == CC_INDEX_W'(CC_LINES - 1);
          end else if (accept) begin
            op_is_update <= op_update;
            line_q <= op_line;
            check_q <= op_check;
            bytes_q <= op_bytes;
            tag_q <= op_tag;
            index_q <= op_index;
            state <= CACHE_COMPARE;
          end
        end
        CACHE_COMPARE: begin
          state <= CACHE_DECIDE;
        end
        CACHE_DECIDE: begin
          beat_q <= '0;
          if (hit_q) begin
            if (op_is_update) begin
              line_dirty[index_q] <= 1'b1;
            end
            state <= CACHE_IDLE;
          end else if (victim_dirty_q) begin
            state <= CACHE_WRITE_BACK;
          end else begin
            state <= CACHE_FILL;
          end
        end
        CACHE_WRITE_BACK: begin
          if (sched_grant) begin
            beat_q <= beat_q + 2'd1;
            if (beat_q == 2'd3) begin
              if (flushing) begin
                line_dirty[index_q] <= 1'b0;
                flushing <= 1'b0;
                state <= CACHE_IDLE;
              end else begin
                state <= CACHE_FILL;
              end
            end
          end
        end
        CACHE_FILL: begin
          if (sched_grant) begin
            line_valid[index_q] <= 1'b0;
            line_dirty[index_q] <= 1'b0;
            state <= CACHE_WAIT_FILL;
          end
        end
        CACHE_WAIT_FILL: begin
          if (fill_valid) begin
            beat_q <= beat_q + 2'd1;
            if (beat_q == 2'd3) begin
              line_valid[index_q] <= 1'b1;
              state <= CACHE_REPLAY;
            end
          end
        end
        CACHE_REPLAY: begin
          state <= CACHE_COMPARE;
        end
        default: begin
          state <= CACHE_WRITE_BACK;
        end
      endcase
      if (invalidate) begin
        line_valid <= '0;
        line_dirty <= '0;
      end
    end
  end

  // result, straight from the registered entry
  assign done_valid = state == CACHE_DECIDE && hit_q;
  assign done_check = line_q[0] ? entry_q[127:64] : entry_q[63:0];

endmodule
