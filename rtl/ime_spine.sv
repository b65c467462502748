module ime_spine
  import ime_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_async_n,
  input  logic                      test_mode,
  input  logic                      clear,

  input  logic                      bist_bc_valid,
  input  logic [1:0]                bist_bc_kind,
  input  logic [4:0]                bist_bc_addr,
  input  logic [31:0]               bist_bc_data,

  input  logic                      reg_bc_valid,
  output logic                      reg_bc_ready,
  input  logic [1:0]                reg_bc_kind,
  input  logic [4:0]                reg_bc_addr,
  input  logic [31:0]               reg_bc_data,

  output logic [CHANNELS-1:0]       bc_valid,
  output logic [CHANNELS-1:0][1:0]  bc_kind,
  output logic [CHANNELS-1:0][4:0]  bc_addr,
  output logic [CHANNELS-1:0][31:0] bc_data,

  input  logic [CHANNELS-1:0]       evt_valid,
  output logic [CHANNELS-1:0]       evt_ready,
  input  logic [CHANNELS-1:0][1:0]  evt_kind,
  input  logic [CHANNELS-1:0][31:0] evt_data,

  input  logic [CHANNELS-1:0]       key_pending,
  input  logic [CHANNELS-1:0]       flush_done,
  input  logic [CHANNELS-1:0]       bist_quiesced,
  input  logic [CHANNELS-1:0][3:0]  bist_fail,

  output logic                      rec_valid,
  output logic [1:0]                rec_kind,
  output logic [CHAN_W-1:0]         rec_chan,
  output logic [3:0]                rec_count,
  output logic [LINE_W-1:0]         rec_line,

  output logic [CHANNELS-1:0]       status_key_pending,
  output logic [CHANNELS-1:0]       status_flush_done,
  output logic [CHANNELS-1:0]       status_quiesced,
  output logic [CHANNELS-1:0][3:0]  status_bist_fail
);

  // eastward lane, index 0 from the west station
  logic [CHANNELS:0]             east_valid;
  logic [CHANNELS:0][1:0]        east_kind;
  logic [CHANNELS:0][4:0]        east_addr;
  logic [CHANNELS:0][31:0]       east_data;

  // westward lane and status, index CHANNELS idle
  logic [CHANNELS:0]             west_valid;
  logic [CHANNELS:0]             west_turn;
  logic [CHANNELS:0][1:0]        west_kind;
  logic [CHANNELS:0][CHAN_W-1:0] west_chan;
  logic [CHANNELS:0][3:0]        west_count;
  logic [CHANNELS:0][LINE_W-1:0]   west_line;

  logic [CHANNELS:0][CHANNELS-1:0]      relay_key_pending;
  logic [CHANNELS:0][CHANNELS-1:0]      relay_flush_done;
  logic [CHANNELS:0][CHANNELS-1:0]      relay_quiesced;
  logic [CHANNELS:0][CHANNELS-1:0][3:0] relay_bist_fail;

  logic west_bc_valid;

  // west station, mbist ahead of the register block
  assign reg_bc_ready = rst_n & !bist_bc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      west_bc_valid <= 1'b0;
      east_kind[0] <= '0;
      east_addr[0] <= '0;
      east_data[0] <= '0;
    end else if (bist_bc_valid) begin
      west_bc_valid <= 1'b1;
      east_kind[0] <= bist_bc_kind;
      east_addr[0] <= bist_bc_addr;
      east_data[0] <= bist_bc_data;
    end else begin
      west_bc_valid <= reg_bc_valid;
      east_kind[0] <= reg_bc_kind;
      east_addr[0] <= reg_bc_addr;
      east_data[0] <= reg_bc_data;
    end
  end

  assign east_valid[0] = west_bc_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= west_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    rec_kind <= west_kind[0];
    rec_chan <= west_chan[0];
    rec_count <= west_count[0];
    rec_line <= west_line[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_key_pending <= '0;
      status_flush_done <= '0;
      status_quiesced <= '0;
      status_bist_fail <= '0;
    end else begin
      status_key_pending <= relay_key_pending[0];
      status_flush_done <= relay_flush_done[0];
      status_quiesced <= relay_quiesced[0];
      status_bist_fail <= relay_bist_fail[0];
    end
  end

  // east end
  assign west_valid[CHANNELS] = 1'b0;
  assign west_turn[CHANNELS] = 1'b0;
  assign west_kind[CHANNELS] = '0;
  assign west_chan[CHANNELS] = '0;
  assign west_count[CHANNELS] = '0;
  assign west_line[CHANNELS] = '0;
  assign relay_key_pending[CHANNELS] = '0;
  assign relay_flush_done[CHANNELS] = '0;
  assign relay_quiesced[CHANNELS] = '0;
  assign relay_bist_fail[CHANNELS] = '0;

  // one station beside each partition
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_station
    ime_spine_station #(
      .CHANNEL(c)
    ) u_station (
      .clk             (clk),
      .rst_async_n     (rst_async_n),
      .test_mode       (test_mode),
      .bc_in_valid     (east_valid[c]),
      .bc_in_kind      (east_kind[c]),
      .bc_in_addr      (east_addr[c]),
      .bc_in_data      (east_data[c]),
      .bc_out_valid    (east_valid[c+1]),
      .bc_out_kind     (east_kind[c+1]),
      .bc_out_addr     (east_addr[c+1]),
      .bc_out_data     (east_data[c+1]),
      .lane_in_valid   (west_valid[c+1]),
      .lane_in_turn    (west_turn[c+1]),
      .lane_in_kind    (west_kind[c+1]),
      .lane_in_chan    (west_chan[c+1]),
      .lane_in_count   (west_count[c+1]),
      .lane_in_line    (west_line[c+1]),
      .lane_out_valid  (west_valid[c]),
      .lane_out_turn   (west_turn[c]),
      .lane_out_kind   (west_kind[c]),
      .lane_out_chan   (west_chan[c]),
      .lane_out_count  (west_count[c]),
      .lane_out_line   (west_line[c]),
      .evt_valid       (evt_valid[c]),
      .evt_ready       (evt_ready[c]),
      .evt_kind        (evt_kind[c]),
      .evt_count       (evt_data[c][31:28]),
      .evt_line        (evt_data[c][LINE_W-1:0]),
      .key_pending     (key_pending[c]),
      .flush_done      (flush_done[c]),
      .bist_quiesced   (bist_quiesced[c]),
      .bist_fail       (bist_fail[c]),
      .key_pending_in  (relay_key_pending[c+1]),
      .flush_done_in   (relay_flush_done[c+1]),
      .quiesced_in     (relay_quiesced[c+1]),
      .bist_fail_in    (relay_bist_fail[c+1]),
      .key_pending_out (relay_key_pending[c]),
      .flush_done_out  (relay_flush_done[c]),
      .quiesced_out    (relay_quiesced[c]),
      .bist_fail_out   (relay_bist_fail[c])
    );

    assign bc_valid[c] = east_valid[c+1];
    assign bc_kind[c] = east_kind[c+1];
    assign bc_addr[c] = east_addr[c+1];
    assign bc_data[c] = east_data[c+1];
  end

endmodule
