// Core pipeline: intake, exchange context, SGL cache, translator and parking
module rxdma_core
  import rxdma_core_pkg::*;
(
  input  logic         clk,
  input  logic [4:0]   unit_rst_n,
  input  logic         scan_en,

  // frame stream
  input  logic         fc_rx_valid,
  output logic         fc_rx_ready,
  input  logic [63:0]  fc_rx_data,
  input  logic         fc_rx_sof,
  input  logic         fc_rx_eof,
  input  logic [7:0]   fc_rx_keep,

  // host words to the coalescer
  output logic         host_valid,
  input  logic         host_ready,
  output logic [60:0]  host_word,
  output logic [63:0]  host_data,
  output logic [7:0]   host_mask,
  output logic         host_close,
  output logic         host_end,

  // SGL line reads
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [57:0]  fetch_line,
  output logic [2:0]   fetch_tag,

  // line fills
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [2:0]   fill_tag,
  input  logic [63:0]  fill_data,
  input  logic         fill_last,
  input  logic         fill_error,

  // configuration operations
  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic [7:0]   cfg_rctl,
  output logic [15:0]  cfg_oxid,
  output logic [7:0]   cfg_status,
  output logic [15:0]  cfg_address,
  output logic [31:0]  cfg_write_data,
  output logic [127:0] cfg_context,

  // settings and state of the other units
  input  logic         prefetch_enable,
  input  logic         pcie_in_reset,
  input  logic         pcie_busy,
  input  logic         writes_idle,

  // open writes closed for a context write
  output logic         write_drain,

  // status
  output logic [2:0]   parked_frames,
  output logic [3:0]   reads_outstanding,
  output logic         sweep_active,
  output logic         core_idle,

  // counter events
  output logic         event_data_frame,
  output logic         event_config_frame,
  output logic         event_drop_format,
  output logic         event_drop_exchange,
  output logic         event_drop_offset,
  output logic         event_drop_sgl_end,
  output logic         event_drop_long,
  output logic         event_drop_fetch,
  output logic         event_drop_cancel,
  output logic         event_drop_reset,
  output logic         event_miss,
  output logic         event_line_read,
  output logic         event_fetch_error
);

  // PCIe reset seen in the core
  // pcie_in_reset comes from the crossing control, already synchronized to
  // this clock. Each unit takes a registered copy of its own, which keeps the
  // flush fan-out inside the unit; every copy changes in the same cycle.
  logic          flush;
  // reset copies by unit
  logic          rst_n;

  assign rst_n = unit_rst_n[0];

  logic          flush_intake;
  logic          flush_context;
  logic          flush_cache;
  logic          flush_translator;
  logic          flush_parking;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      flush_intake <= 1'b0;
      flush_context <= 1'b0;
      flush_cache <= 1'b0;
      flush_translator <= 1'b0;
      flush_parking <= 1'b0;
    end else begin
      flush <= pcie_in_reset;
      flush_intake <= pcie_in_reset;
      flush_context <= pcie_in_reset;
      flush_cache <= pcie_in_reset;
      flush_translator <= pcie_in_reset;
      flush_parking <= pcie_in_reset;
    end
  end

  // intake
  logic          start_open;
  logic          frame_room;
  logic          replay_request;
  logic          frame_held;
  logic          hold_off;
  logic          live_start;
  token_t        live_token;
  beat_t         fifo_first;
  beat_t         fifo_second;
  logic          fifo_pop;
  logic          op_valid;
  logic          op_ready;
  logic [7:0]    op_rctl;
  logic [15:0]   op_oxid;
  logic [7:0]    op_status;
  logic [63:0]   op_payload0;
  logic [63:0]   op_payload1;
  logic          frame_partial;
  logic          frame_starting;
  logic          header_cut;
  logic          intake_idle;

  // context
  token_t        replay_token;
  logic          replay_start;
  logic          replay_slot_free;
  logic          lookup_stall;
  logic          lookup_stall_next;
  logic          c1_valid;
  logic          c1_live;
  logic          c2_live;
  logic          c2_valid;
  logic          c3_valid;
  token_t        c3_token;
  context_t      c3_cursor;
  context_t      lookup_context;
  logic          lookup_stale;
  logic          lookup_usable;
  logic          last_valid;
  logic [7:0]    last_exchange;
  context_t      last_context;
  logic          wb_request;
  logic [7:0]    wb_exchange;
  context_t      wb_context;
  logic          wb_accept;
  logic          wb_pending;
  logic          read_request;
  logic [7:0]    read_exchange;
  logic          read_valid;
  context_t      read_context;
  logic          mark_request;
  logic [7:0]    mark_exchange;
  logic          lookup_empty;
  logic          mark_apply;
  logic          pipeline_idle;
  logic          context_written;
  logic [7:0]    written_exchange;
  logic [7:0]    status_exchange;
  logic          status_parked;
  logic          sweep_busy;
  logic [7:0]    sweep_index;
  logic          writes_drained;
  logic          clean_start;
  logic          clean_busy;
  logic [7:0]    wait_entries;
  logic          ctx_enable;
  logic          ctx_write;
  logic [7:0]    ctx_address;
  logic [127:0]  ctx_write_data;
  logic [127:0]  ctx_write_mask;
  logic [127:0]  ctx_read_data;

  // SGL cache
  logic [2:0]    stage_live;
  logic [2:0]    stage_lookup;
  logic          probe_request;
  probe_kind_t   probe_kind;
  logic [57:0]   probe_line;
  logic [1:0]    probe_index;
  logic          probe_way;
  logic          probe_ahead;
  logic          probe_accept;
  logic          probe_result;
  logic          probe_hit;
  logic          probe_result_way;
  logic          c6_lookup;
  logic          c6_hit;
  logic          c6_way;
  entry_t        probe_entry;
  logic          lead_wanted;
  logic          lead_result;
  logic [1:0]    lead_flight;
  logic          prefetch_valid;
  logic [57:0]   prefetch_line;
  logic          park_fetch_request;
  logic [57:0]   park_fetch_line;
  logic          park_fetch_accept;
  logic [2:0]    park_fetch_tag;
  logic          done_valid;
  logic          done_error;
  logic [2:0]    done_tag;
  logic [5:0]    done_set;
  logic          done_way;
  logic [57:0]   done_line;
  logic [8:0]    pin_valid;
  logic [8:0][5:0] pin_set;
  logic [8:0]    pin_way;
  logic          cache_idle;
  logic [1:0]    tag_enable;
  logic [1:0]    tag_write;
  logic [5:0]    tag_address;
  logic [63:0]   tag_write_data;
  logic [1:0][63:0] tag_read_data;
  logic [3:0]    sgl_enable;
  logic [3:0]    sgl_write;
  logic [3:0][7:0] sgl_address;
  logic [63:0]   sgl_write_data;
  logic [3:0][63:0] sgl_read_data;

  // translator
  logic [1:0]    queue_live;
  beat_t         replay_first;
  beat_t         replay_second;
  logic          replay_pop;
  logic [7:0]    query_exchange;
  logic          query_parked;
  logic          park_free;
  logic [1:0]    replay_record;
  logic [2:0]    replay_skip;
  logic [3:0]    replay_generation;
  logic          replay_behind;
  logic          replay_activate;
  logic          replay_finish;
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
  logic          translator_idle;
  logic          host_busy;
  logic [2:0]    live_frames;
  logic          translator_drop_fetch;
  logic          translator_drop_cancel;
  logic          parking_drop_fetch;
  logic          parking_drop_cancel;
  logic          translator_data_frame;
  logic          translator_drop_exchange;
  logic          translator_drop_offset;
  logic          translator_drop_sgl_end;
  logic          translator_drop_long;
  logic          translator_miss;
  logic          parking_data_frame;
  logic          frame_uncounted;
  logic [2:0]    uncounted_frames;

  // parking banks
  logic [3:0]    park_enable;
  logic [3:0]    park_write;
  logic [3:0][7:0] park_address;
  logic [63:0]   park_write_data;
  logic [3:0][63:0] park_read_data;

  // After a core reset the PCIe side may still be sending or waiting for
  // reads that were issued before it, so the stream waits until it is quiet.
  logic          drain_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_wait <= 1'b1;
    end else if (!pcie_busy) begin
      drain_wait <= 1'b0;
    end
  end

  assign hold_off = sweep_busy | drain_wait;

  // Every host word has left the translator and the coalescer holds no open
  // slot, no queued descriptor and no region that the PCIe side still owns.
  // Registered, because the coalescer sits on the far side of the spine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_drained <= 1'b0;
    end else begin
      writes_drained <= writes_idle && !host_busy;
    end
  end

  // live frames between cycle 1 and the translator's queue
  logic [3:0] live_ahead;

  always_comb begin
    live_ahead = {3'd0, c1_live} + {3'd0, c2_live} + {3'd0, c3_valid & !c3_token.replay};
    live_ahead = live_ahead + {3'd0, stage_live[0]} + {3'd0, stage_live[1]} + {3'd0, stage_live[2]};
    live_ahead = live_ahead + {2'd0, queue_live} + {3'd0, live_start};
  end

  assign frame_room = (live_ahead <= 4'd1);
  assign lookup_empty = !c1_valid && !c2_valid && !c3_valid && (stage_lookup == 3'b000);
  assign pipeline_idle = lookup_empty && translator_idle;

  rxdma_intake u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (flush_intake),
    .fc_rx_valid       (fc_rx_valid),
    .fc_rx_ready       (fc_rx_ready),
    .fc_rx_data        (fc_rx_data),
    .fc_rx_sof         (fc_rx_sof),
    .fc_rx_eof         (fc_rx_eof),
    .fc_rx_keep        (fc_rx_keep),
    .start_open        (start_open),
    .frame_room        (frame_room),
    .replay_waiting    (replay_request),
    .frame_held        (frame_held),
    .hold_off          (hold_off),
    .live_start        (live_start),
    .live_token        (live_token),
    .window_first      (fifo_first),
    .window_second     (fifo_second),
    .window_pop        (fifo_pop),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_rctl           (op_rctl),
    .op_oxid           (op_oxid),
    .op_status         (op_status),
    .op_payload0       (op_payload0),
    .op_payload1       (op_payload1),
    .event_drop_format (event_drop_format),
    .frame_partial     (frame_partial),
    .frame_starting    (frame_starting),
    .header_cut        (header_cut),
    .intake_idle       (intake_idle)
  );

  rxdma_context u_context (
    .clk                (clk),
    .rst_n              (unit_rst_n[1]),
    .scan_en            (scan_en),
    .flush              (flush_context),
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
    .c1_live            (c1_live),
    .c2_live            (c2_live),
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
    .wb_pending         (wb_pending),
    .read_request       (read_request),
    .read_exchange      (read_exchange),
    .read_valid         (read_valid),
    .read_context       (read_context),
    .mark_request       (mark_request),
    .mark_exchange      (mark_exchange),
    .lookup_empty       (lookup_empty),
    .mark_apply         (mark_apply),
    .op_valid           (op_valid),
    .op_ready           (op_ready),
    .op_rctl            (op_rctl),
    .op_oxid            (op_oxid),
    .op_status          (op_status),
    .op_payload0        (op_payload0),
    .op_payload1        (op_payload1),
    .pipeline_idle      (pipeline_idle),
    .context_written    (context_written),
    .written_exchange   (written_exchange),
    .query_exchange     (status_exchange),
    .query_parked       (status_parked),
    .write_drain        (write_drain),
    .writes_drained     (writes_drained),
    .clean_start        (clean_start),
    .clean_busy         (clean_busy),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_rctl           (cfg_rctl),
    .cfg_oxid           (cfg_oxid),
    .cfg_status         (cfg_status),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_context        (cfg_context),
    .event_config_frame (event_config_frame),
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

  // The tag grant waits only for replay starts. A live start never comes
  // while lookups stall, because fc_rx_ready for the last header beat was
  // already decided against the stall (start_open), and leaving it out keeps
  // the frame stream's input port out of the tag grant (run 11, -1.75 ns).
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(live_start && lookup_stall))
      else $error("live start while lookups stall");
    end
  end

  rxdma_sgl_cache u_sgl_cache (
    .clk                (clk),
    .lookup_usable      (lookup_usable),
    .rst_n              (unit_rst_n[2]),
    .scan_en            (scan_en),
    .flush              (flush_cache),
    .c1_valid           (c1_valid),
    .c2_valid           (c2_valid),
    .c3_valid           (c3_valid),
    .c3_replay          (c3_token.replay),
    .c3_cursor          (c3_cursor),
    .lookup_start       (replay_start),
    .lookup_stall       (lookup_stall),
    .lookup_stall_next  (lookup_stall_next),
    .stage_live         (stage_live),
    .stage_lookup       (stage_lookup),
    .probe_request      (probe_request),
    .probe_kind         (probe_kind),
    .probe_line         (probe_line),
    .probe_index        (probe_index),
    .probe_way          (probe_way),
    .probe_ahead        (probe_ahead),
    .probe_accept       (probe_accept),
    .probe_result       (probe_result),
    .probe_hit          (probe_hit),
    .probe_result_way   (probe_result_way),
    .c6_lookup          (c6_lookup),
    .c6_hit             (c6_hit),
    .c6_way             (c6_way),
    .probe_entry        (probe_entry),
    .lead_wanted        (lead_wanted),
    .lead_result        (lead_result),
    .lead_flight        (lead_flight),
    .prefetch_valid     (prefetch_valid),
    .prefetch_line      (prefetch_line),
    .park_fetch_request (park_fetch_request),
    .park_fetch_line    (park_fetch_line),
    .park_fetch_accept  (park_fetch_accept),
    .park_fetch_tag     (park_fetch_tag),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_line         (fetch_line),
    .fetch_tag          (fetch_tag),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_tag           (fill_tag),
    .fill_data          (fill_data),
    .fill_last          (fill_last),
    .fill_error         (fill_error),
    .done_valid         (done_valid),
    .done_error         (done_error),
    .done_tag           (done_tag),
    .done_set           (done_set),
    .done_way           (done_way),
    .done_line          (done_line),
    .pin_valid          (pin_valid),
    .pin_set            (pin_set),
    .pin_way            (pin_way),
    .sweep_active       (sweep_active),
    .sweep_index        (sweep_index),
    .clean_start        (clean_start),
    .clean_busy         (clean_busy),
    .wait_entries       (wait_entries),
    .reads_outstanding  (reads_outstanding),
    .cache_idle         (cache_idle),
    .event_line_read    (event_line_read),
    .event_fetch_error  (event_fetch_error),
    .tag_enable         (tag_enable),
    .tag_write          (tag_write),
    .tag_address        (tag_address),
    .tag_write_data     (tag_write_data),
    .tag_read_data      (tag_read_data),
    .bank_enable        (sgl_enable),
    .bank_write         (sgl_write),
    .bank_address       (sgl_address),
    .bank_write_data    (sgl_write_data),
    .bank_read_data     (sgl_read_data)
  );

  rxdma_translator u_translator (
    .clk                 (clk),
    .rst_n               (unit_rst_n[3]),
    .scan_en             (scan_en),
    .flush               (flush_translator),
    .prefetch_enable     (prefetch_enable),
    .c6_lookup           (c6_lookup),
    .c6_hit              (c6_hit),
    .c6_way              (c6_way),
    .c6_token            (c3_token),
    .c6_context          (lookup_context),
    .c6_stale            (lookup_stale),
    .probe_entry         (probe_entry),
    .live_start          (live_start),
    .replay_start        (replay_start),
    .replay_slot_free    (replay_slot_free),
    .queue_live          (queue_live),
    .probe_request       (probe_request),
    .probe_kind          (probe_kind),
    .probe_line          (probe_line),
    .probe_index         (probe_index),
    .probe_way           (probe_way),
    .probe_ahead         (probe_ahead),
    .probe_accept        (probe_accept),
    .probe_result        (probe_result),
    .probe_hit           (probe_hit),
    .probe_result_way    (probe_result_way),
    .lead_wanted         (lead_wanted),
    .lead_result         (lead_result),
    .lead_flight         (lead_flight),
    .prefetch_valid      (prefetch_valid),
    .prefetch_line       (prefetch_line),
    .fifo_first          (fifo_first),
    .fifo_second         (fifo_second),
    .fifo_pop            (fifo_pop),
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
    .host_valid          (host_valid),
    .host_busy           (host_busy),
    .host_ready          (host_ready),
    .host_word           (host_word),
    .host_data           (host_data),
    .host_mask           (host_mask),
    .host_close          (host_close),
    .host_end            (host_end),
    .pin_valid           (pin_valid[4:0]),
    .pin_set             (pin_set[4:0]),
    .pin_way             (pin_way[4:0]),
    .frame_held          (frame_held),
    .frame_uncounted     (frame_uncounted),
    .translator_idle     (translator_idle),
    .live_frames         (live_frames),
    .event_data_frame    (translator_data_frame),
    .event_drop_exchange (translator_drop_exchange),
    .event_drop_offset   (translator_drop_offset),
    .event_drop_sgl_end  (translator_drop_sgl_end),
    .event_drop_long     (translator_drop_long),
    .event_drop_cancel   (translator_drop_cancel),
    .event_drop_fetch    (translator_drop_fetch),
    .event_miss          (translator_miss)
  );

  rxdma_parking u_parking (
    .clk                (clk),
    .rst_n              (unit_rst_n[4]),
    .scan_en            (scan_en),
    .flush              (flush_parking),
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
    .status_parked      (status_parked),
    .fetch_request      (park_fetch_request),
    .fetch_line         (park_fetch_line),
    .fetch_accept       (park_fetch_accept),
    .fetch_tag          (park_fetch_tag),
    .done_valid         (done_valid),
    .done_error         (done_error),
    .done_tag           (done_tag),
    .done_set           (done_set),
    .done_way           (done_way),
    .wait_entries       (wait_entries),
    .cancel_valid       (context_written),
    .cancel_exchange    (written_exchange),
    .mark_request       (mark_request),
    .mark_exchange      (mark_exchange),
    .mark_apply         (mark_apply),
    .pin_valid          (pin_valid[8:5]),
    .pin_set            (pin_set[8:5]),
    .pin_way            (pin_way[8:5]),
    .parked_frames      (parked_frames),
    .uncounted_frames   (uncounted_frames),
    .record_freed       (record_freed),
    .event_drop_fetch   (parking_drop_fetch),
    .event_drop_cancel  (parking_drop_cancel),
    .event_data_frame   (parking_data_frame),
    .bank_enable        (park_enable),
    .bank_write         (park_write),
    .bank_address       (park_address),
    .bank_write_data    (park_write_data),
    .bank_read_data     (park_read_data)
  );

  // context RAMs, low and high halves
  rxdma_sram_256x64 ctx_ram0 (
    .clk        (clk),
    .enable     (ctx_enable),
    .write      (ctx_write),
    .address    (ctx_address),
    .write_data (ctx_write_data[63:0]),
    .write_mask (ctx_write_mask[63:0]),
    .read_data  (ctx_read_data[63:0])
  );

  rxdma_sram_256x64 ctx_ram1 (
    .clk        (clk),
    .enable     (ctx_enable),
    .write      (ctx_write),
    .address    (ctx_address),
    .write_data (ctx_write_data[127:64]),
    .write_mask (ctx_write_mask[127:64]),
    .read_data  (ctx_read_data[127:64])
  );

  // tag RAMs, one per way
  rxdma_sram_64x64 tag_ram0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (tag_read_data[0])
  );

  rxdma_sram_64x64 tag_ram1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address),
    .write_data (tag_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (tag_read_data[1])
  );

  // SGL banks: pair 0 is sgl_bank0/1, pair 1 is sgl_bank2/3
  rxdma_sram_256x64 sgl_bank0 (
    .clk        (clk),
    .enable     (sgl_enable[0]),
    .write      (sgl_write[0]),
    .address    (sgl_address[0]),
    .write_data (sgl_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (sgl_read_data[0])
  );

  rxdma_sram_256x64 sgl_bank1 (
    .clk        (clk),
    .enable     (sgl_enable[1]),
    .write      (sgl_write[1]),
    .address    (sgl_address[1]),
    .write_data (sgl_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (sgl_read_data[1])
  );

  rxdma_sram_256x64 sgl_bank2 (
    .clk        (clk),
    .enable     (sgl_enable[2]),
    .write      (sgl_write[2]),
    .address    (sgl_address[2]),
    .write_data (sgl_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (sgl_read_data[2])
  );

  rxdma_sram_256x64 sgl_bank3 (
    .clk        (clk),
    .enable     (sgl_enable[3]),
    .write      (sgl_write[3]),
    .address    (sgl_address[3]),
    .write_data (sgl_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (sgl_read_data[3])
  );

  // park banks, one per record
  rxdma_sram_256x64 park_bank0 (
    .clk        (clk),
    .enable     (park_enable[0]),
    .write      (park_write[0]),
    .address    (park_address[0]),
    .write_data (park_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (park_read_data[0])
  );

  rxdma_sram_256x64 park_bank1 (
    .clk        (clk),
    .enable     (park_enable[1]),
    .write      (park_write[1]),
    .address    (park_address[1]),
    .write_data (park_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (park_read_data[1])
  );

  rxdma_sram_256x64 park_bank2 (
    .clk        (clk),
    .enable     (park_enable[2]),
    .write      (park_write[2]),
    .address    (park_address[2]),
    .write_data (park_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (park_read_data[2])
  );

  rxdma_sram_256x64 park_bank3 (
    .clk        (clk),
    .enable     (park_enable[3]),
    .write      (park_write[3]),
    .address    (park_address[3]),
    .write_data (park_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (park_read_data[3])
  );

  // frames dropped by a PCIe-side reset, counted one per cycle
  logic       flush_seen;
  logic [3:0] reset_drops;
  logic [3:0] flushed_frames;
  logic       late_starting;
  logic       late_cut;
  logic [3:0] drops_left;

  // The flush's first cycle loads the registered terms alone. The frame
  // whose first beat is on the input, and a header this beat cuts short,
  // are kept in flops and applied in the next cycle, so that fc_rx_valid
  // reaches no adder (run 84: fc_rx_valid to reset_drops -1.07 ns). A header
  // cut short is a format drop, so it leaves frame_partial's count.
  always_comb begin
    flushed_frames = {3'd0, frame_partial} + {1'b0, live_frames} + {1'b0, parked_frames};
    flushed_frames = flushed_frames + {3'd0, c1_live} + {3'd0, c2_live} + {3'd0, c3_valid & !c3_token.replay};
    flushed_frames = flushed_frames + {3'd0, stage_live[0]} + {3'd0, stage_live[1]} + {3'd0, stage_live[2]};
  end

  assign drops_left = reset_drops + {3'd0, late_starting} - {3'd0, late_cut};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      late_starting <= 1'b0;
      late_cut <= 1'b0;
      reset_drops <= 4'd0;
    end else begin
      flush_seen <= flush;
      late_starting <= flush && !flush_seen && frame_starting;
      late_cut <= flush && !flush_seen && header_cut;
      if (flush && !flush_seen) begin
        reset_drops <= flushed_frames;
      end else if (drops_left != 4'd0) begin
        reset_drops <= drops_left - 4'd1;
      end else begin
        reset_drops <= 4'd0;
      end
    end
  end

  assign event_drop_reset = (drops_left != 4'd0);

  // Frames parked or held behind their exchange have not been counted yet, so
  // the flush counts them in DATA_FRAMES too, one per cycle.
  logic [2:0] reset_counts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_counts <= 3'd0;
    end else if (flush && !flush_seen) begin
      reset_counts <= uncounted_frames + {2'd0, frame_uncounted};
    end else if (reset_counts != 3'd0) begin
      reset_counts <= reset_counts - 3'd1;
    end
  end

  // Cancels run only right after a context write on an empty pipeline, so
  // they never meet an activation.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(translator_data_frame && parking_data_frame))
      else $error("cancelled frame counted in the cycle of an activation");
    end
  end


  // a held frame's failed read may meet a record's in one cycle
  logic drop_fetch_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_fetch_waiting <= 1'b0;
    end else if (translator_drop_fetch && parking_drop_fetch) begin
      drop_fetch_waiting <= 1'b1;
    end else if (drop_fetch_waiting && !parking_drop_fetch) begin
      drop_fetch_waiting <= 1'b0;
    end
  end

  // The translator's and parking's events are registered on their way to the
  // counters, which only lag by one more cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_data_frame <= 1'b0;
      event_drop_exchange <= 1'b0;
      event_drop_offset <= 1'b0;
      event_drop_sgl_end <= 1'b0;
      event_drop_long <= 1'b0;
      event_drop_fetch <= 1'b0;
      event_drop_cancel <= 1'b0;
      event_miss <= 1'b0;
    end else begin
      event_data_frame <= translator_data_frame | parking_data_frame | (reset_counts != 3'd0);
      event_drop_exchange <= translator_drop_exchange;
      event_drop_offset <= translator_drop_offset;
      event_drop_sgl_end <= translator_drop_sgl_end;
      event_drop_long <= translator_drop_long;
      event_drop_fetch <= parking_drop_fetch | translator_drop_fetch | drop_fetch_waiting;
      event_drop_cancel <= parking_drop_cancel | translator_drop_cancel;
      event_miss <= translator_miss;
    end
  end

  assign core_idle = intake_idle && pipeline_idle && cache_idle && (parked_frames == 3'd0) && !wb_pending && !sweep_busy && !host_busy;

endmodule
