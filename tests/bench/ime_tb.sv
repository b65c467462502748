module ime_tb;

  import ime_tb_state_pkg::*;
  import ime_tb_runs_pkg::*;


  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic tck;
  logic tap_trst_n;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic test_mode = 1'b0;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic csr_req;
  logic csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic csr_error;
  logic [7:0] host_req_valid;
  logic [7:0] host_req_ready;
  logic [7:0] host_req_write;
  logic [8*34-1:0] host_req_addr;
  logic [8*128-1:0] host_req_data;
  logic [8*16-1:0] host_req_mask;
  logic [7:0] host_rsp_valid;
  logic [7:0] host_rsp_ready;
  logic [8*128-1:0] host_rsp_data;
  logic [7:0] host_rsp_error;
  logic [7:0] sched_req_valid;
  logic [7:0] sched_req_ready;
  logic [7:0] sched_req_write;
  logic [8*34-1:0] sched_req_addr;
  logic [8*128-1:0] sched_req_data;
  logic [8*16-1:0] sched_req_mask;
  logic [7:0] sched_rsp_valid;
  logic [7:0] sched_rsp_ready;
  logic [8*128-1:0] sched_rsp_data;

  ime_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .tck             (tck),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error),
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
    .sched_rsp_data  (sched_rsp_data)
  );

  ime_tb_host u_host (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (host_req_valid),
    .req_ready (host_req_ready),
    .req_write (host_req_write),
    .req_addr  (host_req_addr),
    .req_data  (host_req_data),
    .req_mask  (host_req_mask),
    .rsp_valid (host_rsp_valid),
    .rsp_ready (host_rsp_ready),
    .rsp_data  (host_rsp_data),
    .rsp_error (host_rsp_error)
  );

  ime_tb_sched u_sched (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (sched_req_valid),
    .req_ready (sched_req_ready),
    .req_write (sched_req_write),
    .req_addr  (sched_req_addr),
    .req_data  (sched_req_data),
    .req_mask  (sched_req_mask),
    .rsp_valid (sched_rsp_valid),
    .rsp_ready (sched_rsp_ready),
    .rsp_data  (sched_rsp_data)
  );

  ime_tb_csr u_csr (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .csr_error (csr_error)
  );

  ime_tb_tap u_tap (
    .tck        (tck),
    .tap_trst_n (tap_trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo)
  );

  // clocks

  realtime clk_half;
  bit clk_running = 1'b1;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    clk_half = period * 0.5ns;
    clk = 1'b0;
    #0.37ns;
    forever begin
      if (clk_running) begin
        clk = 1'b1;
      end
      #(clk_half);
      clk = 1'b0;
      #(clk_half);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.13ns;
    forever begin
      reg_clk = 1'b1;
      #2.5ns;
      reg_clk = 1'b0;
      #2.5ns;
    end
  end

  // the runs see the ports as sampled at each core clock edge
  always @(posedge clk) begin
    seen_host_req_ready = host_req_ready;
    seen_host_rsp_valid = host_rsp_valid;
    seen_sched_req_valid = sched_req_valid;
    cycle <= cycle + 1;
    -> clock_tick;
  end

  always @(posedge reg_clk) begin
    -> register_tick;
  end

  // pins driven by the runs
  assign rst_n = core_rst_n;
  assign reg_rst_n = register_rst_n;

  // test_mode moves on a falling clk edge. Verilator held the core in reset during test mode when the pin
  // changed from the run's task between edges, against both the specification and the four-state simulator.
  always @(negedge clk) begin
    test_mode <= test_mode_pin;
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  initial begin
    runs::main();
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog: the run did not finish in 200 us");
    $error("watchdog");
    $finish;
  end

  // handshakes stay low while the core is in reset
  always @(posedge clk) begin
    if (judging && !rst_n) begin
      if (host_req_ready !== 8'h00 || host_rsp_valid !== 8'h00 || sched_req_valid !== 8'h00
          || sched_rsp_ready !== 8'h00) begin
        fail($sformatf("core reset: handshake high during reset (host ready %b, host valid %b, scheduler valid %b, scheduler ready %b)",
                       host_req_ready, host_rsp_valid, sched_req_valid, sched_rsp_ready));
      end
    end
  end

endmodule
