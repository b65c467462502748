module ime_mbist
  import ime_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     tap_trst_n,
  input  logic                     start_toggle,
  input  logic                     clear_toggle,

  output logic                     bc_valid,
  output logic [1:0]               bc_kind,
  output logic [4:0]               bc_addr,
  output logic [31:0]              bc_data,

  input  logic [CHANNELS-1:0]      status_quiesced,
  input  logic [CHANNELS-1:0][3:0] status_bist_fail,

  output logic                     running,
  output logic                     done,
  output logic                     pass,
  output logic [4*CHANNELS-1:0]    fail_map
);

  // covers the spine from the west station to the last partition and back
  localparam logic [4:0] SPINE_WAIT = 5'd31;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_ENTER,
    BIST_SETTLE,
    BIST_QUIESCE,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_COLLECT,
    BIST_EXIT
  } bist_state_t;

  bist_state_t state;

  logic       start_seen;
  logic       clear_seen;
  logic       tap_alive;
  logic       start_last;
  logic       clear_last;
  logic       tap_alive_last;
  logic       start_step;
  logic       clear_step;
  logic       start_pulse;
  logic       clear_pulse;

  logic [4:0] wait_count;
  logic [1:0] background;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       single_op;
  logic       read_value;
  logic       op_read;
  logic       op_value;
  logic [7:0] op_address;
  logic       last_address;
  logic       last_op;

  // toggles from the tap
  ime_sync #(
    .WIDTH(3)
  ) u_sync_toggles (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({start_toggle, clear_toggle, tap_trst_n}),
    .sync_out ({start_seen, clear_seen, tap_alive})
  );

  // a toggle step is taken only with the tap out of reset on both sides of it, because tap_trst_n also clears the toggles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_last <= 1'b0;
      clear_last <= 1'b0;
      tap_alive_last <= 1'b0;
      start_step <= 1'b0;
      clear_step <= 1'b0;
    end else begin
      start_last <= start_seen;
      clear_last <= clear_seen;
      tap_alive_last <= tap_alive;
      start_step <= start_seen != start_last && tap_alive_last;
      clear_step <= clear_seen != clear_last && tap_alive_last;
    end
  end

  assign start_pulse = start_step & tap_alive;
  assign clear_pulse = clear_step & tap_alive;

  // march c- operation from the counters
  assign single_op = element == 3'd0 || element == 3'd5;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign op_read = element == 3'd5 || (!single_op && !phase);
  assign op_value = single_op ? 1'b0 : (phase ? !read_value : read_value);
  assign op_address = (element == 3'd3 || element == 3'd4) ? ~address : address;
  assign last_address = address == 8'hFF && (single_op || phase);
  assign last_op = last_address && element == 3'd5 && background == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      wait_count <= '0;
      background <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (start_pulse) begin
            state <= BIST_ENTER;
          end
        end
        BIST_ENTER: begin
          state <= BIST_SETTLE;
          wait_count <= '0;
        end
        BIST_SETTLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == SPINE_WAIT) begin
            state <= BIST_QUIESCE;
          end
        end
        BIST_QUIESCE: begin
          if (&status_quiesced) begin
            state <= BIST_MARCH;
            background <= '0;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
          end
        end
        BIST_MARCH: begin
          if (single_op || phase) begin
            phase <= 1'b0;
            address <= address + 8'd1;
          end else begin
            phase <= 1'b1;
          end
          if (last_address && element == 3'd5) begin
            element <= '0;
            background <= background + 2'd1;
          end else if (last_address) begin
            element <= element + 3'd1;
          end
          if (last_op) begin
            state <= BIST_DRAIN;
            wait_count <= '0;
          end
        end
        BIST_DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == SPINE_WAIT) begin
            state <= BIST_COLLECT;
          end
        end
        BIST_COLLECT: begin
          state <= BIST_EXIT;
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // enter, clear, one op a cycle, exit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_data <= '0;
    end else if (state == BIST_ENTER) begin
      bc_valid <= 1'b1;
      bc_data <= {21'b0, BIST_OP_ENTER, 8'h00};
    end else if (state == BIST_QUIESCE && &status_quiesced) begin
      bc_valid <= 1'b1;
      bc_data <= {21'b0, BIST_OP_CLEAR, 8'h00};
    end else if (state == BIST_MARCH) begin
      bc_valid <= 1'b1;
      bc_data <= {18'b0, background, op_value, op_read ? BIST_OP_READ : BIST_OP_WRITE, op_address};
    end else if (state == BIST_EXIT) begin
      bc_valid <= 1'b1;
      bc_data <= {21'b0, BIST_OP_EXIT, 8'h00};
    end else begin
      bc_valid <= 1'b0;
    end
  end

  assign bc_kind = BC_MBIST;
  assign bc_addr = '0;

  // results: pass and the map change only while done is low, two cycles before it rises,
  // and a core reset clears them two cycles after it drops done, so tck never sees done with a changed result
  logic       finish;
  logic [1:0] reset_age;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= state == BIST_EXIT;
      if (state == BIST_IDLE && start_pulse) begin
        running <= 1'b1;
        done <= 1'b0;
      end else if (state == BIST_EXIT) begin
        running <= 1'b0;
      end else if (finish) begin
        done <= 1'b1;
      end else if (clear_pulse && !running) begin
        done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_age[1]) begin
      fail_map <= '0;
      pass <= 1'b0;
    end else if (state == BIST_COLLECT) begin
      fail_map <= status_bist_fail;
      pass <= status_bist_fail == '0;
    end
  end

endmodule
