module mbist_top_tb;

  localparam int CHANNELS = 8;
  localparam int CYCLE_LIMIT = 20000;
  localparam int STATUS_W = 34;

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

  int errors;
  int cycles;
  logic counting;
  logic [STATUS_W-1:0] status;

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

  always @(posedge clk) begin
    if (counting) begin
      cycles <= cycles + 1;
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

  // from run-test-idle through shift-ir and back
  task automatic load_instruction(logic [3:0] code);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // from run-test-idle through shift-dr and back, least significant bit first
  task automatic shift_data(int length, logic [STATUS_W-1:0] data_in, output logic [STATUS_W-1:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  initial begin
    errors = 0;
    cycles = 0;
    counting = 1'b0;
    tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    host_req_valid = '0;
    host_req_write = '0;
    host_req_addr = '0;
    host_req_data = '0;
    host_req_mask = '0;
    host_rsp_ready = '1;
    sched_req_ready = '1;
    sched_rsp_valid = '0;
    sched_rsp_data = '0;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    repeat (40) begin
      @(posedge reg_clk);
    end
    tap_trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (100) begin
      @(posedge clk);
    end

    // start a run, counted from before the shift so the count is never short
    tap_step(1'b0, 1'b0, status[0]);
    load_instruction(4'b1000);
    counting = 1'b1;
    shift_data(2, 34'b01, status);

    // poll until done
    load_instruction(4'b1001);
    status = '0;
    while (status[0] !== 1'b1 && cycles < 2 * CYCLE_LIMIT) begin
      shift_data(STATUS_W, '0, status);
    end
    counting = 1'b0;

    $display("mbist status %b after %0d core cycles: done %b pass %b map %h", status, cycles, status[0], status[1],
             status[STATUS_W-1:2]);
    if (status[0] !== 1'b1) begin
      $error("mbist not done after %0d core cycles", cycles);
      errors++;
    end
    if (status[1] !== 1'b1) begin
      $error("mbist did not pass");
      errors++;
    end
    if (status[STATUS_W-1:2] !== '0) begin
      $error("failing-macro map %h", status[STATUS_W-1:2]);
      errors++;
    end
    if (cycles >= CYCLE_LIMIT) begin
      $error("mbist took %0d core cycles, the limit is %0d", cycles, CYCLE_LIMIT);
      errors++;
    end

    if (errors != 0) begin
      $error("mbist check failed: %0d errors", errors);
    end else begin
      $display("mbist check passed");
    end
    $finish;
  end

endmodule
