module mbist_top_tb;
  localparam int CYCLE_LIMIT = 20000;
  localparam int STATUS_W = 34;

  `include "ime_top_harness.svh"

  int errors;
  int cycles;
  logic counting;
  logic [STATUS_W-1:0] status;

  always @(posedge clk) begin
    if (counting) begin
      cycles <= cycles + 1;
    end
  end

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
