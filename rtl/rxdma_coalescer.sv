// Write coalescer. Host words from the translator are merged into open slots,
// one aligned 128-byte window each, and written straight into wr_ram0/1 on
// port A. The first four rows from a slot's first row take a 32-byte quarter
// region, the next four another quarter and the last eight a 64-byte half
// region. A slot closes when its window is full, on a gap, on eviction, on
// End_Sequence, after the last word of a run that the walk continues
// elsewhere, or after IDLE_CLOSE idle cycles, and its descriptor then goes to
// the PCIe side. The regions come back when the PCIe side retires the
// descriptor. While drain is set every open slot counts as expired, so all of
// them close.
module rxdma_coalescer #(
  parameter int SLOTS = 8,
  parameter int DESCRIPTOR_DEPTH = 32,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int COUNT_BITS = $clog2(DESCRIPTOR_DEPTH) + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // host words
  input  logic                  host_valid,
  output logic                  host_ready,
  input  logic [60:0]           host_word,
  input  logic [63:0]           host_data,
  input  logic [7:0]            host_mask,
  input  logic                  host_close,
  input  logic                  host_end,

  // settings and state
  input  logic [15:0]           idle_close,
  input  logic                  pcie_busy,
  input  logic                  drain,

  // descriptor entries to the PCIe side, and the entries it has retired
  output logic                  entry_valid,
  input  logic                  entry_ready,
  output logic [40:0]           entry,
  input  logic [COUNT_BITS-1:0] entry_count,
  input  logic                  retired_valid,
  input  logic [40:0]           retired,

  // port A of wr_ram0 and wr_ram1
  output logic                  ram_write_low,
  output logic                  ram_write_high,
  output logic [7:0]            ram_address,
  output logic [63:0]           ram_data,
  output logic [63:0]           ram_mask,

  output logic                  event_host_write,
  output logic                  idle
);

  // input stage with skid
  logic        input_valid;
  logic [60:0] input_word;
  logic [63:0] input_data;
  logic [7:0]  input_mask;
  logic        input_close;
  logic        input_end;
  logic        skid_valid;
  logic [60:0] skid_word;
  logic [63:0] skid_data;
  logic [7:0]  skid_mask;
  logic        skid_close;
  logic        skid_end;
  logic        enabled;
  logic        host_fire;
  logic        consume;
  logic        input_load;
  logic        input_clk;
  logic        skid_load;
  logic        skid_clk;

  // slots
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_expired;
  logic [56:0]      slot_window         [SLOTS];
  logic [5:0]       slot_first_quarter  [SLOTS];
  logic [5:0]       slot_second_quarter [SLOTS];
  logic [4:0]       slot_high_half      [SLOTS];
  logic [6:0]       slot_first          [SLOTS];
  logic [6:0]       slot_last           [SLOTS];

  // decision
  logic [56:0]          word_window;
  logic [3:0]           word_row;
  logic [2:0]           first_lane;
  logic [2:0]           last_lane;
  logic [6:0]           word_first;
  logic [6:0]           word_last;
  logic                 word_empty;
  logic                 word_ends;
  logic                 word_closes;
  logic [SLOTS-1:0]     hit;
  logic [SLOTS-1:0]     hit_next;
  logic [SLOTS-1:0]     incoming_match;
  logic                 incoming_same;
  logic [5:0]           incoming_first_quarter;
  logic [5:0]           incoming_second_quarter;
  logic [4:0]           incoming_high_half;
  logic [6:0]           incoming_first;
  logic [6:0]           incoming_last;
  logic                 any_hit;
  logic [5:0]           hit_first_quarter;
  logic [5:0]           hit_second_quarter;
  logic [4:0]           hit_high_half;
  logic [6:0]           hit_first;
  logic [6:0]           hit_last;
  logic                 contiguous;
  logic [3:0]           word_offset;
  logic [3:0]           last_offset;
  logic                 needs_quarter;
  logic                 needs_half;
  logic                 any_free_slot;
  logic [SLOTS-1:0]     free_onehot;
  logic [SLOT_BITS-1:0] victim;
  logic [SLOTS-1:0]     victim_onehot;
  logic [63:0]          quarter_free;
  logic                 any_free_quarter;
  logic [5:0]           free_quarter;
  logic [31:0]          half_free;
  logic                 any_free_half;
  logic [4:0]           free_half;
  logic                 allocate_quarter;
  logic                 allocate_half;
  logic [3:0]           retired_rows;
  logic [3:0]           descriptor_rows;
  logic                 push_half;
  logic                 retire_half;
  logic [4:0]           closed_halves;
  logic                 half_returns;
  logic                 room;
  logic                 do_merge;
  logic                 do_open;
  logic                 do_evict;
  logic                 do_replace;
  logic                 do_split;
  logic                 write_row;
  logic                 close_word_slot;
  logic [SLOTS-1:0]     target_onehot;
  logic [SLOTS-1:0]     expired_pick;
  logic                 idle_close_fire;
  logic [SLOTS-1:0]     close_onehot;
  logic                 close_fire;
  logic [87:0]          slot_descriptor;
  logic [87:0]          word_descriptor;
  logic [7:0]           word_address;
  logic [5:0]           word_first_quarter;
  logic [5:0]           word_second_quarter;
  logic [4:0]           word_high_half;
  logic [6:0]           word_descriptor_first;

  // descriptor register and its entries
  logic                 descriptor_valid;
  logic [56:0]          descriptor_window;
  logic [5:0]           descriptor_first_quarter;
  logic [5:0]           descriptor_second_quarter;
  logic [4:0]           descriptor_high_half;
  logic [6:0]           descriptor_first;
  logic [6:0]           descriptor_last;
  logic                 sent_high_valid;
  logic                 sent_low_valid;
  logic [23:0]          sent_high;
  logic [23:0]          sent_low;
  logic                 need_high;
  logic                 need_low;
  logic                 sent_high_load;
  logic                 sent_low_load;
  logic                 sent_high_clk;
  logic                 sent_low_clk;
  logic                 descriptor_clk;
  logic                 row_clk;
  logic                 entry_taken;
  logic                 write_taken;
  logic                 descriptor_busy;

  // The reset is synchronous throughout. host_ready goes to core units that a
  // PCIe reset leaves running, and descriptors to a crossing half that a core
  // reset leaves running, so our outputs may change only at an edge. In the
  // edge that the reset falls into, a register either clears or takes its
  // normal value, and one edge later every register is clear.

  // accept only once the PCIe side has let go of every region after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else if (!pcie_busy) begin
      enabled <= 1'b1;
    end
  end

  assign host_ready = enabled & ~skid_valid;
  assign host_fire = host_valid & host_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!input_valid || consume) begin
      input_valid <= skid_valid | host_fire;
      skid_valid <= 1'b0;
    end else if (host_fire) begin
      skid_valid <= 1'b1;
    end
  end

  // input register and its hit fields
  assign input_load = ~input_valid | consume;

  rxdma_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (skid_valid) begin
      input_word <= skid_word;
      input_data <= skid_data;
      input_mask <= skid_mask;
      input_close <= skid_close;
      input_end <= skid_end;
    end else begin
      input_word <= host_word;
      input_data <= host_data;
      input_mask <= host_mask;
      input_close <= host_close;
      input_end <= host_end;
    end
  end

  // skid register
  assign skid_load = host_fire & input_valid & ~consume;

  rxdma_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= host_word;
    skid_data <= host_data;
    skid_mask <= host_mask;
    skid_close <= host_close;
    skid_end <= host_end;
  end

  // word fields
  assign word_window = input_word[60:4];
  assign word_row = input_word[3:0];
  assign word_empty = ~|input_mask;

  always_comb begin
    first_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (input_mask[lane]) begin
        first_lane = 3'(lane);
      end
    end
  end

  always_comb begin
    last_lane = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (input_mask[lane]) begin
        last_lane = 3'(lane);
      end
    end
  end

  assign word_first = {word_row, first_lane};
  assign word_last = {word_row, last_lane};

  // A word that ends its run or fills its window closes the slot only when a
  // close may be made in this cycle. Otherwise it is written as usual and
  // marks its slot expired, and the slot closes on the idle-close path once
  // there is room. The words behind it go on into the other slots meanwhile,
  // so a full descriptor FIFO holds the stream only once every slot waits.
  assign word_ends = input_end | (word_last == 7'd127);
  assign word_closes = input_close | (word_ends & room);

  // The lookup is done as a word enters the input register, and corrected
  // for what the word ahead of it does to the slots, so the decision starts
  // from a registered hit vector.
  // Both candidates, the skid register and the host word, are compared with
  // every slot, and the skid flag only selects the results. A mux in front
  // of the compares put the flag's fan-out of 57 window bits into the path.
  logic [SLOTS-1:0] skid_match;
  logic [SLOTS-1:0] host_match;

  assign incoming_same = skid_valid ? (skid_word[60:4] == word_window) : (host_word[60:4] == word_window);

  // A closed slot keeps its window, so only an open slot may match.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      skid_match[slot] = slot_valid[slot] & (slot_window[slot] == skid_word[60:4]);
      host_match[slot] = slot_valid[slot] & (slot_window[slot] == host_word[60:4]);
    end
  end

  assign incoming_match = skid_valid ? skid_match : host_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      hit <= hit_next;
    end
  end

  always_comb begin
    incoming_first_quarter = 6'd0;
    incoming_second_quarter = 6'd0;
    incoming_high_half = 5'd0;
    incoming_first = 7'd0;
    incoming_last = 7'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      incoming_first_quarter = incoming_first_quarter | ({6{incoming_match[slot]}} & slot_first_quarter[slot]);
      incoming_second_quarter = incoming_second_quarter | ({6{incoming_match[slot]}} & slot_second_quarter[slot]);
      incoming_high_half = incoming_high_half | ({5{incoming_match[slot]}} & slot_high_half[slot]);
      incoming_first = incoming_first | ({7{incoming_match[slot]}} & slot_first[slot]);
      incoming_last = incoming_last | ({7{incoming_match[slot]}} & slot_last[slot]);
    end
  end

  // A word that follows one into the same window sees that word's update.
  always_ff @(posedge input_clk) begin
    if (write_row && incoming_same) begin
      hit_first_quarter <= word_first_quarter;
      hit_second_quarter <= word_second_quarter;
      hit_high_half <= word_high_half;
      hit_first <= word_descriptor_first;
      hit_last <= word_last;
    end else begin
      hit_first_quarter <= incoming_first_quarter;
      hit_second_quarter <= incoming_second_quarter;
      hit_high_half <= incoming_high_half;
      hit_first <= incoming_first;
      hit_last <= incoming_last;
    end
  end

  assign any_hit = |hit;
  // a slot that waits with its window's last byte takes nothing more
  assign contiguous = (hit_last != 7'd127) & ((hit_last + 7'd1) == word_first);

  // A write keeps its rows from its own first row on, so a merge that
  // reaches its fifth row needs a second quarter and one that reaches its
  // ninth row a half.
  assign word_offset = any_hit ? (word_row - hit_first[6:3]) : 4'd0;
  assign last_offset = hit_last[6:3] - hit_first[6:3];
  assign needs_quarter = (word_offset[3:2] == 2'b01) & (last_offset[3:2] == 2'b00);
  assign needs_half = word_offset[3] & ~last_offset[3];

  // lowest free slot
  always_comb begin
    free_onehot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_onehot = '0;
        free_onehot[slot] = 1'b1;
      end
    end
  end

  assign any_free_slot = ~&slot_valid;

  always_comb begin
    victim_onehot = '0;
    victim_onehot[victim] = 1'b1;
  end

  // lowest free quarter, and lowest half with both quarters free
  always_comb begin
    free_quarter = 6'd0;
    for (int quarter = 63; quarter >= 0; quarter--) begin
      if (quarter_free[quarter]) begin
        free_quarter = 6'(quarter);
      end
    end
  end

  always_comb begin
    free_half = 5'd0;
    for (int half = 31; half >= 0; half--) begin
      half_free[half] = quarter_free[2 * half] & quarter_free[2 * half + 1];
      if (half_free[half]) begin
        free_half = 5'(half);
      end
    end
  end

  assign any_free_quarter = |quarter_free;
  assign any_free_half = |half_free;

  // Room for a close is registered to keep the FIFO count and the address
  // compare out of the decision. It needs a place in the FIFO beyond the
  // entry that may be pushed now, and the descriptor register empty in the
  // next cycle. Whether a descriptor that has just closed needs address
  // entries is known only a cycle later, so a close is never followed by
  // another in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= ~close_fire & ~descriptor_busy & (({1'b0, entry_count} + {{COUNT_BITS{1'b0}}, entry_valid}) < (COUNT_BITS+1)'(DESCRIPTOR_DEPTH - 1));
    end
  end

  // Actions on the word. With every slot open and a quarter free, the victim
  // closes and the word opens in its slot in the same cycle, or, if the word
  // closes its own window, it needs no slot and nothing is evicted. Without a
  // free quarter the victim closes alone, so that its regions come back
  // sooner. A merge that needs a half while none is free waits only while a
  // closed write holds one. Otherwise it closes its slot and the word opens a
  // new one, because open slots can hold a quarter of every half, and then
  // only an idle close would end the wait.
  always_comb begin
    do_merge = 1'b0;
    do_open = 1'b0;
    do_evict = 1'b0;
    do_replace = 1'b0;
    do_split = 1'b0;
    if (input_valid && !word_empty) begin
      if (any_hit) begin
        if (contiguous && (!needs_half || any_free_half || half_returns)) begin
          do_merge = (room | ~word_closes) & (~needs_quarter | any_free_quarter) & (~needs_half | any_free_half);
        end else begin
          do_split = room;
        end
      end else if (any_free_slot) begin
        do_open = any_free_quarter & (room | ~word_closes);
      end else if (!any_free_quarter) begin
        do_evict = room;
      end else if (word_closes) begin
        do_open = room;
      end else begin
        do_evict = room;
        do_replace = room;
      end
    end
  end

  assign consume = input_valid & (word_empty | do_merge | do_open | do_replace);
  assign write_row = do_merge | do_open | do_replace;
  assign close_word_slot = write_row & word_closes;
  always_comb begin
    if (do_open) begin
      target_onehot = free_onehot;
    end else if (do_merge) begin
      target_onehot = hit;
    end else begin
      target_onehot = '0;
    end
  end

  // idle close takes the descriptor path when the word leaves it free
  always_comb begin
    expired_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_expired[slot] && !target_onehot[slot]) begin
        expired_pick = '0;
        expired_pick[slot] = 1'b1;
      end
    end
  end

  assign idle_close_fire = room & |expired_pick & ~close_word_slot & ~do_evict & ~do_split;

  always_comb begin
    if (do_split) begin
      close_onehot = hit;
    end else if (do_evict) begin
      close_onehot = victim_onehot;
    end else if (idle_close_fire) begin
      close_onehot = expired_pick;
    end else begin
      close_onehot = '0;
    end
  end

  assign close_fire = close_word_slot | do_split | do_evict | idle_close_fire;

  // descriptors
  always_comb begin
    slot_descriptor = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_descriptor = slot_descriptor | ({88{close_onehot[slot]}} & {slot_window[slot], slot_first_quarter[slot], slot_second_quarter[slot], slot_high_half[slot], slot_first[slot], slot_last[slot]});
    end
  end

  // Only a merge writes with a hit, so the registered hit selects. A slot
  // with one quarter keeps it in both quarter fields, and its half field
  // means nothing until it reaches its ninth row.
  assign word_first_quarter = any_hit ? hit_first_quarter : free_quarter;
  assign word_second_quarter = (any_hit && !needs_quarter) ? hit_second_quarter : free_quarter;
  assign word_high_half = needs_half ? free_half : hit_high_half;

  always_comb begin
    if (word_offset[3]) begin
      word_address = {word_high_half, word_offset[2:0]};
    end else if (word_offset[2]) begin
      word_address = {word_second_quarter, word_offset[1:0]};
    end else begin
      word_address = {word_first_quarter, word_offset[1:0]};
    end
  end

  assign word_descriptor_first = any_hit ? hit_first : word_first;
  assign word_descriptor = {word_window, word_first_quarter, word_second_quarter, word_high_half, word_descriptor_first, word_last};

  // The descriptor register sends a window's upper address bits ahead of its
  // write entry whenever they differ from the last ones sent, so that the
  // FIFO entry carries only window bits 8:0 (host address bits 15:7). Each
  // address entry takes a cycle, and the register holds the write meanwhile.
  assign need_high = ~sent_high_valid | (descriptor_window[56:33] != sent_high);
  assign need_low = ~sent_low_valid | (descriptor_window[32:9] != sent_low);

  always_comb begin
    if (need_high) begin
      entry = {2'b11, 15'd0, descriptor_window[56:33]};
    end else if (need_low) begin
      entry = {2'b10, 15'd0, descriptor_window[32:9]};
    end else begin
      entry = {1'b0, descriptor_window[8:0], descriptor_first_quarter, descriptor_second_quarter, descriptor_high_half, descriptor_first, descriptor_last};
    end
  end

  assign entry_valid = descriptor_valid;
  assign entry_taken = descriptor_valid & entry_ready;
  assign write_taken = entry_taken & ~need_high & ~need_low;
  assign descriptor_busy = descriptor_valid & ~write_taken;
  assign sent_high_load = entry_taken & need_high;
  assign sent_low_load = entry_taken & ~need_high & need_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      sent_high_valid <= 1'b0;
      sent_low_valid <= 1'b0;
    end else begin
      if (close_fire) begin
        descriptor_valid <= 1'b1;
      end else if (write_taken) begin
        descriptor_valid <= 1'b0;
      end
      if (sent_high_load) begin
        sent_high_valid <= 1'b1;
      end
      if (sent_low_load) begin
        sent_low_valid <= 1'b1;
      end
    end
  end

  // copies of the parts sent
  rxdma_clock_gate u_sent_high_gate (
    .clk         (clk),
    .enable      (sent_high_load),
    .test_enable (scan_en),
    .gated_clk   (sent_high_clk)
  );

  always_ff @(posedge sent_high_clk) begin
    sent_high <= descriptor_window[56:33];
  end

  rxdma_clock_gate u_sent_low_gate (
    .clk         (clk),
    .enable      (sent_low_load),
    .test_enable (scan_en),
    .gated_clk   (sent_low_clk)
  );

  always_ff @(posedge sent_low_clk) begin
    sent_low <= descriptor_window[32:9];
  end

  // descriptor register
  rxdma_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (close_fire),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    {descriptor_window, descriptor_first_quarter, descriptor_second_quarter, descriptor_high_half, descriptor_first, descriptor_last} <= close_word_slot ? word_descriptor : slot_descriptor;
  end

  assign event_host_write = write_taken;

  // slot state
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic opens;
    logic merges;
    logic closes;
    logic load;
    logic count_enable;
    logic        slot_clk;
    logic        open_clk;
    logic        count_clk;
    logic [56:0] window;
    logic [5:0]  first_quarter;
    logic [5:0]  second_quarter;
    logic [4:0]  high_half;
    logic [6:0]  first;
    logic [6:0]  last;
    logic [15:0] idle_count;

    assign opens = (do_open & free_onehot[slot] & ~word_closes) | (do_replace & victim_onehot[slot]);
    assign merges = do_merge & hit[slot] & ~word_closes;
    assign closes = close_onehot[slot] | (close_word_slot & hit[slot]);
    assign load = opens | merges;

    always_comb begin
      if (!input_valid || consume) begin
        hit_next[slot] = opens ? incoming_same : (~closes & incoming_match[slot]);
      end else begin
        hit_next[slot] = hit[slot] & ~closes;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_expired[slot] <= 1'b0;
      end else begin
        if (opens) begin
          slot_valid[slot] <= 1'b1;
        end else if (closes) begin
          slot_valid[slot] <= 1'b0;
        end
        if (load) begin
          slot_expired[slot] <= word_ends;
        end else if (closes) begin
          slot_expired[slot] <= 1'b0;
        end else if (slot_valid[slot] && (idle_count >= idle_close || drain)) begin
          slot_expired[slot] <= 1'b1;
        end
      end
    end

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // window and first fields on open
    rxdma_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (opens),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    always_ff @(posedge open_clk) begin
      window <= word_window;
      first_quarter <= free_quarter;
      first <= word_first;
    end

    always_ff @(posedge slot_clk) begin
      last <= word_last;
      if (opens || needs_quarter) begin
        second_quarter <= free_quarter;
      end
      if (needs_half) begin
        high_half <= free_half;
      end
    end

    assign slot_window[slot] = window;
    assign slot_first_quarter[slot] = first_quarter;
    assign slot_second_quarter[slot] = second_quarter;
    assign slot_high_half[slot] = high_half;
    assign slot_first[slot] = first;
    assign slot_last[slot] = last;

    // Idle count. The gate opens on registered state only (a word that may
    // open, merge into or replace this slot, or a slot still counting),
    // because load comes late from the decision. Extra counts on a free or
    // expired slot are harmless, as the next load restarts the count.
    assign count_enable = (slot_valid[slot] & ~slot_expired[slot]) | (input_valid & (hit[slot] | ~slot_valid[slot] | (victim_onehot[slot] & ~any_free_slot)));

    rxdma_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    // The count starts at 1 on the load and stops once the slot has expired,
    // so an IDLE_CLOSE of 0 acts as 1 and the count never wraps before the
    // compare with the current register value has fired.
    always_ff @(posedge count_clk) begin
      if (load) begin
        idle_count <= 16'd1;
      end else begin
        idle_count <= idle_count + 16'd1;
      end
    end
  end

  // round-robin victim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (do_evict) begin
      victim <= (victim == SLOT_BITS'(SLOTS - 1)) ? '0 : victim + SLOT_BITS'(1);
    end
  end

  // Regions. A retired write entry returns both quarters, which are the
  // same quarter when the write has only one, and its half only when its
  // rows reach the ninth.
  assign allocate_quarter = do_open | do_replace | (do_merge & needs_quarter);
  assign allocate_half = do_merge & needs_half;
  assign retired_rows = retired[6:3] - retired[13:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_free <= '1;
    end else begin
      for (int quarter = 0; quarter < 64; quarter++) begin
        if ((allocate_quarter && free_quarter == 6'(quarter)) || (allocate_half && free_half == 5'(quarter / 2))) begin
          quarter_free[quarter] <= 1'b0;
        end else if (retired_valid && !retired[40] && (retired[30:25] == 6'(quarter) || retired[24:19] == 6'(quarter) || (retired_rows[3] && retired[18:14] == 5'(quarter / 2)))) begin
          quarter_free[quarter] <= 1'b1;
        end
      end
    end
  end

  // Halves held by closed writes, counted from the push of a write entry
  // with a half to its hand-back. Five bits are enough. The count reads 0 at
  // 32 halves, but then closed writes hold every quarter and no slot is open
  // to ask.
  assign descriptor_rows = descriptor_last[6:3] - descriptor_first[6:3];
  assign push_half = write_taken & descriptor_rows[3];
  assign retire_half = retired_valid & ~retired[40] & retired_rows[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_halves <= 5'd0;
    end else if (push_half && !retire_half) begin
      closed_halves <= closed_halves + 5'd1;
    end else if (retire_half && !push_half) begin
      closed_halves <= closed_halves - 5'd1;
    end
  end

  assign half_returns = |closed_halves;

  // port A write, one cycle after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write_low <= 1'b0;
      ram_write_high <= 1'b0;
    end else begin
      ram_write_low <= write_row & |input_mask[3:0];
      ram_write_high <= write_row & |input_mask[7:4];
    end
  end

  rxdma_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (write_row),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    ram_address <= word_address;
    ram_data <= input_data;
  end

  // One register for each bit-mask pin. A register for each lane drove eight
  // pins along the macro's edge, and with its hold padding it broke the slew
  // limit there (1.9 ns at A_BM in run 07). keep stops synthesis from merging
  // the copies again.
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_mask
    (* keep *)
    always_ff @(posedge row_clk) begin
      ram_mask[bit_index] <= input_mask[bit_index / 8];
    end
  end

`ifndef SYNTHESIS
  // A region is taken only while free, and a merge writes an open slot from
  // fields that agree with the slot's own.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!allocate_quarter || quarter_free[free_quarter])
      else $error("quarter %0d allocated while taken", free_quarter);
      assert (!allocate_half || half_free[free_half])
      else $error("half %0d allocated while taken", free_half);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (do_merge && hit[slot]) begin
          assert (slot_valid[slot])
          else $error("merge into closed slot %0d", slot);
          assert ({hit_first_quarter, hit_second_quarter, hit_first, hit_last} == {slot_first_quarter[slot], slot_second_quarter[slot], slot_first[slot], slot_last[slot]})
          else $error("merge into slot %0d with stale fields", slot);
          assert (!last_offset[3] || hit_high_half == slot_high_half[slot])
          else $error("merge into slot %0d with a stale half", slot);
        end
      end
    end
  end
`endif

  assign idle = ~input_valid & ~skid_valid & ~descriptor_valid & ~|slot_valid & &quarter_free;

endmodule
