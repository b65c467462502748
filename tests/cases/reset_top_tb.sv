module reset_top_tb;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 200;

  `include "ime_top_harness.svh"

  int errors;
  logic [31:0] idcode;

  function automatic bit known(logic [CHANNELS-1:0] value);
    return !$isunknown(value);
  endfunction

  task automatic expect_known(string phase);
    if (!known(host_req_ready) || !known(host_rsp_valid) || !known(host_rsp_error) || !known(sched_req_valid) ||
        !known(sched_rsp_ready) || $isunknown(csr_ack) || $isunknown(csr_error)) begin
      if (errors < 20) begin
        $error("%s: unknown control output, host_req_ready %b host_rsp_valid %b host_rsp_error %b sched_req_valid %b sched_rsp_ready %b csr_ack %b csr_error %b",
               phase, host_req_ready, host_rsp_valid, host_rsp_error, sched_req_valid, sched_rsp_ready, csr_ack,
               csr_error);
      end
      errors++;
    end
  endtask

  task automatic expect_closed(string phase);
    if (host_req_ready !== '0 || host_rsp_valid !== '0 || sched_req_valid !== '0 || sched_rsp_ready !== '0) begin
      if (errors < 20) begin
        $error("%s: handshake not low, host_req_ready %b host_rsp_valid %b sched_req_valid %b sched_rsp_ready %b",
               phase, host_req_ready, host_rsp_valid, sched_req_valid, sched_rsp_ready);
      end
      errors++;
    end
  endtask

  // tdo from test-logic-reset into shift-dr with idcode selected
  task automatic read_idcode(output logic [31:0] value);
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, tdo);
      value[bit_index] = tdo;
      if ($isunknown(tdo)) begin
        if (errors < 20) begin
          $error("tap_tdo is %b in shift-dr, bit %0d", tdo, bit_index);
        end
        errors++;
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  initial begin
    errors = 0;
    tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    csr_req = 1'b0;
    csr_write = 1'bx;
    csr_addr = 'x;
    csr_wdata = 'x;
    host_req_valid = '0;
    host_req_write = 'x;
    host_req_addr = 'x;
    host_req_data = 'x;
    host_req_mask = 'x;
    host_rsp_ready = '1;
    sched_req_ready = '1;
    sched_rsp_valid = '0;
    sched_rsp_data = 'x;

    // every reset at its minimum length, from an unknown state
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #10ns;
    tap_trst_n = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) begin
          @(posedge clk);
          #0.1ns;
          expect_closed("during rst_n");
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) begin
          @(posedge reg_clk);
        end
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    repeat (SETTLE_CYCLES) begin
      @(posedge clk);
      #0.1ns;
      expect_known("after reset");
    end
    read_idcode(idcode);
    if (idcode !== 32'h14D4_5001) begin
      $error("IDCODE reads %h", idcode);
      errors++;
    end
    expect_known("end");

    if (errors != 0) begin
      $error("reset check failed: %0d errors", errors);
    end else begin
      $display("reset check passed");
    end
    $finish;
  end

endmodule
