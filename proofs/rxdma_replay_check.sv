// Translator and parking together, for the choice of a replay
module rxdma_replay_check
  import rxdma_core_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,

  // lookup starts and results
  input  logic          live_start,
  input  token_t        live_token,
  input  logic          replay_allowed,
  input  logic          c6_hit,
  input  logic          c6_way,
  input  context_t      c6_context,
  input  logic          c6_stale,
  input  entry_t        probe_entry,

  // configuration operations
  input  logic          op_start,
  input  logic          op_end,
  input  logic          context_written,
  input  logic [7:0]    written_exchange,

  // everything else the other units drive
  input  logic          prefetch_enable,
  input  logic          probe_accept,
  input  logic          probe_result,
  input  logic          probe_hit,
  input  logic          probe_result_way,
  input  beat_t         fifo_first,
  input  beat_t         fifo_second,
  input  logic          done_valid,
  input  logic          done_error,
  input  logic [2:0]    done_tag,
  input  logic [57:0]   done_line,
  input  logic [5:0]    done_set,
  input  logic          done_way,
  input  logic          fetch_accept,
  input  logic [2:0]    fetch_tag,
  input  logic          ctx_read_valid,
  input  context_t      ctx_read_context,
  input  logic          wb_accept,
  input  logic          mark_apply,
  input  logic          host_ready,
  input  logic [7:0]    status_exchange,
  input  logic [3:0][63:0] park_read_data
);

  // translator to parking
  logic          replay_start;
  logic          replay_slot_free;
  logic          query_parked;
  logic          park_free;
  logic [7:0]    query_exchange;
  logic [1:0]    replay_record;
  logic [2:0]    replay_skip;
  logic [3:0]    replay_generation;
  logic          replay_behind;
  logic          replay_activate;
  logic          replay_finish;
  logic          replay_request;
  token_t        replay_token;
  beat_t         replay_first;
  beat_t         replay_second;
  logic          replay_pop;
  logic          park_open;
  logic          park_repark;
  logic          park_ready_now;
  logic          park_line_done;
  token_t        park_token;
  logic [31:0]   park_offset;
  logic [2:0]    park_skip;
  context_t      park_context;
  beat_t         park_beat;
  logic          mark_request;
  logic [7:0]    mark_exchange;
  logic          translator_idle;
  logic          record_freed;

  // lookup path, cycles 1 to 6
  logic [6:1]    stage_valid;
  token_t [6:1]  stage_token;
  logic          op_busy;
  logic          lookup_empty;

  assign lookup_empty = (stage_valid == 6'd0);

  // A replay starts as the context unit lets it, with a record waiting, the
  // slot free, no live start, no lookup in cycles 1 to 3 and no
  // configuration operation. The lookup, stall and busy terms that it also
  // waits for are left out, which only allows more starts.
  assign replay_start = replay_allowed && replay_request && replay_slot_free && !live_start && (stage_valid[3:1] == 3'd0) && !op_busy && !op_start && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
    end else if (flush) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[5:1], live_start | replay_start};
    end
  end

  // Each stage keeps its own token. In the block the translator reads
  // c3_token in cycle 6, which still holds the token of that lookup because
  // starts are at least four cycles apart.
  always_ff @(posedge clk) begin
    stage_token <= {stage_token[5:1], live_start ? live_token : replay_token};
  end

  // Cycles since the operation was accepted. Its context write comes in
  // OP_DATA, three cycles after the accept.
  logic [2:0] op_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy <= 1'b0;
      op_age <= 3'd0;
    end else if (op_start) begin
      op_busy <= 1'b1;
      op_age <= 3'd1;
    end else if (op_busy) begin
      if (op_end && op_age >= 3'd4) begin
        op_busy <= 1'b0;
      end
      if (op_age != 3'd4) begin
        op_age <= op_age + 3'd1;
      end
    end
  end

  rxdma_translator u_translator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .flush               (flush),
    .prefetch_enable     (prefetch_enable),
    .c6_lookup           (stage_valid[6]),
    .c6_hit              (c6_hit),
    .c6_way              (c6_way),
    .c6_token            (stage_token[6]),
    .c6_context          (c6_context),
    .c6_stale            (c6_stale),
    .probe_entry         (probe_entry),
    .live_start          (live_start),
    .replay_start        (replay_start),
    .replay_slot_free    (replay_slot_free),
    .queue_live          (),
    .probe_request       (),
    .probe_kind          (),
    .probe_line          (),
    .probe_index         (),
    .probe_way           (),
    .probe_accept        (probe_accept),
    .probe_result        (probe_result),
    .probe_hit           (probe_hit),
    .probe_result_way    (probe_result_way),
    .lead_wanted         (),
    .lead_result         (1'b0),
    .lead_flight         (2'd0),
    .prefetch_valid      (),
    .prefetch_line       (),
    .fifo_first          (fifo_first),
    .fifo_second         (fifo_second),
    .fifo_pop            (),
    .replay_first        (replay_first),
    .replay_second       (replay_second),
    .replay_pop          (replay_pop),
    .query_exchange      (query_exchange),
    .query_parked        (query_parked),
    .park_free           (park_free),
    .replay_record       (replay_record),
    .replay_skip         (replay_skip),
    .replay_generation   (replay_generation),
    .replay_behind       (replay_behind),
    .replay_activate     (replay_activate),
    .replay_finish       (replay_finish),
    .park_open           (park_open),
    .park_repark         (park_repark),
    .park_ready_now      (park_ready_now),
    .park_line_done      (park_line_done),
    .park_token          (park_token),
    .park_offset         (park_offset),
    .park_skip           (park_skip),
    .park_context        (park_context),
    .park_beat           (park_beat),
    .retry_event         (done_valid | record_freed),
    .done_valid          (done_valid),
    .done_error          (done_error),
    .done_line           (done_line),
    .done_set            (done_set),
    .done_way            (done_way),
    .ctx_read_request    (),
    .ctx_read_exchange   (),
    .ctx_read_valid      (ctx_read_valid),
    .ctx_read_context    (ctx_read_context),
    .wb_request          (),
    .wb_exchange         (),
    .wb_context          (),
    .wb_accept           (wb_accept),
    .last_valid          (),
    .last_exchange       (),
    .last_context        (),
    .mark_apply          (mark_apply),
    .mark_exchange       (mark_exchange),
    .context_written     (context_written),
    .written_exchange    (written_exchange),
    .host_valid          (),
    .host_ready          (host_ready),
    .host_word           (),
    .host_data           (),
    .host_mask           (),
    .host_close          (),
    .host_busy           (),
    .pin_valid           (),
    .pin_set             (),
    .pin_way             (),
    .frame_held          (),
    .frame_uncounted     (),
    .translator_idle     (translator_idle),
    .live_frames         (),
    .event_data_frame    (),
    .event_drop_exchange (),
    .event_drop_offset   (),
    .event_drop_sgl_end  (),
    .event_drop_long     (),
    .event_drop_cancel   (),
    .event_drop_fetch    (),
    .event_miss          ()
  );

  rxdma_parking u_parking (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .flush              (flush),
    .park_open          (park_open),
    .park_ready_now     (park_ready_now),
    .park_line_done     (park_line_done),
    .park_token         (park_token),
    .park_offset        (park_offset),
    .park_skip          (park_skip),
    .park_context       (park_context),
    .park_beat          (park_beat),
    .park_repark        (park_repark),
    .park_free          (park_free),
    .replay_request     (replay_request),
    .replay_token       (replay_token),
    .replay_start       (replay_start),
    .replay_activate    (replay_activate),
    .replay_record      (replay_record),
    .replay_skip        (replay_skip),
    .replay_generation  (replay_generation),
    .replay_behind      (replay_behind),
    .replay_finish      (replay_finish),
    .replay_first       (replay_first),
    .replay_second      (replay_second),
    .replay_pop         (replay_pop),
    .query_exchange     (query_exchange),
    .query_parked       (query_parked),
    .status_exchange    (status_exchange),
    .status_parked      (),
    .fetch_request      (),
    .fetch_line         (),
    .fetch_accept       (fetch_accept),
    .fetch_tag          (fetch_tag),
    .done_valid         (done_valid),
    .done_error         (done_error),
    .done_tag           (done_tag),
    .done_set           (done_set),
    .done_way           (done_way),
    .wait_entries       (),
    .cancel_valid       (context_written),
    .cancel_exchange    (written_exchange),
    .mark_request       (mark_request),
    .mark_exchange      (mark_exchange),
    .mark_apply         (mark_apply),
    .pin_valid          (),
    .pin_set            (),
    .pin_way            (),
    .parked_frames      (),
    .uncounted_frames   (),
    .record_freed       (record_freed),
    .event_drop_fetch   (),
    .event_drop_cancel  (),
    .event_data_frame   (),
    .bank_enable        (),
    .bank_write         (),
    .bank_address       (),
    .bank_write_data    (),
    .bank_read_data     (park_read_data)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // The intake builds live tokens with the replay flag clear. The context
  // unit accepts a configuration operation only on an idle pipeline
  // (pipeline_idle), holds replays from the accept to the end of the
  // operation (replay_busy), and makes the context write, which cancels the
  // exchange's records, in OP_DATA three cycles after the accept. Live
  // starts are left free.
  always @(*) begin
    assume (!live_token.replay);
    if (op_start) assume (!op_busy && lookup_empty && translator_idle);
    if (context_written) assume (op_busy && op_age == 3'd3);
  end

  // translator state codes
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] CTX_READ = 4'd1;
  localparam logic [3:0] ACTIVATE = 4'd2;
  localparam logic [3:0] ENTER = 4'd3;
  localparam logic [3:0] RUN = 4'd4;
  localparam logic [3:0] NEXT = 4'd5;
  localparam logic [3:0] WAIT_PROBE = 4'd6;
  localparam logic [3:0] DISCARD = 4'd7;
  localparam logic [3:0] FINISH = 4'd8;
  localparam logic [3:0] PARK_OPEN = 4'd9;
  localparam logic [3:0] PARK_COPY = 4'd10;
  localparam logic [3:0] WRITE_BACK = 4'd11;
  localparam logic [3:0] STEP = 4'd12;

  // record state codes
  localparam logic [2:0] R_COPYING = 3'd1;
  localparam logic [2:0] R_REPLAYING = 3'd4;

  logic [3:0]    state;
  token_t        active;
  logic [7:0]    exchange;
  logic [3:0]    record_valid;
  logic [3:0][2:0] record_state;
  logic [3:0][7:0] record_exchange;
  logic [15:0]   older;
  logic          queued;
  token_t        queued_token;

  assign state = 4'(u_translator.state);
  assign active = u_translator.active_token;
  assign exchange = active.oxid[7:0];
  assign queued = u_translator.queue_replay_valid;
  assign queued_token = u_translator.queue_replay.token;
  assign older = u_parking.older;

  for (genvar record = 0; record < 4; record++) begin : g_record
    assign record_state[record] = 3'(u_parking.record_state[record]);
    assign record_valid[record] = (record_state[record] != 3'd0);
    assign record_exchange[record] = u_parking.record_exchange[record];
  end

  // The active frame is a replay that still owns its record, or a live
  // frame that was checked against the records and found none of its
  // exchange (or that was held after such a check and failed its line read).
  logic replay_owns;
  logic live_clear;

  assign replay_owns = active.replay && (state == CTX_READ || state == ACTIVATE || state == ENTER || state == RUN || state == NEXT || state == WAIT_PROBE || state == STEP || state == DISCARD || state == FINISH);
  assign live_clear = !active.replay && (state == ENTER || state == RUN || state == NEXT || state == WAIT_PROBE || state == STEP || state == FINISH || (state == DISCARD && u_translator.active_error_end) || (state == CTX_READ && u_translator.active_drop));

  // replays between start and selection
  logic [6:1] stage_replay;
  logic [2:0] replays_waiting;
  logic [3:0] tracked;

  always_comb begin
    replays_waiting = {2'd0, queued};
    tracked = 4'd0;
    for (int stage = 1; stage <= 6; stage++) begin
      stage_replay[stage] = stage_valid[stage] && stage_token[stage].replay;
      replays_waiting = replays_waiting + {2'd0, stage_replay[stage]};
      if (stage_replay[stage]) begin
        tracked[stage_token[stage].record] = 1'b1;
      end
    end
  end

  // the translator's copies of its queue state
  always @(*) begin
    if (started && rst_n) begin
      assert (u_translator.queue_empty == (u_translator.queue_count == 2'd0));
      assert (u_translator.queue_empty_wide == u_translator.queue_empty);
      assert (u_translator.queue_replay_wide == u_translator.queue_replay_valid);
    end
  end

  always @(*) begin
    if (started && rst_n) begin
      // no replay is chosen as a frame of its exchange finishes
      assert (!(u_translator.may_select && u_translator.wb_taken && queued && u_translator.finish_match[2]));

      // record age order
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          if (first != second && record_valid[first] && record_valid[second]) begin
            assert (older[4 * first + second] != older[4 * second + first]);
            for (int third = 0; third < 4; third++) begin
              if (third != first && third != second && record_valid[third] && older[4 * first + second] && older[4 * second + third]) begin
                assert (older[4 * first + third]);
              end
            end
          end
        end
      end

      // a replaying record has no older record of its exchange
      for (int record = 0; record < 4; record++) begin
        for (int other = 0; other < 4; other++) begin
          if (record_state[record] == R_REPLAYING && other != record && record_valid[other] && record_exchange[other] == record_exchange[record]) begin
            assert (!older[4 * other + record]);
          end
        end
      end

      // replays in the lookup path and the queue
      assert (replays_waiting <= 3'd1);
      assert (u_translator.replay_in_lookup == (stage_replay != 6'd0));
      for (int stage = 1; stage <= 6; stage++) begin
        if (stage_replay[stage]) begin
          assert (record_state[stage_token[stage].record] == R_REPLAYING);
          assert (record_exchange[stage_token[stage].record] == stage_token[stage].oxid[7:0]);
          assert (!replay_owns || stage_token[stage].record != active.record);
          assert (!stage_token[stage].empty);
        end
      end
      if (queued) begin
        assert (queued_token.replay && !queued_token.empty);
        assert (record_state[queued_token.record] == R_REPLAYING);
        assert (record_exchange[queued_token.record] == queued_token.oxid[7:0]);
        assert (!replay_owns || queued_token.record != active.record);
      end

      // the live queue holds live frames
      if (u_translator.queue_count != 2'd0) begin
        assert (!u_translator.queue_first.token.replay);
      end
      if (u_translator.queue_count >= 2'd2) begin
        assert (!u_translator.queue_second.token.replay);
      end

      // the active replay
      if (replay_owns) begin
        assert (record_state[active.record] == R_REPLAYING);
        assert (record_exchange[active.record] == exchange);
        assert (u_parking.reader_record == active.record);
        assert (!active.empty);
      end

      // the active live frame
      if (live_clear) begin
        for (int record = 0; record < 4; record++) begin
          assert (!record_valid[record] || record_exchange[record] != exchange);
        end
      end
      if (state == CTX_READ || state == ACTIVATE || state == ENTER || state == RUN || state == NEXT || state == WAIT_PROBE || state == STEP) begin
        assert (!u_translator.active_error_end);
      end
      if (state == PARK_OPEN || state == PARK_COPY) begin
        assert (!active.replay);
      end
      if (state == PARK_OPEN) begin
        assert (park_free);
      end
      assert (u_parking.copy_active == (state == PARK_COPY));
      if (u_parking.copy_active) begin
        assert (record_state[u_parking.copy_record] == R_COPYING);
      end

      // the held live frame
      if (u_translator.held_valid) begin
        assert (!u_translator.held_token.replay);
        assert (state == IDLE || active.replay);
        if (!u_translator.held_behind) begin
          for (int record = 0; record < 4; record++) begin
            assert (!record_valid[record] || record_exchange[record] != u_translator.held_token.oxid[7:0]);
          end
        end
      end
      if (u_translator.held_drop) begin
        assert (u_translator.held_valid && !u_translator.held_behind);
      end

      // no replay while a configuration operation runs, and no frame
      // reaches the translator before its context write
      if (op_busy) begin
        assert (replays_waiting == 3'd0);
        assert (!replay_owns);
        assert (op_age != 3'd0);
        if (op_age <= 3'd3) begin
          assert (state == IDLE && u_translator.queue_count == 2'd0 && !u_translator.held_valid);
          assert ((stage_valid >> op_age) == 6'd0);
        end
      end
      for (int record = 0; record < 4; record++) begin
        if (record_state[record] == R_REPLAYING) begin
          assert ((replay_owns && active.record == record) || (queued && queued_token.record == record) || tracked[record]);
        end
      end
    end
  end

`ifdef REPLAY_CURSOR
  // The context unit marks a lookup stale when a write-back of its exchange
  // comes after its context read, so a lookup that is not stale carries the
  // cursor that the translator last wrote back for its exchange. The
  // lookup_cursor proof shows this on the context unit.
  always @(*) begin
    if (started && rst_n && stage_valid[6] && stage_token[6].replay && !c6_stale
        && u_translator.last_valid && u_translator.last_exchange == stage_token[6].oxid[7:0]) begin
      assume (c6_context.line == u_translator.last_context.line && c6_context.index == u_translator.last_context.index);
    end
  end

  // the queued replay keeps that cursor until it is chosen
  always @(*) begin
    if (started && rst_n && queued && !u_translator.queue_replay.stale
        && u_translator.last_valid && u_translator.last_exchange == queued_token.oxid[7:0]) begin
      assert (u_translator.same_entry_last[2]);
    end
  end

  // The replay's usable bit with its exchange match inverted. Where it is set
  // and the translator's own bit is clear, the replay reads its context again
  // and enters no entry from its lookup.
  logic inverted_usable;

  assign inverted_usable = u_translator.queue_replay.hit && (u_translator.candidate_matches[2] ? !u_translator.queue_replay.stale : (u_translator.wb_taken ? u_translator.same_entry_finishing[2] : u_translator.same_entry_last[2]));

  always @(*) begin
    if (started && rst_n && u_translator.select_replay && inverted_usable && !u_translator.candidate_usable[2]) begin
      assert (!u_translator.last_matches_head && u_translator.selected_stale);
    end
  end
`endif

endmodule
