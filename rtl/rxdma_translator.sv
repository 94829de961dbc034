// Translator: relative offset to host address, one frame at a time.
// Lookup results wait in a queue of two live frames and one replay. At
// activation the frame's context is checked again against the last cursor
// this unit wrote back, and the entry kept with it, because a lookup may have
// read the context before an earlier frame of the exchange finished. The walk
// reads the next entries ahead through free probe slots, several in flight,
// and steps into the next one in the cycle that empties the current one.
// Payload bytes are realigned to host
// lanes through a 16-byte window over the two oldest beats of the source,
// in a word stage one cycle after each word is decided.
module rxdma_translator
  import rxdma_core_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          flush,
  input  logic          prefetch_enable,

  // lookup results in cycle 6
  input  logic          c6_lookup,
  input  logic          c6_hit,
  input  logic          c6_way,
  input  token_t        c6_token,
  input  context_t      c6_context,
  input  logic          c6_stale,
  input  entry_t        probe_entry,
  input  logic          live_start,
  input  logic          replay_start,
  output logic          replay_slot_free,
  output logic [1:0]    queue_live,

  // probes of the walk
  output logic          probe_request,
  output probe_kind_t   probe_kind,
  output logic [57:0]   probe_line,
  output logic [1:0]    probe_index,
  output logic          probe_way,
  output logic          probe_ahead,
  input  logic          probe_accept,
  input  logic          probe_result,
  input  logic          probe_hit,
  input  logic          probe_result_way,
  output logic          lead_wanted,
  input  logic          lead_result,
  input  logic [1:0]    lead_flight,
  output logic          prefetch_valid,
  output logic [57:0]   prefetch_line,

  // payload sources
  input  beat_t         fifo_first,
  input  beat_t         fifo_second,
  output logic          fifo_pop,
  input  beat_t         replay_first,
  input  beat_t         replay_second,
  output logic          replay_pop,

  // parking
  output logic [7:0]    query_exchange,
  input  logic          query_parked,
  input  logic          park_free,
  output logic [1:0]    replay_record,
  input  logic [2:0]    replay_skip,
  input  logic [3:0]    replay_generation,
  input  logic          replay_behind,
  output logic          replay_activate,
  output logic          replay_finish,
  output logic          park_open,
  output logic          park_repark,
  output logic          park_ready_now,
  output logic          park_line_done,
  output token_t        park_token,
  output logic [31:0]   park_offset,
  output logic [2:0]    park_skip,
  output context_t      park_context,
  output beat_t         park_beat,
  input  logic          retry_event,
  input  logic          done_valid,
  input  logic          done_error,
  input  logic [57:0]   done_line,
  input  logic [5:0]    done_set,
  input  logic          done_way,

  // context
  output logic          ctx_read_request,
  output logic [7:0]    ctx_read_exchange,
  input  logic          ctx_read_valid,
  input  context_t      ctx_read_context,
  output logic          wb_request,
  output logic [7:0]    wb_exchange,
  output context_t      wb_context,
  input  logic          wb_accept,
  output logic          last_valid,
  output logic [7:0]    last_exchange,
  output context_t      last_context,
  input  logic          mark_apply,
  input  logic [7:0]    mark_exchange,
  input  logic          context_written,
  input  logic [7:0]    written_exchange,

  // host words
  output logic          host_valid,
  input  logic          host_ready,
  output logic [60:0]   host_word,
  output logic [63:0]   host_data,
  output logic [7:0]    host_mask,
  output logic          host_close,
  output logic          host_end,
  output logic          host_busy,

  // pins, compared by set and way
  output logic [4:0]    pin_valid,
  output logic [4:0][5:0] pin_set,
  output logic [4:0]    pin_way,

  // status and events
  output logic          frame_held,
  output logic          frame_uncounted,
  output logic          translator_idle,
  output logic [2:0]    live_frames,
  output logic          event_data_frame,
  output logic          event_drop_exchange,
  output logic          event_drop_offset,
  output logic          event_drop_sgl_end,
  output logic          event_drop_long,
  output logic          event_drop_cancel,
  output logic          event_drop_fetch,
  output logic          event_miss
);

  typedef enum logic [3:0] {
    IDLE       = 4'd0,
    CTX_READ   = 4'd1,
    ACTIVATE   = 4'd2,
    ENTER      = 4'd3,
    RUN        = 4'd4,
    NEXT       = 4'd5,
    WAIT_PROBE = 4'd6,
    DISCARD    = 4'd7,
    FINISH     = 4'd8,
    PARK_OPEN  = 4'd9,
    PARK_COPY  = 4'd10,
    WRITE_BACK = 4'd11,
    STEP       = 4'd12
  } translator_state_t;

  // The held frame reads its context again when it resumes, so the hold
  // keeps only the line it waits for and the entry index.
  typedef struct packed {
    logic [1:0]  index;
    logic [57:0] line;
  } held_cursor_t;

  typedef struct packed {
    token_t      token;
    context_t    cursor;
    logic        hit;
    logic        way;
    logic        stale;
    entry_t      entry;
  } queued_t;

  translator_state_t state;

  // frame queue
  queued_t       queue_first;
  queued_t       queue_second;
  logic [1:0]    queue_count;
  logic [1:0]    queue_count_next;
  logic          queue_empty;
  logic          queue_empty_wide;
  queued_t       queue_replay;
  logic          queue_replay_valid;
  logic          queue_replay_wide;
  logic          replay_in_lookup;
  queued_t       arriving;
  token_t        first_token;
  logic [13:0]   first_zero;
  logic          first_error;
  logic          first_valid;
  logic [15:0]   first_oxid;
  logic [31:0]   first_start;
  logic [3:0]    first_generation;
  logic [1:0]    first_index;
  logic [57:0]   first_line;
  logic          first_hit;
  logic          first_way;
  logic          first_stale;
  entry_t        first_entry;
  queued_t       second_stored;
  logic          second_stale;
  logic          second_error;
  logic          second_hit;
  queued_t       replay_stored;
  logic          replay_stale;
  logic          replay_error;

  // last cursor
  context_t      last_stored;
  logic          last_error;

  // active frame
  token_t        active_token;
  context_t      active_context;
  entry_t        active_entry;
  logic          active_way;
  logic          active_pinned;
  logic          active_usable;
  logic          active_counted;
  logic          active_progress;
  logic          active_long;
  logic          active_error_end;
  logic          active_seek;
  logic [3:0]    active_generation;
  logic [31:0]   active_offset;
  logic [2:0]    active_position;
  logic [63:0]   active_host;
  logic [31:0]   active_remaining;
  logic          walk_verified;
  logic          active_kept;
  logic          active_saved;
  logic          active_advanced;
  logic          advance_now;
  logic          final_emitted;

  // next entries of the cursor, read ahead
  localparam int AHEAD_DEPTH = 5;

  logic [2:0]    ahead_count;
  logic [2:0]    ahead_flight;
  logic [2:0]    ahead_skip;
  logic [2:0]    ahead_read;
  logic [2:0]    ahead_write;
  logic          ahead_tried;
  logic [1:0]    ahead_lead;
  logic          lead_line;
  logic [AHEAD_DEPTH-1:0][63:0] ahead_address;
  logic [AHEAD_DEPTH-1:0][31:0] ahead_length;
  logic [AHEAD_DEPTH-1:0]       ahead_last;
  logic [AHEAD_DEPTH-1:0]       ahead_slot_way;
  logic          ahead_valid;
  entry_t        ahead_entry;
  logic          ahead_way;
  logic          ahead_small;
  logic          ahead_one;
  logic          ahead_empty;
  logic [31:0]   step_start;
  logic          enter_ahead;
  logic          ahead_take;
  logic          ahead_two;
  logic          span_ready;

  // the active entry still belongs to the last cursor
  logic          kept_valid;

  // the last cursor moved past the active entry without taking the next one
  logic          advanced_valid;
  logic          advanced_now;
  logic          saveable_now;

  // entry kept for the exchange that left, in a read-ahead place
  logic          saved_valid;
  logic          saved_pending;
  logic [2:0]    saved_place;
  logic [7:0]    saved_exchange;
  logic [31:0]   saved_start;
  logic          saved_select;
  logic          saved_take;
  logic          saved_current;
  logic          taken_valid;
  logic [2:0]    taken_place;
  logic          active_adopt;
  logic          adopt_now;

  // lead reads taken by the chosen frame
  logic          lead_adopt;
  logic          head_line;

  // the active frame's own entry ends before its offset
  logic          active_passed;
  logic          chosen_passed;
  logic [32:0]   chosen_end;
  logic          activate_step;

  // held live frame
  logic          held_valid;
  logic          held_retry;
  logic          held_behind;
  token_t        held_token;
  held_cursor_t  held_context;
  logic          held_progress;
  logic [31:0]   held_offset;
  logic [2:0]    held_position;
  logic          held_drop;
  logic          held_failing;
  logic          held_line_done;
  logic          held_pinned;
  logic [5:0]    held_set;
  logic          held_way;
  logic          active_behind;
  logic          active_drop;
  logic          behind_now;
  logic          hold_now;
  logic          park_now;
  logic          wb_taken;

  logic          select_replay;
  logic          select_held;
  logic          select_live;
  logic          last_matches_head;

  // Contexts enter with their zero field cleared. Context writes, error marks
  // and the sweep store zero there and nothing reads the field, so the queue,
  // the active and last cursors and the write-back need no registers for it.
  context_t lookup_cursor;
  context_t read_cursor;

  always_comb begin
    lookup_cursor = c6_context;
    lookup_cursor.zero = '0;
    read_cursor = ctx_read_context;
    read_cursor.zero = '0;
  end

  assign arriving.token = c6_token;
  assign arriving.cursor = lookup_cursor;
  assign arriving.hit = c6_hit;
  assign arriving.way = c6_way;
  assign arriving.stale = c6_stale | (wb_taken & (wb_exchange == c6_token.oxid[7:0]));
  assign arriving.entry = probe_entry;

  // queue
  logic deliver_live;
  logic deliver_replay;
  logic pop_live;
  logic push_live;
  logic bypass_live;

  assign deliver_live = c6_lookup & !c6_token.replay;
  assign deliver_replay = c6_lookup & c6_token.replay;
  assign push_live = deliver_live & !bypass_live;
  assign replay_slot_free = !queue_replay_valid & !replay_in_lookup;
  assign queue_live = queue_count - {1'b0, pop_live};

  // hit latency check
  // Bit k of live_age is a live lookup that started k + 1 cycles ago and has
  // not reached the queue. A delivery takes the oldest one. Lookups start at
  // least four cycles apart, so at most two bits are set.
  logic [7:0] live_age;
  logic [7:0] live_oldest;
  logic [7:0] live_left;

  always_comb begin
    live_oldest = 8'd0;
    for (int age = 0; age < 8; age++) begin
      if (live_age[age]) begin
        live_oldest = 8'd1 << age;
      end
    end
  end

  assign live_left = deliver_live ? (live_age & ~live_oldest) : live_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_age <= 8'd0;
    end else if (flush) begin
      live_age <= 8'd0;
    end else begin
      live_age <= {live_left[6:0], live_start};
    end
  end

  always @(posedge clk) begin
    if (!flush) begin
      assert (!deliver_live || live_age != 8'd0)
      else $error("live lookup result without a start");
      assert (!live_age[7] || deliver_live)
      else $error("live lookup not in the translator by cycle 8");
      assert (!push_live || queue_count != 2'd2 || pop_live)
      else $error("hit written into a full frame queue");
      assert (!deliver_replay || !queue_replay_valid)
      else $error("replay lookup with its queue place taken");
    end
  end

  // kept, so that queue_replay_wide stays a copy of its own
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_replay_valid <= 1'b0;
      replay_in_lookup <= 1'b0;
    end else if (flush) begin
      queue_count <= 2'd0;
      queue_replay_valid <= 1'b0;
      replay_in_lookup <= 1'b0;
    end else begin
      if (replay_start) begin
        replay_in_lookup <= 1'b1;
      end
      if (deliver_replay) begin
        replay_in_lookup <= 1'b0;
        queue_replay_valid <= 1'b1;
      end
      if (select_replay) begin
        queue_replay_valid <= 1'b0;
      end
      queue_count <= queue_count_next;
    end
  end

  always_comb begin
    case ({push_live, pop_live})
      2'b10: queue_count_next = queue_count + 2'd1;
      2'b01: queue_count_next = queue_count - 2'd1;
      default: queue_count_next = queue_count;
    endcase
  end

  // Empty queue as registers beside the counter, so that the frame choice
  // does not start with a decode of the count. queue_empty steers the
  // control bits. The wide multiplexer of the next frame and its load enable
  // take copies of their own of it and of the replay flag, so that the
  // control does not share their nets. Keep stops synthesis from merging the
  // copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_empty <= 1'b1;
      queue_empty_wide <= 1'b1;
      queue_replay_wide <= 1'b0;
    end else if (flush) begin
      queue_empty <= 1'b1;
      queue_empty_wide <= 1'b1;
      queue_replay_wide <= 1'b0;
    end else begin
      queue_empty <= (queue_count_next == 2'd0);
      queue_empty_wide <= (queue_count_next == 2'd0);
      if (deliver_replay) begin
        queue_replay_wide <= 1'b1;
      end
      if (select_replay) begin
        queue_replay_wide <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (queue_empty == (queue_count == 2'd0) && queue_empty_wide == queue_empty)
      else $error("empty queue flags differ from the frame count");
      assert (queue_replay_wide == queue_replay_valid)
      else $error("copy of the replay flag differs");
    end
  end

  // queued frames go stale when their exchange is written back
  logic [1:0]      stale_hit;
  logic [1:0][7:0] queue_exchange;
  logic [7:0]      replay_exchange;

  assign wb_taken = wb_request & wb_accept;
  assign queue_exchange[0] = queue_first.token.oxid[7:0];
  assign queue_exchange[1] = queue_second.token.oxid[7:0];
  assign replay_exchange = queue_replay.token.oxid[7:0];
  assign stale_hit[0] = wb_taken && (queue_exchange[0] == wb_exchange);
  assign stale_hit[1] = wb_taken && (queue_exchange[1] == wb_exchange);

  // Lead reads of the queue head
  // A frame that waits at the head of the queue steps into each of its lead
  // reads as it returns, while its offset lies past its queued entry, so that
  // it leaves the queue in the entry that it starts in. A lead read that
  // returns in the cycle of the choice is stepped into on the way to the
  // active registers. The lead reads come in order, so head_leads counts
  // those still to return for as long as the queued entry is the one before
  // the next of them. The line is pinned by the queued hit, so a lead read
  // finds it in the same way. A head of the last cursor's exchange does not
  // walk, because its lookup counts at activation only on that cursor's
  // entry.
  // The end of the queued entry and its cover test are registers beside the
  // head's start (first_end, first_covers). A new head and a step take sums
  // made in parallel, so the choice of frame only selects results. A forward
  // rebuilds them from the head's own registers in the next cycle
  // (first_settle), and the head neither walks nor takes its lead reads in
  // that cycle, because the newest cursor's operands come too late.
  logic [1:0]  head_leads;
  logic [32:0] first_end;
  logic        first_covers;
  logic        first_settle;
  logic [32:0] arriving_end;
  logic        arriving_covers;
  logic [32:0] second_end;
  logic        second_covers;
  logic [33:0] arriving_gap;
  logic [32:0] step_end;
  logic [33:0] step_gap;
  logic [33:0] settle_gap;
  logic        step_covers;
  logic [32:0] settle_end;
  logic        settle_covers;
  logic        head_follow;
  logic        head_ready;
  logic        head_step;
  logic [31:0] head_next_start;

  // Forwarding into the queue head
  // A stale frame that is, or becomes, the head of the queue while the
  // newest cursor belongs to its exchange takes that cursor, and the entry
  // kept with it, into its own place. With exchanges in turn the last cursor
  // has moved on to another exchange by the time the head is chosen, and the
  // head would otherwise read its context again and seek its entry. The
  // kept entry's line is not pinned, so the head's hit and pin are dropped
  // and its walk compares the tag at its next read in that line.
  logic       first_kept;
  logic       first_from_second;
  logic       first_from_arriving;
  logic       second_matches;
  logic       first_forward;
  logic       first_same_entry;
  logic [7:0] newest_exchange;
  logic       kept_now;
  logic       window_wide;
  logic       adopt_wait;
  context_t   newest_context;
  logic [2:0] candidate_matches;

  always_ff @(posedge clk) begin
    if (pop_live) begin
      first_stale <= queue_second.stale | stale_hit[1];
      first_error <= queue_second.cursor.error;
      first_hit <= queue_second.hit;
      if (mark_apply && queue_exchange[1] == mark_exchange) begin
        first_error <= 1'b1;
      end
      if (push_live && queue_count == 2'd1) begin
        first_stale <= arriving.stale;
        first_error <= arriving.cursor.error;
        first_hit <= arriving.hit;
      end
    end else begin
      if (stale_hit[0]) begin
        first_stale <= 1'b1;
      end
      if (mark_apply && queue_exchange[0] == mark_exchange) begin
        first_error <= 1'b1;
      end
      if (stale_hit[1]) begin
        second_stale <= 1'b1;
      end
      if (mark_apply && queue_exchange[1] == mark_exchange) begin
        second_error <= 1'b1;
      end
      if (push_live && queue_count == 2'd0) begin
        first_stale <= arriving.stale;
        first_error <= arriving.cursor.error;
        first_hit <= arriving.hit;
      end
      if (push_live && queue_count == 2'd1) begin
        second_stale <= arriving.stale;
        second_error <= arriving.cursor.error;
        second_hit <= arriving.hit;
      end
    end
    if (pop_live && push_live && queue_count == 2'd2) begin
      second_stale <= arriving.stale;
      second_error <= arriving.cursor.error;
      second_hit <= arriving.hit;
    end
    if (first_forward) begin
      first_error <= newest_context.error || (mark_apply && mark_exchange == newest_exchange);
      first_stale <= 1'b0;
      if (!first_same_entry) begin
        first_hit <= 1'b0;
      end
    end

    // Frames queued behind a held frame drop their hits, and with them their
    // pins, because the held frame may wait for a fill into their set and
    // they cannot leave before it. Each seeks its entry when it is chosen.
    if (held_valid) begin
      first_hit <= 1'b0;
      second_hit <= 1'b0;
    end
    if (deliver_replay) begin
      replay_stale <= arriving.stale;
      replay_error <= arriving.cursor.error;
    end else begin
      if (wb_taken && replay_exchange == wb_exchange) begin
        replay_stale <= 1'b1;
      end
      if (mark_apply && replay_exchange == mark_exchange) begin
        replay_error <= 1'b1;
      end
    end
  end

  // Queue head. A new head loads whole, the lead reads of its walk load its
  // start, index and entry, and a forward loads its cursor and perhaps the
  // kept entry, each group behind a gate of its own.
  queued_t first_source;
  logic    first_take;
  logic    first_step;
  logic    first_forward_entry;
  logic    first_load;
  logic    first_gclk;
  logic    first_line_load;
  logic    first_line_gclk;
  logic    first_start_load;
  logic    first_start_gclk;
  logic    first_entry_load;
  logic    first_entry_gclk;
  logic    first_end_load;
  logic    first_end_gclk;

  assign first_source = first_from_arriving ? arriving : queue_second;
  assign first_take = pop_live || first_from_arriving;
  assign first_step = head_step && !first_take;
  assign first_forward_entry = first_forward && !first_same_entry && kept_now;
  assign first_load = first_take;
  assign first_line_load = first_take || first_forward;
  assign first_start_load = first_take || first_step || first_forward;
  assign first_entry_load = first_take || first_step || first_forward_entry;
  assign first_end_load = first_start_load || first_settle;

  rxdma_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_gclk)
  );

  rxdma_clock_gate u_first_line_gate (
    .clk         (clk),
    .enable      (first_line_load),
    .test_enable (scan_en),
    .gated_clk   (first_line_gclk)
  );

  rxdma_clock_gate u_first_start_gate (
    .clk         (clk),
    .enable      (first_start_load),
    .test_enable (scan_en),
    .gated_clk   (first_start_gclk)
  );

  rxdma_clock_gate u_first_entry_gate (
    .clk         (clk),
    .enable      (first_entry_load),
    .test_enable (scan_en),
    .gated_clk   (first_entry_gclk)
  );

  rxdma_clock_gate u_first_end_gate (
    .clk         (clk),
    .enable      (first_end_load),
    .test_enable (scan_en),
    .gated_clk   (first_end_gclk)
  );

  always_ff @(posedge first_gclk) begin
    first_token <= first_source.token;
    first_zero <= first_source.cursor.zero;
    first_valid <= first_source.cursor.valid;
    first_oxid <= first_source.cursor.oxid;
    first_generation <= first_source.cursor.generation;
  end

  always_ff @(posedge first_line_gclk) begin
    first_line <= first_forward ? newest_context.line : first_source.cursor.line;
  end

  always_ff @(posedge first_start_gclk) begin
    if (first_forward) begin
      first_start <= newest_context.start;
      first_index <= newest_context.index;
    end else if (first_take) begin
      first_start <= first_source.cursor.start;
      first_index <= first_source.cursor.index;
    end else begin
      first_start <= head_next_start;
      first_index <= first_index + 2'd1;
    end
  end

  always_ff @(posedge first_end_gclk) begin
    if (first_from_arriving) begin
      first_end <= arriving_end;
      first_covers <= arriving_covers;
    end else if (first_take) begin
      first_end <= second_end;
      first_covers <= second_covers;
    end else if (first_step) begin
      first_end <= step_end;
      first_covers <= step_covers;
    end else begin
      first_end <= settle_end;
      first_covers <= settle_covers;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_settle <= 1'b0;
    end else begin
      first_settle <= first_forward;
    end
  end

  always_ff @(posedge first_entry_gclk) begin
    if (first_forward_entry) begin
      first_entry <= active_entry;
      first_way <= active_way;
    end else if (first_take) begin
      first_entry <= first_source.entry;
      first_way <= first_source.way;
    end else begin
      first_entry <= probe_entry;
    end
  end

  always_comb begin
    queue_first.token = first_token;
    queue_first.cursor.zero = first_zero;
    queue_first.cursor.error = first_error;
    queue_first.cursor.valid = first_valid;
    queue_first.cursor.oxid = first_oxid;
    queue_first.cursor.start = first_start;
    queue_first.cursor.generation = first_generation;
    queue_first.cursor.index = first_index;
    queue_first.cursor.line = first_line;
    queue_first.hit = first_hit;
    queue_first.way = first_way;
    queue_first.stale = first_stale;
    queue_first.entry = first_entry;
  end

  // Second frame and replay frame. Their stale, error and hit bits change
  // while they wait, so they stay above and the rest loads behind a gate.
  logic second_load;
  logic second_gclk;
  logic replay_load;
  logic replay_gclk;

  assign second_load = push_live && (pop_live ? (queue_count == 2'd2) : (queue_count == 2'd1));
  assign replay_load = deliver_replay;

  rxdma_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_gclk)
  );

  rxdma_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_load),
    .test_enable (scan_en),
    .gated_clk   (replay_gclk)
  );

  always_ff @(posedge second_gclk) begin
    second_stored <= arriving;
    second_end <= arriving_end;
    second_covers <= arriving_covers;
  end

  always_ff @(posedge replay_gclk) begin
    replay_stored <= arriving;
  end

  always_comb begin
    queue_second = second_stored;
    queue_second.stale = second_stale;
    queue_second.cursor.error = second_error;
    queue_second.hit = second_hit;
    queue_replay = replay_stored;
    queue_replay.stale = replay_stale;
    queue_replay.cursor.error = replay_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_kept <= 1'b0;
    end else if (flush) begin
      first_kept <= 1'b0;
    end else if (first_forward) begin
      first_kept <= kept_now && !first_same_entry;
    end else if (pop_live || first_from_arriving) begin
      first_kept <= 1'b0;
    end
  end

  // selection of the next frame, also in the cycle a frame finishes
  // The take terms leave the flush out. The registers that they steer are
  // cleared or held by the flush in their own blocks, so the choice of frame
  // does not wait for it. The select terms add the flush for the queue and
  // the ports. may_select and select_held drive no logic and are kept for
  // the proofs, which read them.
  logic          turn_free;
  logic          take_replay;
  logic          take_held;
  logic          take_live;
  logic          take_bypass;
  logic          may_select;

  assign turn_free = (state == IDLE) || (state == FINISH && wb_accept);
  assign take_replay = turn_free && queue_replay_valid;
  assign take_held = turn_free && !queue_replay_valid && held_valid && held_retry;
  assign take_live = turn_free && !queue_replay_valid && !held_valid && !queue_empty;

  // a live frame arriving at an idle translator with an empty queue goes
  // straight to activation, so its first beat is read in cycle 8
  assign take_bypass = turn_free && !queue_replay_valid && !held_valid && queue_empty && deliver_live;

  assign may_select = turn_free && !flush;
  assign select_replay = take_replay && !flush;
  assign select_held = take_held && !flush;
  assign select_live = take_live && !flush;
  assign bypass_live = take_bypass && !flush;
  assign pop_live = select_live;
  assign replay_activate = select_replay;
  assign replay_record = queue_replay.token.record;

  // The wide active registers load under turn_free alone, and their source
  // is chosen from registers. The take terms themselves only steer the
  // state and flag bits, so their fanout stays small.
  logic    pick_replay;
  logic    pick_held;
  logic    pick_fresh;
  logic    pick_arriving;
  queued_t selected;

  assign pick_replay = queue_replay_wide;
  assign pick_held = !queue_replay_wide && held_valid && held_retry;
  assign pick_fresh = !queue_replay_wide && !held_valid && (!queue_empty_wide || deliver_live);
  assign pick_arriving = queue_empty_wide;
  // A head that steps into the lead read of the choice cycle takes the same
  // entry as an arriving frame, probe_entry, so the entry keeps three inputs.
  always_comb begin
    selected = pick_replay ? queue_replay : (pick_arriving ? arriving : queue_first);
    selected.entry = pick_replay ? queue_replay.entry : ((pick_arriving || head_ready) ? probe_entry : queue_first.entry);
    if (!pick_replay && !pick_arriving && head_ready) begin
      selected.cursor.start = head_next_start;
      selected.cursor.index = queue_first.cursor.index + 2'd1;
    end
  end

  assign newest_context = wb_taken ? wb_context : last_context;

  // The newest cursor is compared with every candidate from registers, and
  // the choice of frame only selects the result.
  logic [7:0] arriving_exchange;
  logic [2:0] last_match;
  logic [2:0] finish_match;

  assign arriving_exchange = c6_token.oxid[7:0];
  assign last_match[0] = last_valid && (last_exchange == queue_exchange[0]);
  assign last_match[1] = last_valid && (last_exchange == arriving_exchange);
  assign last_match[2] = last_valid && (last_exchange == replay_exchange);
  assign finish_match[0] = (wb_exchange == queue_exchange[0]);
  assign finish_match[1] = (wb_exchange == arriving_exchange);
  assign finish_match[2] = (wb_exchange == replay_exchange);

  // A frame that will walk from its queued entry pins that line from the
  // cycle it leaves the queue. The queue's pin ends with the pop, and a fill
  // that chose its victim during activation could otherwise take the way
  // before the walk reads the line's next entry.
  // The entry compare is made for every candidate (queue head, arriving
  // lookup, replay) against both newest cursors, the one being written back
  // (the active context) and the last one. The write-back handshake and the
  // queue state only pick among the results. With the compare behind the
  // frame multiplexer, the queue count started a long path into
  // active_pinned and active_usable.
  queued_t [2:0] candidate;
  logic    [2:0] candidate_usable;
  logic    [2:0] candidate_kept;
  logic    [2:0] same_entry_finishing;
  logic    [2:0] same_entry_last;
  logic          selected_usable;
  logic          selected_verified;
  logic          selected_stale;
  logic          last_matches_wide;
  logic          verified_wide;
  logic          kept_wide;
  context_t      finished_context;

  assign candidate[0] = queue_first;
  assign candidate[1] = arriving;
  assign candidate[2] = queue_replay;

  // A frame whose exchange matches the newest cursor walks from the entry that
  // the translator still holds for that cursor, whatever its own lookup read.
  // Its line may have been refilled into the other way meanwhile, so the kept
  // way is never trusted. A lookup hit on the same entry supplies the way, and
  // without one the walk is not verified and its next read compares the tag.
  assign kept_now = wb_taken ? (!finished_context.error && !active_advanced) : kept_valid;
  assign advanced_now = wb_taken ? active_advanced : advanced_valid;
  assign saveable_now = wb_taken ? !finished_context.error : (kept_valid || advanced_valid);

  for (genvar index = 0; index < 3; index++) begin : gen_candidate
    assign candidate_matches[index] = wb_taken ? finish_match[index] : last_match[index];
    assign same_entry_finishing[index] = (active_context.line == candidate[index].cursor.line) && (active_context.index == candidate[index].cursor.index);
    assign same_entry_last[index] = (last_context.line == candidate[index].cursor.line) && (last_context.index == candidate[index].cursor.index);
    assign candidate_usable[index] = candidate[index].hit && (candidate_matches[index] ? (wb_taken ? same_entry_finishing[index] : same_entry_last[index]) : !candidate[index].stale);
    // The head's copy of a kept entry is older than the newest cursor of its
    // exchange, which may have moved past it, so it counts only while the
    // newest cursor belongs to another exchange.
    if (index == 0) begin : gen_head
      assign candidate_kept[index] = candidate_matches[index] ? kept_now : (first_kept && !queue_first.stale);
    end else begin : gen_other
      assign candidate_kept[index] = candidate_matches[index] && kept_now;
    end
  end

  always_comb begin
    if (queue_replay_valid) begin
      last_matches_head = candidate_matches[2];
      selected_usable = candidate_usable[2] || candidate_kept[2];
      selected_verified = candidate_usable[2];
      selected_stale = queue_replay.stale;
    end else if (queue_empty) begin
      last_matches_head = candidate_matches[1];
      selected_usable = candidate_usable[1] || candidate_kept[1];
      selected_verified = candidate_usable[1];
      selected_stale = arriving.stale;
    end else begin
      last_matches_head = candidate_matches[0];
      selected_usable = candidate_usable[0] || candidate_kept[0];
      selected_verified = candidate_usable[0];
      selected_stale = queue_first.stale;
    end
  end

  // the same choice for the active context's multiplexer
  assign last_matches_wide = pick_replay ? candidate_matches[2] : (pick_arriving ? candidate_matches[1] : candidate_matches[0]);
  assign verified_wide = pick_replay ? candidate_usable[2] : (pick_arriving ? candidate_usable[1] : candidate_usable[0]);
  assign kept_wide = last_matches_wide && kept_now;

  // A frame of the exchange whose cursor moved on alone, and whose own lookup
  // did not read the new entry, keeps the window instead of dropping it. The
  // window's first read is the cursor's entry, which the frame takes in its
  // activation, waiting there while the read is in flight.
  assign window_wide = last_matches_wide && !verified_wide && (wb_taken ? (active_advanced && !finished_context.error) : advanced_valid);

  assign newest_exchange = wb_taken ? wb_exchange : last_exchange;
  assign second_matches = wb_taken ? (queue_exchange[1] == wb_exchange) : (last_valid && last_exchange == queue_exchange[1]);
  assign first_from_second = pop_live && queue_count == 2'd2;
  assign first_from_arriving = push_live && (pop_live ? (queue_count == 2'd1) : (queue_count == 2'd0));

  // A head whose own lookup hit the newest cursor's entry keeps its hit, way
  // and pin. The queue's second place has no entry compare of its own.
  always_comb begin
    if (first_from_second) begin
      first_forward = second_matches && (queue_second.stale || stale_hit[1]);
      first_same_entry = 1'b0;
    end else if (first_from_arriving) begin
      first_forward = candidate_matches[1] && arriving.stale;
      first_same_entry = arriving.hit && (wb_taken ? same_entry_finishing[1] : same_entry_last[1]);
    end else begin
      first_forward = !pop_live && queue_count != 2'd0 && candidate_matches[0] && (queue_first.stale || stale_hit[0]);
      first_same_entry = queue_first.hit && (wb_taken ? same_entry_finishing[0] : same_entry_last[0]);
    end
  end

  // entry ends of the new head, one per source
  // An entry covers its offset when offset - start - length is negative.
  // The three operands go into one difference, so that the late length from
  // the SGL cache passes a single carry chain and not a sum and a compare.
  assign arriving_end = {1'b0, arriving.cursor.start} + {1'b0, probe_entry.length};
  assign arriving_gap = {2'b0, arriving.token.offset} - {2'b0, arriving.cursor.start} - {2'b0, probe_entry.length};
  assign arriving_covers = arriving_gap[33];
  assign step_end = {1'b0, first_end[31:0]} + {1'b0, probe_entry.length};
  assign step_gap = {2'b0, queue_first.token.offset} - {2'b0, first_end[31:0]} - {2'b0, probe_entry.length};
  assign step_covers = step_gap[33];
  assign settle_end = {1'b0, queue_first.cursor.start} + {1'b0, queue_first.entry.length};
  assign settle_gap = {2'b0, queue_first.token.offset} - {2'b0, queue_first.cursor.start} - {2'b0, queue_first.entry.length};
  assign settle_covers = settle_gap[33];

  // lead reads still to return for the queue head
  assign head_next_start = first_end[31:0];
  assign head_follow = lead_result && (head_leads != 2'd0);
  assign head_ready = head_follow && queue_first.hit && !queue_first.stale && !stale_hit[0] && !held_valid && !last_match[0] && probe_hit && !first_covers && !first_settle && !queue_first.entry.flags[0];
  assign head_step = head_ready && !pop_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_leads <= 2'd0;
    end else if (flush) begin
      head_leads <= 2'd0;
    end else if (first_from_arriving) begin
      head_leads <= (arriving.hit && !arriving.stale) ? lead_flight : 2'd0;
    end else if (pop_live || (head_follow && !head_ready)) begin
      head_leads <= 2'd0;
    end else if (head_follow) begin
      head_leads <= head_leads - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!head_ready || (queue_count != 2'd0 && queue_first.cursor.index != 2'd3 && probe_result_way == queue_first.way))
      else $error("lead read of the queue head past its line or in the other way");
      assert (!(head_leads != 2'd0 && ahead_lead != 2'd0))
      else $error("lead reads of the queue head and of the active frame in flight together");
      assert (!(deliver_live && head_leads != 2'd0))
      else $error("live lookup delivered before the queue head's lead reads returned");
      assert (queue_count == 2'd0 || first_settle || (first_end == {1'b0, queue_first.cursor.start} + {1'b0, queue_first.entry.length} && first_covers == ({1'b0, queue_first.token.offset} < first_end)))
      else $error("queue head's entry end out of step with its start and entry");
    end
  end

  always @(posedge clk) begin
    if (rst_n && wb_taken) begin
      assert (wb_context.line == active_context.line && wb_context.index == active_context.index)
      else $error("written-back cursor differs from the active context");
    end
  end

  // payload source of the active frame
  beat_t first;
  beat_t second;

  // The payload bits are selected by a copy of the replay flag of their own,
  // so the flag's load on the walk's control stays small. It is loaded
  // exactly where active_token is.
  logic window_replay;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_replay <= 1'b0;
    end else if (flush) begin
      window_replay <= 1'b0;
    end else if (turn_free && (pick_replay || pick_fresh)) begin
      window_replay <= selected.token.replay;
    end else if (turn_free && pick_held) begin
      window_replay <= held_token.replay;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (window_replay == active_token.replay)
      else $error("payload window copy differs from the active frame's replay flag");
    end
  end

  // Copies of the replay flag that only pick the walk's decisions made for
  // each source, loaded exactly where active_token is. Each copy serves one
  // group of wide registers (control, context, host address and bytes
  // left, entry and word stage), so that each decision drives a quarter of
  // the load.
  logic decision_replay;
  logic context_replay;
  logic host_replay;
  logic entry_replay;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_replay <= 1'b0;
      context_replay <= 1'b0;
      host_replay <= 1'b0;
      entry_replay <= 1'b0;
    end else if (flush) begin
      decision_replay <= 1'b0;
      context_replay <= 1'b0;
      host_replay <= 1'b0;
      entry_replay <= 1'b0;
    end else if (turn_free && (pick_replay || pick_fresh)) begin
      decision_replay <= selected.token.replay;
      context_replay <= selected.token.replay;
      host_replay <= selected.token.replay;
      entry_replay <= selected.token.replay;
    end else if (turn_free && pick_held) begin
      decision_replay <= held_token.replay;
      context_replay <= held_token.replay;
      host_replay <= held_token.replay;
      entry_replay <= held_token.replay;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (decision_replay == active_token.replay && context_replay == active_token.replay && host_replay == active_token.replay && entry_replay == active_token.replay)
      else $error("decision copies differ from the active frame's replay flag");
    end
  end

  always_comb begin
    first = active_token.replay ? replay_first : fifo_first;
    second = active_token.replay ? replay_second : fifo_second;
    first.data = window_replay ? replay_first.data : fifo_first.data;
    second.data = window_replay ? replay_second.data : fifo_second.data;
  end

  // next line pointers
  // The 58-bit increment came out of synthesis as one ripple of about 55
  // gates, whether written as a sum, a prefix tree or parts with carry
  // select (runs 11, 17 and 19), because the logic optimizer shares the low
  // bits' carry chain with every upper bit. The three parts are therefore
  // summed into registers, and following_line only selects among them. It is
  // right from the second cycle after the line changes. Its earliest use is
  // a line step in STEP right after activation, which is that cycle.
  // A step into the next line loads the low part of the line after that
  // instead, so that following_line is also right in the cycle after the
  // step, where a deep read ahead already needs it. The upper parts need no
  // such load, because they are only selected when the new line's low part
  // is all ones. second_line, two lines on, is right from the second cycle
  // after any change, and the read ahead only reaches it at entry 3.
  // A fresh frame, arriving or queued, is taken in the cycle of its choice, so
  // the sums start from its lookup's line there, and following_line is right
  // in its activation already. The window only uses that when the frame
  // walks from its own lookup (lead_line).
  logic [57:0] line_source;
  logic        line_preload;
  logic [57:0] following_line;
  logic [57:0] second_line;
  logic [19:0] low_plus;
  logic [19:0] low_plus_two;
  logic [19:0] middle_plus;
  logic [17:0] high_plus;
  logic        low_ones;
  logic        low_carry_two;
  logic        middle_ones;
  logic        line_step;

  assign line_preload = turn_free && pick_fresh && !kept_wide;
  assign line_source = line_preload ? selected.cursor.line : active_context.line;

  always_ff @(posedge clk) begin
    if (line_step) begin
      low_plus <= active_context.line[19:0] + 20'd2;
      low_ones <= (active_context.line[19:0] == 20'hffffe);
    end else begin
      low_plus <= line_source[19:0] + 20'd1;
      low_ones <= &line_source[19:0];
    end
    low_plus_two <= active_context.line[19:0] + 20'd2;
    low_carry_two <= &active_context.line[19:1];
    middle_plus <= line_source[39:20] + 20'd1;
    high_plus <= line_source[57:40] + 18'd1;
    middle_ones <= &line_source[39:20];
  end

  assign following_line[19:0] = low_plus;
  assign following_line[39:20] = low_ones ? middle_plus : active_context.line[39:20];
  assign following_line[57:40] = (low_ones && middle_ones) ? high_plus : active_context.line[57:40];
  assign second_line[19:0] = low_plus_two;
  assign second_line[39:20] = low_carry_two ? middle_plus : active_context.line[39:20];
  assign second_line[57:40] = (low_carry_two && middle_ones) ? high_plus : active_context.line[57:40];

  // activation checks
  logic context_ok;
  logic generation_ok;
  logic offset_low;
  logic [33:0] entry_excess;
  logic entry_covers;
  logic entry_last;
  logic at_line_end;
  logic passes;
  logic enter_now;

  assign context_ok = active_context.valid && (active_context.oxid == active_token.oxid) && !active_context.error;
  assign generation_ok = active_context.valid && (active_context.oxid == active_token.oxid) && (active_context.generation == active_generation);
  assign offset_low = active_offset < active_context.start;
  // The offset is never below the entry start here, so the entry covers it
  // when offset - start - length is negative. One three-operand sum keeps
  // this to a single carry chain.
  assign entry_excess = {2'b00, active_offset} - {2'b00, active_context.start} - {2'b00, active_entry.length};
  assign entry_covers = entry_excess[33];

  // Sums on entry
  // Each is one carry chain from registers. The host address takes only its
  // low half here and keeps the carry into the high half pending, and the
  // two flags for the bytes left come from chains of their own rather than a
  // compare behind the sum.
  logic [32:0] enter_host_low;
  logic [31:0] enter_remaining;
  logic [33:0] enter_room_8;
  logic [33:0] enter_room_16;

  // The host sum is a carry-save stage and a carry select at bit 16. The
  // three halves are kept so that synthesis cannot fold the select back
  // into one 33-bit ripple chain, which ran 7.7 ns in run 28. Adding the
  // negated start and one gives the sum plus 2^32, so bit 32 is inverted.
  logic [31:0] host_partial;
  logic [31:0] host_carries;
  (* keep *) logic [16:0] host_sum_low;
  (* keep *) logic [16:0] host_sum_high;
  (* keep *) logic [17:0] host_sum_high_carry;
  logic [16:0] host_sum_upper;

  assign host_partial = active_entry.address[31:0] ^ active_offset ^ ~active_context.start;
  assign host_carries = (active_entry.address[31:0] & active_offset) | (active_entry.address[31:0] & ~active_context.start) | (active_offset & ~active_context.start);
  assign host_sum_low = {1'b0, host_partial[15:0]} + {1'b0, host_carries[14:0], 1'b1};
  assign host_sum_high = {1'b0, host_partial[31:16]} + {1'b0, host_carries[30:15]};
  assign host_sum_high_carry = {1'b0, host_partial[31:16], 1'b1} + {1'b0, host_carries[30:15], 1'b1};
  assign host_sum_upper = host_sum_low[16] ? host_sum_high_carry[17:1] : host_sum_high;
  assign enter_host_low = {~(host_sum_upper[16] ^ host_carries[31]), host_sum_upper[15:0], host_sum_low[15:0]};

  always @(posedge clk) begin
    if (rst_n && enter_now) begin
      assert (enter_host_low == {1'b0, active_entry.address[31:0]} + {1'b0, active_offset} - {1'b0, active_context.start})
      else $error("carry-select host sum differs from the entry sum");
    end
  end
  assign enter_remaining = active_entry.length - active_offset + active_context.start;
  assign enter_room_8 = {2'b00, active_entry.length} + {2'b00, active_context.start} - {2'b00, active_offset} - 34'd8;
  assign enter_room_16 = {2'b00, active_entry.length} + {2'b00, active_context.start} - {2'b00, active_offset} - 34'd16;
  assign entry_last = active_entry.flags[0];
  assign at_line_end = (active_context.index == 2'd3);
  assign query_exchange = active_token.oxid[7:0];
  // A frame that waits behind a parked frame of its exchange is counted only
  // when it is checked again at its replay or retry. The frame ahead may still
  // mark the exchange in error, and then this one is an exchange drop alone.
  assign behind_now = !active_token.replay && !active_token.empty && query_parked;
  assign passes = context_ok && (!active_token.replay || generation_ok) && !active_token.empty && !behind_now && !offset_low;
  assign enter_now = (state == ENTER) || (state == ACTIVATE && passes && active_usable && !activate_step);

  always @(posedge clk) begin
    if (rst_n && prefetch_valid) begin
      assert (following_line == active_context.line + 58'd1)
      else $error("prefetch line is not the line after the cursor's");
    end
    if (rst_n && (state == STEP || activate_step || enter_ahead || advance_now) && at_line_end) begin
      assert (following_line == active_context.line + 58'd1)
      else $error("line step to a line other than the next");
    end
  end

  // steps of the walk
  logic [3:0]  host_low_sum;
  logic        host_carry_pending;
  logic        host_high_pending;
  logic [60:0] host_upper;
  logic [28:0] host_low_upper;
  logic        host_low_wrap;
  logic [31:0] host_high;
  logic [63:0] host_step;
  logic [3:0]  offset_low_sum;
  logic [28:0] offset_upper;
  logic        offset_carry_pending;
  logic [31:0] offset_step;
  logic [3:0]  remaining_low_difference;
  logic        remaining_borrow;
  logic        remaining_borrow_pending;
  logic [28:0] remaining_upper;
  logic        remaining_small;
  logic        remaining_zero;
  logic [31:0] remaining_step;
  logic        remaining_small_q;
  logic        remaining_one_q;
  logic        remaining_two;

  // one host word per cycle
  logic          output_free;
  logic          word_valid;
  logic [3:0]    available_first;
  logic [4:0]    available;
  logic [3:0]    word_room;
  logic [3:0]    entry_room;
  logic [3:0]    limit;
  logic [3:0]    take;
  logic          frame_in_window;
  logic          frame_done;
  logic          emit;
  logic [4:0]    position_next;
  logic          final_piece;
  logic [191:0]  window;
  logic [3:0]    lane_shift;
  logic [63:0]   aligned;
  logic [7:0]    lane_mask;

  assign output_free = !word_valid || !host_valid || host_ready;
  assign available_first = first.count - {1'b0, active_position};
  assign frame_in_window = first.last || (second.valid && second.last);
  assign word_room = 4'd8 - {1'b0, active_host[2:0]};
  assign entry_room = (remaining_small && !span_ready) ? {1'b0, active_remaining[2:0]} : 4'd8;
  assign limit = (word_room < entry_room) ? word_room : entry_room;

  always_comb begin
    available = {1'b0, available_first};
    if (!first.last && second.valid) begin
      available = available + {1'b0, second.count};
    end
    take = (available < {1'b0, limit}) ? available[3:0] : limit;
  end

  // The piece is min(available, limit), so a full piece (take == limit) is
  // available >= limit, and the piece empties the first beat exactly when
  // the first beat's rest fits in the limit. Both are decided from the
  // operands, in parallel with take, because take is too late for the pop.
  logic first_emptied;

  assign first_emptied = available_first <= limit;
  assign position_next = {2'b00, active_position} + {1'b0, take};
  assign final_piece = frame_in_window && ({1'b0, take} == available);

  // A piece that empties its entry while the frame goes on moves the walk
  // into the entry read ahead in the same cycle. The new entry starts exactly
  // at the offset, so its address and length load as they are.
  logic step_now;
  logic step_direct;
  logic step_late;
  logic enter_ahead_context;
  logic enter_ahead_host;
  logic host_span;
  logic enter_ahead_entry;
  logic emit_host;
  logic emit_word;
  logic step_way;

  // The emit, frame end and step decisions are made for both sources from
  // their own beat flags, and the copies of the replay flag pick the results.
  // With the replay flag ahead of the position compare, its buffering and
  // the source multiplexer began the path into the 300 flops that an entry
  // step loads. A final piece is one whose take is all that is available.
  beat_t [1:0]       source_first;
  beat_t [1:0]       source_second;
  logic  [1:0][3:0]  source_available_first;
  logic  [1:0][4:0]  source_available;
  logic  [1:0]       source_frame_done;
  logic  [1:0]       source_in_window;
  logic  [1:0]       source_final_piece;
  logic  [1:0]       source_emit;
  logic  [1:0]       source_finishing;
  logic  [1:0]       source_step_now;
  logic  [1:0]       source_step_late;
  logic  [1:0]       source_spill;
  logic  [1:0]       source_advance;

  assign source_first[0] = fifo_first;
  assign source_first[1] = replay_first;
  assign source_second[0] = fifo_second;
  assign source_second[1] = replay_second;

  // The piece empties the entry when fewer than eight bytes are left and all
  // of them fit, or when exactly eight are left and a whole aligned word goes.
  for (genvar source = 0; source < 2; source++) begin : gen_source
    assign source_available_first[source] = source_first[source].count - {1'b0, active_position};
    assign source_available[source] = {1'b0, source_available_first[source]} + ((!source_first[source].last && source_second[source].valid) ? {1'b0, source_second[source].count} : 5'd0);
    assign source_frame_done[source] = source_first[source].valid && source_first[source].last && (source_first[source].count == {1'b0, active_position});
    assign source_in_window[source] = source_first[source].last || (source_second[source].valid && source_second[source].last);
    assign source_final_piece[source] = source_in_window[source] && (source_available[source] <= {1'b0, limit});
    assign source_emit[source] = (state == RUN) && source_first[source].valid && !source_frame_done[source] && !remaining_zero && (source_available[source] != 5'd0) && (limit != 4'd0) && (({1'b0, limit} <= source_available[source]) || source_in_window[source]) && output_free;
    assign source_finishing[source] = (remaining_small && ({1'b0, active_remaining[2:0]} <= word_room) && ({2'b00, active_remaining[2:0]} <= source_available[source]))
                                      || (remaining_one_q && (active_remaining[2:0] == 3'd0) && (active_host[2:0] == 3'd0) && source_available[source][4:3] != 2'b00);
    assign source_spill[source] = span_ready && remaining_small && ({1'b0, active_remaining[2:0]} < word_room) && ({2'b00, active_remaining[2:0]} < source_available[source]);
    assign source_step_now[source] = source_emit[source] && source_finishing[source] && ahead_valid && !entry_last;
    assign source_step_late[source] = (state == RUN) && source_first[source].valid && remaining_zero && !entry_last && ahead_valid && !(source_frame_done[source] && final_emitted);
    assign source_advance[source] = ((source_emit[source] && source_finishing[source] && source_final_piece[source]) || ((state == RUN) && source_frame_done[source] && remaining_zero && !final_emitted)) && !ahead_valid && !entry_last;
  end

  assign frame_done = decision_replay ? source_frame_done[1] : source_frame_done[0];
  assign emit = decision_replay ? source_emit[1] : source_emit[0];
  assign emit_host = host_replay ? source_emit[1] : source_emit[0];
  assign emit_word = entry_replay ? source_emit[1] : source_emit[0];
  assign step_now = decision_replay ? source_step_now[1] : source_step_now[0];

  // A step over the whole entry lands on the next entry's first byte when the
  // frame starts there, as the next frame of an exchange usually does, and
  // goes straight to the walk. A frame that walks on from the kept entry does
  // so in activation already. The loads there do not wait for the activation
  // checks, because a frame that fails them writes back no cursor.
  assign step_direct = ((state == STEP) || (state == ACTIVATE && active_kept && !entry_last) || (state == ACTIVATE && active_saved && !at_line_end) || (state == ACTIVATE && lead_line && active_passed)) && ahead_valid && (active_offset == step_start);

  // A final piece that ends in the second beat leaves the end of the frame
  // for the next cycle, and its step has been made already.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_emitted <= 1'b0;
    end else begin
      final_emitted <= emit && final_piece && !flush;
    end
  end

  // an entry emptied before its successor arrived is left when it comes
  assign step_late = decision_replay ? source_step_late[1] : source_step_late[0];
  assign enter_ahead = step_now || step_direct || step_late;
  assign enter_ahead_context = (context_replay ? (source_step_now[1] || source_step_late[1] || source_advance[1]) : (source_step_now[0] || source_step_late[0] || source_advance[0])) || step_direct;
  assign enter_ahead_host = (host_replay ? ((source_step_now[1] && !source_spill[1]) || source_step_late[1]) : ((source_step_now[0] && !source_spill[0]) || source_step_late[0])) || step_direct;
  assign host_span = host_replay ? (source_step_now[1] && source_spill[1]) : (source_step_now[0] && source_spill[0]);
  assign enter_ahead_entry = (entry_replay ? (source_step_now[1] || source_step_late[1]) : (source_step_now[0] || source_step_late[0])) || step_direct;
  assign advance_now = decision_replay ? source_advance[1] : source_advance[0];
  assign line_step = at_line_end && (enter_ahead || advance_now || activate_step || (state == STEP && (ahead_valid || ahead_flight == 3'd0)));

  // A read ahead placed between frames, while the line was not pinned, may
  // carry a way that the line has since left. Inside a verified line the walk
  // therefore keeps its own way, and only a step into the next line, which is
  // never verified, takes the way of the read ahead.
  assign step_way = (walk_verified && !at_line_end) ? active_way : ahead_way;

  always @(posedge clk) begin
    if (rst_n && step_now) begin
      assert ({28'd0, take} == (remaining_borrow_pending ? active_remaining - 32'd8 : active_remaining) || (span_ready && {28'd0, take} > (remaining_borrow_pending ? active_remaining - 32'd8 : active_remaining)))
      else $error("entry step on a piece that does not empty the entry");
    end
    // A frame that steps into the entry kept for its exchange in activation
    // may hold an older entry from its own lookup, and its step start was
    // kept with that entry instead.
    if (rst_n && enter_ahead && !(state == ACTIVATE && active_saved && !active_usable)) begin
      assert (step_start == active_context.start + active_entry.length)
      else $error("start of the next entry not settled at the step");
    end
    if (rst_n && enter_ahead && state == ACTIVATE && active_saved) begin
      assert (step_start >= active_context.start && active_offset == step_start)
      else $error("kept next entry does not start after the cursor's entry");
    end
    if (rst_n && advance_now) begin
      assert (step_start == active_context.start + active_entry.length)
      else $error("start of the next entry not settled at the frame's end");
    end
    if (rst_n && activate_step) begin
      assert (step_start == active_context.start + active_entry.length && active_offset >= step_start && !entry_last)
      else $error("step in activation from an entry that covers the offset");
    end
    if (rst_n && step_late) begin
      assert ((offset_carry_pending ? {active_offset[31:3] + 29'd1, active_offset[2:0]} : active_offset) == step_start)
      else $error("late step away from the next entry's first byte");
    end
  end

  // Start of the next entry, settled one cycle after the entry changes. A
  // step into the read-ahead entry adds that entry's length at once, because
  // the walk may step again in the next cycle. A frame that starts its window
  // with the entry kept for its exchange takes that entry's start, and one
  // that walks from its own lookup's entry takes the end of that entry, so
  // that it can step in its activation.
  always_ff @(posedge clk) begin
    if (ahead_take) begin
      step_start <= step_start + ahead_entry.length;
    end else if (turn_free && (lead_adopt || head_line)) begin
      step_start <= chosen_end[31:0];
    end else if (turn_free && saved_select) begin
      step_start <= saved_start;
    end else begin
      step_start <= active_context.start + active_entry.length;
    end
  end

  always @(posedge clk) begin
    if (rst_n && state == RUN && first.valid) begin
      assert ({1'b0, active_position} <= first.count)
      else $error("walk position %0d past the first beat's %0d bytes", active_position, first.count);
      assert (!emit || (first_emptied == (position_next >= {1'b0, first.count})))
      else $error("pop decision differs from the position compare");
    end
  end

  // lane l of the host word takes window byte l + 8 + p - H[2:0]
  assign lane_shift = 4'd8 + {1'b0, active_position} - {1'b0, active_host[2:0]};
  assign lane_mask = 8'(((9'd1 << take) - 9'd1) << active_host[2:0]);

  // source pops
  logic source_pop;

  always_comb begin
    source_pop = 1'b0;
    if (state == RUN && frame_done) begin
      source_pop = 1'b1;
    end
    if (emit && first_emptied) begin
      source_pop = 1'b1;
    end
    if ((state == DISCARD || state == PARK_COPY) && first.valid) begin
      source_pop = 1'b1;
    end
  end

  assign fifo_pop = source_pop & !active_token.replay;
  assign replay_pop = source_pop & active_token.replay;

  // park beats

  assign park_beat.valid = (state == PARK_COPY) && first.valid;
  assign park_beat.data = first.data;
  assign park_beat.count = first.count;
  assign park_beat.last = first.last;
  assign park_beat.long_frame = first.long_frame;
  assign park_token = active_token;
  assign park_offset = active_offset;
  assign park_skip = active_position;
  assign park_context = active_context;

  // write-back of the cursor

  always_comb begin
    finished_context = active_context;
    finished_context.error = active_context.error | active_long | active_error_end;
  end

  assign wb_exchange = active_token.oxid[7:0];
  assign wb_context = finished_context;
  assign wb_request = (state == FINISH) || (state == WRITE_BACK);

  // probes
  // The walk reads the entries after its own ahead, with a tag compare, one
  // per free cycle-3 slot, while the cursor stays put. Up to AHEAD_DEPTH of
  // them are in flight or waiting in the buffer, which covers the five
  // cycles from a read to its use at one entry per cycle. Results return in
  // order, and the first miss or LAST ends the window until the walk has
  // caught up. A walk probe waits until no read ahead is in flight. In
  // activation the next line pointers are not settled yet, so the window
  // stays in the cursor's line for that cycle. A frame that fails its
  // exchange check reads nothing ahead. A step that reads its entry itself
  // places nothing, so that the window starts again behind that entry.
  // The window goes past the next entry only in the last 48 bytes of the
  // current one, or in a step, so that a walk over long entries probes no
  // more than one entry ahead and leaves the banks to line fills.
  // A frame that walks from its own lookup takes the lead reads of the SGL
  // cache into its window when they are still in flight at its selection.
  // They are the entries after its own in its line, so the window starts
  // behind them, in the next line already in activation.
  logic       ahead_open;
  logic       ahead_near;
  logic       ahead_wanted;
  logic       ahead_request;
  logic       walk_request;
  logic [2:0] ahead_depth;
  logic [3:0] ahead_position;
  logic       ahead_stored;
  logic       ahead_busy;
  logic       ahead_arrival;
  logic       ahead_skipped;
  logic       ahead_bypass;
  logic       ahead_end;
  logic       ahead_placed;
  logic       ahead_keep;
  logic       ahead_drop;
  logic [2:0] ahead_read_next;
  logic [2:0] ahead_write_next;
  logic [2:0] window_base;
  logic [2:0] flight_after;
  logic [2:0] skip_after;
  logic [57:0] ahead_line;
  logic       head_adopt;
  logic       head_write;
  logic       head_capture;
  logic [1:0] head_flight;
  logic [2:0] window_base_after;
  logic       lead_arrival;
  logic [1:0] lead_after;
  logic [2:0] own_after;

  assign ahead_depth = ahead_count + ahead_flight;
  assign ahead_position = {2'b00, active_context.index} + 4'd1 + {1'b0, ahead_depth};
  assign ahead_open = (state == ENTER) || (state == RUN) || (state == STEP && (ahead_valid || ahead_flight != 3'd0)) || (state == ACTIVATE && active_usable && context_ok && (ahead_position[3:2] == 2'd0 || (lead_line && ahead_position[3:2] == 2'd1))) || (state == IDLE && kept_valid && last_valid);
  assign ahead_near = (active_remaining[31:6] == 26'd0) && (active_remaining[5:3] < 3'd6);
  assign ahead_wanted = (ahead_depth == 3'd0) || ahead_near || (state == STEP);
  assign ahead_request = ahead_open && ahead_wanted && (ahead_depth < 3'(AHEAD_DEPTH)) && !ahead_tried && !entry_last;
  assign walk_request = (state == NEXT) && !ahead_busy;

  always_comb begin
    case (ahead_position[3:2])
      2'd0: ahead_line = active_context.line;
      2'd1: ahead_line = following_line;
      default: ahead_line = second_line;
    endcase
  end

  // Every result that returns while the window has reads in flight is a read
  // ahead, because walk probes wait for them. The oldest ones may be left
  // from a window that was dropped. Lead reads come back on lead_result, and
  // those of a frame that did not take them are ignored.
  assign ahead_stored = (ahead_count != 3'd0);
  assign ahead_busy = (ahead_flight != 3'd0) || (ahead_skip != 3'd0);
  assign ahead_skipped = probe_result && (ahead_skip != 3'd0);
  assign lead_arrival = lead_result && (ahead_lead != 2'd0);
  assign ahead_arrival = (probe_result && (ahead_skip == 3'd0) && (ahead_flight != {1'b0, ahead_lead})) || lead_arrival;
  assign ahead_end = ahead_arrival && (!probe_hit || probe_entry.flags[0]);
  assign ahead_placed = ahead_request && probe_accept;

  // An empty buffer hands on the entry that returns in this cycle.
  assign ahead_bypass = !ahead_stored && ahead_arrival && probe_hit;
  assign ahead_valid = ahead_stored || ahead_bypass;

  // The buffer is read through a one-hot copy of ahead_read, because the
  // decode of the binary pointer and its fanout to the hundred bits of the
  // multiplexer began the slowest path into span_ready. The copy moves
  // exactly where ahead_read does.
  logic [AHEAD_DEPTH-1:0] ahead_place;
  entry_t                 ahead_head;
  logic                   ahead_head_way;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_place <= AHEAD_DEPTH'(1);
    end else if (flush) begin
      ahead_place <= AHEAD_DEPTH'(1);
    end else if (ahead_drop) begin
      ahead_place <= AHEAD_DEPTH'(1) << window_base;
    end else if (ahead_take && ahead_stored) begin
      ahead_place <= {ahead_place[AHEAD_DEPTH-2:0], ahead_place[AHEAD_DEPTH-1]};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (ahead_place == AHEAD_DEPTH'(1) << ahead_read)
      else $error("one-hot read place differs from ahead_read");
    end
  end

  always_comb begin
    ahead_head = '0;
    ahead_head_way = 1'b0;
    for (int place = 0; place < AHEAD_DEPTH; place++) begin
      ahead_head.address |= {64{ahead_place[place]}} & ahead_address[place];
      ahead_head.length |= {32{ahead_place[place]}} & ahead_length[place];
      ahead_head.flags[0] |= ahead_place[place] & ahead_last[place];
      ahead_head_way |= ahead_place[place] & ahead_slot_way[place];
    end
  end

  always_comb begin
    ahead_entry = '0;
    if (ahead_stored) begin
      ahead_entry = ahead_head;
      ahead_way = ahead_head_way;
    end else begin
      ahead_entry.address = probe_entry.address;
      ahead_entry.length = probe_entry.length;
      ahead_entry.flags[0] = probe_entry.flags[0];
      ahead_way = probe_result_way;
    end
  end

  // an entry that ends at or before the offset is stepped over in one cycle
  logic [33:0] ahead_excess;
  logic        ahead_passed;

  assign ahead_excess = {2'b00, active_offset} - {2'b00, step_start} - {2'b00, ahead_entry.length};
  assign ahead_passed = !ahead_excess[33] && !ahead_entry.flags[0];

  assign ahead_small = (ahead_entry.length[31:3] == 29'd0);
  assign ahead_one = (ahead_entry.length[31:3] == 29'd1);
  assign ahead_empty = (ahead_entry.length == 32'd0);
  assign ahead_two = (ahead_entry.length[31:3] == 29'd2);

  // Host words across entries
  // A word may run from the active entry into the buffered next one when
  // that one starts at the active entry's end in host memory and holds at
  // least 8 bytes, so the spill always leaves it a byte. The test compares
  // A(j) + L(j) with A(j + 1) without a carry chain (per bit, the sum bit
  // that the compare asks for must equal the carry out of the bit below),
  // and is registered, so a pair of entries can share a word from its second
  // cycle on. An entry that ends across a 4 GB boundary never shares one.
  // The test reads the buffer's head without the bypass, since it only
  // counts while the buffer holds an entry.
  logic [31:0] join_sum;
  logic [31:0] join_carry;
  logic        join_low;
  logic        join_high;
  logic        joins;

  assign join_sum = active_entry.address[31:0] ^ active_entry.length ^ ahead_head.address[31:0];
  assign join_carry = (active_entry.address[31:0] & active_entry.length) | ((active_entry.address[31:0] ^ active_entry.length) & ~ahead_head.address[31:0]);
  assign join_low = (join_sum == {join_carry[30:0], 1'b0}) && !join_carry[31];
  assign join_high = (active_entry.address[63:32] == ahead_head.address[63:32]) && (ahead_head.length[31:3] != 29'd0);
  assign joins = join_low && join_high && !entry_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_ready <= 1'b0;
    end else begin
      span_ready <= joins && ahead_stored && !ahead_take && !ahead_drop && state != WAIT_PROBE && !flush;
    end
  end

  always @(posedge clk) begin
    if (rst_n && span_ready) begin
      assert (ahead_stored && ahead_entry.address == active_entry.address + {32'd0, active_entry.length} && !ahead_small && !entry_last)
      else $error("word across entries that do not join in host memory");
    end
  end

  // The next entry is in place and starts elsewhere in host memory, so a
  // word that empties the active entry is the last one of its run and closes
  // its coalescer slot. Registered under the same conditions as span_ready.
  // An entry that ends across a 4 GB boundary also counts as apart, which
  // only splits that write.
  logic next_apart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_apart <= 1'b0;
    end else begin
      next_apart <= !(join_low && active_entry.address[63:32] == ahead_head.address[63:32]) && ahead_stored && !ahead_take && !ahead_drop && state != WAIT_PROBE && !flush;
    end
  end

  always @(posedge clk) begin
    if (rst_n && next_apart) begin
      assert (ahead_stored && (ahead_entry.address != active_entry.address + {32'd0, active_entry.length} || join_carry[31]))
      else $error("run closed before an entry that continues it in host memory");
    end
  end

  // A frame that does not walk on from the kept entry drops the window, and
  // so does a context write. Reads still in flight are dropped as they return.
  assign ahead_drop = (turn_free && (((pick_replay || pick_fresh) && !kept_wide && !window_wide) || pick_held)) || context_written;
  assign ahead_take = enter_ahead || (state == STEP && ahead_valid) || activate_step || adopt_now;
  assign ahead_keep = ahead_arrival && probe_hit && !(ahead_take && !ahead_stored) && !ahead_drop;
  assign ahead_read_next = (ahead_read == 3'(AHEAD_DEPTH - 1)) ? 3'd0 : ahead_read + 3'd1;
  assign ahead_write_next = (ahead_write == 3'(AHEAD_DEPTH - 1)) ? 3'd0 : ahead_write + 3'd1;
  assign flight_after = ahead_flight + {2'b00, ahead_placed} - {2'b00, ahead_arrival};
  assign skip_after = ahead_skip - {2'b00, ahead_skipped};
  assign lead_after = ahead_lead - {1'b0, lead_arrival};
  assign own_after = flight_after - {1'b0, lead_after};

  // lead reads go to a frame that arrives at a free translator, walks from its
  // own lookup's entry and has not reached LAST there
  assign lead_adopt = turn_free && pick_fresh && pick_arriving && verified_wide && !kept_wide && !arriving.entry.flags[0] && !(saved_select && !saved_current);

  // A queue head that walks from its own lookup takes the lead reads that it
  // still has in flight in the same way. One that returns in the cycle of the
  // choice becomes the window's first entry. Its write leaves out the entry
  // compare, so that the buffer's write enable stays shallow, and only
  // head_capture counts it. A head of another exchange than the newest
  // cursor's drops the window, and without a kept entry of its own the new
  // window starts at ahead_read_next, which no kept place can take.
  assign head_line = turn_free && pick_fresh && !pick_arriving && verified_wide && !candidate_matches[0] && !saved_select && !queue_first.entry.flags[0] && !first_settle;
  assign head_adopt = head_line && (head_leads != 2'd0) && !(lead_result && (!probe_hit || probe_entry.flags[0]));
  assign head_write = lead_result && (head_leads != 2'd0) && turn_free && pick_fresh && !pick_arriving && !candidate_matches[0] && !saved_select;
  assign head_capture = head_adopt && lead_result && !head_ready;

  // Step in activation
  // A frame that walks from its own lookup with lead reads (lead_line) has
  // its entry's end in step_start from the choice, and whether that entry
  // ends before its offset in active_passed. Such a frame steps into the next
  // entry of its window in its activation, as STEP would, rather than enter
  // its own entry first. The end and cover test of each fresh source are
  // made beside the choice, which only selects them, so that in activation
  // the test steers only the state. A replay never takes lead reads.
  assign chosen_end = pick_arriving ? arriving_end : (head_ready ? step_end : first_end);
  assign chosen_passed = !pick_replay && (pick_arriving ? (!arriving_covers && !probe_entry.flags[0]) : (head_ready ? (!step_covers && !probe_entry.flags[0]) : (!first_covers && !queue_first.entry.flags[0])));
  assign activate_step = (state == ACTIVATE) && lead_line && active_passed && ahead_valid;
  assign head_flight = head_leads - {1'b0, lead_result};
  assign window_base_after = (window_base == 3'(AHEAD_DEPTH - 1)) ? 3'd0 : window_base + 3'd1;

  // A frame whose exchange the translator holds in its last cursor, active
  // frame or queue will usually walk on from the kept entry. The last cursor
  // counts only while its entry is kept, because once a frame of another
  // exchange has been chosen the next frame of this one walks from its own
  // lookup. c6_token holds the lookup's token from cycle 3 on.
  assign lead_wanted = !(last_valid && last_exchange == c6_token.oxid[7:0] && (kept_valid || advanced_valid))
                       && !(state != IDLE && active_token.oxid[7:0] == c6_token.oxid[7:0])
                       && !(queue_count != 2'd0 && queue_exchange[0] == c6_token.oxid[7:0])
                       && !(queue_count == 2'd2 && queue_exchange[1] == c6_token.oxid[7:0]);

  // Entry kept for the exchange that left
  // With exchanges in turn, the window of a frame is dropped when the frame
  // of the other exchange is chosen, and its first read ahead usually comes
  // back only after that. A frame that ended at its entry's last byte
  // therefore keeps the next entry, which stays in its buffer place or is
  // written there when it returns. One that ended inside an entry it stepped
  // into keeps that entry, in the place the walk took it from, because the
  // next frame's lookup has usually hit the entry before. The next frame of
  // that exchange starts its window with it. The new window starts behind
  // the kept place, and any write into that place ends the entry. Every
  // frame choice that drops a window keeps the entry of the frame that
  // leaves or forgets the one kept before.
  logic       frame_drop;
  logic       save_allowed;
  logic       save_now;
  logic       save_entry;
  logic       save_later;
  logic       saved_overwrite;
  logic       saved_capture;
  logic [1:0] saved_match;
  logic [2:0] saved_place_before;
  logic [2:0] saved_place_after;
  logic [2:0] write_place;
  logic [7:0] next_exchange;

  assign next_exchange = pick_held ? held_token.oxid[7:0] : selected.token.oxid[7:0];

  assign frame_drop = turn_free && (((pick_replay || pick_fresh) && !kept_wide && !window_wide) || pick_held);
  assign save_allowed = frame_drop && saveable_now && !entry_last && !context_written && !mark_apply && !(advanced_now && next_exchange == active_token.oxid[7:0]);
  assign save_entry = save_allowed && !remaining_zero && taken_valid;
  assign save_now = save_allowed && remaining_zero && ((ahead_count != 3'd0) || (ahead_arrival && probe_hit));
  assign save_later = save_allowed && remaining_zero && (ahead_count == 3'd0) && !ahead_arrival && (ahead_lead == 2'd0) && (flight_after != 3'd0) && (skip_after == 3'd0);
  assign saved_overwrite = ahead_arrival && probe_hit && (ahead_write == saved_place);
  assign saved_capture = saved_pending && probe_result && (ahead_skip != 3'd0);
  assign saved_match[0] = (queue_exchange[0] == saved_exchange);
  assign saved_match[1] = (arriving_exchange == saved_exchange);
  assign saved_select = saved_valid && (pick_arriving ? saved_match[1] : saved_match[0]);
  assign saved_take = turn_free && pick_fresh && !kept_wide && !window_wide && !context_written && !saved_overwrite && saved_select && !(saved_current && selected_usable);
  assign adopt_now = (state == ACTIVATE) && active_adopt && !active_usable && ahead_valid;
  assign adopt_wait = (state == ACTIVATE) && active_adopt && !active_usable && !ahead_valid && (ahead_flight != 3'd0) && (ahead_skip == 3'd0);
  assign saved_place_before = (saved_place == 3'd0) ? 3'(AHEAD_DEPTH - 1) : saved_place - 3'd1;
  assign saved_place_after = (saved_place == 3'(AHEAD_DEPTH - 1)) ? 3'd0 : saved_place + 3'd1;
  assign window_base = saved_take ? saved_place : ahead_read_next;
  assign write_place = saved_capture ? saved_place : (head_write ? ahead_read_next : ahead_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_valid <= 1'b0;
      saved_pending <= 1'b0;
    end else if (flush || context_written) begin
      saved_valid <= 1'b0;
      saved_pending <= 1'b0;
    end else if (frame_drop) begin
      saved_valid <= save_now || save_entry;
      saved_pending <= save_later;
    end else begin
      if (saved_overwrite || (mark_apply && mark_exchange == saved_exchange)) begin
        saved_valid <= 1'b0;
      end
      if (mark_apply && mark_exchange == saved_exchange) begin
        saved_pending <= 1'b0;
      end
      if (saved_capture) begin
        saved_pending <= 1'b0;
        saved_valid <= probe_hit && !(mark_apply && mark_exchange == saved_exchange);
      end
    end
  end

  // saved entry's place and exchange
  logic saved_load;
  logic saved_gclk;

  assign saved_load = (frame_drop && !flush && !context_written) || !rst_n;

  rxdma_clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (saved_load),
    .test_enable (scan_en),
    .gated_clk   (saved_gclk)
  );

  always_ff @(posedge saved_gclk or negedge rst_n) begin
    if (!rst_n) begin
      saved_place <= 3'd0;
      saved_exchange <= 8'd0;
      saved_current <= 1'b0;
    end else begin
      saved_current <= save_entry || advanced_now;
      saved_exchange <= active_token.oxid[7:0];
      if (save_entry) begin
        saved_place <= taken_place;
      end else if (save_later && saved_take) begin
        saved_place <= saved_place_before;
      end else begin
        saved_place <= ahead_read;
      end
    end
  end

  // saved entry's start
  logic saved_start_load;
  logic saved_start_gclk;

  assign saved_start_load = frame_drop;

  rxdma_clock_gate u_saved_start_gate (
    .clk         (clk),
    .enable      (saved_start_load),
    .test_enable (scan_en),
    .gated_clk   (saved_start_gclk)
  );

  always_ff @(posedge saved_start_gclk) begin
    saved_start <= (remaining_zero && !advanced_now) ? step_start : active_context.start;
  end

  // The entry that the walk took last from the window stays in its place
  // until that place is written again. One taken as it returned was written
  // at the write pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_place <= 3'd0;
    end else if (flush || ahead_drop) begin
      taken_valid <= 1'b0;
    end else if (ahead_take) begin
      taken_valid <= 1'b1;
      taken_place <= ahead_stored ? ahead_read : ahead_write;
    end else if ((ahead_arrival || saved_capture) && probe_hit && write_place == taken_place) begin
      taken_valid <= 1'b0;
    end else if (state == WAIT_PROBE && probe_result) begin
      taken_valid <= 1'b0;
    end
  end

  // Every hit is written to the place after the buffered entries, which is
  // always free, and only ahead_keep counts it. The write enable therefore
  // comes from registers alone, not from the step.
  logic [AHEAD_DEPTH-1:0] ahead_store_load;
  logic [AHEAD_DEPTH-1:0] ahead_store_gclk;

  for (genvar place = 0; place < AHEAD_DEPTH; place++) begin : g_ahead_store
    logic [63:0] address;
    logic [31:0] length;
    logic        last;
    logic        way;

    assign ahead_store_load[place] = (ahead_arrival || saved_capture || head_write) && probe_hit && (write_place == 3'(place));

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (ahead_store_load[place]),
      .test_enable (scan_en),
      .gated_clk   (ahead_store_gclk[place])
    );

    always_ff @(posedge ahead_store_gclk[place]) begin
      address <= probe_entry.address;
      length <= probe_entry.length;
      last <= probe_entry.flags[0];
      way <= probe_result_way;
    end

    assign ahead_address[place] = address;
    assign ahead_length[place] = length;
    assign ahead_last[place] = last;
    assign ahead_slot_way[place] = way;
  end

  always_comb begin
    if (walk_request && !active_seek) begin
      probe_kind = PROBE_READ;
    end else begin
      probe_kind = PROBE_SEEK;
    end
  end

  assign probe_line = ahead_request ? ahead_line : active_context.line;
  assign probe_index = ahead_request ? ahead_position[1:0] : active_context.index;
  assign probe_way = active_way;
  assign probe_ahead = ahead_request;
  assign probe_request = walk_request || ahead_request;

  assign ctx_read_request = (state == CTX_READ);
  assign ctx_read_exchange = active_token.oxid[7:0];

  // events and requests of the current state

  always_comb begin
    park_open = 1'b0;
    park_repark = 1'b0;
    park_ready_now = 1'b0;
    hold_now = 1'b0;
    park_now = 1'b0;
    replay_finish = 1'b0;
    event_data_frame = 1'b0;
    event_drop_exchange = 1'b0;
    event_drop_offset = 1'b0;
    event_drop_sgl_end = 1'b0;
    event_drop_long = 1'b0;
    event_drop_cancel = 1'b0;
    event_miss = 1'b0;

    case (state)
      ACTIVATE: begin
        if (active_token.replay && !generation_ok) begin
          event_drop_cancel = 1'b1;
          event_data_frame = !active_counted;
        end else if (!context_ok) begin
          event_drop_exchange = 1'b1;
        end else begin
          if (!active_counted && !behind_now) begin
            event_data_frame = 1'b1;
          end
          if (behind_now) begin
            park_now = park_free;
            hold_now = !park_free;
          end else if (!active_token.empty && offset_low) begin
            event_drop_offset = 1'b1;
          end
        end
      end
      WAIT_PROBE: begin
        if (probe_result && !probe_hit) begin
          if (active_token.replay) begin
            park_repark = 1'b1;
            event_miss = 1'b1;
          end else begin
            park_now = park_free;
            hold_now = !park_free;
          end
        end
      end
      PARK_OPEN: begin
        park_open = 1'b1;
        park_ready_now = active_behind;
        event_miss = 1'b1;
      end
      FINISH: begin
        if (wb_accept) begin
          event_drop_long = active_long;
          replay_finish = active_token.replay;
        end
      end
      default: begin
      end
    endcase

    if (enter_now) begin
      if (!entry_covers && entry_last) begin
        event_drop_sgl_end = 1'b1;
      end
    end

    if (state == DISCARD && first.valid && first.last && !active_error_end) begin
      replay_finish = active_token.replay;
    end

    // A frame still in activation when a flush starts is counted by the
    // flush (in DROP_RESET, and in DATA_FRAMES too if it waited behind its
    // exchange), so it must not count here as well.
    if (flush) begin
      event_data_frame = 1'b0;
    end
  end

  // host address and bytes left
  // The load enable leaves the entry step out, since an emit covers every
  // step in RUN, and the step only picks the last multiplexer. With the step
  // inside the enable, its buffer tree fed a second one for the enable, in
  // series ahead of about a hundred flops (run 84). The host address and
  // bytes left load in every cycle that may enter an entry, so that the
  // cover test steers only the state. Only RUN reads them, and RUN always
  // follows an entry. Keep holds the enable apart, so that synthesis does
  // not merge the step back into it. The values take no keep, because a kept
  // multiplexer behind the entry sum added 0.3 ns to that path at placement.
  logic        host_entering;
  logic        host_step_late;
  (* keep *) logic host_load;
  logic [63:0] host_rest;
  logic        host_carry_rest;
  logic        host_high_rest;
  logic [31:0] remaining_rest;
  logic        remaining_borrow_rest;
  logic        remaining_small_rest;
  logic        remaining_one_rest;
  logic [3:0]  span_low_sum;

  // A word that runs on into the next entry leaves that entry's length less
  // the spill, and the spill is the negated low difference of this entry.
  assign span_low_sum = {1'b0, ahead_entry.length[2:0]} + {1'b0, remaining_low_difference[2:0]};

  assign host_entering = (state == ENTER || state == ACTIVATE);
  assign host_step_late = host_replay ? source_step_late[1] : source_step_late[0];
  assign host_load = (!flush && (emit_host || host_step_late || step_direct || host_entering)) || !rst_n;

  always_comb begin
    if (host_entering) begin
      host_rest = {active_entry.address[63:32], enter_host_low[31:0]};
      host_carry_rest = 1'b0;
      host_high_rest = enter_host_low[32];
      remaining_rest = enter_remaining;
      remaining_borrow_rest = 1'b0;
      remaining_small_rest = enter_room_8[33];
      remaining_one_rest = !enter_room_8[33] && enter_room_16[33];
    end else begin
      host_rest = host_step;
      host_carry_rest = host_low_sum[3];
      host_high_rest = host_low_wrap;
      remaining_rest = remaining_step;
      remaining_borrow_rest = remaining_borrow;
      remaining_small_rest = remaining_borrow ? remaining_one_q : remaining_small_q;
      remaining_one_rest = remaining_borrow ? remaining_two : remaining_one_q;
      if (host_span) begin
        remaining_rest = {ahead_entry.length[31:3], span_low_sum[2:0]};
        remaining_borrow_rest = !span_low_sum[3];
        remaining_small_rest = span_low_sum[3] ? ahead_small : ahead_one;
        remaining_one_rest = span_low_sum[3] ? ahead_one : ahead_two;
      end
    end
  end

  logic host_gclk;

  rxdma_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_load),
    .test_enable (scan_en),
    .gated_clk   (host_gclk)
  );

  always_ff @(posedge host_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_host <= 64'd0;
      host_carry_pending <= 1'b0;
      host_high_pending <= 1'b0;
      active_remaining <= 32'd0;
      remaining_borrow_pending <= 1'b0;
      remaining_small_q <= 1'b1;
      remaining_one_q <= 1'b0;
    end else begin
      if (enter_ahead_host) begin
        active_host <= ahead_entry.address;
        host_carry_pending <= 1'b0;
        host_high_pending <= 1'b0;
        active_remaining <= ahead_entry.length;
        remaining_borrow_pending <= 1'b0;
        remaining_small_q <= ahead_small;
        remaining_one_q <= ahead_one;
      end else begin
        active_host <= host_rest;
        host_carry_pending <= host_carry_rest;
        host_high_pending <= host_high_rest;
        active_remaining <= remaining_rest;
        remaining_borrow_pending <= remaining_borrow_rest;
        remaining_small_q <= remaining_small_rest;
        remaining_one_q <= remaining_one_rest;
      end
    end
  end

  // The prefetch leaves one cycle after the entry was entered, from a flag
  // register, because the cursor stays in that line while the walk runs. A
  // step in activation is made before the checks are known, so there it
  // also waits for them.
  logic prefetch_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_armed <= 1'b0;
    end else begin
      prefetch_armed <= ((enter_now && entry_covers && at_line_end && !entry_last) || (enter_ahead && (state != ACTIVATE || passes) && active_context.index == 2'd2 && !ahead_empty && !ahead_entry.flags[0])) && prefetch_enable && !flush;
    end
  end

  assign prefetch_valid = prefetch_armed;
  assign prefetch_line = following_line;

  // Steps of at most 8 bytes split at bit 3. A step only records the carry
  // or borrow of the low bits, and the next step applies it from registers.
  // Otherwise synthesis folds the choice back into a carry chain behind the
  // word logic (run 24 for the offset). The host address keeps two pending
  // carries, into bit 3 and into bit 32, so that no increment is longer than
  // 32 bits (run 26: -0.51 ns over the 61-bit one). A carry out of bit 31 in
  // a step is added to the word's address in the word stage and becomes the
  // next step's pending carry into bit 32. The offset is also read outside
  // the walk, so its carry is applied in the first cycle without a step,
  // which always comes before any other use.
  assign {host_low_wrap, host_low_upper} = {1'b0, active_host[31:3]} + {29'd0, host_carry_pending};
  assign host_high = active_host[63:32] + {31'd0, host_high_pending};
  assign host_upper = {host_high, host_low_upper};

  always @(posedge clk) begin
    if (rst_n && emit) begin
      assert ({host_high + {31'd0, host_low_wrap}, host_low_upper} == active_host[63:3] + {60'd0, host_carry_pending} + {31'd0, host_high_pending, 29'd0})
      else $error("host address parts differ from the address with its pending carries");
    end
  end

  assign host_low_sum = {1'b0, active_host[2:0]} + take;
  assign host_step = {host_upper, host_low_sum[2:0]};
  assign offset_low_sum = {1'b0, active_offset[2:0]} + take;
  assign offset_upper = offset_carry_pending ? active_offset[31:3] + 29'd1 : active_offset[31:3];
  assign offset_step = {offset_upper, offset_low_sum[2:0]};

  always @(posedge clk) begin
    if (rst_n && offset_carry_pending) begin
      assert (state == RUN || state == FINISH || state == IDLE)
      else $error("offset carry still pending where the offset is read");
    end
  end
  assign remaining_upper = remaining_borrow_pending ? active_remaining[31:3] - 29'd1 : active_remaining[31:3];
  // Fewer than eight bytes left is a flag register, kept with a second one
  // for exactly one 8-byte unit left, because a 29-bit compare ahead of the
  // piece size began run 20's slowest path. A step lowers the upper part by
  // one unit at most.
  assign remaining_small = remaining_small_q;
  assign remaining_two = remaining_borrow_pending ? (active_remaining[31:3] == 29'd3) : (active_remaining[31:3] == 29'd2);
  assign remaining_zero = remaining_small && (active_remaining[2:0] == 3'd0);
  assign remaining_low_difference = {1'b0, active_remaining[2:0]} - take;
  assign remaining_borrow = (take > {1'b0, active_remaining[2:0]});
  assign remaining_step = {remaining_upper, remaining_low_difference[2:0]};

  always @(posedge clk) begin
    if (rst_n && state == RUN) begin
      assert (remaining_small_q == (remaining_borrow_pending ? (active_remaining[31:3] == 29'd1) : (active_remaining[31:3] == 29'd0)))
      else $error("flag for under eight bytes left is wrong");
      assert (remaining_one_q == (remaining_borrow_pending ? (active_remaining[31:3] == 29'd2) : (active_remaining[31:3] == 29'd1)))
      else $error("flag for one unit left is wrong");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      active_pinned <= 1'b0;
      active_usable <= 1'b0;
      active_counted <= 1'b0;
      active_progress <= 1'b0;
      active_long <= 1'b0;
      active_error_end <= 1'b0;
      active_seek <= 1'b0;
      active_behind <= 1'b0;
      active_drop <= 1'b0;
      active_position <= 3'd0;
      active_token <= '0;
      held_valid <= 1'b0;
      held_retry <= 1'b0;
      held_drop <= 1'b0;
      held_pinned <= 1'b0;
      held_set <= 6'd0;
      held_way <= 1'b0;
      last_valid <= 1'b0;
      offset_carry_pending <= 1'b0;
      walk_verified <= 1'b0;
      active_kept <= 1'b0;
      active_saved <= 1'b0;
      active_adopt <= 1'b0;
      active_advanced <= 1'b0;
      active_passed <= 1'b0;
      ahead_count <= 3'd0;
      ahead_flight <= 3'd0;
      ahead_skip <= 3'd0;
      ahead_read <= 3'd0;
      ahead_write <= 3'd0;
      ahead_tried <= 1'b0;
      ahead_lead <= 2'd0;
      lead_line <= 1'b0;
      kept_valid <= 1'b0;
      advanced_valid <= 1'b0;
      last_error <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      active_pinned <= 1'b0;
      active_token <= '0;
      held_valid <= 1'b0;
      held_retry <= 1'b0;
      held_drop <= 1'b0;
      held_pinned <= 1'b0;
      last_valid <= 1'b0;
      active_kept <= 1'b0;
      active_saved <= 1'b0;
      active_adopt <= 1'b0;
      active_advanced <= 1'b0;
      ahead_count <= 3'd0;
      ahead_flight <= 3'd0;
      ahead_skip <= 3'd0;
      ahead_read <= 3'd0;
      ahead_write <= 3'd0;
      ahead_tried <= 1'b0;
      ahead_lead <= 2'd0;
      lead_line <= 1'b0;
      kept_valid <= 1'b0;
      advanced_valid <= 1'b0;
    end else begin
      case (state)
        ACTIVATE: begin
          if (event_data_frame) begin
            active_counted <= 1'b1;
          end
          active_pinned <= enter_now;
          if ((active_token.replay && !generation_ok) || !context_ok) begin
            if (active_token.empty) begin
              state <= IDLE;
            end else begin
              state <= DISCARD;
            end
          end else if (active_token.empty) begin
            state <= IDLE;
          end else if (hold_now) begin
            state <= IDLE;
          end else if (park_now) begin
            active_behind <= 1'b1;
            state <= PARK_OPEN;
          end else if (offset_low) begin
            state <= DISCARD;
          end else if (step_direct) begin
            active_progress <= 1'b1;
            state <= RUN;
          end else if (activate_step) begin
            active_progress <= 1'b1;
            active_pinned <= 1'b1;
            if (ahead_passed) begin
              state <= STEP;
            end else begin
              state <= ENTER;
            end
          end else if (active_usable) begin
            state <= ENTER;
          end else if (adopt_now) begin
            state <= ENTER;
          end else if (adopt_wait) begin
            state <= ACTIVATE;
          end else begin
            active_seek <= 1'b1;
            state <= NEXT;
          end
        end

        CTX_READ: begin
          if (ctx_read_valid) begin
            active_usable <= 1'b0;
            // The step start has been rebuilt from the stale entry by now, so
            // a kept next entry is taken by the first step after a seek.
            active_saved <= 1'b0;
            if (active_drop) begin
              active_error_end <= 1'b1;
              state <= DISCARD;
            end else begin
              state <= ACTIVATE;
            end
          end
        end

        RUN: begin
          if (frame_done) begin
            active_long <= first.long_frame;
            state <= FINISH;
          end else if (first.valid && remaining_zero && entry_last) begin
            state <= ENTER;
          end else if (step_late) begin
            active_progress <= 1'b1;
          end else if (first.valid && remaining_zero) begin
            state <= STEP;
          end

          // An emit excludes every branch above, since it needs bytes left in
          // the entry and a frame that goes on. It stands alone, so that its
          // loads do not wait for the frame end compare.
          if (emit_host) begin
            offset_carry_pending <= offset_low_sum[3];
          end

          if (emit) begin
            active_progress <= 1'b1;
            if (position_next >= {1'b0, first.count}) begin
              active_position <= 3'(position_next - {1'b0, first.count});
              if (first.last) begin
                active_long <= first.long_frame;
                state <= FINISH;
              end
            end else begin
              active_position <= position_next[2:0];
            end
          end
        end

        NEXT: begin
          if (probe_accept) begin
            state <= WAIT_PROBE;
          end
        end

        WAIT_PROBE: begin
          if (probe_result) begin
            if (probe_hit) begin
              active_pinned <= 1'b1;
              walk_verified <= 1'b1;
              state <= ENTER;
            end else if (active_token.replay) begin
              state <= WRITE_BACK;
            end else if (park_now) begin
              state <= PARK_OPEN;
            end else begin
              state <= IDLE;
            end
          end
        end

        DISCARD: begin
          active_pinned <= 1'b0;
          if (first.valid && first.last) begin
            active_long <= first.long_frame;
            if (active_error_end) begin
              state <= FINISH;
            end else begin
              state <= IDLE;
            end
          end
        end

        PARK_OPEN: begin
          active_pinned <= 1'b0;
          state <= PARK_COPY;
        end

        PARK_COPY: begin
          if (first.valid && first.last) begin
            if (active_progress) begin
              state <= WRITE_BACK;
            end else begin
              state <= IDLE;
            end
          end
        end

        FINISH: begin
          active_pinned <= 1'b0;
          if (wb_accept) begin
            state <= IDLE;
          end
        end

        // The step takes the next entry of the window, waiting while it is
        // still in flight, and reads it itself when the window has ended.
        STEP: begin
          if (ahead_valid || ahead_flight == 3'd0) begin
            active_progress <= 1'b1;
            if (at_line_end) begin
              walk_verified <= 1'b0;
            end
            if (ahead_valid) begin
              active_pinned <= 1'b1;
              if (step_direct) begin
                state <= RUN;
              end else begin
                if (ahead_passed) begin
                  state <= STEP;
                end else begin
                  state <= ENTER;
                end
              end
            end else begin
              active_seek <= at_line_end || !walk_verified;
              if (at_line_end) begin
                active_pinned <= 1'b0;
              end
              state <= NEXT;
            end
          end
        end

        WRITE_BACK: begin
          if (wb_accept) begin
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase

      // Entering an entry, or stepping over it in the next cycle. The step
      // waits for STEP so that the cover test does not also steer the
      // context's start, index and line.
      if (enter_now) begin
        if (entry_covers) begin
          active_pinned <= 1'b1;
          state <= RUN;
        end else if (entry_last) begin
          active_error_end <= 1'b1;
          state <= DISCARD;
        end else if (step_direct) begin
          active_progress <= 1'b1;
          state <= RUN;
        end else begin
          state <= STEP;
        end
      end

      // next frame
      if (take_replay || take_live || take_bypass) begin
        active_counted <= take_replay && !replay_behind;
        active_progress <= 1'b0;
        active_behind <= 1'b0;
        active_drop <= 1'b0;
        active_long <= 1'b0;
        active_error_end <= 1'b0;
        active_pinned <= selected_usable;
        active_position <= take_replay ? replay_skip : 3'd0;
        active_seek <= 1'b1;
        active_usable <= selected_usable;
        walk_verified <= selected_verified;
        if (last_matches_head) begin
          state <= ACTIVATE;
        end else begin
          if (selected_stale) begin
            state <= CTX_READ;
          end else begin
            state <= ACTIVATE;
          end
        end
      end else if (take_held) begin
        held_valid <= 1'b0;
        held_retry <= 1'b0;
        held_drop <= 1'b0;
        active_counted <= !held_behind;
        active_progress <= held_progress;
        active_behind <= 1'b0;
        active_drop <= held_drop || held_failing;
        active_long <= 1'b0;
        active_error_end <= 1'b0;
        active_pinned <= 1'b0;
        active_position <= held_position;
        active_usable <= 1'b0;
        active_seek <= 1'b1;
        walk_verified <= 1'b0;
        state <= CTX_READ;
      end

      // pending offset carry
      if (offset_carry_pending && !emit) begin
        offset_carry_pending <= 1'b0;
      end

      // A frame that ends on the last byte of an entry without LAST leaves its
      // cursor on the next entry. When that entry has not come back yet, only
      // the cursor moves, and the walk no longer holds the cursor's entry.
      if (advance_now) begin
        active_advanced <= 1'b1;
      end
      if (turn_free && (pick_replay || pick_fresh || pick_held)) begin
        active_advanced <= 1'b0;
      end

      // wide registers of the next frame
      if (turn_free) begin
        if (pick_replay || pick_fresh) begin
          active_token <= selected.token;
          active_passed <= chosen_passed;
          active_kept <= kept_wide;
          active_saved <= saved_take && !saved_current;
          active_adopt <= (saved_take && saved_current) || window_wide;
          offset_carry_pending <= 1'b0;
        end else if (pick_held) begin
          active_token <= held_token;
          active_passed <= 1'b0;
          active_kept <= 1'b0;
          offset_carry_pending <= 1'b0;
          active_saved <= 1'b0;
          active_adopt <= 1'b0;
        end
      end

      // entering the entry read ahead at its first byte
      if ((enter_ahead_context || activate_step) && at_line_end) begin
        walk_verified <= 1'b0;
      end

      if (adopt_now) begin
        walk_verified <= 1'b0;
      end

      // hold the live frame and give the translator to replays
      if (hold_now) begin
        held_valid <= 1'b1;
        held_retry <= 1'b0;
        active_pinned <= 1'b0;
      end
      // a line or bank that comes free in the cycle of the hold also counts
      if ((held_valid || hold_now) && retry_event) begin
        held_retry <= 1'b1;
      end
      // A failure reported in the cycle the frame resumes goes with the frame,
      // so that the emptied hold does not keep the flag for the next frame.
      if (held_failing && !take_held) begin
        held_drop <= 1'b1;
        held_retry <= 1'b1;
      end

      // the held frame's line stays pinned from its fill until it resumes
      if (held_line_done && !done_error) begin
        held_pinned <= 1'b1;
        held_set <= done_set;
        held_way <= done_way;
      end
      if (take_held || hold_now) begin
        held_pinned <= 1'b0;
      end

      // last cursor
      if (wb_taken) begin
        last_valid <= 1'b1;
        last_error <= wb_context.error;
      end
      if (context_written && last_exchange == written_exchange) begin
        last_valid <= 1'b0;
      end
      if (mark_apply && last_exchange == mark_exchange) begin
        last_error <= 1'b1;
      end

      // read-ahead window
      if (ahead_drop || ahead_end) begin
        if (lead_adopt) begin
          ahead_flight <= {1'b0, lead_flight};
          ahead_lead <= lead_flight;
        end else if (head_adopt) begin
          ahead_flight <= {1'b0, head_flight};
          ahead_lead <= head_flight;
        end else begin
          ahead_flight <= 3'd0;
          ahead_lead <= 2'd0;
        end
        ahead_skip <= skip_after + own_after;
      end else begin
        ahead_flight <= flight_after;
        ahead_lead <= lead_after;
        ahead_skip <= skip_after;
      end
      lead_line <= lead_adopt || head_line;
      if (ahead_take && ahead_stored) begin
        ahead_read <= ahead_read_next;
      end
      if (ahead_keep) begin
        ahead_write <= ahead_write_next;
      end
      ahead_count <= ahead_count + {2'b00, ahead_keep} - {2'b00, ahead_take && ahead_stored};

      // Once the walk has taken the last entry before a miss it reads that
      // entry ahead again, as it does after its own probe.
      if ((ahead_take && ahead_count == 3'd1) || (state == STEP && !ahead_valid && ahead_flight == 3'd0)) begin
        ahead_tried <= 1'b0;
      end
      if (ahead_end) begin
        ahead_tried <= 1'b1;
      end
      if (ahead_drop) begin
        ahead_count <= {2'b00, saved_take || head_capture};
        ahead_read <= window_base;
        if (saved_take) begin
          ahead_write <= saved_place_after;
        end else if (head_capture) begin
          ahead_write <= window_base_after;
        end else begin
          ahead_write <= window_base;
        end
        ahead_tried <= 1'b0;
      end

      // kept entry of the last cursor
      if (wb_taken && state == FINISH) begin
        kept_valid <= !finished_context.error && !active_advanced;
        advanced_valid <= !finished_context.error && active_advanced;
      end
      if (turn_free && (pick_replay || pick_fresh || pick_held)) begin
        kept_valid <= 1'b0;
        advanced_valid <= 1'b0;
      end
      if (context_written) begin
        kept_valid <= 1'b0;
        advanced_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(ahead_busy && (state == WAIT_PROBE || walk_request)))
      else $error("walk probe and read ahead in flight together");
      assert (ahead_depth <= 3'(AHEAD_DEPTH) && ahead_flight + ahead_skip <= 3'd5)
      else $error("read-ahead window of %0d entries and %0d reads", ahead_depth, ahead_flight + ahead_skip);
      assert (!ahead_tried || ahead_flight == 3'd0)
      else $error("read ahead in flight past the end of the window");
      assert (!(ahead_arrival && probe_hit) || ahead_count < 3'(AHEAD_DEPTH))
      else $error("read ahead returned to a full buffer");
      assert (!(probe_accept && ahead_request) || ahead_line == active_context.line + 58'(ahead_position[3:2]))
      else $error("read ahead into the wrong line");
      assert ({1'b0, ahead_lead} <= ahead_flight)
      else $error("more lead reads than reads in flight");
      assert (!(lead_adopt || head_adopt) || lead_after == 2'd0)
      else $error("lead reads of an earlier frame still in flight");
      assert (!head_write || (ahead_drop && !saved_take && window_base == ahead_read_next && !ahead_arrival && !saved_capture))
      else $error("queue head's lead read written outside a dropped window");
      assert (!head_capture || !(save_entry && taken_place == ahead_read_next))
      else $error("queue head's lead read written into the kept place");
    end
  end

  // Active cursor, entry and offset. They keep their values through a
  // flush, so the gate closes for it and the loads of the frame and the walk
  // stay as multiplexers behind it.
  logic active_load;
  logic active_gclk;

  assign active_load = !flush || !rst_n;

  rxdma_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_gclk)
  );

  always_ff @(posedge active_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_context <= '0;
      active_entry <= '0;
      active_generation <= 4'd0;
      active_offset <= 32'd0;
      active_way <= 1'b0;
    end else begin
      case (state)
        CTX_READ: begin
          if (ctx_read_valid) begin
            active_context <= (last_valid && last_exchange == active_token.oxid[7:0]) ? last_context : read_cursor;
          end
        end

        RUN: begin
          if (emit_host) begin
            active_offset <= offset_step;
          end
        end

        WAIT_PROBE: begin
          if (probe_result && probe_hit) begin
            active_entry <= probe_entry;
            active_way <= probe_result_way;
          end
        end

        STEP: begin
          if (ahead_valid || ahead_flight == 3'd0) begin
            active_context.start <= active_context.start + active_entry.length;
            active_context.index <= active_context.index + 2'd1;
            if (at_line_end) begin
              active_context.line <= following_line;
            end
            if (ahead_valid && !step_direct) begin
              active_entry <= ahead_entry;
              active_way <= step_way;
            end
          end
        end

        default: begin
        end
      endcase

      // pending offset carry
      if (offset_carry_pending && !emit) begin
        active_offset[31:3] <= active_offset[31:3] + 29'd1;
      end

      // next frame
      if (turn_free) begin
        if (pick_replay || pick_fresh) begin
          active_context <= last_matches_wide ? newest_context : selected.cursor;
          if (!kept_wide) begin
            active_entry <= selected.entry;
          end
          if (!kept_wide || verified_wide) begin
            active_way <= selected.way;
          end
          active_offset <= selected.token.offset;
          active_generation <= replay_generation;
        end else if (pick_held) begin
          active_context.line <= held_context.line;
          active_context.index <= held_context.index;
          active_offset <= held_offset;
        end
      end

      // Entering the entry read ahead at its first byte. This comes after
      // the frame load, which never meets a step, so that the late step
      // decision drives the last multiplexer ahead of each register.
      if (enter_ahead_context || activate_step) begin
        active_context.start <= step_start;
        active_context.index <= active_context.index + 2'd1;
        if (at_line_end) begin
          active_context.line <= following_line;
        end
      end

      // A frame without a usable lookup takes the entry kept for it in its
      // activation. Like the steps, this does not wait for the activation
      // checks, because a frame that fails them writes back no cursor.
      if (enter_ahead_entry || adopt_now || activate_step) begin
        active_entry <= ahead_entry;
        active_way <= step_way;
      end

      // Error mark of the active frame's exchange. In a cycle that loads the
      // next frame, active_token still names the frame that leaves, so the
      // mark is compared with the frame being loaded instead. A held frame
      // needs no compare, because it reads its context again.
      if (mark_apply) begin
        if (turn_free && (pick_replay || pick_fresh)) begin
          if (selected.token.oxid[7:0] == mark_exchange) begin
            active_context.error <= 1'b1;
          end
        end else if (active_token.oxid[7:0] == mark_exchange) begin
          active_context.error <= 1'b1;
        end
      end
    end
  end

  // held frame, loaded when it leaves the translator
  logic held_load;
  logic held_gclk;

  assign held_load = (hold_now && !flush) || !rst_n;

  rxdma_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_gclk)
  );

  always_ff @(posedge held_gclk or negedge rst_n) begin
    if (!rst_n) begin
      held_behind <= 1'b0;
      held_token <= '0;
      held_context <= '0;
      held_progress <= 1'b0;
      held_offset <= 32'd0;
      held_position <= 3'd0;
    end else begin
      held_behind <= (state == ACTIVATE);
      held_token <= active_token;
      held_context.line <= active_context.line;
      held_context.index <= active_context.index;
      held_progress <= active_progress;
      held_offset <= active_offset;
      held_position <= active_position;
    end
  end

  // Last cursor. Its error bit also takes error marks, so it stays beside
  // the state and the rest loads behind the gate.
  logic last_load;
  logic last_gclk;

  assign last_load = (wb_taken && !flush) || !rst_n;

  rxdma_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_load),
    .test_enable (scan_en),
    .gated_clk   (last_gclk)
  );

  always_ff @(posedge last_gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_exchange <= 8'd0;
      last_stored <= '0;
    end else begin
      last_exchange <= wb_exchange;
      last_stored <= wb_context;
    end
  end

  always_comb begin
    last_context = last_stored;
    last_context.error = last_error;
  end

  // a held frame whose line read failed is discarded at its next turn

  assign held_line_done = held_valid && !held_behind && done_valid && (done_line == held_context.line);
  assign held_failing = held_line_done && !held_drop && done_error;
  assign event_drop_fetch = held_failing;

  // A frame parks after its own seek has asked for the line, and a long
  // frame's beats take longer to write than the read. The record takes an
  // install that comes meanwhile, so that it does not read the line again.
  assign park_line_done = (state == PARK_OPEN || state == PARK_COPY) && !active_behind && done_valid && !done_error && (done_line == active_context.line);

  // Word stage. The emit decision registers the two source beats and the
  // lane shift, and the realignment runs in the next cycle on its way into
  // the host word register. The stage moves whenever that register is free.
  logic [127:0]  word_beats;
  logic [3:0]    word_shift;
  logic [60:0]   word_address;
  logic          word_wrap;
  logic [7:0]    word_mask;
  logic          word_close;
  logic          word_end;
  logic          word_move;

  assign window = {word_beats, 64'd0};
  assign aligned = 64'(window >> {word_shift, 3'b000});
  assign word_move = word_valid && (!host_valid || host_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
    end else begin
      if (word_move) begin
        word_valid <= 1'b0;
      end
      if (emit_word) begin
        word_valid <= 1'b1;
      end
    end
  end

  // word stage contents
  logic word_load;
  logic word_gclk;

  assign word_load = (emit_word && !flush) || !rst_n;

  rxdma_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_beats <= 128'd0;
      word_shift <= 4'd0;
      word_address <= 61'd0;
      word_wrap <= 1'b0;
      word_mask <= 8'd0;
      word_close <= 1'b0;
      word_end <= 1'b0;
    end else begin
      word_beats <= {second.data, first.data};
      word_shift <= lane_shift;
      word_address <= host_upper;
      word_wrap <= host_low_wrap;
      word_mask <= lane_mask;
      word_close <= final_piece & active_token.end_sequence;
      word_end <= next_apart & (entry_replay ? source_step_now[1] : source_step_now[0]);
    end
  end

  // host word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
    end else if (flush) begin
      host_valid <= 1'b0;
    end else begin
      if (host_ready) begin
        host_valid <= 1'b0;
      end
      if (word_move) begin
        host_valid <= 1'b1;
      end
    end
  end

  logic host_word_load;
  logic host_word_gclk;

  assign host_word_load = (word_move && !flush) || !rst_n;

  rxdma_clock_gate u_host_word_gate (
    .clk         (clk),
    .enable      (host_word_load),
    .test_enable (scan_en),
    .gated_clk   (host_word_gclk)
  );

  always_ff @(posedge host_word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      host_word <= 61'd0;
      host_data <= 64'd0;
      host_mask <= 8'd0;
      host_close <= 1'b0;
      host_end <= 1'b0;
    end else begin
      host_word <= {word_address[60:29] + {31'd0, word_wrap}, word_address[28:0]};
      host_data <= aligned;
      host_mask <= word_mask;
      host_close <= word_close;
      host_end <= word_end;
    end
  end

  assign host_busy = host_valid | word_valid;

  // pins
  always_comb begin
    pin_valid[0] = active_pinned;
    pin_set[0] = active_context.line[5:0];
    pin_way[0] = active_way;
    pin_valid[1] = (queue_count != 2'd0) && queue_first.hit && !held_valid;
    pin_set[1] = queue_first.cursor.line[5:0];
    pin_way[1] = queue_first.way;
    pin_valid[2] = (queue_count == 2'd2) && queue_second.hit && !held_valid;
    pin_set[2] = queue_second.cursor.line[5:0];
    pin_way[2] = queue_second.way;
    pin_valid[3] = queue_replay_valid && queue_replay.hit;
    pin_set[3] = queue_replay.cursor.line[5:0];
    pin_way[3] = queue_replay.way;
    pin_valid[4] = held_valid && held_pinned;
    pin_set[4] = held_set;
    pin_way[4] = held_way;
  end

  assign frame_held = held_valid;
  assign frame_uncounted = (held_valid && held_behind) || (active_token.replay && !active_counted && (state == CTX_READ || state == ACTIVATE));
  assign translator_idle = (state == IDLE) && (queue_count == 2'd0) && !queue_replay_valid && !held_valid;
  // a live frame that has opened its record counts as parked from then on
  logic active_live;

  assign active_live = (state != IDLE) && (state != PARK_COPY) && (state != WRITE_BACK) && !active_token.replay;
  assign live_frames = {1'b0, queue_count} + {2'b00, active_live} + {2'b00, held_valid};

endmodule
