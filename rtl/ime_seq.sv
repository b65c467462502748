module ime_seq
  import ime_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHAN_W-1:0]   chan_id,

  input  logic [3:0]          region_enable,
  input  logic [3:0]          region_encrypt,
  input  logic [LINE_W-1:0]   region_base [4],
  input  logic [LINE_W-1:0]   region_limit [4],
  input  logic [LINE_W-1:0]   carve_base,
  input  logic                engine_enable,
  input  logic                flush_request,
  input  logic                key_hold,
  output logic                encrypted_idle,
  input  logic                enter_request,
  input  logic                bist_mode,
  input  logic                exit_pulse,
  output logic                quiesced,
  output logic                flush_done,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic                req_write,
  input  logic [ADDR_W-1:0]   req_addr,
  input  logic [MASK_W-1:0]   req_mask,
  output logic                rsp_valid,
  input  logic                rsp_room,
  input  logic                rsp_room_two,
  output logic                rsp_error,
  output logic                rsp_bypass,
  output logic                rsp_zero,

  output logic                sreq_valid,
  input  logic                sreq_room,
  input  logic                sreq_room_two,
  input  logic                sreq_empty,
  output logic                sreq_write,
  output logic [ADDR_W-1:0]   sreq_addr,
  output logic [MASK_W-1:0]   sreq_mask,
  output logic [1:0]          sreq_sel,
  input  logic                srsp_valid,
  output logic                fill_valid,

  output logic                dec_in_valid,
  output logic [15:0]         dec_in_check,
  input  logic                dec_out_valid,
  input  logic [1:0]          dec_corrected,
  input  logic [1:0]          dec_uncorrectable,
  input  logic [15:0]         enc_check,

  output logic                stage_wen,
  output logic [6:0]          stage_waddr,
  output logic [15:0]         stage_wmask,
  output logic [1:0]          stage_wsel,
  output logic                stage_ren,
  output logic [6:0]          stage_raddr,

  output logic                op_valid,
  input  logic                op_ready,
  output logic                op_update,
  output logic [LINE_W-1:0]   op_line,
  output logic [63:0]         op_check,
  output logic [7:0]          op_bytes,
  input  logic                done_valid,
  input  logic [63:0]         done_check,
  output logic                cache_flush_request,
  input  logic                cache_flush_done,
  input  logic                cache_want,
  input  logic                cache_want_write,
  output logic                cache_grant,
  input  logic [ADDR_W-1:0]   cache_addr,

  input  logic                key_ready,
  output logic                job_valid,
  input  logic                job_ready,
  output logic [1:0]          job_slot,
  output logic [30:0]         job_tweak,
  output logic                feed_load,
  output logic                blk_valid,
  input  logic                blk_ready,
  output logic [1:0]          blk_slot,
  output logic [1:0]          blk_index,
  output logic                blk_decrypt,
  input  logic [3:0]          tweak_valid,
  input  logic                xts_out_valid,
  input  logic                xfifo_valid,
  input  logic [1:0]          xfifo_slot,
  input  logic [1:0]          xfifo_index,
  input  logic [3:0]          xfifo_count,
  output logic                xfifo_pop,

  output logic                evt_valid,
  input  logic                evt_ready,
  output logic [1:0]          evt_kind,
  output logic [31:0]         evt_data
);

  localparam int ENTRY_W = $clog2(INFLIGHT);
  localparam int SLOT_W = $clog2(STAGE_LINES);
  localparam int PRIMARY_SLOTS = STAGE_LINES - MAX_ENGINE_LINES;
  localparam int XTS_FIFO_DEPTH = 2 * ROUND_STAGES + 2;

  localparam logic [1:0] CLASS_READ = 2'd0;
  localparam logic [1:0] CLASS_FULL = 2'd1;
  localparam logic [1:0] CLASS_WORD = 2'd2;
  localparam logic [1:0] CLASS_PARTIAL = 2'd3;

  localparam logic [1:0] WSEL_HOST = 2'd0;
  localparam logic [1:0] WSEL_DEC = 2'd1;
  localparam logic [1:0] WSEL_XTS = 2'd2;

  localparam logic [1:0] SSEL_NONE = 2'd0;
  localparam logic [1:0] SSEL_STAGE = 2'd1;
  localparam logic [1:0] SSEL_CACHE = 2'd2;

  localparam logic [1:0] LAND_READ = 2'd0;
  localparam logic [1:0] LAND_WRITER = 2'd1;
  localparam logic [1:0] LAND_CACHE = 2'd2;

  function automatic logic [15:0] word_mask(input logic [1:0] words);
    return {{8{words[1]}}, {8{words[0]}}};
  endfunction

  function automatic logic [1:0] kept_words(input logic [15:0] mask);
    return {mask[15:8] != 8'hff, mask[7:0] != 8'hff};
  endfunction

  // in-flight table
  logic [INFLIGHT-1:0]    entry_valid;
  logic [LINE_W-1:0]      entry_line [INFLIGHT];
  logic [1:0]             entry_class [INFLIGHT];
  logic [INFLIGHT-1:0]    entry_encrypted;
  logic [SLOT_W-1:0]      entry_slot [INFLIGHT];
  logic [1:0]             entry_mask [INFLIGHT];
  logic [7:0]             entry_bits [INFLIGHT];
  logic [3:0]             entry_block_error [INFLIGHT];
  logic [63:0]            entry_check [INFLIGHT];
  logic [1:0]             entry_engine [INFLIGHT];
  logic [INFLIGHT-1:0]    entry_has_engine;
  logic [INFLIGHT-1:0]    entry_write_ready;
  logic [2:0]             entry_ready_beats [INFLIGHT];
  logic [2:0]             entry_arrived [INFLIGHT];
  logic [3:0]             entry_beat_error [INFLIGHT];

  // engine slots
  logic [3:0]             engine_busy;
  logic [ENTRY_W-1:0]     engine_entry [4];
  logic [1:0]             engine_class [4];
  logic [3:0]             engine_second;
  logic [SLOT_W-1:0]      engine_source [4];
  logic [SLOT_W-1:0]      engine_target [4];
  logic [3:0]             engine_decrypt;
  logic [2:0]             engine_fed [4];
  logic [2:0]             engine_available [4];
  logic [1:0]             engine_done [4];
  logic [1:0]             engine_mask [4];

  // staging slots and mask store
  logic [PRIMARY_SLOTS-1:0] slot_busy;
  logic [3:0]               mask_busy;
  logic [63:0]              mask_store [4];

  // free slot, mask entry and table entry
  logic [SLOT_W-1:0]   free_slot;
  logic                slot_available;
  logic [1:0]          free_mask;
  logic                mask_available;
  logic [ENTRY_W-1:0]  free_entry;
  logic                entry_available;
  logic [1:0]          free_engine;
  logic                engine_available_any;

  always_comb begin
    free_slot = '0;
    slot_available = 1'b0;
    for (int s = PRIMARY_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = SLOT_W'(s);
        slot_available = 1'b1;
      end
    end
    free_mask = '0;
    mask_available = 1'b0;
    free_engine = '0;
    engine_available_any = 1'b0;
    for (int m = 3; m >= 0; m--) begin
      if (!mask_busy[m]) begin
        free_mask = 2'(m);
        mask_available = 1'b1;
      end
      if (!engine_busy[m]) begin
        free_engine = 2'(m);
        engine_available_any = 1'b1;
      end
    end
    free_entry = '0;
    entry_available = 1'b0;
    for (int e = INFLIGHT - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_entry = ENTRY_W'(e);
        entry_available = 1'b1;
      end
    end
  end

  // request intake
  logic                intake_busy;
  logic [1:0]          intake_beat;
  logic                intake_carve;
  logic                intake_encrypted;
  logic [SLOT_W-1:0]   intake_slot;
  logic [1:0]          intake_mask;
  logic [LINE_W-1:0]   intake_line;
  logic                intake_full;
  logic                intake_whole_words;
  logic [7:0]          intake_words;

  logic [LINE_W-1:0]   request_line;
  logic                request_carve;
  logic                request_encrypted;
  logic [3:0]          region_hit;
  logic                beat_full;
  logic                beat_whole_words;
  logic [1:0]          beat_words;

  assign request_line = req_addr[ADDR_W-1:6];
  assign request_carve = request_line >= carve_base;

  for (genvar r = 0; r < 4; r++) begin : g_region
    assign region_hit[r] = region_enable[r] && region_encrypt[r]
                           && request_line >= region_base[r] && request_line < region_limit[r];
  end

  assign request_encrypted = |region_hit;
  assign beat_full = &req_mask;
  assign beat_words = {req_mask[15:8] == 8'hff, req_mask[7:0] == 8'hff};
  assign beat_whole_words = (req_mask[15:8] == 8'hff || req_mask[15:8] == 8'h00)
                            && (req_mask[7:0] == 8'hff || req_mask[7:0] == 8'h00);

  // request queue
  typedef struct packed {
    logic [1:0]          kind;
    logic                carve;
    logic                encrypted;
    logic [SLOT_W-1:0]   slot;
    logic [1:0]          mask;
    logic [7:0]          words;
    logic [LINE_W-1:0]   line;
  } request_t;

  request_t            queue_in;
  request_t            queue_head;
  logic                queue_push;
  logic                queue_pop;
  logic                queue_valid;
  logic [2:0]          queue_count;

  ime_fifo #(
    .WIDTH ($bits(request_t)),
    .DEPTH (4)
  ) u_request_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (queue_in),
    .pop       (queue_pop),
    .out_valid (queue_valid),
    .out_data  (queue_head),
    .count     (queue_count)
  );

  // staging write port, correction first, then engine results, then host beats
  logic                dec_write;
  logic                xts_write;
  logic                host_port_free;

  assign host_port_free = !dec_write && !xfifo_valid;

  logic intake_take;
  logic intake_first;
  logic carve_room;
  logic intake_last;
  logic queue_space;

  assign queue_space = queue_count < 3'd4;
  assign intake_first = req_valid && !intake_busy;
  assign intake_last = intake_busy && !intake_carve && intake_beat == 2'd3;

  always_comb begin
    intake_take = 1'b0;
    if (req_valid) begin
      if (!intake_busy) begin
        if (!req_write) begin
          intake_take = queue_space && (request_carve ? carve_room : slot_available);
        end else begin
          intake_take = request_carve ? carve_room : slot_available && mask_available && host_port_free;
        end
      end else if (intake_carve) begin
        intake_take = 1'b1;
      end else begin
        intake_take = host_port_free && (intake_beat != 2'd3 || queue_space);
      end
    end
  end

  assign req_ready = intake_take;

  logic host_write;
  logic carve_event;
  logic slot_taken;
  logic mask_taken;
  logic final_full;
  logic final_whole_words;

  assign host_write = intake_take && req_write && (intake_busy ? !intake_carve : !request_carve);
  assign carve_event = intake_take && intake_first && request_carve;
  assign slot_taken = intake_take && intake_first && !request_carve;
  assign mask_taken = slot_taken && req_write;
  assign final_full = intake_full && beat_full;
  assign final_whole_words = intake_whole_words && beat_whole_words;

  always_comb begin
    queue_push = 1'b0;
    queue_in.kind = CLASS_READ;
    queue_in.carve = request_carve;
    queue_in.encrypted = request_encrypted;
    queue_in.slot = free_slot;
    queue_in.mask = free_mask;
    queue_in.words = '0;
    queue_in.line = request_line;
    if (intake_take && intake_first && !req_write) begin
      queue_push = 1'b1;
    end else if (intake_take && intake_last) begin
      queue_push = 1'b1;
      queue_in.carve = 1'b0;
      queue_in.encrypted = intake_encrypted;
      queue_in.slot = intake_slot;
      queue_in.mask = intake_mask;
      queue_in.words = {beat_words, intake_words[5:0]};
      queue_in.line = intake_line;
      if (final_full) begin
        queue_in.kind = CLASS_FULL;
      end else if (final_whole_words && !intake_encrypted) begin
        queue_in.kind = CLASS_WORD;
      end else begin
        queue_in.kind = CLASS_PARTIAL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_busy <= 1'b0;
      intake_beat <= '0;
      intake_carve <= 1'b0;
      intake_encrypted <= 1'b0;
      intake_slot <= '0;
      intake_mask <= '0;
      intake_line <= '0;
      intake_full <= 1'b0;
      intake_whole_words <= 1'b0;
      intake_words <= '0;
    end else if (intake_take && req_write) begin
      if (intake_first) begin
        intake_busy <= 1'b1;
        intake_beat <= 2'd1;
        intake_carve <= request_carve;
        intake_encrypted <= request_encrypted;
        intake_slot <= free_slot;
        intake_mask <= free_mask;
        intake_line <= request_line;
        intake_full <= beat_full;
        intake_whole_words <= beat_whole_words;
        intake_words <= {6'b0, beat_words};
      end else begin
        intake_beat <= intake_beat + 2'd1;
        intake_busy <= intake_beat != 2'd3;
        intake_full <= final_full;
        intake_whole_words <= final_whole_words;
        // constant bases only, because Yosys writes a variable base on the left as a select at a
        // negative offset, which Verilator reads as zero, and the mutants check runs the bench on that
        for (int b = 0; b < 4; b++) begin
          if (intake_beat == 2'(b)) begin
            intake_words[2 * b +: 2] <= beat_words;
          end
        end
      end
    end
  end

  // admission, compare in one cycle and decide in the next
  logic      compared;
  logic      hazard;
  logic      admit;
  logic      order_space;
  logic      admit_carve;
  logic      admit_entry;

  logic [4:0] order_count;

  assign order_space = order_count < 5'(INFLIGHT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 1'b0;
      hazard <= 1'b0;
    end else if (compared) begin
      compared <= !hazard && !admit;
    end else begin
      compared <= queue_valid;
      hazard <= 1'b0;
      for (int e = 0; e < INFLIGHT; e++) begin
        if (entry_valid[e] && entry_line[e] == queue_head.line) begin
          hazard <= 1'b1;
        end
      end
    end
  end

  // a drain admits what was accepted even with the engine disabled, so it can finish
  always_comb begin
    admit = compared && queue_valid && !hazard && !bist_mode
            && (engine_enable || flush_request || enter_request);
    if (queue_head.encrypted && key_hold) begin
      admit = 1'b0;
    end
    if (queue_head.carve) begin
      admit = admit && order_space;
    end else if (queue_head.kind == CLASS_READ) begin
      admit = admit && order_space && entry_available;
    end else begin
      admit = admit && entry_available;
    end
  end

  assign queue_pop = admit;
  assign admit_carve = admit && queue_head.carve;
  assign admit_entry = admit && !queue_head.carve;

  // cache operation register
  logic                cop_valid;
  logic                cop_update;
  logic [ENTRY_W-1:0]  cop_entry;
  logic [LINE_W-1:0]   cop_line;
  logic [63:0]         cop_check;
  logic [7:0]          cop_bytes;
  logic                cop_free;
  logic                cache_busy;
  logic                cache_is_update;
  logic [ENTRY_W-1:0]  cache_entry;

  // work queues of entry numbers
  logic                lookup_push;
  logic                lookup_pop;
  logic                lookup_valid;
  logic [ENTRY_W-1:0]  lookup_head;
  logic                update_push;
  logic                update_pop;
  logic                update_valid;
  logic [ENTRY_W-1:0]  update_head;
  logic [ENTRY_W-1:0]  update_in;
  logic                job_push;
  logic                job_pop;
  logic                job_queued;
  logic [ENTRY_W-1:0]  job_head;
  logic                read_push;
  logic                read_pop;
  logic                read_valid;
  logic [ENTRY_W-1:0]  read_head;
  logic [ENTRY_W-1:0]  read_in;

  ime_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (INFLIGHT)
  ) u_lookup_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lookup_push),
    .push_data (free_entry),
    .pop       (lookup_pop),
    .out_valid (lookup_valid),
    .out_data  (lookup_head),
    .count     ()
  );

  ime_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (INFLIGHT)
  ) u_update_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (update_push),
    .push_data (update_in),
    .pop       (update_pop),
    .out_valid (update_valid),
    .out_data  (update_head),
    .count     ()
  );

  ime_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (INFLIGHT)
  ) u_job_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (job_push),
    .push_data (free_entry),
    .pop       (job_pop),
    .out_valid (job_queued),
    .out_data  (job_head),
    .count     ()
  );

  ime_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (INFLIGHT)
  ) u_read_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_push),
    .push_data (read_in),
    .pop       (read_pop),
    .out_valid (read_valid),
    .out_data  (read_head),
    .count     ()
  );

  logic lookup_direct;

  assign lookup_direct = admit_entry && (queue_head.kind == CLASS_READ || queue_head.kind == CLASS_PARTIAL)
                         && !lookup_valid && !update_valid && cop_free;
  assign lookup_push = admit_entry && (queue_head.kind == CLASS_READ || queue_head.kind == CLASS_PARTIAL)
                       && !lookup_direct;
  assign job_push = admit_entry && queue_head.encrypted;

  // response order
  typedef struct packed {
    logic                carve;
    logic [ENTRY_W-1:0]  entry;
    logic [SLOT_W-1:0]   slot;
  } order_t;

  order_t  order_in;
  order_t  order_head;
  logic    order_push;
  logic    order_pop;
  logic    order_valid;

  assign order_push = admit_carve || (admit_entry && queue_head.kind == CLASS_READ);
  assign order_in.carve = queue_head.carve;
  assign order_in.entry = free_entry;
  assign order_in.slot = queue_head.slot;

  ime_fifo #(
    .WIDTH ($bits(order_t)),
    .DEPTH (INFLIGHT)
  ) u_order_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data (order_in),
    .pop       (order_pop),
    .out_valid (order_valid),
    .out_data  (order_head),
    .count     (order_count)
  );

  // cache operations, updates and lookups in turn while both wait
  logic lookup_turn;

  assign cop_free = !cop_valid || op_ready;
  assign update_pop = cop_free && update_valid && !(lookup_valid && lookup_turn);
  assign lookup_pop = cop_free && lookup_valid && (!update_valid || lookup_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_turn <= 1'b0;
    end else if (lookup_pop) begin
      lookup_turn <= 1'b0;
    end else if (update_pop && lookup_valid) begin
      lookup_turn <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cop_valid <= 1'b0;
      cop_update <= 1'b0;
      cop_entry <= '0;
      cop_line <= '0;
      cop_check <= '0;
      cop_bytes <= '0;
    end else if (cop_free) begin
      cop_valid <= update_valid || lookup_valid || lookup_direct;
      if (lookup_direct) begin
        cop_update <= 1'b0;
        cop_entry <= free_entry;
        cop_line <= queue_head.line;
        cop_check <= '0;
        cop_bytes <= '0;
      end else if (update_pop) begin
        cop_update <= 1'b1;
        cop_entry <= update_head;
        cop_line <= entry_line[update_head];
        cop_check <= entry_check[update_head];
        cop_bytes <= entry_class[update_head] == CLASS_WORD ? entry_bits[update_head] : 8'hff;
      end else begin
        cop_update <= 1'b0;
        cop_entry <= lookup_head;
        cop_line <= entry_line[lookup_head];
        cop_check <= '0;
        cop_bytes <= '0;
      end
    end
  end

  assign op_valid = cop_valid;
  assign op_update = cop_update;
  assign op_line = cop_line;
  assign op_check = cop_check;
  assign op_bytes = cop_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_busy <= 1'b0;
      cache_is_update <= 1'b0;
      cache_entry <= '0;
    end else if (cop_valid && op_ready) begin
      cache_busy <= 1'b1;
      cache_is_update <= cop_update;
      cache_entry <= cop_entry;
    end else if (done_valid) begin
      cache_busy <= 1'b0;
    end
  end

  logic lookup_done;
  logic update_done;

  assign lookup_done = done_valid && !cache_is_update;
  assign update_done = done_valid && cache_is_update;
  logic               read_direct;
  logic [ENTRY_W-1:0] read_pick;

  assign read_in = cache_entry;
  assign read_pick = read_valid ? read_head : cache_entry;

  // tweak jobs take an engine slot
  assign job_valid = job_queued && engine_available_any && key_ready;
  assign job_slot = free_engine;
  assign job_tweak = {chan_id, entry_line[job_head]};
  assign job_pop = job_valid && job_ready;

  // scheduler link, chosen now and sent next cycle
  logic                land_valid;
  logic [1:0]          land_source;
  logic                land_write;
  logic [ADDR_W-1:0]   land_addr;
  logic [MASK_W-1:0]   land_mask;
  logic [1:0]          land_beat;
  logic                sched_credit;

  logic                writer_active;
  logic [ENTRY_W-1:0]  writer_entry;
  logic [SLOT_W-1:0]   writer_slot;
  logic [LINE_W-1:0]   writer_line;
  logic [1:0]          writer_class;
  logic [7:0]          writer_bits;
  logic [2:0]          writer_beat;
  logic [47:0]         writer_check;
  logic                writer_next;
  logic [ENTRY_W-1:0]  land_entry;
  logic [SLOT_W-1:0]   land_slot;
  logic                land_partial;
  logic [1:0]          land_poison;
  logic                writer_burst;
  logic                writer_start;
  logic                grant_writer;
  logic                grant_read;
  logic                read_ready;

  // a beat landing now takes one of the port buffer's free entries
  assign sched_credit = land_valid ? sreq_room_two : sreq_room;
  assign writer_burst = writer_active && writer_beat != 3'd0;
  assign writer_start = writer_active && writer_beat == 3'd0;
  // an encrypted partial write needs its engine slot's buffer slot before its read goes out
  assign read_ready = (read_valid || lookup_done)
                      && (!entry_encrypted[read_pick] || entry_class[read_pick] != CLASS_PARTIAL
                          || entry_has_engine[read_pick]);
  assign grant_writer = sched_credit && (writer_burst || (writer_start && !cache_want));
  assign cache_grant = sched_credit && !writer_burst && cache_want;
  assign grant_read = sched_credit && !writer_burst && !cache_want && !writer_start && read_ready;
  assign read_pop = grant_read && read_valid;
  assign read_direct = grant_read && !read_valid;
  assign read_push = lookup_done && !read_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_source <= LAND_READ;
      land_write <= 1'b0;
      land_addr <= '0;
      land_mask <= '0;
      land_beat <= '0;
      land_entry <= '0;
      land_slot <= '0;
      land_partial <= 1'b0;
      land_poison <= '0;
    end else begin
      land_valid <= grant_writer || cache_grant || grant_read;
      if (grant_writer) begin
        land_source <= LAND_WRITER;
        land_write <= 1'b1;
        land_addr <= {writer_line, writer_beat[1:0], 4'h0};
        land_mask <= writer_class == CLASS_WORD ? word_mask(writer_bits[2 * writer_beat[1:0] +: 2]) : '1;
        land_beat <= writer_beat[1:0];
        land_entry <= writer_entry;
        land_slot <= writer_slot;
        land_partial <= writer_class == CLASS_PARTIAL;
        land_poison <= writer_bits[2 * writer_beat[1:0] +: 2];
      end else if (cache_grant) begin
        land_source <= LAND_CACHE;
        land_write <= cache_want_write;
        land_mask <= cache_want_write ? '1 : '0;
      end else begin
        land_source <= LAND_READ;
        land_write <= 1'b0;
        land_addr <= {entry_line[read_pick], 6'h00};
        land_mask <= '0;
      end
    end
  end

  assign sreq_valid = land_valid;
  assign sreq_write = land_write;
  assign sreq_addr = land_source == LAND_CACHE ? cache_addr : land_addr;
  assign sreq_mask = land_mask;

  always_comb begin
    sreq_sel = SSEL_NONE;
    if (land_source == LAND_WRITER) begin
      sreq_sel = SSEL_STAGE;
    end else if (land_source == LAND_CACHE && land_write) begin
      sreq_sel = SSEL_CACHE;
    end
  end

  // outgoing write beats are encoded as they leave the buffer
  logic        writer_landing;
  logic [15:0] landed_check;

  assign writer_landing = land_valid && land_source == LAND_WRITER;
  assign landed_check = enc_check
                        ^ (land_partial && land_poison[1] ? 16'h0300 : 16'h0000)
                        ^ (land_partial && land_poison[0] ? 16'h0003 : 16'h0000);
  assign update_push = writer_landing && land_beat == 2'd3;
  assign update_in = land_entry;

  logic                writer_pick_valid;
  logic [ENTRY_W-1:0]  writer_pick;

  always_comb begin
    writer_pick = '0;
    writer_pick_valid = 1'b0;
    for (int e = INFLIGHT - 1; e >= 0; e--) begin
      if (entry_write_ready[e]) begin
        writer_pick = ENTRY_W'(e);
        writer_pick_valid = 1'b1;
      end
    end
  end

  assign writer_next = (!writer_active || (grant_writer && writer_beat == 3'd3)) && writer_pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      writer_entry <= '0;
      writer_slot <= '0;
      writer_line <= '0;
      writer_class <= '0;
      writer_bits <= '0;
      writer_beat <= '0;
      writer_check <= '0;
    end else begin
      // the next line is taken up as the last beat of this one is chosen
      if (grant_writer) begin
        writer_beat <= writer_beat + 3'd1;
        if (writer_beat == 3'd3) begin
          writer_active <= 1'b0;
        end
      end
      if (writer_next) begin
        writer_active <= 1'b1;
        writer_entry <= writer_pick;
        writer_slot <= entry_slot[writer_pick];
        writer_line <= entry_line[writer_pick];
        writer_class <= entry_class[writer_pick];
        writer_bits <= entry_bits[writer_pick];
        writer_beat <= '0;
      end
      if (writer_landing && land_beat != 2'd3) begin
        for (int b = 0; b < 3; b++) begin
          if (land_beat == 2'(b)) begin
            writer_check[16 * b +: 16] <= landed_check;
          end
        end
      end
    end
  end

  // record of reads on the link, in issue order
  logic                track_push;
  logic                track_valid;
  logic [ENTRY_W:0]    track_head;
  logic [1:0]          track_beat;

  assign track_push = grant_read || (cache_grant && !cache_want_write);

  ime_fifo #(
    .WIDTH (ENTRY_W + 1),
    .DEPTH (2 * INFLIGHT)
  ) u_track_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (track_push),
    .push_data (grant_read ? {1'b0, read_pick} : {1'b1, ENTRY_W'(0)}),
    .pop       (srsp_valid && track_beat == 2'd3),
    .out_valid (track_valid),
    .out_data  (track_head),
    .count     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_beat <= '0;
    end else if (srsp_valid) begin
      track_beat <= track_beat + 2'd1;
    end
  end

  // every response beat belongs to a recorded read
  assert property (@(posedge clk) disable iff (!rst_n) srsp_valid |-> track_valid);

  assign fill_valid = srsp_valid && track_head[ENTRY_W];
  assign dec_in_valid = srsp_valid && !track_head[ENTRY_W];
  assign dec_in_check = entry_check[track_head[ENTRY_W-1:0]][16 * track_beat +: 16];

  // correction sideband, two stages like the decoder
  logic                side_valid [2];
  logic [ENTRY_W-1:0]  side_entry [2];
  logic [1:0]          side_beat [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        side_valid[k] <= 1'b0;
        side_entry[k] <= '0;
        side_beat[k] <= '0;
      end
    end else begin
      side_valid[0] <= dec_in_valid;
      side_entry[0] <= track_head[ENTRY_W-1:0];
      side_beat[0] <= track_beat;
      side_valid[1] <= side_valid[0];
      side_entry[1] <= side_entry[0];
      side_beat[1] <= side_beat[0];
    end
  end

  // corrected beats
  logic [ENTRY_W-1:0]  dec_entry;
  logic [1:0]          dec_beat;
  logic [1:0]          dec_class;
  logic                dec_encrypted;
  logic [1:0]          dec_engine;
  logic [15:0]         dec_mask;
  logic                dec_error;
  logic                dec_plain_read;
  logic                bypass;

  assign dec_entry = side_entry[1];
  assign dec_beat = side_beat[1];
  assign dec_class = entry_class[dec_entry];
  assign dec_encrypted = entry_encrypted[dec_entry];
  assign dec_engine = entry_engine[dec_entry];
  assign dec_mask = mask_store[entry_mask[dec_entry]][16 * dec_beat +: 16];
  assign dec_error = |dec_uncorrectable;
  assign dec_plain_read = dec_out_valid && dec_class == CLASS_READ && !dec_encrypted;

  // host responses, sent only when the port buffer will take them
  logic        rsp_land_valid;
  logic        rsp_land_zero;
  logic        rsp_land_error;
  logic [1:0]  rsp_beat;
  logic        host_credit;
  logic        rsp_stage_want;
  logic        rsp_zero_issue;
  logic        rsp_stage_issue;
  logic        rsp_last;
  logic        rsp_done;

  assign bypass = dec_plain_read && rsp_room && !rsp_land_valid && order_valid && !order_head.carve
                  && order_head.entry == dec_entry && rsp_beat == dec_beat
                  && entry_ready_beats[dec_entry] == {1'b0, dec_beat};
  assign host_credit = rsp_land_valid || bypass ? rsp_room_two : rsp_room;
  assign rsp_stage_want = host_credit && order_valid && !order_head.carve
                          && entry_ready_beats[order_head.entry] > {1'b0, rsp_beat};
  assign rsp_zero_issue = host_credit && order_valid && order_head.carve;
  assign rsp_last = rsp_beat == 2'd3;
  assign rsp_done = (rsp_stage_issue || rsp_zero_issue || bypass) && rsp_last;
  assign order_pop = rsp_done;

  assign dec_write = dec_out_valid && !bypass;
  assign xts_write = xfifo_valid && !dec_write;
  assign xfifo_pop = xts_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_land_valid <= 1'b0;
      rsp_land_zero <= 1'b0;
      rsp_land_error <= 1'b0;
      rsp_beat <= '0;
    end else begin
      rsp_land_valid <= rsp_stage_issue || rsp_zero_issue;
      rsp_land_zero <= rsp_zero_issue;
      rsp_land_error <= rsp_zero_issue || entry_beat_error[order_head.entry][rsp_beat];
      if (rsp_stage_issue || rsp_zero_issue || bypass) begin
        rsp_beat <= rsp_beat + 2'd1;
      end
    end
  end

  assign rsp_valid = rsp_land_valid || bypass;
  assign rsp_bypass = bypass;
  assign rsp_zero = rsp_land_zero;
  assign rsp_error = bypass ? dec_error : rsp_land_error;

  // engine feed from the buffer
  logic                feed_landing;
  logic                feed_pending;
  logic [1:0]          feed_engine;
  logic [2:0]          feed_index;
  logic                feed_decrypt;
  logic [3:0]          engine_count;
  logic                engine_credit;
  logic                feed_want;
  logic                feed_issue;
  logic [1:0]          feed_pick;

  assign feed_pending = feed_landing || blk_valid;
  assign engine_credit = 5'(engine_count) + 5'(xfifo_count) + 5'(feed_landing) + 5'(blk_valid) < 5'(XTS_FIFO_DEPTH);

  // round robin, so that no line is starved by newer ones
  logic [1:0] feed_last;

  always_comb begin
    feed_pick = '0;
    feed_want = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (engine_busy[feed_last + 2'(k)] && tweak_valid[feed_last + 2'(k)]
          && engine_fed[feed_last + 2'(k)] < engine_available[feed_last + 2'(k)]) begin
        feed_pick = feed_last + 2'(k);
        feed_want = 1'b1;
      end
    end
  end

  // buffer read port, write beats first, then responses, then the engine
  assign rsp_stage_issue = rsp_stage_want && !grant_writer;
  assign feed_issue = feed_want && !feed_landing && (!blk_valid || blk_ready) && engine_credit
                      && !grant_writer && !rsp_stage_want;

  always_comb begin
    stage_ren = 1'b0;
    stage_raddr = {writer_slot, writer_beat[1:0]};
    if (grant_writer) begin
      stage_ren = 1'b1;
    end else if (rsp_stage_issue) begin
      stage_ren = 1'b1;
      stage_raddr = {order_head.slot, rsp_beat};
    end else if (feed_issue) begin
      stage_ren = 1'b1;
      stage_raddr = {engine_source[feed_pick], engine_fed[feed_pick][1:0]};
    end
  end

  assign feed_load = feed_landing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_landing <= 1'b0;
      feed_last <= '0;
      blk_valid <= 1'b0;
      feed_engine <= '0;
      feed_index <= '0;
      feed_decrypt <= 1'b0;
      blk_slot <= '0;
      blk_index <= '0;
      blk_decrypt <= 1'b0;
      engine_count <= '0;
    end else begin
      feed_landing <= feed_issue;
      if (feed_issue) begin
        feed_last <= feed_pick;
        feed_engine <= feed_pick;
        feed_index <= engine_fed[feed_pick];
        feed_decrypt <= engine_decrypt[feed_pick];
      end
      if (feed_landing) begin
        blk_valid <= 1'b1;
        blk_slot <= feed_engine;
        blk_index <= feed_index[1:0];
        blk_decrypt <= feed_decrypt;
      end else if (blk_ready) begin
        blk_valid <= 1'b0;
      end
      engine_count <= engine_count + 4'(blk_valid && blk_ready) - 4'(xts_out_valid);
    end
  end

  // engine results
  logic [1:0]          out_engine;
  logic [1:0]          out_index;
  logic [ENTRY_W-1:0]  out_entry;
  logic [15:0]         out_mask;
  logic                out_last;

  assign out_engine = xfifo_slot;
  assign out_index = xfifo_index;
  assign out_entry = engine_entry[out_engine];
  assign out_mask = mask_store[engine_mask[out_engine]][16 * out_index +: 16];
  assign out_last = engine_done[out_engine] == 2'd3;

  // staging write port
  always_comb begin
    stage_wen = 1'b0;
    stage_waddr = {intake_busy ? intake_slot : free_slot, intake_busy ? intake_beat : 2'd0};
    stage_wmask = '1;
    stage_wsel = WSEL_HOST;
    if (dec_write) begin
      stage_wen = 1'b1;
      stage_wsel = WSEL_DEC;
      stage_waddr = {entry_slot[dec_entry], dec_beat};
      if (dec_class == CLASS_PARTIAL) begin
        if (dec_encrypted) begin
          stage_waddr = {SLOT_W'(PRIMARY_SLOTS) + SLOT_W'(dec_engine), dec_beat};
        end else begin
          stage_wmask = ~dec_mask;
        end
      end
    end else if (xts_write) begin
      stage_wen = 1'b1;
      stage_wsel = WSEL_XTS;
      stage_waddr = {engine_target[out_engine], out_index};
      if (engine_class[out_engine] == CLASS_PARTIAL && !engine_second[out_engine]) begin
        stage_wmask = ~out_mask;
      end
    end else if (host_write) begin
      stage_wen = 1'b1;
    end
  end

  // events, counted per kind while they wait for the channel's lane slot
  logic                line_corrected;
  logic                line_uncorrectable;
  logic [2:0]          event_waiting;
  logic [3:0]          event_count [3];
  logic [LINE_W-1:0]   event_line [3];
  logic [2:0]          event_new;
  logic [LINE_W-1:0]   event_new_line [3];
  logic [1:0]          event_last;
  logic [1:0]          event_pick;
  logic                event_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_corrected <= 1'b0;
      line_uncorrectable <= 1'b0;
    end else if (dec_out_valid) begin
      line_corrected <= dec_beat != 2'd3 && (line_corrected || |dec_corrected);
      line_uncorrectable <= dec_beat != 2'd3 && (line_uncorrectable || dec_error);
    end
  end

  always_comb begin
    event_new = '0;
    event_new[EVT_CORRECTED] = dec_out_valid && dec_beat == 2'd3 && (line_corrected || |dec_corrected);
    event_new[EVT_UNCORRECTABLE] = dec_out_valid && dec_beat == 2'd3 && (line_uncorrectable || dec_error);
    event_new[EVT_CARVE_ACCESS] = carve_event;
    event_new_line[EVT_CORRECTED] = entry_line[dec_entry];
    event_new_line[EVT_UNCORRECTABLE] = entry_line[dec_entry];
    event_new_line[EVT_CARVE_ACCESS] = request_line;
  end

  // a carve-out request waits while its count is near full, so no count can wrap before its slot comes
  assign carve_room = !(event_waiting[EVT_CARVE_ACCESS] && event_count[EVT_CARVE_ACCESS] >= 4'd12);

  // round robin over the kinds, starting after the one sent last
  function automatic logic [1:0] next_kind(input logic [1:0] kind);
    return kind == 2'd2 ? 2'd0 : kind + 2'd1;
  endfunction

  always_comb begin
    event_pick = event_last;
    if (event_waiting[next_kind(next_kind(event_last))]) begin
      event_pick = next_kind(next_kind(event_last));
    end
    if (event_waiting[next_kind(event_last)]) begin
      event_pick = next_kind(event_last);
    end
  end

  // output register, so the lane station sees flops
  logic              event_out_valid;
  logic [1:0]        event_out_kind;
  logic [3:0]        event_out_count;
  logic [LINE_W-1:0] event_out_line;
  logic              event_taken;

  assign evt_valid = event_out_valid && rst_n;
  assign event_taken = evt_valid && evt_ready;
  assign event_load = |event_waiting && (!event_out_valid || event_taken);
  assign evt_kind = event_out_kind;
  assign evt_data = {event_out_count, event_out_line};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_waiting <= '0;
      for (int k = 0; k < 3; k++) begin
        event_count[k] <= '0;
        event_line[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (event_new[k]) begin
          event_waiting[k] <= 1'b1;
          event_count[k] <= event_waiting[k] && !(event_load && event_pick == 2'(k)) ? event_count[k] + 4'd1 : 4'd1;
          event_line[k] <= event_new_line[k];
        end else if (event_load && event_pick == 2'(k)) begin
          event_waiting[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_out_valid <= 1'b0;
      event_out_kind <= '0;
      event_out_count <= '0;
      event_out_line <= '0;
      event_last <= EVT_CARVE_ACCESS;
    end else if (event_load) begin
      event_out_valid <= 1'b1;
      event_out_kind <= event_pick;
      event_out_count <= event_count[event_pick];
      event_out_line <= event_line[event_pick];
      event_last <= event_pick;
    end else if (event_taken) begin
      event_out_valid <= 1'b0;
    end
  end

  // table updates
  logic [INFLIGHT-1:0] entry_release;

  always_comb begin
    entry_release = '0;
    if (update_done) begin
      entry_release[cache_entry] = 1'b1;
    end
    if (rsp_done && !order_head.carve) begin
      entry_release[order_head.entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_encrypted <= '0;
      entry_has_engine <= '0;
      entry_write_ready <= '0;
      for (int e = 0; e < INFLIGHT; e++) begin
        entry_line[e] <= '0;
        entry_class[e] <= '0;
        entry_slot[e] <= '0;
        entry_mask[e] <= '0;
        entry_bits[e] <= '0;
        entry_block_error[e] <= '0;
        entry_check[e] <= '0;
        entry_engine[e] <= '0;
        entry_ready_beats[e] <= '0;
        entry_arrived[e] <= '0;
        entry_beat_error[e] <= '0;
      end
    end else begin
      entry_valid <= entry_valid & ~entry_release;

      if (admit_entry) begin
        entry_valid[free_entry] <= 1'b1;
        entry_line[free_entry] <= queue_head.line;
        entry_class[free_entry] <= queue_head.kind;
        entry_encrypted[free_entry] <= queue_head.encrypted;
        entry_slot[free_entry] <= queue_head.slot;
        entry_mask[free_entry] <= queue_head.mask;
        entry_bits[free_entry] <= queue_head.kind == CLASS_WORD ? queue_head.words : 8'h00;
        entry_block_error[free_entry] <= '0;
        entry_has_engine[free_entry] <= 1'b0;
        entry_ready_beats[free_entry] <= '0;
        entry_arrived[free_entry] <= '0;
        entry_beat_error[free_entry] <= '0;
        entry_write_ready[free_entry] <= !queue_head.encrypted
                                         && (queue_head.kind == CLASS_FULL || queue_head.kind == CLASS_WORD);
      end

      if (job_pop) begin
        entry_engine[job_head] <= free_engine;
        entry_has_engine[job_head] <= 1'b1;
      end

      if (lookup_done) begin
        entry_check[cache_entry] <= done_check;
      end

      if (writer_next) begin
        entry_write_ready[writer_pick] <= 1'b0;
      end

      if (writer_landing && land_beat == 2'd3) begin
        entry_check[land_entry] <= {landed_check, writer_check};
      end

      if (dec_out_valid) begin
        if (dec_class == CLASS_READ) begin
          entry_beat_error[dec_entry][dec_beat] <= dec_error;
          if (!dec_encrypted) begin
            entry_ready_beats[dec_entry] <= entry_ready_beats[dec_entry] + 3'd1;
          end else begin
            entry_arrived[dec_entry] <= entry_arrived[dec_entry] + 3'd1;
          end
        end else if (dec_encrypted) begin
          entry_block_error[dec_entry][dec_beat] <= dec_error;
        end else begin
          for (int b = 0; b < 4; b++) begin
            if (dec_beat == 2'(b)) begin
              entry_bits[dec_entry][2 * b +: 2] <= dec_uncorrectable & kept_words(dec_mask);
            end
          end
          if (dec_beat == 2'd3) begin
            entry_write_ready[dec_entry] <= 1'b1;
          end
        end
      end

      if (xts_write) begin
        case (engine_class[out_engine])
          CLASS_READ: begin
            entry_ready_beats[out_entry] <= entry_ready_beats[out_entry] + 3'd1;
          end
          CLASS_PARTIAL: begin
            if (!engine_second[out_engine]) begin
              for (int b = 0; b < 4; b++) begin
                if (out_index == 2'(b)) begin
                  entry_bits[out_entry][2 * b +: 2] <= {2{entry_block_error[out_entry][out_index] && out_mask != 16'hffff}};
                end
              end
            end else if (out_last) begin
              entry_write_ready[out_entry] <= 1'b1;
            end
          end
          default: begin
            if (out_last) begin
              entry_write_ready[out_entry] <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // engine slot state; a read's ciphertext can arrive before its slot
  logic job_beat_now;

  assign job_beat_now = dec_out_valid && dec_encrypted && dec_entry == job_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= '0;
      engine_second <= '0;
      engine_decrypt <= '0;
      for (int x = 0; x < 4; x++) begin
        engine_entry[x] <= '0;
        engine_class[x] <= '0;
        engine_source[x] <= '0;
        engine_target[x] <= '0;
        engine_fed[x] <= '0;
        engine_available[x] <= '0;
        engine_done[x] <= '0;
        engine_mask[x] <= '0;
      end
    end else begin
      if (job_pop) begin
        engine_busy[free_engine] <= 1'b1;
        engine_entry[free_engine] <= job_head;
        engine_class[free_engine] <= entry_class[job_head];
        engine_second[free_engine] <= 1'b0;
        engine_decrypt[free_engine] <= entry_class[job_head] != CLASS_FULL;
        engine_source[free_engine] <= entry_class[job_head] == CLASS_PARTIAL
                                      ? SLOT_W'(PRIMARY_SLOTS) + SLOT_W'(free_engine) : entry_slot[job_head];
        engine_target[free_engine] <= entry_slot[job_head];
        engine_fed[free_engine] <= '0;
        if (entry_class[job_head] == CLASS_FULL) begin
          engine_available[free_engine] <= 3'd4;
        end else if (entry_class[job_head] == CLASS_READ) begin
          engine_available[free_engine] <= entry_arrived[job_head] + 3'(job_beat_now);
        end else begin
          engine_available[free_engine] <= '0;
        end
        engine_done[free_engine] <= '0;
        engine_mask[free_engine] <= entry_mask[job_head];
      end

      if (feed_issue) begin
        engine_fed[feed_pick] <= engine_fed[feed_pick] + 3'd1;
      end

      if (dec_out_valid && dec_encrypted && entry_has_engine[dec_entry]) begin
        engine_available[dec_engine] <= engine_available[dec_engine] + 3'd1;
      end

      if (xts_write) begin
        engine_done[out_engine] <= engine_done[out_engine] + 2'd1;
        if (out_last) begin
          if (engine_class[out_engine] == CLASS_PARTIAL && !engine_second[out_engine]) begin
            engine_second[out_engine] <= 1'b1;
            engine_decrypt[out_engine] <= 1'b0;
            engine_source[out_engine] <= engine_target[out_engine];
            engine_fed[out_engine] <= '0;
            engine_available[out_engine] <= 3'd4;
          end else begin
            engine_busy[out_engine] <= 1'b0;
          end
        end
      end
    end
  end

  // slots and mask entries
  logic [3:0] mask_release;

  always_comb begin
    mask_release = '0;
    if (intake_take && intake_last && (final_full || (final_whole_words && !intake_encrypted))) begin
      mask_release[intake_mask] = 1'b1;
    end
    if (dec_out_valid && dec_class == CLASS_PARTIAL && !dec_encrypted && dec_beat == 2'd3) begin
      mask_release[entry_mask[dec_entry]] = 1'b1;
    end
    if (xts_write && out_last && engine_class[out_engine] == CLASS_PARTIAL && !engine_second[out_engine]) begin
      mask_release[engine_mask[out_engine]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || exit_pulse) begin
      slot_busy <= '0;
      mask_busy <= '0;
    end else begin
      for (int s = 0; s < PRIMARY_SLOTS; s++) begin
        if (slot_taken && free_slot == SLOT_W'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if ((rsp_done && !order_head.carve && order_head.slot == SLOT_W'(s))
                     || (writer_landing && land_beat == 2'd3 && land_slot == SLOT_W'(s))) begin
          slot_busy[s] <= 1'b0;
        end
      end
      mask_busy <= (mask_busy & ~mask_release) | (mask_taken ? 4'(1) << free_mask : 4'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        mask_store[m] <= '0;
      end
    end else if (host_write) begin
      for (int b = 0; b < 4; b++) begin
        if ((intake_busy ? intake_beat : 2'd0) == 2'(b)) begin
          mask_store[intake_busy ? intake_mask : free_mask][16 * b +: 16] <= req_mask;
        end
      end
    end
  end

  // drain for key commit, flush and memory test
  logic drained;

  assign encrypted_idle = !(|(entry_valid & entry_encrypted)) && !(|engine_busy) && !feed_pending
                          && engine_count == '0 && !xfifo_valid;

  assign drained = !req_valid && !intake_busy && !queue_valid && !(|entry_valid) && !order_valid
                   && !(|engine_busy) && !track_valid && !land_valid && !rsp_land_valid && !feed_pending
                   && engine_count == '0 && !xfifo_valid && !writer_active && !update_valid && !cop_valid && !cache_busy
                   && !(|slot_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_flush_request <= 1'b0;
      flush_done <= 1'b0;
      quiesced <= 1'b0;
    end else begin
      cache_flush_request <= (flush_request || enter_request) && (drained || bist_mode);
      flush_done <= flush_request && cache_flush_done && !land_valid && sreq_empty;
      quiesced <= enter_request && cache_flush_done;
    end
  end

endmodule
