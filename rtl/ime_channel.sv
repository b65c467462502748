module ime_channel
  import ime_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHAN_W-1:0]   chan_id,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,

  input  logic                host_req_valid,
  output logic                host_req_ready,
  input  logic                host_req_write,
  input  logic [ADDR_W-1:0]   host_req_addr,
  input  logic [DATA_W-1:0]   host_req_data,
  input  logic [MASK_W-1:0]   host_req_mask,
  output logic                host_rsp_valid,
  input  logic                host_rsp_ready,
  output logic [DATA_W-1:0]   host_rsp_data,
  output logic                host_rsp_error,

  output logic                sched_req_valid,
  input  logic                sched_req_ready,
  output logic                sched_req_write,
  output logic [ADDR_W-1:0]   sched_req_addr,
  output logic [DATA_W-1:0]   sched_req_data,
  output logic [MASK_W-1:0]   sched_req_mask,
  input  logic                sched_rsp_valid,
  output logic                sched_rsp_ready,
  input  logic [DATA_W-1:0]   sched_rsp_data,

  input  logic                bc_valid,
  input  logic [1:0]          bc_kind,
  input  logic [4:0]          bc_addr,
  input  logic [31:0]         bc_data,

  output logic                evt_valid,
  input  logic                evt_ready,
  output logic [1:0]          evt_kind,
  output logic [31:0]         evt_data,

  output logic                key_pending,
  output logic                flush_done,
  output logic                bist_quiesced,
  output logic [3:0]          bist_fail
);

  localparam int XTS_FIFO_DEPTH = 2 * ROUND_STAGES + 2;

  // the chains are stitched by the flow
  assign scan_out = '0;

  // the partition's own reset synchronizer keeps the release local, so no reset path crosses the strip in one cycle
  logic core_rst_n;

  ime_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  // scan entry
  logic clear;
  logic scan_shift_en;
  logic unit_rst_n;

  ime_scan_clear u_scan_clear (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clear         (clear),
    .scan_shift_en (scan_shift_en)
  );

  // data registers of every unit are cleared with the engine on scan entry
  assign unit_rst_n = core_rst_n && !clear;

  // configuration
  logic                bc_q_valid;
  logic [1:0]          bc_q_kind;
  logic [4:0]          bc_q_addr;
  logic [31:0]         bc_q_data;
  logic [127:0]        data_key;
  logic [127:0]        tweak_key;
  logic                key_load;
  logic                key_ready;
  logic                encrypted_idle;
  logic                key_hold;
  logic [3:0]          region_enable;
  logic [3:0]          region_encrypt;
  logic [LINE_W-1:0]   region_base [4];
  logic [LINE_W-1:0]   region_limit [4];
  logic [LINE_W-1:0]   carve_base;
  logic                engine_enable;
  logic                flush_request;
  logic                enter_request;

  ime_cfg u_cfg (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .test_mode      (test_mode),
    .bc_valid       (bc_valid),
    .bc_kind        (bc_kind),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .bc_q_valid     (bc_q_valid),
    .bc_q_kind      (bc_q_kind),
    .bc_q_addr      (bc_q_addr),
    .bc_q_data      (bc_q_data),
    .data_key       (data_key),
    .tweak_key      (tweak_key),
    .key_load       (key_load),
    .key_ready      (key_ready),
    .encrypted_idle (encrypted_idle),
    .key_hold       (key_hold),
    .key_pending    (key_pending),
    .region_enable  (region_enable),
    .region_encrypt (region_encrypt),
    .region_base    (region_base),
    .region_limit   (region_limit),
    .carve_base     (carve_base),
    .engine_enable  (engine_enable),
    .flush_request  (flush_request)
  );

  // link ports
  logic                req_valid;
  logic                req_ready;
  logic                req_write;
  logic [ADDR_W-1:0]   req_addr;
  logic [DATA_W-1:0]   req_data;
  logic [MASK_W-1:0]   req_mask;
  logic                rsp_valid;
  logic                rsp_room;
  logic                rsp_room_two;
  logic [DATA_W-1:0]   rsp_data;
  logic                rsp_error;

  // flush and memory test close the host port between lines, so a started write still completes
  logic       port_ready;
  logic       port_closed;
  logic [1:0] port_write_beat;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      port_write_beat <= '0;
    end else if (host_req_valid && host_req_ready && host_req_write) begin
      port_write_beat <= port_write_beat + 2'd1;
    end
  end

  assign port_closed = (flush_request || enter_request) && port_write_beat == 2'd0;
  assign host_req_ready = port_ready && !port_closed;

  ime_host_if u_host_if (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .host_req_valid (host_req_valid && !port_closed),
    .host_req_ready (port_ready),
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
    .rsp_valid      (rsp_valid),
    .rsp_room       (rsp_room),
    .rsp_room_two   (rsp_room_two),
    .rsp_data       (rsp_data),
    .rsp_error      (rsp_error)
  );

  logic                sreq_valid;
  logic                sreq_room;
  logic                sreq_room_two;
  logic                sreq_empty;
  logic                sreq_write;
  logic [ADDR_W-1:0]   sreq_addr;
  logic [DATA_W-1:0]   sreq_data;
  logic [MASK_W-1:0]   sreq_mask;
  logic                srsp_valid;
  logic [DATA_W-1:0]   srsp_data;

  ime_sched_if u_sched_if (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .sched_req_valid (sched_req_valid),
    .sched_req_ready (sched_req_ready),
    .sched_req_write (sched_req_write),
    .sched_req_addr  (sched_req_addr),
    .sched_req_data  (sched_req_data),
    .sched_req_mask  (sched_req_mask),
    .sched_rsp_valid (sched_rsp_valid),
    .sched_rsp_ready (sched_rsp_ready),
    .sched_rsp_data  (sched_rsp_data),
    .req_valid       (sreq_valid),
    .req_room        (sreq_room),
    .req_room_two    (sreq_room_two),
    .req_empty       (sreq_empty),
    .req_write       (sreq_write),
    .req_addr        (sreq_addr),
    .req_data        (sreq_data),
    .req_mask        (sreq_mask),
    .rsp_valid       (srsp_valid),
    .rsp_ready       (1'b1),
    .rsp_data        (srsp_data)
  );

  // memory test port
  logic         bist_mode;
  logic         exit_pulse;
  logic         data_bist_ce;
  logic         data_bist_we;
  logic [7:0]   data_bist_addr;
  logic [127:0] data_bist_wdata;
  logic [127:0] cache_data_rdata;
  logic         tag_bist_ce;
  logic         tag_bist_we;
  logic [5:0]   tag_bist_addr;
  logic [27:0]  tag_bist_wdata;
  logic [27:0]  cache_tag_rdata;
  logic         stage_bist_wen;
  logic [6:0]   stage_bist_waddr;
  logic [63:0]  stage_bist_wdata;
  logic         stage_bist_ren;
  logic [6:0]   stage_bist_raddr;
  logic [63:0]  stage_rdata_low;
  logic [63:0]  stage_rdata_high;
  logic         quiesced;

  ime_bist_port u_bist_port (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .bc_valid         (bc_q_valid),
    .bc_kind          (bc_q_kind),
    .bc_addr          (bc_q_addr),
    .bc_data          (bc_q_data),
    .quiesced         (quiesced),
    .bist_mode        (bist_mode),
    .enter_request    (enter_request),
    .exit_pulse       (exit_pulse),
    .data_bist_ce     (data_bist_ce),
    .data_bist_we     (data_bist_we),
    .data_bist_addr   (data_bist_addr),
    .data_bist_wdata  (data_bist_wdata),
    .data_rdata       (cache_data_rdata),
    .tag_bist_ce      (tag_bist_ce),
    .tag_bist_we      (tag_bist_we),
    .tag_bist_addr    (tag_bist_addr),
    .tag_bist_wdata   (tag_bist_wdata),
    .tag_rdata        (cache_tag_rdata),
    .stage_bist_wen   (stage_bist_wen),
    .stage_bist_waddr (stage_bist_waddr),
    .stage_bist_wdata (stage_bist_wdata),
    .stage_bist_ren   (stage_bist_ren),
    .stage_bist_raddr (stage_bist_raddr),
    .stage_rdata_low  (stage_rdata_low),
    .stage_rdata_high (stage_rdata_high),
    .bist_fail        (bist_fail)
  );

  assign bist_quiesced = quiesced;

  // check-line cache
  logic                op_valid;
  logic                op_ready;
  logic                op_update;
  logic [LINE_W-1:0]   op_line;
  logic [63:0]         op_check;
  logic [7:0]          op_bytes;
  logic                done_valid;
  logic [63:0]         done_check;
  logic                cache_flush_request;
  logic                cache_flush_done;
  logic                cache_want;
  logic                cache_want_write;
  logic                cache_grant;
  logic [ADDR_W-1:0]   cache_addr;
  logic [DATA_W-1:0]   cache_data;
  logic                fill_valid;

  ime_ccache u_ccache (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .carve_base       (carve_base),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_update        (op_update),
    .op_line          (op_line),
    .op_check         (op_check),
    .op_bytes         (op_bytes),
    .done_valid       (done_valid),
    .done_check       (done_check),
    .flush_request    (cache_flush_request),
    .flush_done       (cache_flush_done),
    .invalidate       (exit_pulse),
    .sched_want       (cache_want),
    .sched_want_write (cache_want_write),
    .sched_grant      (cache_grant),
    .sched_addr       (cache_addr),
    .sched_data       (cache_data),
    .fill_valid       (fill_valid),
    .fill_data        (srsp_data),
    .bist_sel         (bist_mode),
    .data_bist_ce     (data_bist_ce),
    .data_bist_we     (data_bist_we),
    .data_bist_addr   (data_bist_addr),
    .data_bist_wdata  (data_bist_wdata),
    .data_rdata       (cache_data_rdata),
    .tag_bist_ce      (tag_bist_ce),
    .tag_bist_we      (tag_bist_we),
    .tag_bist_addr    (tag_bist_addr),
    .tag_bist_wdata   (tag_bist_wdata),
    .tag_rdata        (cache_tag_rdata)
  );

  // staging buffer
  logic          stage_wen;
  logic [6:0]    stage_waddr;
  logic [15:0]   stage_wmask;
  logic [1:0]    stage_wsel;
  logic [127:0]  stage_wdata;
  logic          stage_ren;
  logic [6:0]    stage_raddr;
  logic [127:0]  stage_rdata;

  ime_stage u_stage (
    .clk              (clk),
    .wen              (stage_wen),
    .waddr            (stage_waddr),
    .wdata            (stage_wdata),
    .wmask_bytes      (stage_wmask),
    .ren              (stage_ren),
    .raddr            (stage_raddr),
    .rdata            (stage_rdata),
    .bist_sel         (bist_mode),
    .bist_wen         (stage_bist_wen),
    .bist_waddr       (stage_bist_waddr),
    .bist_wdata       (stage_bist_wdata),
    .bist_ren         (stage_bist_ren),
    .bist_raddr       (stage_bist_raddr),
    .bist_rdata_low   (stage_rdata_low),
    .bist_rdata_high  (stage_rdata_high)
  );

  // correction
  logic          dec_in_valid;
  logic [15:0]   dec_in_check;
  logic          dec_out_valid;
  logic [127:0]  dec_out_data;
  logic [1:0]    dec_corrected;
  logic [1:0]    dec_uncorrectable;
  logic [15:0]   dec_syndrome;

  ime_ecc_dec u_ecc_dec (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .in_valid          (dec_in_valid),
    .in_data           (srsp_data),
    .in_check          (dec_in_check),
    .out_valid         (dec_out_valid),
    .out_data          (dec_out_data),
    .out_corrected     (dec_corrected),
    .out_uncorrectable (dec_uncorrectable),
    .out_syndrome      (dec_syndrome)
  );

  // encoding of outgoing write beats
  logic [15:0] enc_check;

  ime_ecc_enc u_ecc_enc (
    .data  (stage_rdata),
    .check (enc_check)
  );

  // xts engine
  logic          job_valid;
  logic          job_ready;
  logic [1:0]    job_slot;
  logic [30:0]   job_tweak;
  logic          blk_valid;
  logic          blk_ready;
  logic [1:0]    blk_slot;
  logic [1:0]    blk_index;
  logic          blk_decrypt;
  logic [127:0]  blk_data;
  logic          xts_out_valid;
  logic [1:0]    xts_out_slot;
  logic [1:0]    xts_out_index;
  logic [127:0]  xts_out_data;
  logic [3:0]    tweak_valid;

  ime_xts u_xts (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .clear       (clear),
    .data_key    (data_key),
    .tweak_key   (tweak_key),
    .key_load    (key_load),
    .key_ready   (key_ready),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_slot    (job_slot),
    .job_tweak   (job_tweak),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_slot    (blk_slot),
    .blk_index   (blk_index),
    .blk_decrypt (blk_decrypt),
    .blk_data    (blk_data),
    .out_valid   (xts_out_valid),
    .out_slot    (xts_out_slot),
    .out_index   (xts_out_index),
    .out_data    (xts_out_data),
    .tweak_valid (tweak_valid)
  );

  // engine input register, loaded from the staging buffer
  logic feed_load;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      blk_data <= '0;
    end else if (feed_load) begin
      blk_data <= stage_rdata;
    end
  end

  // engine results wait here while the correction path owns the write port
  logic                              xfifo_pop;
  logic                              xfifo_valid;
  logic [131:0]                      xfifo_data;
  logic [$clog2(XTS_FIFO_DEPTH):0]   xfifo_count;

  ime_fifo #(
    .WIDTH (132),
    .DEPTH (XTS_FIFO_DEPTH)
  ) u_xts_fifo (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .push      (xts_out_valid),
    .push_data ({xts_out_slot, xts_out_index, xts_out_data}),
    .pop       (xfifo_pop),
    .out_valid (xfifo_valid),
    .out_data  (xfifo_data),
    .count     (xfifo_count)
  );

  // staging write data
  localparam logic [1:0] WSEL_HOST = 2'd0;
  localparam logic [1:0] WSEL_DEC = 2'd1;
  localparam logic [1:0] WSEL_XTS = 2'd2;

  always_comb begin
    case (stage_wsel)
      WSEL_DEC: stage_wdata = dec_out_data;
      WSEL_XTS: stage_wdata = xfifo_data[127:0];
      default: stage_wdata = req_data;
    endcase
  end

  // host response data
  logic rsp_bypass;
  logic rsp_zero;

  assign rsp_data = rsp_bypass ? dec_out_data : (rsp_zero ? '0 : stage_rdata);

  // scheduler request data
  logic [1:0] sreq_sel;

  localparam logic [1:0] SSEL_NONE = 2'd0;
  localparam logic [1:0] SSEL_STAGE = 2'd1;
  localparam logic [1:0] SSEL_CACHE = 2'd2;

  always_comb begin
    case (sreq_sel)
      SSEL_STAGE: sreq_data = stage_rdata;
      SSEL_CACHE: sreq_data = cache_data;
      default: sreq_data = '0;
    endcase
  end

  // sequencer
  ime_seq u_seq (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .chan_id             (chan_id),
    .region_enable       (region_enable),
    .region_encrypt      (region_encrypt),
    .region_base         (region_base),
    .region_limit        (region_limit),
    .carve_base          (carve_base),
    .engine_enable       (engine_enable),
    .flush_request       (flush_request),
    .key_hold            (key_hold),
    .encrypted_idle      (encrypted_idle),
    .enter_request       (enter_request),
    .bist_mode           (bist_mode),
    .exit_pulse          (exit_pulse),
    .quiesced            (quiesced),
    .flush_done          (flush_done),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_mask            (req_mask),
    .rsp_valid           (rsp_valid),
    .rsp_room            (rsp_room),
    .rsp_room_two        (rsp_room_two),
    .rsp_error           (rsp_error),
    .rsp_bypass          (rsp_bypass),
    .rsp_zero            (rsp_zero),
    .sreq_valid          (sreq_valid),
    .sreq_room           (sreq_room),
    .sreq_room_two       (sreq_room_two),
    .sreq_empty          (sreq_empty),
    .sreq_write          (sreq_write),
    .sreq_addr           (sreq_addr),
    .sreq_mask           (sreq_mask),
    .sreq_sel            (sreq_sel),
    .srsp_valid          (srsp_valid),
    .fill_valid          (fill_valid),
    .dec_in_valid        (dec_in_valid),
    .dec_in_check        (dec_in_check),
    .dec_out_valid       (dec_out_valid),
    .dec_corrected       (dec_corrected),
    .dec_uncorrectable   (dec_uncorrectable),
    .enc_check           (enc_check),
    .stage_wen           (stage_wen),
    .stage_waddr         (stage_waddr),
    .stage_wmask         (stage_wmask),
    .stage_wsel          (stage_wsel),
    .stage_ren           (stage_ren),
    .stage_raddr         (stage_raddr),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op_update           (op_update),
    .op_line             (op_line),
    .op_check            (op_check),
    .op_bytes            (op_bytes),
    .done_valid          (done_valid),
    .done_check          (done_check),
    .cache_flush_request (cache_flush_request),
    .cache_flush_done    (cache_flush_done),
    .cache_want          (cache_want),
    .cache_want_write    (cache_want_write),
    .cache_grant         (cache_grant),
    .cache_addr          (cache_addr),
    .key_ready           (key_ready),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_slot            (job_slot),
    .job_tweak           (job_tweak),
    .feed_load           (feed_load),
    .blk_valid           (blk_valid),
    .blk_ready           (blk_ready),
    .blk_slot            (blk_slot),
    .blk_index           (blk_index),
    .blk_decrypt         (blk_decrypt),
    .tweak_valid         (tweak_valid),
    .xts_out_valid       (xts_out_valid),
    .xfifo_valid         (xfifo_valid),
    .xfifo_slot          (xfifo_data[131:130]),
    .xfifo_index         (xfifo_data[129:128]),
    .xfifo_count         (4'(xfifo_count)),
    .xfifo_pop           (xfifo_pop),
    .evt_valid           (evt_valid),
    .evt_ready           (evt_ready),
    .evt_kind            (evt_kind),
    .evt_data            (evt_data)
  );

endmodule
