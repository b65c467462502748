module ime_top
  import ime_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,
  input  logic                         tck,
  input  logic                         tap_trst_n,
  input  logic                         tap_tms,
  input  logic                         tap_tdi,
  output logic                         tap_tdo,

  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [15:0]                  scan_in,
  output logic [15:0]                  scan_out,

  input  logic                         csr_req,
  input  logic                         csr_write,
  input  logic [11:0]                  csr_addr,
  input  logic [31:0]                  csr_wdata,
  output logic                         csr_ack,
  output logic [31:0]                  csr_rdata,
  output logic                         csr_error,

  input  logic [CHANNELS-1:0]          host_req_valid,
  output logic [CHANNELS-1:0]          host_req_ready,
  input  logic [CHANNELS-1:0]          host_req_write,
  input  logic [CHANNELS*ADDR_W-1:0]   host_req_addr,
  input  logic [CHANNELS*DATA_W-1:0]   host_req_data,
  input  logic [CHANNELS*MASK_W-1:0]   host_req_mask,
  output logic [CHANNELS-1:0]          host_rsp_valid,
  input  logic [CHANNELS-1:0]          host_rsp_ready,
  output logic [CHANNELS*DATA_W-1:0]   host_rsp_data,
  output logic [CHANNELS-1:0]          host_rsp_error,

  output logic [CHANNELS-1:0]          sched_req_valid,
  input  logic [CHANNELS-1:0]          sched_req_ready,
  output logic [CHANNELS-1:0]          sched_req_write,
  output logic [CHANNELS*ADDR_W-1:0]   sched_req_addr,
  output logic [CHANNELS*DATA_W-1:0]   sched_req_data,
  output logic [CHANNELS*MASK_W-1:0]   sched_req_mask,
  input  logic [CHANNELS-1:0]          sched_rsp_valid,
  output logic [CHANNELS-1:0]          sched_rsp_ready,
  input  logic [CHANNELS*DATA_W-1:0]   sched_rsp_data
);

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

  // resets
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

  // scan entry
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

  // register port and register block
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

  // test access and memory test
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

  // spine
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

  // partitions
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    ime_channel u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .chan_id         (CHAN_W'(c)),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in[2*c +: 2]),
      .scan_out        (scan_out[2*c +: 2]),
      .host_req_valid  (host_req_valid[c]),
      .host_req_ready  (host_req_ready[c]),
      .host_req_write  (host_req_write[c]),
      .host_req_addr   (host_req_addr[c*ADDR_W +: ADDR_W]),
      .host_req_data   (host_req_data[c*DATA_W +: DATA_W]),
      .host_req_mask   (host_req_mask[c*MASK_W +: MASK_W]),
      .host_rsp_valid  (host_rsp_valid[c]),
      .host_rsp_ready  (host_rsp_ready[c]),
      .host_rsp_data   (host_rsp_data[c*DATA_W +: DATA_W]),
      .host_rsp_error  (host_rsp_error[c]),
      .sched_req_valid (sched_req_valid[c]),
      .sched_req_ready (sched_req_ready[c]),
      .sched_req_write (sched_req_write[c]),
      .sched_req_addr  (sched_req_addr[c*ADDR_W +: ADDR_W]),
      .sched_req_data  (sched_req_data[c*DATA_W +: DATA_W]),
      .sched_req_mask  (sched_req_mask[c*MASK_W +: MASK_W]),
      .sched_rsp_valid (sched_rsp_valid[c]),
      .sched_rsp_ready (sched_rsp_ready[c]),
      .sched_rsp_data  (sched_rsp_data[c*DATA_W +: DATA_W]),
      .bc_valid        (bc_valid[c]),
      .bc_kind         (bc_kind[c]),
      .bc_addr         (bc_addr[c]),
      .bc_data         (bc_data[c]),
      .evt_valid       (evt_valid[c]),
      .evt_ready       (evt_ready[c]),
      .evt_kind        (evt_kind[c]),
      .evt_data        (evt_data[c]),
      .key_pending     (key_pending[c]),
      .flush_done      (flush_done[c]),
      .bist_quiesced   (bist_quiesced[c]),
      .bist_fail       (bist_fail[c])
    );
  end

endmodule
