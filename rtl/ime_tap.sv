module ime_tap
  import ime_pkg::*;
(
  input  logic                  tck,
  input  logic                  tap_trst_n,
  input  logic                  tap_tms,
  input  logic                  tap_tdi,
  output logic                  tap_tdo,

  output logic                  start_toggle,
  output logic                  clear_toggle,

  input  logic                  bist_done,
  input  logic                  bist_pass,
  input  logic [4*CHANNELS-1:0] bist_fail_map
);

  localparam logic [31:0] IDCODE_VALUE = 32'h14D4_5001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam int STATUS_W = 4 * CHANNELS + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  logic [3:0]          instruction;
  logic [3:0]          ir_shift;
  logic [STATUS_W-1:0] dr_shift;
  logic [STATUS_W-1:0] status_seen;
  logic                done_seen;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tap_tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // mbist status into tck, the map only behind done
  ime_sync #(
    .WIDTH(STATUS_W)
  ) u_sync_status (
    .clk      (tck),
    .rst_n    (tap_trst_n),
    .async_in ({bist_fail_map, bist_pass, bist_done}),
    .sync_out (status_seen)
  );

  assign done_seen = status_seen[0];

  // shared data shift register, tdi enters at the selected length
  always_ff @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {2'b00, IDCODE_VALUE};
        IR_MBIST_STATUS: dr_shift <= done_seen ? status_seen : '0;
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {2'b00, tap_tdi, dr_shift[31:1]};
        IR_MBIST_CTRL:   dr_shift <= {{(STATUS_W-2){1'b0}}, tap_tdi, dr_shift[1]};
        IR_MBIST_STATUS: dr_shift <= {tap_tdi, dr_shift[STATUS_W-1:1]};
        default:         dr_shift <= {{(STATUS_W-1){1'b0}}, tap_tdi};
      endcase
    end
  end

  // mbist control, one toggle per request
  always_ff @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      start_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      start_toggle <= start_toggle ^ dr_shift[0];
      clear_toggle <= clear_toggle ^ dr_shift[1];
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
