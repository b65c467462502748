module ime_cfg
  import ime_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                test_mode,

  input  logic                bc_valid,
  input  logic [1:0]          bc_kind,
  input  logic [4:0]          bc_addr,
  input  logic [31:0]         bc_data,

  output logic                bc_q_valid,
  output logic [1:0]          bc_q_kind,
  output logic [4:0]          bc_q_addr,
  output logic [31:0]         bc_q_data,

  output logic [127:0]        data_key,
  output logic [127:0]        tweak_key,
  output logic                key_load,
  input  logic                key_ready,
  input  logic                encrypted_idle,
  output logic                key_hold,
  output logic                key_pending,

  output logic [3:0]          region_enable,
  output logic [3:0]          region_encrypt,
  output logic [LINE_W-1:0]   region_base [4],
  output logic [LINE_W-1:0]   region_limit [4],
  output logic [LINE_W-1:0]   carve_base,
  output logic                engine_enable,
  output logic                flush_request
);

  // broadcast input register
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bc_q_valid <= 1'b0;
      bc_q_kind <= '0;
      bc_q_addr <= '0;
      bc_q_data <= '0;
    end else begin
      bc_q_valid <= bc_valid;
      bc_q_kind <= bc_kind;
      bc_q_addr <= bc_addr;
      bc_q_data <= bc_data;
    end
  end

  logic config_write;
  logic commit_seen;

  assign config_write = bc_q_valid && bc_q_kind == BC_CFG_WRITE;
  assign commit_seen = bc_q_valid && bc_q_kind == BC_KEY_COMMIT;

  // regions, carve-out and control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_enable <= '0;
      region_encrypt <= '0;
      carve_base <= '0;
      engine_enable <= 1'b0;
      for (int r = 0; r < 4; r++) begin
        region_base[r] <= '0;
        region_limit[r] <= '0;
      end
    end else if (config_write) begin
      for (int r = 0; r < 4; r++) begin
        if (bc_q_addr == CFG_REGION0_BASE + 5'(2 * r)) begin
          region_base[r] <= bc_q_data[LINE_W-1:0];
          region_enable[r] <= bc_q_data[31];
          region_encrypt[r] <= bc_q_data[30];
        end
        if (bc_q_addr == CFG_REGION0_LIMIT + 5'(2 * r)) begin
          region_limit[r] <= bc_q_data[LINE_W-1:0];
        end
      end
      if (bc_q_addr == CFG_CARVE_BASE) begin
        carve_base <= bc_q_data[LINE_W-1:0];
      end
      if (bc_q_addr == CFG_CONTROL) begin
        engine_enable <= bc_q_data[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
    end else if (bc_q_valid && bc_q_kind == BC_FLUSH) begin
      flush_request <= 1'b1;
    end
  end

  // commit sequence
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_DRAIN,
    COMMIT_SETTLE,
    COMMIT_WAIT
  } commit_state_t;

  commit_state_t commit_state;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      commit_state <= COMMIT_IDLE;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_seen) begin
            commit_state <= COMMIT_DRAIN;
          end
        end
        COMMIT_DRAIN: begin
          if (encrypted_idle) begin
            commit_state <= COMMIT_SETTLE;
          end
        end
        COMMIT_SETTLE: begin
          commit_state <= COMMIT_WAIT;
        end
        default: begin
          if (key_ready) begin
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  assign key_load = commit_state == COMMIT_DRAIN && encrypted_idle;
  assign key_hold = commit_state != COMMIT_IDLE;
  assign key_pending = key_hold;

  // stored keys stay out of the chains and clear as soon as test_mode rises
  logic [127:0] pending_data_key;
  logic [127:0] pending_tweak_key;

  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      pending_data_key <= '0;
      pending_tweak_key <= '0;
    end else if (!rst_n) begin
      pending_data_key <= '0;
      pending_tweak_key <= '0;
    end else if (config_write) begin
      for (int k = 0; k < 4; k++) begin
        if (bc_q_addr == CFG_DATA_KEY0 + 5'(k)) begin
          pending_data_key[32*k +: 32] <= bc_q_data;
        end
        if (bc_q_addr == CFG_TWEAK_KEY0 + 5'(k)) begin
          pending_tweak_key[32*k +: 32] <= bc_q_data;
        end
      end
    end
  end

  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      data_key <= '0;
      tweak_key <= '0;
    end else if (!rst_n) begin
      data_key <= '0;
      tweak_key <= '0;
    end else if (key_load) begin
      data_key <= pending_data_key;
      tweak_key <= pending_tweak_key;
    end
  end

endmodule
