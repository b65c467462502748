module ime_csr_if (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_clear,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  output logic        acc_valid,
  input  logic        acc_ready,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  typedef enum logic [2:0] {
    PORT_WAKE,
    PORT_IDLE,
    PORT_HOLD,
    PORT_BUSY,
    PORT_ANSWER
  } port_state_t;

  port_state_t port_state;

  logic [1:0]  port_count;
  logic        hold_expired;
  logic        request_level;
  logic        answer;
  logic        ack_seen;
  logic        engaged_seen;
  logic        core_alive;
  logic        port_start;

  logic        request_seen;
  logic        engaged;
  logic        ack_level;
  logic        core_ack;
  logic        core_engaged;
  logic [31:0] core_rdata;
  logic        core_error;

  // reg_clk side
  ime_sync #(
    .WIDTH(3)
  ) u_sync_to_reg (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in ({core_ack, core_engaged, rst_n}),
    .sync_out ({ack_seen, engaged_seen, core_alive})
  );

  // a new request waits until the core has finished any earlier access, even one orphaned by a register reset
  assign port_start = port_state == PORT_IDLE && csr_req && !ack_seen && !engaged_seen;

  // a core just out of reset shows as alive only a few cycles later, so a request first holds before it is refused
  assign hold_expired = port_state == PORT_HOLD && !core_alive && port_count == 2'd2;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_WAKE;
      port_count <= '0;
      request_level <= 1'b0;
      answer <= 1'b0;
    end else begin
      case (port_state)
        PORT_WAKE: begin
          port_count <= port_count + 2'd1;
          if (port_count == 2'd3) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_IDLE: begin
          port_count <= '0;
          if (port_start && !core_alive) begin
            port_state <= PORT_HOLD;
          end else if (port_start) begin
            port_state <= PORT_BUSY;
            request_level <= 1'b1;
          end
        end
        PORT_HOLD: begin
          port_count <= port_count + 2'd1;
          if (core_alive) begin
            port_state <= PORT_BUSY;
            request_level <= 1'b1;
          end else if (hold_expired) begin
            port_state <= PORT_ANSWER;
            answer <= 1'b1;
          end
        end
        PORT_BUSY: begin
          if (ack_seen || !core_alive) begin
            port_state <= PORT_ANSWER;
            request_level <= 1'b0;
            answer <= 1'b1;
          end
        end
        default: begin
          if (!csr_req) begin
            port_state <= PORT_IDLE;
            answer <= 1'b0;
          end
        end
      endcase
    end
  end

  // these have no reset, because a register reset must not change them under an access the core still holds
  always_ff @(posedge reg_clk) begin
    if (reg_clear) begin
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else if (port_start) begin
      acc_write <= csr_write;
      acc_addr <= csr_addr;
      acc_wdata <= csr_wdata;
    end
  end

  // error answer while the core is in reset
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || reg_clear) begin
      csr_rdata <= '0;
      csr_error <= 1'b0;
    end else if (hold_expired) begin
      csr_rdata <= '0;
      csr_error <= 1'b1;
    end else if (port_state == PORT_BUSY && !core_alive) begin
      csr_rdata <= '0;
      csr_error <= 1'b1;
    end else if (port_state == PORT_BUSY && ack_seen) begin
      csr_rdata <= core_rdata;
      csr_error <= core_error;
    end
  end

  assign csr_ack = answer & reg_rst_n;

  // clk side
  ime_sync #(
    .WIDTH(1)
  ) u_sync_to_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // an access whose request was withdrawn still completes, but raises no acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engaged <= 1'b0;
      acc_valid <= 1'b0;
      ack_level <= 1'b0;
    end else if (!engaged) begin
      if (request_seen) begin
        engaged <= 1'b1;
        acc_valid <= 1'b1;
      end
    end else if (acc_valid) begin
      if (acc_ready) begin
        acc_valid <= 1'b0;
        ack_level <= request_seen;
        engaged <= request_seen;
      end
    end else if (!request_seen) begin
      ack_level <= 1'b0;
      engaged <= 1'b0;
    end
  end

  // no core reset here, because an answer whose acknowledge crossed before the reset is still read by the port
  always_ff @(posedge clk) begin
    if (clear) begin
      core_rdata <= '0;
      core_error <= 1'b0;
    end else if (acc_valid && acc_ready) begin
      core_rdata <= acc_rdata;
      core_error <= acc_error;
    end
  end

  assign core_ack = ack_level & rst_n;
  assign core_engaged = engaged & rst_n;

endmodule
