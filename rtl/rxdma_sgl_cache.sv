// SGL cache: probe pipeline (cycles 3 to 6), fetch table and line fills.
// Each cycle-3 slot reads both tags and, speculatively, one bank pair; in
// cycle 4 the tag compare drives the way bit of the bank address. Slots that
// no lookup uses go to translator probes, lead reads of the entries after a
// live lookup's own, and prefetch probes. A fill chooses
// its victim in a tag window that no other tag read can enter, invalidates
// it, writes the beats as banks come free, and then writes the tag valid.
// After a context write a tag-only sweep invalidates every line that no
// holder pins, and reads that no record waits for are discarded.
module rxdma_sgl_cache
  import rxdma_core_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          flush,

  // lookups from the context unit
  input  logic          c1_valid,
  input  logic          c2_valid,
  input  logic          c3_valid,
  input  logic          c3_replay,
  input  context_t      c3_cursor,
  input  logic          lookup_usable,
  input  logic          lookup_start,
  output logic          lookup_stall,
  output logic          lookup_stall_next,
  output logic [2:0]    stage_live,
  output logic [2:0]    stage_lookup,

  // translator probes and results
  input  logic          probe_request,
  input  probe_kind_t   probe_kind,
  input  logic [57:0]   probe_line,
  input  logic [1:0]    probe_index,
  input  logic          probe_way,
  input  logic          probe_ahead,
  output logic          probe_accept,
  output logic          probe_result,
  output logic          probe_hit,
  output logic          probe_result_way,
  output logic          c6_lookup,
  output logic          c6_hit,
  output logic          c6_way,
  output entry_t        probe_entry,
  input  logic          lead_wanted,
  output logic          lead_result,
  output logic [1:0]    lead_flight,
  input  logic          prefetch_valid,
  input  logic [57:0]   prefetch_line,

  // fetch requests of park records
  input  logic          park_fetch_request,
  input  logic [57:0]   park_fetch_line,
  output logic          park_fetch_accept,
  output logic [2:0]    park_fetch_tag,

  // line reads and fills
  output logic          fetch_valid,
  input  logic          fetch_ready,
  output logic [57:0]   fetch_line,
  output logic [2:0]    fetch_tag,
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [2:0]    fill_tag,
  input  logic [63:0]   fill_data,
  input  logic          fill_last,
  input  logic          fill_error,

  // installed or failed lines
  output logic          done_valid,
  output logic          done_error,
  output logic [2:0]    done_tag,
  output logic [5:0]    done_set,
  output logic          done_way,
  output logic [57:0]   done_line,

  // pins of other units
  input  logic [8:0]    pin_valid,
  input  logic [8:0][5:0] pin_set,
  input  logic [8:0]    pin_way,

  input  logic          sweep_active,
  input  logic [7:0]    sweep_index,

  // line sweep after a context write
  input  logic          clean_start,
  output logic          clean_busy,
  input  logic [7:0]    wait_entries,

  output logic [3:0]    reads_outstanding,
  output logic          cache_idle,
  output logic          event_line_read,
  output logic          event_fetch_error,

  // tag RAMs, one per way
  output logic [1:0]    tag_enable,
  output logic [1:0]    tag_write,
  output logic [5:0]    tag_address,
  output logic [63:0]   tag_write_data,
  input  logic [1:0][63:0] tag_read_data,

  // SGL banks
  output logic [3:0]    bank_enable,
  output logic [3:0]    bank_write,
  output logic [3:0][7:0] bank_address,
  output logic [63:0]   bank_write_data,
  input  logic [3:0][63:0] bank_read_data
);

  typedef enum logic [3:0] {
    F_IDLE     = 4'd0,
    F_WINDOW   = 4'd1,
    F_PROBE    = 4'd2,
    F_CHOOSE   = 4'd3,
    F_DIRECT   = 4'd4,
    F_BUFFER   = 4'd5,
    F_DROP     = 4'd6,
    F_VALIDATE = 4'd7,
    F_BACKOFF  = 4'd8,
    F_COPY     = 4'd9,
    F_COMPARE  = 4'd10
  } fill_state_t;

  fill_state_t   fill_state;

  // line sweep
  logic          clean_wait;
  logic [1:0]    clean_settle;
  logic          clean_active;
  logic          clean_go;
  logic [5:0]    clean_index;
  logic [1:0]    clean_keep;
  logic [7:0]    waited;

  // cycle 3: injected probes
  logic          inject_valid;
  probe_kind_t   inject_kind;
  logic [57:0]   inject_line;
  logic [1:0]    inject_index;
  logic          inject_way;
  logic          inject_ahead;
  logic          inject_block;
  logic          inject_translator;
  logic          inject_prefetch;
  logic          inject_lead;
  logic          lead_next;
  logic          lead_place;
  logic          lead_slot;
  logic          prefetch_pending;
  logic [57:0]   prefetch_pending_line;

  logic          slot_valid;
  probe_kind_t   slot_kind;
  logic [57:0]   slot_line;
  logic [1:0]    slot_index;
  logic          slot_reads_entry;

  // cycle 4
  logic          c4_valid;
  probe_kind_t   c4_kind;
  logic          c4_live;
  logic [57:0]   c4_line;
  logic [57:0]   fill_line;
  logic [1:0]    c4_index;
  logic          c4_given_way;
  logic          c4_ahead;
  logic          c4_lead;
  logic [1:0]    tag_valid;
  logic [1:0][51:0] stored_tag;
  logic [1:0]    tag_hit;
  logic          c4_hit;
  logic          c4_way;

  // cycles 5 and 6
  logic          c5_valid;
  probe_kind_t   c5_kind;
  logic          c5_live;
  logic          c5_hit;
  logic          c5_way;
  logic [57:0]   c5_line;
  logic          c5_pair;
  logic          c5_usable;
  logic          c5_lead;
  logic          c6_valid;
  probe_kind_t   c6_kind;
  logic          c6_live;
  logic          c6_hit_q;
  logic          c6_way_q;
  logic [5:0]    c6_set;
  logic          c6_pair;
  logic          c6_lead;

  // arbiter
  logic          fill_request;
  logic [1:0]    fill_bank;
  logic          fill_grant;
  logic          tag_request;
  logic          tag_grant;

  assign slot_valid = c3_valid | inject_valid;
  assign slot_line = c3_valid ? c3_cursor.line : (lead_slot ? c4_line : inject_line);
  assign slot_index = c3_valid ? c3_cursor.index : (lead_slot ? c4_index + 2'd1 : inject_index);
  assign slot_reads_entry = slot_valid && (slot_kind != PROBE_PREFETCH);

  always_comb begin
    if (c3_valid) begin
      slot_kind = PROBE_LOOKUP;
    end else begin
      slot_kind = inject_kind;
    end
  end

  // injection for the next cycle; a lookup in cycle 2 takes the slot
  assign inject_block = c2_valid || lookup_stall || tag_grant || fill_state == F_PROBE || fill_state == F_COMPARE || fill_state == F_CHOOSE || sweep_active || clean_busy || flush;

  // Lead reads
  // A live lookup of a usable context that the translator will not walk on
  // from its kept entry is followed by seeks of the next entries of its line, one per slot, in
  // the slots right after it. They read the line and index of the slot before
  // from the cycle-4 registers, so a lead ends at the first slot it does not
  // get. They come after the walk's own probes and before its read aheads,
  // whose window is deep enough by then to wait three cycles. A frame that
  // reaches an idle translator has its first entries in flight at activation.
  assign lead_slot = inject_valid && inject_lead;
  assign lead_next = ((c3_valid && !c3_replay && lookup_usable && lead_wanted) || lead_slot) && (slot_index != 2'd3);
  assign lead_place = lead_next && !inject_block && !(probe_request && !probe_ahead);
  assign inject_translator = probe_request && !inject_block && !lead_place;
  assign inject_prefetch = prefetch_pending && !probe_request && !inject_block && !lead_place;
  assign probe_accept = inject_translator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
      inject_kind <= PROBE_SEEK;
      inject_way <= 1'b0;
      inject_ahead <= 1'b0;
      inject_lead <= 1'b0;
      prefetch_pending <= 1'b0;
    end else begin
      inject_valid <= inject_translator | inject_prefetch | lead_place;
      inject_lead <= lead_place;
      if (lead_place) begin
        inject_kind <= PROBE_SEEK;
        inject_ahead <= 1'b1;
      end else if (inject_translator) begin
        inject_kind <= probe_kind;
        inject_way <= probe_way;
        inject_ahead <= probe_ahead;
      end else if (inject_prefetch) begin
        inject_kind <= PROBE_PREFETCH;
        inject_ahead <= 1'b0;
      end
      if (inject_prefetch) begin
        prefetch_pending <= 1'b0;
      end
      if (prefetch_valid) begin
        prefetch_pending <= 1'b1;
      end
      // a waiting prefetch may be for a list that the driver now rewrites
      if (clean_go) begin
        prefetch_pending <= 1'b0;
      end
      if (flush) begin
        inject_valid <= 1'b0;
        prefetch_pending <= 1'b0;
      end
    end
  end

  // injected line
  logic inject_line_load;
  logic inject_line_gclk;

  // Gates of flops with a reset open in reset as well. A reset that is low
  // from time zero gives no edge, so only a clock edge clears them in
  // simulation.
  assign inject_line_load = inject_translator || inject_prefetch || !rst_n;

  rxdma_clock_gate u_inject_line_gate (
    .clk         (clk),
    .enable      (inject_line_load),
    .test_enable (scan_en),
    .gated_clk   (inject_line_gclk)
  );

  always_ff @(posedge inject_line_gclk or negedge rst_n) begin
    if (!rst_n) begin
      inject_line <= 58'd0;
      inject_index <= 2'd0;
    end else begin
      inject_line <= inject_translator ? probe_line : prefetch_pending_line;
      inject_index <= inject_translator ? probe_index : 2'd0;
    end
  end

  // waiting prefetch line
  logic prefetch_line_load;
  logic prefetch_line_gclk;

  assign prefetch_line_load = prefetch_valid || !rst_n;

  rxdma_clock_gate u_prefetch_line_gate (
    .clk         (clk),
    .enable      (prefetch_line_load),
    .test_enable (scan_en),
    .gated_clk   (prefetch_line_gclk)
  );

  always_ff @(posedge prefetch_line_gclk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pending_line <= 58'd0;
    end else begin
      prefetch_pending_line <= prefetch_line;
    end
  end

  // cycle 4 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
    end else if (flush) begin
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
    end else begin
      c4_valid <= slot_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
    end
  end

  // probe stages, one gate each
  logic c4_load;
  logic c4_gclk;
  logic c4_line_load;
  logic c4_line_gclk;
  logic c5_load;
  logic c5_gclk;
  logic c6_load;
  logic c6_gclk;

  assign c4_load = slot_valid;
  assign c4_line_load = slot_valid || (fill_state == F_PROBE);
  assign c5_load = c4_valid;
  assign c6_load = c5_valid;

  rxdma_clock_gate u_c4_gate (
    .clk         (clk),
    .enable      (c4_load),
    .test_enable (scan_en),
    .gated_clk   (c4_gclk)
  );

  rxdma_clock_gate u_c4_line_gate (
    .clk         (clk),
    .enable      (c4_line_load),
    .test_enable (scan_en),
    .gated_clk   (c4_line_gclk)
  );

  rxdma_clock_gate u_c5_gate (
    .clk         (clk),
    .enable      (c5_load),
    .test_enable (scan_en),
    .gated_clk   (c5_gclk)
  );

  rxdma_clock_gate u_c6_gate (
    .clk         (clk),
    .enable      (c6_load),
    .test_enable (scan_en),
    .gated_clk   (c6_gclk)
  );

  always_ff @(posedge c4_gclk) begin
    c4_kind <= slot_kind;
    c4_live <= c3_valid & !c3_replay;
    c4_ahead <= !c3_valid && inject_ahead;
    c4_lead <= !c3_valid && lead_slot;
    c4_index <= slot_index;
    c4_given_way <= inject_way;
  end

  // the fill probe compares its own line
  always_ff @(posedge c4_line_gclk) begin
    c4_line <= slot_valid ? slot_line : fill_line;
  end

  always_ff @(posedge c5_gclk) begin
    c5_kind <= c4_kind;
    c5_live <= c4_live;
    c5_hit <= c4_hit;
    c5_way <= c4_way;
    c5_line <= c4_line;
    c5_pair <= c4_index[0];
    // a translator's read ahead asks for no line when it misses
    c5_usable <= ((c4_kind != PROBE_LOOKUP) || lookup_usable) && !c4_ahead;
    c5_lead <= c4_lead;
  end

  always_ff @(posedge c6_gclk) begin
    c6_kind <= c5_kind;
    c6_live <= c5_live;
    c6_hit_q <= c5_hit;
    c6_way_q <= c5_way;
    c6_set <= c5_line[5:0];
    c6_pair <= c5_pair;
    c6_lead <= c5_lead;
  end

  // cycle 4: tag compare against the registered line. The same compare
  // serves the fill probe, which loads the line register with its own line.
  assign tag_valid[0] = tag_read_data[0][52];
  assign tag_valid[1] = tag_read_data[1][52];
  assign stored_tag[0] = tag_read_data[0][51:0];
  assign stored_tag[1] = tag_read_data[1][51:0];
  assign tag_hit[0] = tag_valid[0] && (stored_tag[0] == c4_line[57:6]);
  assign tag_hit[1] = tag_valid[1] && (stored_tag[1] == c4_line[57:6]);
  assign c4_hit = (c4_kind == PROBE_READ) ? 1'b1 : |tag_hit;
  assign c4_way = (c4_kind == PROBE_READ) ? c4_given_way : tag_hit[1];

  // cycle 5: entry registered in its pair's channel
  logic [1:0]   pair_load;
  logic [1:0]   pair_clk;
  logic [1:0][127:0] pair_data;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [127:0] stored;

    assign pair_load[pair] = c5_valid && (c5_pair == pair[0]) && (c5_kind != PROBE_PREFETCH);

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_load[pair]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[pair])
    );

    always_ff @(posedge pair_clk[pair]) begin
      stored <= {bank_read_data[2 * pair + 1], bank_read_data[2 * pair]};
    end

    assign pair_data[pair] = stored;
  end

  // cycle 6
  assign probe_entry = pair_data[c6_pair];
  assign c6_lookup = c6_valid && (c6_kind == PROBE_LOOKUP);
  assign c6_hit = c6_hit_q;
  assign c6_way = c6_way_q;
  assign probe_result = c6_valid && (c6_kind == PROBE_SEEK || c6_kind == PROBE_READ) && !c6_lead;
  assign lead_result = c6_valid && c6_lead;

  // lead reads in cycles 3 to 5, which return in the next three cycles
  assign lead_flight = {1'b0, lead_slot && !c3_valid} + {1'b0, c4_valid && c4_lead} + {1'b0, c5_valid && c5_lead};
  assign probe_hit = c6_hit_q;
  assign probe_result_way = c6_way_q;
  assign stage_live = {c6_valid & c6_live, c5_valid & c5_live, c4_valid & c4_live};
  assign stage_lookup = {c6_lookup, c5_valid && (c5_kind == PROBE_LOOKUP), c4_valid && (c4_kind == PROBE_LOOKUP)};

  // fetch table
  logic [7:0]        entry_valid;
  logic [7:0]        entry_sent;
  logic [7:0]        entry_prefetch;
  logic [7:0]        entry_discard;
  logic [7:0]        entry_unwaited;
  logic [3:0]        prefetches;
  logic              prefetch_refused;
  logic [7:0][57:0]  entry_line;
  logic              miss_request;
  logic              park_request;
  logic              park_request_q;
  logic [57:0]       park_line_q;
  logic [7:0]        park_line_equal_q;
  logic              park_equal_allocated;
  logic [57:0]       request_line;
  logic              request_valid;
  logic [7:0]        request_match;
  logic              request_found;
  logic [2:0]        request_tag;
  logic              request_accept;
  logic [2:0]        free_tag;
  logic              free_found;
  logic              allocate;

  // A cycle-5 miss of a lookup, a seek or a prefetch probe asks for its line.
  // A lookup asks only when its context is valid, matches and is not in error,
  // because activation will discard any other frame.
  assign miss_request = c5_valid && !c5_hit && (c5_kind != PROBE_READ) && c5_usable;
  assign request_valid = miss_request || park_request;
  assign request_line = miss_request ? c5_line : park_line_q;

  // The cycle-5 line is compared with the table a cycle early, against the
  // entry lines as they will be after this cycle's allocation. This takes the
  // 58-bit compares out of the path from the miss to the allocation.
  logic [7:0] c5_line_equal;
  logic       request_equal_c4;

  assign request_equal_c4 = miss_request ? (c5_line == c4_line) : (park_line_q == c4_line);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (allocate && free_tag == 3'(index)) begin
        c5_line_equal[index] <= request_equal_c4;
      end else begin
        c5_line_equal[index] <= (entry_line[index] == c4_line);
      end
    end
  end

  // park request, registered
  // The parking unit sits in the other wing (run 57 global route: -1.944 ns
  // into its request register and -1.399 ns into entry_line, both from its
  // line through the table compares). Its line is registered here and
  // compared with the table a cycle early, as the cycle-5 line is, and a
  // request is served only from its second cycle on. The parking unit keeps
  // its line while a request waits, so the registered line is still its own.
  assign park_request = park_fetch_request && park_request_q;
  assign park_equal_allocated = miss_request ? (c5_line == park_fetch_line) : (park_line_q == park_fetch_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_request_q <= 1'b0;
    end else begin
      park_request_q <= park_fetch_request && !park_fetch_accept && !flush;
    end
  end

  always_ff @(posedge clk) begin
    park_line_q <= park_fetch_line;
    for (int index = 0; index < 8; index++) begin
      if (allocate && free_tag == 3'(index)) begin
        park_line_equal_q[index] <= park_equal_allocated;
      end else begin
        park_line_equal_q[index] <= (entry_line[index] == park_fetch_line);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && park_request) begin
      assert (park_line_q == park_fetch_line)
      else $error("park line request changed while it waited");
    end
  end

  always_comb begin
    request_found = 1'b0;
    request_tag = 3'd0;
    free_found = 1'b0;
    free_tag = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      request_match[index] = entry_valid[index] && !entry_discard[index] && (miss_request ? c5_line_equal[index] : park_line_equal_q[index]);
      if (request_match[index]) begin
        request_found = 1'b1;
        request_tag = 3'(index);
      end
      if (!entry_valid[index]) begin
        free_found = 1'b1;
        free_tag = 3'(index);
      end
    end
  end

  // Prefetches may hold at most three tags, so that five remain for the
  // demand reads of the four records and the held frame.
  always_comb begin
    prefetches = 4'd0;
    for (int index = 0; index < 8; index++) begin
      prefetches = prefetches + {3'd0, entry_valid[index] & entry_prefetch[index]};
    end
  end

  assign prefetch_refused = miss_request && (c5_kind == PROBE_PREFETCH) && (prefetches >= 4'd3);
  assign allocate = request_valid && !request_found && free_found && !prefetch_refused && !flush && !sweep_active && !clean_busy;
  assign request_accept = request_valid && (request_found || (free_found && !prefetch_refused)) && !flush && !sweep_active && !clean_busy;
  assign park_fetch_accept = park_request && !miss_request && request_accept;
  assign park_fetch_tag = request_found ? request_tag : free_tag;

  // read request register, held until taken
  // The lowest valid unsent entry is picked a cycle ahead into a one-hot
  // register, so that the load of fetch_line is a plain AND-OR of the entry
  // lines (run 48 routed: entry_sent to fetch_line -0.963 ns through the
  // priority pick and the 8:1 mux).
  logic        fetch_pick_valid;
  logic [2:0]  fetch_pick;
  logic [7:0]  pick_onehot;
  (* keep *) logic pick_any;
  logic [57:0] pick_line;

  always_comb begin
    fetch_pick = 3'd0;
    pick_line = 58'd0;
    for (int index = 0; index < 8; index++) begin
      if (pick_onehot[index]) begin
        fetch_pick = fetch_pick | 3'(index);
      end
      pick_line = pick_line | (entry_line[index] & {58{pick_onehot[index]}});
    end
  end

  assign fetch_pick_valid = pick_any;

  assign event_line_read = fetch_valid & fetch_ready;

  // fill engine
  logic [2:0]   fill_entry;
  logic [5:0]   fill_set;
  logic [2:0]   fill_beat;
  logic         fill_way;
  logic         fill_from_buffer;
  logic         fill_duplicate;
  logic         fill_discard;
  logic [3:0]   backoff;
  logic [3:0]   buffer_wait;
  logic         buffer_valid;
  logic [2:0]   buffer_entry;
  logic [7:0][63:0] buffer_beat;
  logic [7:0]   buffer_load;
  logic [7:0]   buffer_clk;
  logic         entry_free;
  logic [2:0]   entry_free_tag;
  logic         start_buffer;

  // The fill's line is a register of its own, loaded with the fill entry,
  // so that the set compares against the pin holders start at a flop (run 10
  // missed by 1.72 ns from the entry number through the table to the tag
  // enables). An entry's line stays fixed while its fill runs.
  logic fill_line_load;
  logic fill_line_gclk;

  assign fill_line_load = (fill_state == F_IDLE);

  rxdma_clock_gate u_fill_line_gate (
    .clk         (clk),
    .enable      (fill_line_load),
    .test_enable (scan_en),
    .gated_clk   (fill_line_gclk)
  );

  always_ff @(posedge fill_line_gclk) begin
    fill_line <= start_buffer ? entry_line[buffer_entry] : entry_line[fill_tag];
  end

  assign fill_set = fill_line[5:0];

  always @(posedge clk) begin
    if (rst_n && fill_state != F_IDLE && fill_state != F_DROP) begin
      assert (fill_line == entry_line[fill_entry])
      else $error("fill line register differs from its fetch entry");
    end
  end

  // The probe's compare and valid bits are registered in the cycle after the
  // read, and the victim is chosen from those registers a cycle later.
  logic [1:0]   pinned;
  logic [1:0]   duplicate_way;
  logic [1:0]   probe_valid_q;
  logic         victim_found;
  logic         victim_way;
  logic         victim_toggle;

  always_ff @(posedge clk) begin
    if (fill_state == F_COMPARE) begin
      duplicate_way <= tag_hit;
      probe_valid_q <= tag_valid;
    end
  end

  always_comb begin
    pinned = 2'b00;
    for (int holder = 0; holder < 9; holder++) begin
      if (pin_valid[holder] && pin_set[holder] == fill_set) begin
        pinned[pin_way[holder]] = 1'b1;
      end
    end
    if (c5_valid && c5_hit && c5_kind != PROBE_PREFETCH && c5_line[5:0] == fill_set) begin
      pinned[c5_way] = 1'b1;
    end
    if (c6_valid && c6_hit_q && c6_kind != PROBE_PREFETCH && c6_set == fill_set) begin
      pinned[c6_way_q] = 1'b1;
    end
    victim_found = 1'b1;
    victim_way = 1'b0;
    if (!probe_valid_q[0]) begin
      victim_way = 1'b0;
    end else if (!probe_valid_q[1]) begin
      victim_way = 1'b1;
    end else if (!pinned[0] && !pinned[1]) begin
      victim_way = victim_toggle;
    end else if (!pinned[0]) begin
      victim_way = 1'b0;
    end else if (!pinned[1]) begin
      victim_way = 1'b1;
    end else begin
      victim_found = 1'b0;
    end
  end

  assign tag_request = (fill_state == F_WINDOW) || (fill_state == F_VALIDATE);
  assign fill_request = ((fill_state == F_DIRECT && fill_valid && !fill_duplicate) || fill_state == F_COPY);
  assign fill_bank = {fill_beat[1], fill_beat[0]};
  assign start_buffer = (fill_state == F_IDLE) && buffer_valid && (buffer_wait == 4'd0) && !clean_busy;

  always_comb begin
    fill_ready = 1'b0;
    case (fill_state)
      F_IDLE: begin
        fill_ready = fill_valid && fill_error && !start_buffer && !clean_busy;
      end
      F_DIRECT: begin
        fill_ready = fill_duplicate || fill_grant;
      end
      F_BUFFER, F_DROP: begin
        fill_ready = 1'b1;
      end
      default: begin
      end
    endcase
    if (flush || sweep_active) begin
      fill_ready = 1'b0;
    end
  end

  // completion notifications
  // They are registered on their way out, so the records and the held frame
  // compare them from registers and a record that merges with a read in the
  // cycle it ends still sees its end one cycle later.
  logic [57:0]  error_line;
  logic         done_valid_now;
  logic         done_error_now;
  logic [2:0]   done_tag_now;
  logic [5:0]   done_set_now;
  logic         done_way_now;
  logic [57:0]  done_line_now;

  assign error_line = entry_line[fill_tag];

  always_comb begin
    done_valid_now = 1'b0;
    done_error_now = 1'b0;
    done_tag_now = fill_entry;
    done_set_now = fill_set;
    done_way_now = fill_way;
    done_line_now = fill_line;
    entry_free = 1'b0;
    entry_free_tag = fill_entry;
    event_fetch_error = 1'b0;
    if (fill_state == F_IDLE && fill_valid && fill_ready && fill_error && entry_valid[fill_tag]) begin
      done_valid_now = !entry_discard[fill_tag];
      done_error_now = 1'b1;
      done_tag_now = fill_tag;
      done_line_now = error_line;
      done_set_now = error_line[5:0];
      entry_free = 1'b1;
      entry_free_tag = fill_tag;
      event_fetch_error = 1'b1;
    end
    if (fill_state == F_VALIDATE && tag_grant) begin
      done_valid_now = 1'b1;
      entry_free = 1'b1;
    end

    // a discarded read ends without an install
    if (start_buffer && entry_discard[buffer_entry]) begin
      entry_free = 1'b1;
      entry_free_tag = buffer_entry;
    end
    if (fill_state == F_DROP && fill_valid && fill_last && fill_discard) begin
      entry_free = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_error <= 1'b0;
      done_tag <= 3'd0;
      done_set <= 6'd0;
      done_way <= 1'b0;
      done_line <= 58'd0;
    end else begin
      done_valid <= done_valid_now & ~flush;
      done_error <= done_error_now;
      done_tag <= done_tag_now;
      done_set <= done_set_now;
      done_way <= done_way_now;
      done_line <= done_line_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= F_IDLE;
      fill_entry <= 3'd0;
      fill_beat <= 3'd0;
      fill_way <= 1'b0;
      fill_from_buffer <= 1'b0;
      fill_duplicate <= 1'b0;
      fill_discard <= 1'b0;
      backoff <= 4'd0;
      buffer_valid <= 1'b0;
      buffer_entry <= 3'd0;
      buffer_wait <= 4'd0;
      victim_toggle <= 1'b0;
    end else if (flush) begin
      fill_state <= F_IDLE;
      buffer_valid <= 1'b0;
      buffer_wait <= 4'd0;
    end else begin
      if (buffer_wait != 4'd0) begin
        buffer_wait <= buffer_wait - 4'd1;
      end
      case (fill_state)
        F_IDLE: begin
          fill_beat <= 3'd0;
          fill_duplicate <= 1'b0;
          fill_discard <= 1'b0;
          if (start_buffer) begin
            if (entry_discard[buffer_entry]) begin
              buffer_valid <= 1'b0;
            end else begin
              fill_entry <= buffer_entry;
              fill_from_buffer <= 1'b1;
              fill_state <= F_WINDOW;
            end
          end else if (fill_valid && !fill_error && !sweep_active && !clean_busy) begin
            fill_entry <= fill_tag;
            fill_from_buffer <= 1'b0;
            if (entry_valid[fill_tag] && !entry_discard[fill_tag]) begin
              fill_state <= F_WINDOW;
            end else begin
              fill_discard <= entry_valid[fill_tag];
              fill_state <= F_DROP;
            end
          end
        end
        F_WINDOW: begin
          if (tag_grant) begin
            fill_state <= F_PROBE;
          end
        end
        F_PROBE: begin
          fill_state <= F_COMPARE;
        end
        F_COMPARE: begin
          fill_state <= F_CHOOSE;
        end
        F_CHOOSE: begin
          if (|duplicate_way) begin
            fill_duplicate <= 1'b1;
            fill_way <= duplicate_way[1];
            if (fill_from_buffer) begin
              fill_state <= F_VALIDATE;
            end else begin
              fill_state <= F_DIRECT;
            end
          end else if (victim_found) begin
            fill_way <= victim_way;
            victim_toggle <= !victim_way;
            if (fill_from_buffer) begin
              fill_state <= F_COPY;
            end else begin
              fill_state <= F_DIRECT;
            end
          end else if (!fill_from_buffer && !buffer_valid) begin
            buffer_entry <= fill_entry;
            fill_state <= F_BUFFER;
          end else if (fill_from_buffer) begin
            // both ways still pinned: serve other completions meanwhile
            buffer_wait <= 4'd15;
            fill_state <= F_IDLE;
          end else begin
            backoff <= 4'd15;
            fill_state <= F_BACKOFF;
          end
        end
        F_BACKOFF: begin
          backoff <= backoff - 4'd1;
          if (backoff == 4'd0 && !clean_busy) begin
            if (entry_discard[fill_entry]) begin
              fill_discard <= 1'b1;
              fill_state <= F_DROP;
            end else begin
              fill_state <= F_WINDOW;
            end
          end
        end
        F_DIRECT: begin
          if (fill_valid && fill_ready) begin
            fill_beat <= fill_beat + 3'd1;
            if (fill_last) begin
              fill_state <= F_VALIDATE;
            end
          end
        end
        F_COPY: begin
          if (fill_grant) begin
            fill_beat <= fill_beat + 3'd1;
            if (fill_beat == 3'd7) begin
              fill_state <= F_VALIDATE;
            end
          end
        end
        F_BUFFER: begin
          if (fill_valid) begin
            fill_beat <= fill_beat + 3'd1;
            if (fill_last) begin
              buffer_valid <= 1'b1;
              fill_state <= F_IDLE;
            end
          end
        end
        F_DROP: begin
          if (fill_valid && fill_last) begin
            fill_state <= F_IDLE;
          end
        end
        F_VALIDATE: begin
          if (tag_grant) begin
            if (fill_from_buffer) begin
              buffer_valid <= 1'b0;
            end
            fill_state <= F_IDLE;
          end
        end
        default: begin
          fill_state <= F_IDLE;
        end
      endcase
    end
  end

  // one-line fill buffer
  for (genvar beat = 0; beat < 8; beat++) begin : g_buffer
    logic [63:0] stored;

    assign buffer_load[beat] = (fill_state == F_BUFFER) && fill_valid && (fill_beat == 3'(beat));

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[beat]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[beat])
    );

    always_ff @(posedge buffer_clk[beat]) begin
      stored <= fill_data;
    end

    assign buffer_beat[beat] = stored;
  end

  // fetch table registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
      entry_sent <= 8'd0;
      entry_prefetch <= 8'd0;
      entry_discard <= 8'd0;
    end else if (flush) begin
      entry_valid <= 8'd0;
      entry_sent <= 8'd0;
      entry_discard <= 8'd0;
    end else begin
      // Start of the line sweep: a read that no record waits for is dropped
      // if unsent, and otherwise its completion is discarded.
      if (clean_go) begin
        entry_valid <= entry_valid & ~(entry_unwaited & ~entry_sent);
        entry_discard <= entry_discard | (entry_unwaited & entry_sent);
      end
      if (allocate) begin
        entry_valid[free_tag] <= 1'b1;
        entry_sent[free_tag] <= 1'b0;
        entry_discard[free_tag] <= 1'b0;
        entry_prefetch[free_tag] <= miss_request && (c5_kind == PROBE_PREFETCH);
      end
      // a demand for a prefetched line makes it a demand read
      if (request_valid && request_found && !(miss_request && c5_kind == PROBE_PREFETCH)) begin
        entry_prefetch[request_tag] <= 1'b0;
      end
      if (entry_free) begin
        entry_valid[entry_free_tag] <= 1'b0;
      end
      if (fetch_valid && fetch_ready) begin
        entry_sent[fetch_tag] <= 1'b1;
      end else if (!fetch_valid && fetch_pick_valid && !clean_go) begin
        entry_sent[fetch_pick] <= 1'b1;
      end
    end
  end

  // line request registers
  // A core reset leaves the request crossing running, so the request and the
  // pick and entry lines behind it have no asynchronous reset, and
  // fetch_valid clears at an edge. In the edge that the reset falls into, a
  // push can only carry a whole line, and whatever the other registers catch
  // from the cleared table is never pushed.
  logic [7:0] entry_load;
  logic [7:0] entry_gclk;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic [57:0] stored;

    assign entry_load[index] = allocate && (free_tag == 3'(index));

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk[index])
    );

    always_ff @(posedge entry_gclk[index]) begin
      stored <= request_line;
    end

    assign entry_line[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_valid <= 1'b0;
    end else if (fetch_valid && fetch_ready) begin
      fetch_valid <= 1'b0;
    end else if (!fetch_valid && fetch_pick_valid && !clean_go) begin
      fetch_valid <= 1'b1;
    end
  end

  // request line, taken while no request waits
  logic fetch_load;
  logic fetch_gclk;

  assign fetch_load = !fetch_valid;

  rxdma_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clk   (fetch_gclk)
  );

  always_ff @(posedge fetch_gclk) begin
    fetch_tag <= fetch_pick;
    fetch_line <= pick_line;
  end

  // next pick, from the table as it will be after this cycle
  // An allocation and a freed entry come late. Each changes one entry, so the
  // lowest and second lowest pending entries are found without them, and
  // they only choose among those at the end.
  logic [7:0] valid_after_clean;
  logic [7:0] fetch_cleared;
  logic [7:0] free_onehot;
  logic       free_error;
  logic       free_discard;
  logic       free_entry;
  logic [7:0] pending_kept;
  logic [7:0] pending_allocated;
  logic [7:0] pick_kept;
  logic [7:0] pick_allocated;
  logic       any_kept;
  logic       any_allocated;

  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int index = 1; index < 8; index++) begin
      below[index] = below[index - 1] | bits[index - 1];
    end
    lowest_one = bits & ~below;
  endfunction

  // the same cases as entry_free and entry_free_tag above
  assign free_error = (fill_state == F_IDLE) && fill_valid && fill_ready && fill_error && entry_valid[fill_tag];
  assign free_discard = start_buffer && entry_discard[buffer_entry];
  assign free_entry = (fill_state == F_VALIDATE && tag_grant) || (fill_state == F_DROP && fill_valid && fill_last && fill_discard);

  always_comb begin
    valid_after_clean = entry_valid;
    if (clean_go) begin
      valid_after_clean = entry_valid & ~(entry_unwaited & ~entry_sent);
    end

    fetch_cleared = 8'd0;
    if (fetch_valid && fetch_ready) begin
      fetch_cleared[fetch_tag] = 1'b1;
    end else if (!fetch_valid && fetch_pick_valid && !clean_go) begin
      fetch_cleared = pick_onehot;
    end

    free_onehot = lowest_one(~entry_valid);
    pending_kept = valid_after_clean & ~entry_sent & ~fetch_cleared;
    pending_allocated = pending_kept | (free_onehot & ~fetch_cleared);
  end

  for (genvar choice = 0; choice < 2; choice++) begin : g_pick
    logic [7:0] pending;
    logic [7:0] lowest;
    logic [7:0] others;
    logic       lowest_freed;

    assign pending = choice ? pending_allocated : pending_kept;
    assign lowest = lowest_one(pending);
    assign others = pending & ~lowest;
    assign lowest_freed = free_discard ? lowest[buffer_entry] : free_error ? lowest[fill_tag] : free_entry && lowest[fill_entry];

    if (choice) begin : g_allocated
      assign pick_allocated = lowest_freed ? lowest_one(others) : lowest;
      assign any_allocated = lowest_freed ? (others != 8'd0) : (pending != 8'd0);
    end else begin : g_kept
      assign pick_kept = lowest_freed ? lowest_one(others) : lowest;
      assign any_kept = lowest_freed ? (others != 8'd0) : (pending != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pick_onehot <= 8'd0;
      pick_any <= 1'b0;
    end else if (allocate) begin
      pick_onehot <= pick_allocated;
      pick_any <= any_allocated;
    end else begin
      pick_onehot <= pick_kept;
      pick_any <= any_kept;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (pick_onehot == lowest_one(entry_valid & ~entry_sent) && pick_any == (pick_onehot != 8'd0))
      else $error("read pick register differs from the fetch table");
    end
  end

  always_comb begin
    reads_outstanding = 4'd0;
    for (int index = 0; index < 8; index++) begin
      reads_outstanding = reads_outstanding + {3'd0, entry_valid[index] & entry_sent[index]};
    end
  end

  assign cache_idle = (entry_valid == 8'd0) && (fill_state == F_IDLE) && !buffer_valid && !prefetch_pending && !clean_busy;

  // The records' links are registered here, because the parking unit sits
  // in the other wing. A request accepted in the cycle of clean_start links
  // its record one cycle later and shows here one more cycle after that, so
  // the sweep waits two cycles before it reads this register. New entries
  // are refused from the cycle after clean_start on, and until the sweep a
  // link can otherwise only go away, when its line is installed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= 8'd0;
    end else begin
      waited <= wait_entries;
    end
  end

  assign entry_unwaited = entry_valid & ~waited;

  // Line sweep after a context write. It starts once no fill holds the tag
  // port and no probe is in cycles 4 to 6, and then writes one set of both
  // tag RAMs per cycle for 64 cycles, skipping the pinned ways. Fills,
  // probes and new fetch entries wait meanwhile.
  assign clean_busy = clean_wait | clean_active;
  assign clean_go = clean_wait && (clean_settle == 2'd2) && (fill_state == F_IDLE || fill_state == F_BACKOFF) && !inject_valid && !c4_valid && !c5_valid && !c6_valid && !sweep_active && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_wait <= 1'b0;
      clean_settle <= 2'd0;
      clean_active <= 1'b0;
      clean_index <= 6'd0;
    end else if (flush) begin
      clean_wait <= 1'b0;
      clean_settle <= 2'd0;
      clean_active <= 1'b0;
      clean_index <= 6'd0;
    end else begin
      if (clean_wait && clean_settle != 2'd2) begin
        clean_settle <= clean_settle + 2'd1;
      end
      if (clean_start) begin
        clean_wait <= 1'b1;
        clean_settle <= 2'd0;
      end
      if (clean_go) begin
        clean_wait <= 1'b0;
        clean_active <= 1'b1;
        clean_index <= 6'd0;
      end
      if (clean_active) begin
        clean_index <= clean_index + 6'd1;
        if (clean_index == 6'd63) begin
          clean_active <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    clean_keep = 2'b00;
    for (int holder = 0; holder < 9; holder++) begin
      if (pin_valid[holder] && pin_set[holder] == clean_index) begin
        clean_keep[pin_way[holder]] = 1'b1;
      end
    end
  end

  // arbiter
  rxdma_sgl_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_next         (slot_reads_entry),
    .read_pair         (slot_index[0]),
    .fill_request      (fill_request),
    .fill_bank         (fill_bank),
    .fill_grant        (fill_grant),
    .tag_request       (tag_request),
    .c1_valid          (c1_valid),
    .c2_valid          (c2_valid),
    .lookup_start      (lookup_start),
    .tag_grant         (tag_grant),
    .lookup_stall      (lookup_stall),
    .lookup_stall_next (lookup_stall_next)
  );

  // tag port: reads of the cycle-3 slot, fill probe and writes, sweep
  logic [1:0]  tag_enable_q;
  logic [1:0]  tag_write_q;
  logic [5:0]  tag_address_q;
  logic [63:0] tag_data_q;
  logic        tag_slot_q;
  logic        probe_next;
  logic        slot_next;

  logic        sweep_write;
  logic        victim_write;
  logic        valid_write;
  logic        tag_data_load;
  logic        tag_data_gclk;

  assign slot_next = c2_valid | inject_translator | inject_prefetch | lead_place;
  assign probe_next = (fill_state == F_WINDOW) && tag_grant;
  assign sweep_write = (sweep_active || clean_active) && !flush;
  assign victim_write = (fill_state == F_CHOOSE) && !fill_duplicate && victim_found && !(|duplicate_way);
  assign valid_write = (fill_state == F_VALIDATE) && tag_grant && !fill_duplicate;

  // tag write data, zero but for a line's install
  assign tag_data_load = sweep_write || victim_write || valid_write || !rst_n;

  rxdma_clock_gate u_tag_data_gate (
    .clk         (clk),
    .enable      (tag_data_load),
    .test_enable (scan_en),
    .gated_clk   (tag_data_gclk)
  );

  always_ff @(posedge tag_data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_data_q <= 64'd0;
    end else begin
      tag_data_q <= (valid_write && !sweep_write) ? {11'd0, 1'b1, fill_line[57:6]} : 64'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_enable_q <= 2'b00;
      tag_write_q <= 2'b00;
      tag_address_q <= 6'd0;
      tag_slot_q <= 1'b0;
    end else begin
      tag_enable_q <= 2'b00;
      tag_write_q <= 2'b00;
      tag_slot_q <= 1'b0;
      if (sweep_active && !flush) begin
        tag_enable_q <= {2{sweep_index[7:6] == 2'b00}};
        tag_write_q <= 2'b11;
        tag_address_q <= sweep_index[5:0];
      end else if (clean_active && !flush) begin
        tag_enable_q <= ~clean_keep;
        tag_write_q <= 2'b11;
        tag_address_q <= clean_index;
      end else if (probe_next) begin
        tag_enable_q <= 2'b11;
        tag_address_q <= fill_set;
      end else if (victim_write) begin
        // the victim's tag goes invalid before its first data beat
        tag_enable_q[victim_way] <= 1'b1;
        tag_write_q[victim_way] <= 1'b1;
        tag_address_q <= fill_set;
      end else if (valid_write) begin
        tag_enable_q[fill_way] <= 1'b1;
        tag_write_q[fill_way] <= 1'b1;
        tag_address_q <= fill_set;
      end else if (slot_next && !flush) begin
        tag_enable_q <= 2'b11;
        tag_slot_q <= 1'b1;
      end
    end
  end

  assign tag_enable = tag_enable_q;
  assign tag_write = tag_write_q;
  assign tag_address = tag_slot_q ? slot_line[5:0] : tag_address_q;
  assign tag_write_data = tag_data_q;

  // Bank ports. Every address bit but the way comes from a register per
  // bank. The way bit of a cycle-4 read is the way-1 compare itself, gated
  // and forced by two registers, so that only one gate follows the compare.
  logic [3:0]      bank_enable_q;
  logic [3:0]      bank_write_q;
  logic [3:0][6:0] bank_row_q;
  logic [3:0]      way_force_q;
  logic [3:0]      way_compare_q;
  logic [63:0]     fill_data_q;
  logic [63:0]     fill_source;
  logic            fill_write_next;
  logic            slot_given_way;

  assign fill_source = fill_from_buffer ? buffer_beat[fill_beat] : fill_data;
  assign fill_write_next = fill_grant && !fill_duplicate && !flush;
  assign slot_given_way = (slot_kind == PROBE_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_q <= 4'd0;
      bank_write_q <= 4'd0;
      bank_row_q <= '0;
      way_force_q <= 4'd0;
      way_compare_q <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable_q[bank] <= 1'b0;
        bank_write_q[bank] <= 1'b0;
        bank_row_q[bank] <= {slot_line[5:0], slot_index[1]};
        way_force_q[bank] <= slot_given_way & inject_way;
        way_compare_q[bank] <= !slot_given_way;
        if (slot_reads_entry && !flush && slot_index[0] == bank[1]) begin
          bank_enable_q[bank] <= 1'b1;
        end
        if (fill_write_next && fill_bank == 2'(bank)) begin
          bank_enable_q[bank] <= 1'b1;
          bank_write_q[bank] <= 1'b1;
          bank_row_q[bank] <= {fill_set, fill_beat[2]};
          way_force_q[bank] <= fill_way;
          way_compare_q[bank] <= 1'b0;
        end
      end
    end
  end

  // bank write data
  logic fill_data_load;
  logic fill_data_gclk;

  assign fill_data_load = fill_write_next || !rst_n;

  rxdma_clock_gate u_fill_data_gate (
    .clk         (clk),
    .enable      (fill_data_load),
    .test_enable (scan_en),
    .gated_clk   (fill_data_gclk)
  );

  always_ff @(posedge fill_data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_data_q <= 64'd0;
    end else begin
      fill_data_q <= fill_source;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_address[bank] = {way_force_q[bank] | (way_compare_q[bank] & tag_hit[1]), bank_row_q[bank]};
    end
  end

  assign bank_enable = bank_enable_q;
  assign bank_write = bank_write_q;
  assign bank_write_data = fill_data_q;

  // The configuration operation holds off lookups and replays, and the
  // sweep holds off everything else that reads or writes the tags.
  always @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(clean_active && (slot_valid || c4_valid || probe_next || tag_request || allocate)))
      else $error("tag access or fetch allocation during the line sweep");
    end
  end

endmodule
