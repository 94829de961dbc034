// Context unit, translator and parking together, from a reset or flush to the
// line sweep of the next context write
module rxdma_context_sweep_check
  import rxdma_core_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,

  // intake
  input  logic          live_start,
  input  token_t        live_token,
  input  logic          op_valid,
  input  logic [7:0]    op_rctl,
  input  logic [15:0]   op_oxid,
  input  logic [7:0]    op_status,
  input  logic [63:0]   op_payload0,
  input  logic [63:0]   op_payload1,

  // SGL cache
  input  logic          lookup_stall,
  input  logic          lookup_stall_next,
  input  logic          c6_hit,
  input  logic          c6_way,
  input  entry_t        probe_entry,
  input  logic          probe_accept,
  input  logic          probe_result,
  input  logic          probe_hit,
  input  logic          probe_result_way,
  input  logic          done_valid,
  input  logic          done_error,
  input  logic [2:0]    done_tag,
  input  logic [57:0]   done_line,
  input  logic [5:0]    done_set,
  input  logic          done_way,
  input  logic          fetch_accept,
  input  logic [2:0]    fetch_tag,
  input  logic          clean_busy,

  // everything else
  input  logic          prefetch_enable,
  input  beat_t         fifo_first,
  input  beat_t         fifo_second,
  input  logic          host_ready,
  input  logic          writes_drained,
  input  logic          cfg_ready,
  input  logic [7:0]    status_exchange,
  input  logic [3:0][63:0] park_read_data,
  input  logic [127:0]  ram_data,
  input  logic          ram_valid_bit
);

  // context unit to translator
  logic          replay_start;
  logic          replay_slot_free;
  logic          replay_request;
  token_t        replay_token;
  logic          start_open;
  logic          c1_valid;
  logic          c2_valid;
  logic          c3_valid;
  token_t        c3_token;
  context_t      c3_cursor;
  context_t      lookup_context;
  logic          lookup_usable;
  logic          lookup_stale;
  logic          last_valid;
  logic [7:0]    last_exchange;
  context_t      last_context;
  logic          wb_request;
  logic [7:0]    wb_exchange;
  context_t      wb_context;
  logic          wb_accept;
  logic          read_request;
  logic [7:0]    read_exchange;
  logic          read_valid;
  context_t      read_context;
  logic          mark_request;
  logic [7:0]    mark_exchange;
  logic          mark_apply;
  logic          context_written;
  logic [7:0]    written_exchange;
  logic          clean_start;
  logic          sweep_active;
  logic          sweep_busy;
  logic [7:0]    sweep_index;
  logic          translator_idle;
  logic          lookup_empty;
  logic          pipeline_idle;
  logic          probe_request;
  logic          prefetch_valid;
  logic [4:0]    translator_pins;

  // translator to parking
  logic          query_parked;
  logic          park_free;
  logic [7:0]    query_exchange;
  logic [1:0]    replay_record;
  logic [2:0]    replay_skip;
  logic [3:0]    replay_generation;
  logic          replay_behind;
  logic          replay_activate;
  logic          replay_finish;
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
  logic          record_freed;
  logic          park_fetch_request;
  logic [3:0]    parking_pins;

  // context RAM port
  logic          ctx_enable;
  logic          ctx_write;
  logic [7:0]    ctx_address;
  logic [127:0]  ctx_write_data;
  logic [127:0]  ctx_write_mask;
  logic [127:0]  ctx_read_data;

  // cycles 4 to 6 of the lookups, in the SGL cache
  logic [6:4]    stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else if (flush) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[5:4], c3_valid};
    end
  end

  assign lookup_empty = !c1_valid && !c2_valid && !c3_valid && (stage_valid == 3'd0);
  assign pipeline_idle = lookup_empty && translator_idle;

  // Valid bit of every context. The RAM's other bits are left free, and so
  // is the valid bit read in a cycle that follows no read.
  localparam int VALID = 112;

  logic [255:0] valid_bits;
  logic         read_q;
  logic         read_bit;

  always_ff @(posedge clk) begin
    if (ctx_enable && ctx_write && ctx_write_mask[VALID]) begin
      valid_bits[ctx_address] <= ctx_write_data[VALID];
    end
    read_q <= ctx_enable && !ctx_write;
    read_bit <= valid_bits[ctx_address];
  end

  always_comb begin
    ctx_read_data = ram_data;
    ctx_read_data[VALID] = read_q ? read_bit : ram_valid_bit;
  end

  rxdma_context u_context (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .flush              (flush),
    .live_start         (live_start),
    .live_token         (live_token),
    .replay_request     (replay_request),
    .replay_token       (replay_token),
    .replay_start       (replay_start),
    .replay_slot_free   (replay_slot_free),
    .lookup_stall       (lookup_stall),
    .lookup_stall_next  (lookup_stall_next),
    .start_open         (start_open),
    .c1_valid           (c1_valid),
    .c1_live            (),
    .c2_live            (),
    .c2_valid           (c2_valid),
    .c3_valid           (c3_valid),
    .c3_token           (c3_token),
    .c3_cursor          (c3_cursor),
    .lookup_context     (lookup_context),
    .lookup_stale       (lookup_stale),
    .lookup_usable      (lookup_usable),
    .last_valid         (last_valid),
    .last_exchange      (last_exchange),
    .last_context       (last_context),
    .wb_request         (wb_request),
    .wb_exchange        (wb_exchange),
    .wb_context         (wb_context),
    .wb_accept          (wb_accept),
    .wb_pending         (),
    .read_request       (read_request),
    .read_exchange      (read_exchange),
    .read_valid         (read_valid),
    .read_context       (read_context),
    .mark_request       (mark_request),
    .mark_exchange      (mark_exchange),
    .lookup_empty       (lookup_empty),
    .mark_apply         (mark_apply),
    .op_valid           (op_valid),
    .op_ready           (),
    .op_rctl            (op_rctl),
    .op_oxid            (op_oxid),
    .op_status          (op_status),
    .op_payload0        (op_payload0),
    .op_payload1        (op_payload1),
    .pipeline_idle      (pipeline_idle),
    .context_written    (context_written),
    .written_exchange   (written_exchange),
    .query_exchange     (),
    .query_parked       (1'b0),
    .write_drain        (),
    .writes_drained     (writes_drained),
    .clean_start        (clean_start),
    .clean_busy         (clean_busy),
    .cfg_valid          (),
    .cfg_ready          (cfg_ready),
    .cfg_rctl           (),
    .cfg_oxid           (),
    .cfg_status         (),
    .cfg_address        (),
    .cfg_write_data     (),
    .cfg_context        (),
    .event_config_frame (),
    .sweep_active       (sweep_active),
    .sweep_busy         (sweep_busy),
    .sweep_index        (sweep_index),
    .ctx_enable         (ctx_enable),
    .ctx_write          (ctx_write),
    .ctx_address        (ctx_address),
    .ctx_write_data     (ctx_write_data),
    .ctx_write_mask     (ctx_write_mask),
    .ctx_read_data      (ctx_read_data)
  );

  rxdma_translator u_translator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .flush               (flush),
    .prefetch_enable     (prefetch_enable),
    .c6_lookup           (stage_valid[6]),
    .c6_hit              (c6_hit),
    .c6_way              (c6_way),
    .c6_token            (c3_token),
    .c6_context          (lookup_context),
    .c6_stale            (lookup_stale),
    .probe_entry         (probe_entry),
    .live_start          (live_start),
    .replay_start        (replay_start),
    .replay_slot_free    (replay_slot_free),
    .queue_live          (),
    .probe_request       (probe_request),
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
    .prefetch_valid      (prefetch_valid),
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
    .ctx_read_request    (read_request),
    .ctx_read_exchange   (read_exchange),
    .ctx_read_valid      (read_valid),
    .ctx_read_context    (read_context),
    .wb_request          (wb_request),
    .wb_exchange         (wb_exchange),
    .wb_context          (wb_context),
    .wb_accept           (wb_accept),
    .last_valid          (last_valid),
    .last_exchange       (last_exchange),
    .last_context        (last_context),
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
    .pin_valid           (translator_pins),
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
    .fetch_request      (park_fetch_request),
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
    .pin_valid          (parking_pins),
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

  // The intake registers its ready, and the ready for the last header beat
  // of a data frame waits for start_open, so a live start follows a cycle
  // with start_open. It waits in OP_WAIT while op_valid is high, and builds
  // live tokens with the replay flag clear.
  logic start_open_q = 1'b0;

  always @(posedge clk) start_open_q <= start_open;

  always @(*) begin
    if (live_start) assume (start_open_q && !op_valid && !live_token.replay);
  end

  // A flush is the other domain's reset round in the crossing control, which
  // passes at least its clear, acknowledge and settle states, so it lasts
  // three cycles or more. A context write accepted just before it then has
  // its OP_DATA within the flush, which drops the write.
  logic [2:0] flush_before = 3'd0;

  always @(posedge clk) flush_before <= {flush_before[1:0], flush};

  always @(*) begin
    if (flush_before[1:0] == 2'b01 || flush_before == 3'b011) assume (flush);
  end

  // context unit operation codes
  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_WAIT = 3'd2;
  localparam logic [2:0] OP_DATA = 3'd3;
  localparam logic [2:0] OP_DRAIN = 3'd5;

  // The window opens at a reset or flush and closes when a context write
  // leaves OP_DRAIN with no flush or sweep since its OP_DATA. Its line
  // sweep has then run whole.
  logic [2:0] op_state;
  logic       window;
  logic       disturbed;
  logic       swept;
  logic       op_written;

  assign op_state = 3'(u_context.op_state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b1;
      disturbed <= 1'b1;
      swept <= 1'b0;
      op_written <= 1'b0;
    end else begin
      if (flush || sweep_active) begin
        disturbed <= 1'b1;
      end else if (op_state == OP_DATA) begin
        disturbed <= 1'b0;
      end
      if (flush) begin
        window <= 1'b1;
      end else if (op_state == OP_DRAIN && writes_drained && !clean_start && !clean_busy && !disturbed) begin
        window <= 1'b0;
      end
      if (flush) begin
        swept <= 1'b0;
      end else if (sweep_active && sweep_index == 8'd255) begin
        swept <= 1'b1;
      end
      if (flush || sweep_active) begin
        op_written <= 1'b0;
      end else if (context_written) begin
        op_written <= 1'b1;
      end
    end
  end

`ifndef LOOKUP_CURSOR
  // what the SGL cache proof assumes
  always @(*) begin
    if (started && rst_n && window) begin
      if (c3_valid || stage_valid[4]) assert (!lookup_usable);
      assert (!probe_request);
      assert (!prefetch_valid);
      assert (!park_fetch_request);
      if (op_state != OP_IDLE) assert (translator_pins == 5'd0 && parking_pins == 4'd0);
    end
  end
`endif

  // translator state codes
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] CTX_READ = 4'd1;
  localparam logic [3:0] ACTIVATE = 4'd2;
  localparam logic [3:0] DISCARD = 4'd7;

  logic [3:0] state;
  logic       sweep_pending;
  logic       translator_empty;
  logic       write_zero;

  assign state = 4'(u_translator.state);
  assign sweep_pending = u_context.sweep_pending;
  assign translator_empty = (state == IDLE) && (u_translator.queue_count == 2'd0) && !u_translator.queue_replay_valid && !u_translator.replay_in_lookup && !u_translator.held_valid;
  assign write_zero = ctx_enable && ctx_write && ctx_write_mask[VALID] && !ctx_write_data[VALID];

  // the translator's copies of its queue state
  always @(*) begin
    if (started && rst_n) begin
      assert (u_translator.queue_empty == (u_translator.queue_count == 2'd0));
      assert (u_translator.queue_empty_wide == u_translator.queue_empty);
      assert (u_translator.queue_replay_wide == u_translator.queue_replay_valid);
    end
  end

`ifndef LOOKUP_CURSOR
  always @(*) begin
    if (started && rst_n && window) begin
      // before the sweep has ended nothing runs
      assert (swept == !(sweep_pending || sweep_active));
      if (!swept) begin
        assert (lookup_empty && translator_empty);
      end

      // the sweep clears the valid bits in order, one port cycle behind
      if (sweep_active) begin
        assert (!sweep_pending && !u_context.wb_valid);
        if (ctx_enable && ctx_write) assert (u_context.port_sweep);
        if (sweep_index != 8'd0) begin
          assert (ctx_enable && ctx_write && u_context.port_sweep && ctx_address == sweep_index - 8'd1);
        end
        for (int index = 0; index < 256; index++) begin
          if (index + 1 < int'(sweep_index)) assert (!valid_bits[index]);
        end
      end

      // after it, every valid bit is clear until the context write
      if (swept && !sweep_active && !op_written) begin
        for (int index = 0; index < 256; index++) begin
          assert (!valid_bits[index] || (write_zero && ctx_address == 8'(index)));
        end
      end
      if (swept && !op_written) begin
        if (u_context.wb_valid) assert (!u_context.wb_data[VALID]);
        if (ctx_enable && ctx_write && !u_context.port_sweep && ctx_write_mask[VALID]) assert (!ctx_write_data[VALID]);
      end

      // a context write leaves no room for a lookup before the window ends
      if (op_written) assert (op_state == OP_DRAIN && !disturbed);
      if (op_state != OP_IDLE) assert (lookup_empty && translator_empty);
      if (op_state == OP_READ) assert (!sweep_pending && !sweep_active && !flush_before[0]);
      if (op_state == OP_WAIT && (sweep_pending || sweep_active)) assert (flush && flush_before[0] && !flush_before[1]);
      if (op_state == OP_DATA && (sweep_pending || sweep_active)) assert (flush);

      // reads and lookups see invalid contexts
      if (swept && !op_written) begin
        if (c2_valid) assert (read_q && !read_bit);
        if (c3_valid || stage_valid != 3'd0) assert (!lookup_context.valid);
        if (u_context.read_wait) assert (read_q && !read_bit);
        if (read_valid) assert (!read_context.valid);
      end

      // the translator discards every frame at activation
      assert (state == IDLE || state == CTX_READ || state == ACTIVATE || state == DISCARD);
      if (state != IDLE) assert (!u_translator.active_error_end && !u_translator.active_drop);
      if (state != IDLE) assert (!u_translator.active_context.valid);
      if (state == IDLE) assert (!u_translator.active_pinned);
      if (u_translator.queue_count != 2'd0) assert (!u_translator.queue_first.cursor.valid);
      if (u_translator.queue_count >= 2'd2) assert (!u_translator.queue_second.cursor.valid);
      assert (!u_translator.queue_replay_valid && !u_translator.replay_in_lookup && !u_translator.held_valid);
      assert (!last_valid);

      // no record, so no replay and no fetch
      if (c1_valid) assert (!u_context.c1_token.replay);
      if (c2_valid) assert (!u_context.c2_token.replay);
      if (c3_valid || stage_valid != 3'd0) assert (!c3_token.replay);
      for (int record = 0; record < 4; record++) begin
        assert (u_parking.record_state[record] == 3'd0);
      end
      assert (!u_parking.record_pinned);
      assert (!u_parking.copy_active);
    end
  end
`else
  // A lookup that is not stale in cycle 6 carries the cursor that the
  // translator last wrote back, when its exchange is the one last written
  // back.
  always @(*) begin
    if (started && rst_n && stage_valid[6] && !lookup_stale && last_valid && last_exchange == c3_token.oxid[7:0]) begin
      assert (lookup_context.line == last_context.line && lookup_context.index == last_context.index);
    end
  end
`endif

endmodule
