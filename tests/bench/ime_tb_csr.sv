module ime_tb_csr
  import ime_tb_state_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_error
);

  localparam int TIMEOUT = 4000;

  int waited;

  initial begin
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // acknowledge stays low while the port is in reset
  always @(posedge reg_clk) begin
    if (judging && !reg_rst_n && csr_ack) begin
      fail("register port: acknowledge high during reset");
    end
  end

  // four-phase access for each request, done once the acknowledge has dropped
  initial begin
    forever begin
      @(posedge reg_clk);
      if (csr_requested != csr_completed) begin
        csr_aborted = 1'b0;
        #0.2ns;
        csr_write = csr_request.write;
        csr_addr = csr_request.address;
        csr_wdata = csr_request.wdata;
        csr_req = 1'b1;
        -> csr_raised;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (csr_abort_on_reset && !reg_rst_n) begin
            csr_aborted = 1'b1;
          end
        end while (!csr_aborted && csr_ack !== 1'b1 && waited < TIMEOUT);
        if (waited >= TIMEOUT) begin
          fail($sformatf("register port: no acknowledge for address %h", csr_request.address));
        end
        csr_result_data = csr_aborted ? '0 : csr_rdata;
        csr_result_error = csr_aborted ? 1'b1 : csr_error;
        #0.2ns;
        csr_req = 1'b0;
        waited = 0;
        while (!csr_aborted && csr_ack !== 1'b0 && waited < TIMEOUT) begin
          @(posedge reg_clk);
          waited++;
          if (csr_abort_on_reset && !reg_rst_n) begin
            csr_aborted = 1'b1;
          end
        end
        if (waited >= TIMEOUT) begin
          fail($sformatf("register port: acknowledge stuck high after address %h", csr_request.address));
        end
        csr_completed = csr_requested;
      end
    end
  end

endmodule
