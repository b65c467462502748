module reset_channel_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 200;

  logic         clk;
  logic         rst_n;
  logic [2:0]   chan_id;
  logic         test_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [33:0]  host_req_addr;
  logic [127:0] host_req_data;
  logic [15:0]  host_req_mask;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [127:0] host_rsp_data;
  logic         host_rsp_error;
  logic         sched_req_valid;
  logic         sched_req_ready;
  logic         sched_req_write;
  logic [33:0]  sched_req_addr;
  logic [127:0] sched_req_data;
  logic [15:0]  sched_req_mask;
  logic         sched_rsp_valid;
  logic         sched_rsp_ready;
  logic [127:0] sched_rsp_data;
  logic         bc_valid;
  logic [1:0]   bc_kind;
  logic [4:0]   bc_addr;
  logic [31:0]  bc_data;
  logic         evt_valid;
  logic         evt_ready;
  logic [1:0]   evt_kind;
  logic [31:0]  evt_data;
  logic         key_pending;
  logic         flush_done;
  logic         bist_quiesced;
  logic [3:0]   bist_fail;

  ime_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .chan_id         (chan_id),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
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

  int errors;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5ns;
      clk = ~clk;
    end
  end

  task automatic expect_known(string phase);
    if ($isunknown({host_req_ready, host_rsp_valid, host_rsp_error, sched_req_valid, sched_rsp_ready, evt_valid,
                    key_pending, flush_done, bist_quiesced, bist_fail})) begin
      if (errors < 20) begin
        $error("%s: unknown control output, host_req_ready %b host_rsp_valid %b host_rsp_error %b sched_req_valid %b sched_rsp_ready %b evt_valid %b key_pending %b flush_done %b bist_quiesced %b bist_fail %b",
               phase, host_req_ready, host_rsp_valid, host_rsp_error, sched_req_valid, sched_rsp_ready, evt_valid,
               key_pending, flush_done, bist_quiesced, bist_fail);
      end
      errors++;
    end
  endtask

  task automatic expect_closed(string phase);
    if (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0 || sched_req_valid !== 1'b0 || sched_rsp_ready !== 1'b0) begin
      if (errors < 20) begin
        $error("%s: handshake not low, host_req_ready %b host_rsp_valid %b sched_req_valid %b sched_rsp_ready %b",
               phase, host_req_ready, host_rsp_valid, sched_req_valid, sched_rsp_ready);
      end
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    chan_id = 3'd5;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_req_valid = 1'b0;
    host_req_write = 1'bx;
    host_req_addr = 'x;
    host_req_data = 'x;
    host_req_mask = 'x;
    host_rsp_ready = 1'b1;
    sched_req_ready = 1'b1;
    sched_rsp_valid = 1'b0;
    sched_rsp_data = 'x;
    bc_valid = 1'b0;
    bc_kind = 'x;
    bc_addr = 'x;
    bc_data = 'x;
    evt_ready = 1'b1;

    // the shortest core reset, from an unknown state
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge clk);
      #0.1ns;
      expect_closed("during rst_n");
    end
    @(negedge clk);
    rst_n = 1'b1;

    repeat (SETTLE_CYCLES) begin
      @(posedge clk);
      #0.1ns;
      expect_known("after reset");
    end

    if (errors != 0) begin
      $error("reset check failed: %0d errors", errors);
    end else begin
      $display("reset check passed");
    end
    $finish;
  end

endmodule
