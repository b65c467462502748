module ime_tb_tap
  import ime_tb_state_pkg::*;
(
  output logic tck,
  output logic tap_trst_n,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo
);

  logic step_tms;

  assign tap_trst_n = trst_pin;
  assign tap_tms = tap_reset_tms || step_tms;

  initial begin
    tck = 1'b0;
    step_tms = 1'b0;
    tap_tdi = 1'b0;
    #7.3ns;
    forever begin
      if (tck_running) begin
        tck = 1'b1;
      end
      #10ns;
      tck = 1'b0;
      #10ns;
    end
  end

  // one tck cycle per request: inputs change after the falling edge, tdo is taken at the rising edge
  initial begin
    forever begin
      wait (tap_requested != tap_completed);
      @(negedge tck);
      tap_reset_tms = 1'b0;
      step_tms = tap_step_tms;
      tap_tdi = tap_step_tdi;
      @(posedge tck);
      tap_step_tdo = tap_tdo;
      tap_completed = tap_requested;
    end
  end

  // tms must be high at every release of tap_trst_n
  always @(posedge tap_trst_n) begin
    if (tap_tms !== 1'b1) begin
      fail("tap: tms low while tap_trst_n rose");
    end
  end

endmodule
