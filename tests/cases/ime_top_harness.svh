  localparam int CHANNELS = 8;

  logic                   clk;
  logic                   rst_n;
  logic                   reg_clk;
  logic                   reg_rst_n;
  logic                   tck;
  logic                   tap_trst_n;
  logic                   tap_tms;
  logic                   tap_tdi;
  logic                   tap_tdo;
  logic                   test_mode;
  logic                   scan_en;
  logic [15:0]            scan_in;
  logic [15:0]            scan_out;
  logic                   csr_req;
  logic                   csr_write;
  logic [11:0]            csr_addr;
  logic [31:0]            csr_wdata;
  logic                   csr_ack;
  logic [31:0]            csr_rdata;
  logic                   csr_error;
  logic [CHANNELS-1:0]    host_req_valid;
  logic [CHANNELS-1:0]    host_req_ready;
  logic [CHANNELS-1:0]    host_req_write;
  logic [CHANNELS*34-1:0] host_req_addr;
  logic [CHANNELS*128-1:0] host_req_data;
  logic [CHANNELS*16-1:0] host_req_mask;
  logic [CHANNELS-1:0]    host_rsp_valid;
  logic [CHANNELS-1:0]    host_rsp_ready;
  logic [CHANNELS*128-1:0] host_rsp_data;
  logic [CHANNELS-1:0]    host_rsp_error;
  logic [CHANNELS-1:0]    sched_req_valid;
  logic [CHANNELS-1:0]    sched_req_ready;
  logic [CHANNELS-1:0]    sched_req_write;
  logic [CHANNELS*34-1:0] sched_req_addr;
  logic [CHANNELS*128-1:0] sched_req_data;
  logic [CHANNELS*16-1:0] sched_req_mask;
  logic [CHANNELS-1:0]    sched_rsp_valid;
  logic [CHANNELS-1:0]    sched_rsp_ready;
  logic [CHANNELS*128-1:0] sched_rsp_data;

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


  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #0.5ns;
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #0.2ns;
    forever begin
      #2.5ns;
      reg_clk = ~reg_clk;
    end
  end

  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #10ns;
    tdo = tap_tdo;
    tck = 1'b1;
    #10ns;
    tck = 1'b0;
  endtask
