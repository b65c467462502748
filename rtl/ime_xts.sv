module ime_xts
  import ime_pkg::*;
#(
  parameter int STAGES = ROUND_STAGES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic [127:0] data_key,
  input  logic [127:0] tweak_key,
  input  logic         key_load,
  output logic         key_ready,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_slot,
  input  logic [30:0]  job_tweak,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [1:0]   blk_slot,
  input  logic [1:0]   blk_index,
  input  logic         blk_decrypt,
  input  logic [127:0] blk_data,

  output logic         out_valid,
  output logic [1:0]   out_slot,
  output logic [1:0]   out_index,
  output logic [127:0] out_data,
  output logic [3:0]   tweak_valid
);

  localparam logic [1:0] KIND_BLOCK = 2'd0;
  localparam logic [1:0] KIND_TWEAK = 2'd1;
  localparam logic [1:0] KIND_KEY = 2'd2;
  localparam logic [3:0] ROUNDS = 4'd10;

  function automatic logic [127:0] times_alpha(input logic [127:0] value);
    return {value[126:0], 1'b0} ^ {120'h0, value[127] ? 8'h87 : 8'h00};
  endfunction

  function automatic logic [127:0] beat_tweak(input logic [127:0] value, input logic [1:0] index);
    logic [127:0] once;
    logic [127:0] twice;
    logic [127:0] result;
    once = times_alpha(value);
    twice = times_alpha(once);
    case (index)
      2'd0: result = value;
      2'd1: result = once;
      2'd2: result = twice;
      default: result = times_alpha(twice);
    endcase
    return result;
  endfunction

  logic [127:0] tweak_store [4];
  logic [127:0] decrypt_key;
  logic         derive_pending;
  logic         derive_busy;

  // ring slot free at a boundary next cycle
  logic [STAGES-1:0] sub_valid;
  logic [3:0]        sub_count [STAGES];
  logic [STAGES-1:0] free_next;
  logic [STAGES-1:0] target;
  logic              slot_free;

  for (genvar k = 0; k < STAGES; k++) begin : g_free
    localparam int PREVIOUS = (k + STAGES - 1) % STAGES;

    assign free_next[k] = !sub_valid[PREVIOUS] || sub_count[PREVIOUS] == ROUNDS - 4'd1;
  end

  always_comb begin
    target = '0;
    for (int k = STAGES - 1; k >= 0; k--) begin
      if (free_next[k]) begin
        target = '0;
        target[k] = 1'b1;
      end
    end
  end

  assign slot_free = |free_next;

  // entry handshakes, tweak jobs first
  logic job_take;
  logic blk_take;
  logic derive_go;

  assign job_ready = key_ready && slot_free;
  assign blk_ready = key_ready && slot_free && tweak_valid[blk_slot] && !job_valid;
  assign job_take = job_valid && job_ready;
  assign blk_take = blk_valid && blk_ready;
  assign derive_go = derive_pending && free_next[0];

  // pre-whitening and first key addition
  logic [127:0] block_key;
  logic [127:0] block_input;
  logic [127:0] entry_source;
  logic [127:0] entry_key_next;

  assign block_key = blk_decrypt ? decrypt_key : data_key;
  assign block_input = blk_data ^ beat_tweak(tweak_store[blk_slot], blk_index);

  // selected ahead of the handshake, since only a taken entry is inserted
  always_comb begin
    if (derive_pending) begin
      entry_source = '0;
      entry_key_next = data_key;
    end else if (job_valid) begin
      entry_source = {97'h0, job_tweak};
      entry_key_next = tweak_key;
    end else begin
      entry_source = block_input;
      entry_key_next = block_key;
    end
  end

  logic [STAGES-1:0] entry_insert;
  logic [127:0]      entry_state;
  logic [127:0]      entry_key;
  logic [15:0]       entry_decrypt;
  logic [1:0]        entry_kind;
  logic [3:0]        entry_tag;

  // the start key derivation always enters at boundary 0, so its last round key leaves from a known round
  // scan entry loads zeros at every boundary, so the whole ring holds key-independent constants before shifting
  logic clearing;

  always_ff @(posedge clk) begin
    clearing <= clear;
  end

  logic [STAGES-1:0] entry_insert_next;

  assign entry_insert_next = job_take || blk_take ? target : STAGES'(derive_go);

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_insert <= '1;
    end else if (!rst_n) begin
      entry_insert <= '0;
    end else begin
      entry_insert <= entry_insert_next;
    end
  end

  // one copy of the insert select for each byte lane, since a single register drove 270 mux inputs
  logic [15:0] entry_insert_lane [STAGES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGES; k++) begin
      if (clear) begin
        entry_insert_lane[k] <= '1;
      end else if (!rst_n) begin
        entry_insert_lane[k] <= '0;
      end else begin
        entry_insert_lane[k] <= {16{entry_insert_next[k]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_state <= '0;
      entry_key <= '0;
    end else begin
      entry_state <= entry_source ^ entry_key_next;
      entry_key <= entry_key_next;
    end
    entry_decrypt <= {16{blk_decrypt && !job_valid && !derive_pending}};
    if (derive_pending) begin
      entry_kind <= KIND_KEY;
      entry_tag <= '0;
    end else if (job_valid) begin
      entry_kind <= KIND_TWEAK;
      entry_tag <= {2'b00, job_slot};
    end else begin
      entry_kind <= KIND_BLOCK;
      entry_tag <= {blk_slot, blk_index};
    end
  end

  // round ring
  logic [STAGES-1:0] ring_valid;
  logic [127:0]      ring_state [STAGES];
  logic [127:0]      ring_key [STAGES];
  logic [3:0]        ring_count [STAGES];
  logic [15:0]       ring_decrypt [STAGES];
  logic [1:0]        ring_kind [STAGES];
  logic [3:0]        ring_tag [STAGES];
  logic [STAGES-1:0] done;

  for (genvar k = 0; k < STAGES; k++) begin : g_ring
    localparam int PREVIOUS = (k + STAGES - 1) % STAGES;

    logic insert;
    logic carry;
    logic [127:0] ring_in_state;
    logic [127:0] ring_in_key;
    logic [15:0]  ring_in_decrypt;

    for (genvar b = 0; b < 16; b++) begin : g_lane
      assign ring_in_state[8*b +: 8] = entry_insert_lane[k][b] ? entry_state[8*b +: 8] : ring_state[PREVIOUS][8*b +: 8];
      assign ring_in_key[8*b +: 8] = entry_insert_lane[k][b] ? entry_key[8*b +: 8] : ring_key[PREVIOUS][8*b +: 8];
      assign ring_in_decrypt[b] = entry_insert_lane[k][b] ? entry_decrypt[b] : ring_decrypt[PREVIOUS][b];
    end

    assign done[k] = ring_valid[k] && ring_count[k] == ROUNDS;
    assign insert = entry_insert[k];
    assign carry = ring_valid[PREVIOUS] && !done[PREVIOUS];

    ime_aes_round round (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear),
      .in_valid    ((insert && !clearing) || carry),
      .in_state    (ring_in_state),
      .in_key      (ring_in_key),
      .in_count    (insert ? 4'd0 : ring_count[PREVIOUS]),
      .in_decrypt  (ring_in_decrypt),
      .in_kind     (insert ? entry_kind : ring_kind[PREVIOUS]),
      .in_tag      (insert ? entry_tag : ring_tag[PREVIOUS]),
      .sub_valid   (sub_valid[k]),
      .sub_count   (sub_count[k]),
      .out_valid   (ring_valid[k]),
      .out_state   (ring_state[k]),
      .out_key     (ring_key[k]),
      .out_count   (ring_count[k]),
      .out_decrypt (ring_decrypt[k]),
      .out_kind    (ring_kind[k]),
      .out_tag     (ring_tag[k])
    );
  end

  // exit select, one finisher per cycle at most
  logic         exit_valid;
  logic [127:0] exit_state;
  logic [1:0]   exit_kind;
  logic [3:0]   exit_tag;

  always_comb begin
    exit_state = '0;
    exit_kind = '0;
    exit_tag = '0;
    for (int k = 0; k < STAGES; k++) begin
      exit_state = exit_state | (done[k] ? ring_state[k] : '0);
      exit_kind = exit_kind | (done[k] ? ring_kind[k] : '0);
      exit_tag = exit_tag | (done[k] ? ring_tag[k] : '0);
    end
  end

  assign exit_valid = |done;

  // post-whitening
  // A block's result is valid 22 cycles after its accept, and a job's tweak_valid rises 22 cycles after its accept.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= exit_valid && exit_kind == KIND_BLOCK;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= exit_state ^ beat_tweak(tweak_store[exit_tag[3:2]], exit_tag[1:0]);
    out_slot <= exit_tag[3:2];
    out_index <= exit_tag[1:0];
  end

  // tweak store
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (clear) begin
        tweak_store[s] <= '0;
      end else if (exit_valid && exit_kind == KIND_TWEAK && exit_tag[1:0] == 2'(s)) begin
        tweak_store[s] <= exit_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tweak_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (job_take && job_slot == 2'(s)) begin
          tweak_valid[s] <= 1'b0;
        end else if (exit_valid && exit_kind == KIND_TWEAK && exit_tag[1:0] == 2'(s)) begin
          tweak_valid[s] <= 1'b1;
        end
      end
    end
  end

  // decryption start key, derived again after every key change and after reset
  logic key_exit;
  logic derive_pending_next;
  logic derive_busy_next;

  assign key_exit = exit_valid && exit_kind == KIND_KEY;
  assign derive_pending_next = key_load || (derive_pending && !derive_go);
  assign derive_busy_next = derive_go || (derive_busy && !key_exit);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      derive_pending <= 1'b1;
      derive_busy <= 1'b0;
      key_ready <= 1'b0;
    end else begin
      derive_pending <= derive_pending_next;
      derive_busy <= derive_busy_next;
      key_ready <= !derive_pending_next && !derive_busy_next;
    end
  end

  // the last round key gives the data key away, so scan entry clears it
  always_ff @(posedge clk) begin
    if (clear) begin
      decrypt_key <= '0;
    end else if (key_exit) begin
      decrypt_key <= ring_key[9 % STAGES];
    end
  end

endmodule
