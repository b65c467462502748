module ime_spine_station
  import ime_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                      clk,
  input  logic                      rst_async_n,
  input  logic                      test_mode,

  input  logic                      bc_in_valid,
  input  logic [1:0]                bc_in_kind,
  input  logic [4:0]                bc_in_addr,
  input  logic [31:0]               bc_in_data,
  output logic                      bc_out_valid,
  output logic [1:0]                bc_out_kind,
  output logic [4:0]                bc_out_addr,
  output logic [31:0]               bc_out_data,

  input  logic                      lane_in_valid,
  input  logic                      lane_in_turn,
  input  logic [1:0]                lane_in_kind,
  input  logic [CHAN_W-1:0]         lane_in_chan,
  input  logic [3:0]                lane_in_count,
  input  logic [LINE_W-1:0]         lane_in_line,
  output logic                      lane_out_valid,
  output logic                      lane_out_turn,
  output logic [1:0]                lane_out_kind,
  output logic [CHAN_W-1:0]         lane_out_chan,
  output logic [3:0]                lane_out_count,
  output logic [LINE_W-1:0]         lane_out_line,

  input  logic                      evt_valid,
  output logic                      evt_ready,
  input  logic [1:0]                evt_kind,
  input  logic [3:0]                evt_count,
  input  logic [LINE_W-1:0]         evt_line,

  input  logic                      key_pending,
  input  logic                      flush_done,
  input  logic                      bist_quiesced,
  input  logic [3:0]                bist_fail,

  input  logic [CHANNELS-1:0]       key_pending_in,
  input  logic [CHANNELS-1:0]       flush_done_in,
  input  logic [CHANNELS-1:0]       quiesced_in,
  input  logic [CHANNELS-1:0][3:0]  bist_fail_in,
  output logic [CHANNELS-1:0]       key_pending_out,
  output logic [CHANNELS-1:0]       flush_done_out,
  output logic [CHANNELS-1:0]       quiesced_out,
  output logic [CHANNELS-1:0][3:0]  bist_fail_out
);

  // each station releases its own reset, so the gating of its handshakes stays local to the band
  logic rst_n;

  ime_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n)
  );

  // scan entry clears the lanes here from a local copy of test_mode, so no clear net crosses the strip
  logic mode;
  logic cleared;
  logic clear;

  ime_sync #(
    .WIDTH(1)
  ) u_sync_mode (
    .clk      (clk),
    .rst_n    (test_mode),
    .async_in (test_mode),
    .sync_out (mode)
  );

  always_ff @(posedge clk or negedge test_mode) begin
    if (!test_mode) begin
      cleared <= 1'b0;
    end else if (mode) begin
      cleared <= 1'b1;
    end
  end

  assign clear = test_mode & mode & !cleared;

  logic bc_valid_q;

  // broadcast station
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bc_valid_q <= 1'b0;
      bc_out_kind <= '0;
      bc_out_addr <= '0;
      bc_out_data <= '0;
    end else begin
      bc_valid_q <= bc_in_valid;
      bc_out_kind <= bc_in_kind;
      bc_out_addr <= bc_in_addr;
      bc_out_data <= bc_in_data;
    end
  end

  assign bc_out_valid = bc_valid_q & rst_n;

  // collection lane, one slot in eight for each channel, named by the slot's tag
  // only the named channel fills a slot, so a record never waits for through traffic and no slot is contended.
  // the station to the east compares the tag a cycle early, so the slot's owner is known from a flop
  logic [CHAN_W-1:0] slot_chan;
  logic              own_slot;

  if (CHANNEL == CHANNELS - 1) begin : gen_slot_source
    logic [CHAN_W-1:0] slot_count;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        slot_count <= '0;
      end else begin
        slot_count <= slot_count + CHAN_W'(1);
      end
    end

    assign slot_chan = slot_count;
    assign own_slot = slot_count == CHAN_W'(CHANNEL);
  end else begin : gen_slot_relay
    assign slot_chan = lane_in_chan;
    assign own_slot = lane_in_turn;
  end

  // the partition's record waits here for the slot, so the partition's handshake stays local to the station
  logic              record_valid;
  logic [1:0]        record_kind;
  logic [3:0]        record_count;
  logic [LINE_W-1:0] record_line;

  assign evt_ready = rst_n & !record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_valid <= 1'b0;
    end else if (evt_valid && !record_valid) begin
      record_valid <= 1'b1;
    end else if (own_slot) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_kind <= '0;
      record_count <= '0;
      record_line <= '0;
    end else if (evt_valid && !record_valid) begin
      record_kind <= evt_kind;
      record_count <= evt_count;
      record_line <= evt_line;
    end
  end

  if (CHANNEL > 0) begin : gen_turn
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        lane_out_turn <= 1'b0;
      end else begin
        lane_out_turn <= slot_chan == CHAN_W'(CHANNEL - 1);
      end
    end
  end else begin : gen_no_turn
    assign lane_out_turn = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lane_out_valid <= 1'b0;
      lane_out_chan <= '0;
    end else begin
      lane_out_valid <= own_slot ? record_valid : lane_in_valid;
      lane_out_chan <= slot_chan;
    end
  end

  always_ff @(posedge clk) begin
    if (own_slot) begin
      lane_out_kind <= record_kind;
      lane_out_count <= record_count;
      lane_out_line <= record_line;
    end else begin
      lane_out_kind <= lane_in_kind;
      lane_out_count <= lane_in_count;
      lane_out_line <= lane_in_line;
    end
  end

  // status relay, own channel joins here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pending_out <= '0;
      flush_done_out <= '0;
      quiesced_out <= '0;
      bist_fail_out <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (c == CHANNEL) begin
          key_pending_out[c] <= key_pending;
          flush_done_out[c] <= flush_done;
          quiesced_out[c] <= bist_quiesced;
          bist_fail_out[c] <= bist_fail;
        end else if (c > CHANNEL) begin
          key_pending_out[c] <= key_pending_in[c];
          flush_done_out[c] <= flush_done_in[c];
          quiesced_out[c] <= quiesced_in[c];
          bist_fail_out[c] <= bist_fail_in[c];
        end else begin
          key_pending_out[c] <= 1'b0;
          flush_done_out[c] <= 1'b0;
          quiesced_out[c] <= 1'b0;
          bist_fail_out[c] <= '0;
        end
      end
    end
  end

endmodule
