// Miss parking: four records, record i owning park_bank i.
// A record keeps the header and resume point of a frame whose line is
// missing, and its bank keeps the remaining beats. A record may replay once
// its line is installed and no older record has the same exchange. The
// replay reads its beats back through a four-beat buffer that gives the
// translator the same two-beat window as the payload FIFO.
module rxdma_parking
  import rxdma_core_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          flush,

  // parks from the translator
  input  logic          park_open,
  input  logic          park_ready_now,
  input  logic          park_line_done,
  input  token_t        park_token,
  input  logic [31:0]   park_offset,
  input  logic [2:0]    park_skip,
  input  context_t      park_context,
  input  beat_t         park_beat,
  input  logic          park_repark,
  output logic          park_free,

  // replays
  output logic          replay_request,
  output token_t        replay_token,
  input  logic          replay_start,
  input  logic          replay_activate,
  input  logic [1:0]    replay_record,
  output logic [2:0]    replay_skip,
  output logic [3:0]    replay_generation,
  output logic          replay_behind,
  input  logic          replay_finish,
  output beat_t         replay_first,
  output beat_t         replay_second,
  input  logic          replay_pop,

  // exchange queries
  input  logic [7:0]    query_exchange,
  output logic          query_parked,
  input  logic [7:0]    status_exchange,
  output logic          status_parked,

  // lines
  output logic          fetch_request,
  output logic [57:0]   fetch_line,
  input  logic          fetch_accept,
  input  logic [2:0]    fetch_tag,
  input  logic          done_valid,
  input  logic          done_error,
  input  logic [2:0]    done_tag,
  input  logic [5:0]    done_set,
  input  logic          done_way,
  output logic [7:0]    wait_entries,

  // cancels and error marks
  input  logic          cancel_valid,
  input  logic [7:0]    cancel_exchange,
  output logic          mark_request,
  output logic [7:0]    mark_exchange,
  input  logic          mark_apply,

  output logic [3:0]    pin_valid,
  output logic [3:0][5:0] pin_set,
  output logic [3:0]    pin_way,
  output logic [2:0]    parked_frames,
  output logic [2:0]    uncounted_frames,
  output logic          record_freed,
  output logic          event_drop_fetch,
  output logic          event_drop_cancel,
  output logic          event_data_frame,

  // park banks
  output logic [3:0]    bank_enable,
  output logic [3:0]    bank_write,
  output logic [3:0][7:0] bank_address,
  output logic [63:0]   bank_write_data,
  input  logic [3:0][63:0] bank_read_data
);

  typedef enum logic [2:0] {
    R_FREE      = 3'd0,
    R_COPYING   = 3'd1,
    R_WAITING   = 3'd2,
    R_READY     = 3'd3,
    R_REPLAYING = 3'd4,
    R_FAILED    = 3'd5,
    R_CANCELLED = 3'd6
  } record_state_t;

  record_state_t [3:0]       record_state;
  logic [3:0][15:0]          record_oxid;
  logic [3:0][31:0]          record_offset;
  logic [3:0]                record_end_sequence;
  logic [3:0][2:0]           record_skip;
  logic [3:0][3:0]           record_generation;
  logic [3:0][57:0]          record_line;
  logic [3:0]                record_linked;
  logic [3:0][2:0]           record_tag;
  logic [3:0]                record_pinned;
  logic [3:0][5:0]           record_set;
  logic [3:0]                record_way;
  logic [3:0][7:0]           record_first_row;
  logic [3:0][7:0]           record_last_row;
  logic [3:0][3:0]           record_last_count;
  logic [3:0]                record_long;
  logic [3:0]                record_behind;
  logic [3:0][7:0]           record_exchange;
  logic [15:0]               older;

  logic [3:0]                valid;
  logic [1:0]                open_record;
  logic                      free_found;
  logic [1:0]                free_record;
  logic [1:0]                copy_record;
  logic [7:0]                copy_row;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      valid[index] = (record_state[index] != R_FREE);
    end
  end

  // exchange index of each record; older[4 * a + b] says record a is older than b
  for (genvar index = 0; index < 4; index++) begin : g_exchange
    assign record_exchange[index] = record_oxid[index][7:0];
  end

  always_comb begin
    free_found = 1'b0;
    free_record = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (!valid[index]) begin
        free_found = 1'b1;
        free_record = 2'(index);
      end
    end
  end

  assign park_free = free_found;
  assign open_record = free_record;

  always_comb begin
    parked_frames = 3'd0;
    uncounted_frames = 3'd0;
    for (int index = 0; index < 4; index++) begin
      parked_frames = parked_frames + {2'd0, valid[index]};
      uncounted_frames = uncounted_frames + {2'd0, valid[index] & record_behind[index]};
    end
  end

  // exchange queries
  always_comb begin
    query_parked = 1'b0;
    status_parked = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (valid[index] && record_exchange[index] == query_exchange) begin
        query_parked = 1'b1;
      end
      if (valid[index] && record_exchange[index] == status_exchange) begin
        status_parked = 1'b1;
      end
    end
  end

  // replay choice: line installed, no older record of the exchange
  logic [3:0] eligible;
  logic [3:0] oldest;
  logic [1:0] chosen;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      eligible[index] = (record_state[index] == R_READY);
      for (int other = 0; other < 4; other++) begin
        if (other != index && valid[other] && older[4 * other + index] && record_exchange[other] == record_exchange[index]) begin
          eligible[index] = 1'b0;
        end
      end
    end
    for (int index = 0; index < 4; index++) begin
      oldest[index] = eligible[index];
      for (int other = 0; other < 4; other++) begin
        if (other != index && eligible[other] && older[4 * other + index]) begin
          oldest[index] = 1'b0;
        end
      end
    end
    chosen = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (oldest[index]) begin
        chosen = 2'(index);
      end
    end
  end

  assign replay_request = |eligible;
  assign replay_token.replay = 1'b1;
  assign replay_token.record = chosen;
  assign replay_token.oxid = record_oxid[chosen];
  assign replay_token.offset = record_offset[chosen];
  assign replay_token.end_sequence = record_end_sequence[chosen];
  assign replay_token.empty = 1'b0;
  assign replay_skip = record_skip[replay_record];
  assign replay_generation = record_generation[replay_record];
  assign replay_behind = record_behind[replay_record];

  // records needing a fetch entry, and failed or cancelled ones
  logic       link_found;
  logic [1:0] link_record;
  logic       drop_found;
  logic [1:0] drop_record;

  always_comb begin
    link_found = 1'b0;
    link_record = 2'd0;
    drop_found = 1'b0;
    drop_record = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (record_state[index] == R_WAITING && !record_linked[index]) begin
        link_found = 1'b1;
        link_record = 2'(index);
      end
      if (record_state[index] == R_FAILED || record_state[index] == R_CANCELLED) begin
        drop_found = 1'b1;
        drop_record = 2'(index);
      end
    end
  end

  // fetch entries that a record waits for
  always_comb begin
    wait_entries = 8'd0;
    for (int index = 0; index < 4; index++) begin
      if (record_state[index] == R_WAITING && record_linked[index]) begin
        wait_entries[record_tag[index]] = 1'b1;
      end
    end
  end

  // The line request leaves from a register, so that the SGL cache's compares
  // against its fetch table start at a flop (run 10 missed by 1.74 ns from the
  // record search through those compares). The register is reloaded whenever
  // its request is not pending. A record's line never changes while it waits
  // unlinked, so a held line stays right; the assertion below checks it.
  logic        request_held;
  logic [1:0]  request_record;
  logic [57:0] request_line;

  assign fetch_request = request_held && (record_state[request_record] == R_WAITING) && !record_linked[request_record] && !flush;
  assign fetch_line = request_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      request_record <= 2'd0;
    end else if (flush) begin
      request_held <= 1'b0;
    end else if (!fetch_request || fetch_accept) begin
      request_held <= link_found;
      request_record <= link_record;
    end
  end

  logic request_load;
  logic request_gclk;

  assign request_load = !fetch_request || fetch_accept;

  rxdma_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    request_line <= record_line[link_record];
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!fetch_request || request_line == record_line[request_record])
      else $error("held line request differs from its record's line");
    end
  end
  assign mark_request = drop_found && (record_state[drop_record] == R_FAILED);
  assign mark_exchange = record_exchange[drop_record];

  logic drop_now;

  assign drop_now = drop_found && ((record_state[drop_record] == R_CANCELLED) || mark_apply);
  assign event_drop_fetch = drop_now && (record_state[drop_record] == R_FAILED);
  assign event_drop_cancel = drop_now && (record_state[drop_record] == R_CANCELLED);
  assign event_data_frame = event_drop_cancel && record_behind[drop_record];

  // replay reader
  // The reader decides a bank read from its own count of buffered and
  // in-flight beats, without the translator's pop of the same cycle, so the
  // pop never reaches a bank address or enable (run 08 missed by 2.7 ns
  // there). The buffer holds five beats, one more than with the pop counted,
  // which keeps two beats ready for a replay at one beat a cycle.
  localparam int DEPTH = 5;

  logic       reader_active;
  logic [1:0] reader_record;
  logic [7:0] reader_row;
  logic       reader_done;
  logic       read_issue;
  logic       read_stage1;
  logic       read_stage2;
  logic [7:0] read_row1;
  logic [7:0] read_row2;
  logic [2:0] buffer_count;
  logic [DEPTH-1:0] head_hot;
  logic [DEPTH-1:0] tail_hot;
  logic [1:0] inflight;
  beat_t      arriving;
  logic [7:0] head_row;

  assign inflight = {1'b0, read_stage1} + {1'b0, read_stage2};
  assign read_issue = reader_active && !reader_done && !flush && ({1'b0, buffer_count} + {2'd0, inflight} < 4'(DEPTH));

  // The replay's bank is chosen by a one-hot register, so the read data
  // passes a single AND-OR level on its way into the buffer.
  logic [3:0]  reader_select;
  logic [63:0] reader_data;

  always_comb begin
    reader_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      reader_data = reader_data | (bank_read_data[bank] & {64{reader_select[bank]}});
    end
  end

  always_comb begin
    arriving.valid = 1'b1;
    arriving.data = reader_data;
    arriving.last = (read_row2 == record_last_row[reader_record]);
    arriving.count = arriving.last ? record_last_count[reader_record] : 4'd8;
    arriving.long_frame = arriving.last & record_long[reader_record];
  end

  logic [DEPTH-1:0] buffer_load;
  logic [DEPTH-1:0] buffer_clk;
  beat_t [DEPTH-1:0] buffer;
  logic push;

  assign push = reader_active && read_stage2;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_buffer
    beat_t stored;

    assign buffer_load[slot] = push && tail_hot[slot];

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[slot])
    );

    always_ff @(posedge buffer_clk[slot]) begin
      stored <= arriving;
    end

    assign buffer[slot] = stored;
  end

  // Head and tail are one-hot, so the second and third beats are the head
  // rotated by one and two places, which is only wiring.
  logic [DEPTH-1:0] second_hot;
  logic [DEPTH-1:0] third_hot;
  beat_t            head_beat;
  beat_t            second_beat;
  beat_t            third_beat;

  assign second_hot = {head_hot[DEPTH-2:0], head_hot[DEPTH-1]};
  assign third_hot = {second_hot[DEPTH-2:0], second_hot[DEPTH-1]};

  always_comb begin
    head_beat = '0;
    second_beat = '0;
    third_beat = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_beat = head_beat | (buffer[slot] & {$bits(beat_t){head_hot[slot]}});
      second_beat = second_beat | (buffer[slot] & {$bits(beat_t){second_hot[slot]}});
      third_beat = third_beat | (buffer[slot] & {$bits(beat_t){third_hot[slot]}});
    end
  end

  // Flags of the two oldest beats in registers of their own, as in the
  // payload FIFO, so that only the data passes the head mux. The arriving
  // beat's place is compared for both outcomes of the pop ahead of it.
  logic [5:0] first_flags;
  logic [5:0] second_flags;
  logic [5:0] arriving_flags;
  logic [5:0] third_flags;
  logic       arrives_first_kept;
  logic       arrives_first_popped;
  logic       arrives_second_kept;
  logic       arrives_second_popped;
  logic       arrives_first;
  logic       arrives_second;

  assign arriving_flags = {arriving.count, arriving.last, arriving.long_frame};
  assign third_flags = {third_beat.count, third_beat.last, third_beat.long_frame};
  assign arrives_first_kept = |(tail_hot & head_hot);
  assign arrives_first_popped = |(tail_hot & second_hot);
  assign arrives_second_kept = |(tail_hot & second_hot);
  assign arrives_second_popped = |(tail_hot & third_hot);
  assign arrives_first = push && (replay_pop ? arrives_first_popped : arrives_first_kept);
  assign arrives_second = push && (replay_pop ? arrives_second_popped : arrives_second_kept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_flags <= 6'd0;
      second_flags <= 6'd0;
    end else begin
      if (replay_pop) begin
        first_flags <= second_flags;
        second_flags <= third_flags;
      end
      if (arrives_first) begin
        first_flags <= arriving_flags;
      end
      if (arrives_second) begin
        second_flags <= arriving_flags;
      end
    end
  end

  always_comb begin
    replay_first = head_beat;
    replay_second = second_beat;
    {replay_first.count, replay_first.last, replay_first.long_frame} = first_flags;
    {replay_second.count, replay_second.last, replay_second.long_frame} = second_flags;
    replay_first.valid = reader_active && (buffer_count != 3'd0);
    replay_second.valid = reader_active && (buffer_count > 3'd1);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!push || buffer_count < 3'(DEPTH) || replay_pop)
      else $error("replay buffer overrun");
      assert (!replay_pop || buffer_count != 3'd0)
      else $error("replay pop from an empty buffer");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_record <= 2'd0;
      reader_select <= 4'd0;
      reader_done <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      buffer_count <= 3'd0;
    end else begin
      if (flush || replay_finish || park_repark) begin
        reader_active <= 1'b0;
        read_stage1 <= 1'b0;
        read_stage2 <= 1'b0;
        buffer_count <= 3'd0;
      end else begin
        read_stage1 <= read_issue;
        read_stage2 <= read_stage1;
        if (read_issue) begin
          if (reader_row == record_last_row[reader_record]) begin
            reader_done <= 1'b1;
          end
        end
        buffer_count <= buffer_count + {2'd0, push} - {2'd0, replay_pop};
      end

      // a new replay may start in the cycle the last one finishes
      if (replay_activate && !flush) begin
        reader_active <= 1'b1;
        reader_record <= replay_record;
        reader_select <= 4'd1 << replay_record;
        reader_done <= 1'b0;
        read_stage1 <= 1'b0;
        read_stage2 <= 1'b0;
        buffer_count <= 3'd0;
      end
    end
  end

  // Reader row and buffer pointers. Each moves on its own event and all
  // restart with a new replay.
  logic reader_stop;
  logic restart;
  logic reader_row_load;
  logic reader_row_gclk;
  logic head_load;
  logic head_gclk;
  logic tail_load;
  logic tail_gclk;

  assign reader_stop = flush || replay_finish || park_repark;
  assign restart = replay_activate && !flush;
  assign reader_row_load = (read_issue && !reader_stop) || restart || !rst_n;
  assign head_load = (replay_pop && !reader_stop) || restart || !rst_n;
  assign tail_load = (push && !reader_stop) || restart || !rst_n;

  rxdma_clock_gate u_reader_row_gate (
    .clk         (clk),
    .enable      (reader_row_load),
    .test_enable (scan_en),
    .gated_clk   (reader_row_gclk)
  );

  rxdma_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gclk)
  );

  rxdma_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_gclk)
  );

  always_ff @(posedge reader_row_gclk or negedge rst_n) begin
    if (!rst_n) begin
      reader_row <= 8'd0;
    end else begin
      reader_row <= restart ? record_first_row[replay_record] : reader_row + 8'd1;
    end
  end

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_row <= 8'd0;
      head_hot <= DEPTH'(1);
    end else begin
      head_row <= restart ? record_first_row[replay_record] : head_row + 8'd1;
      head_hot <= restart ? DEPTH'(1) : second_hot;
    end
  end

  always_ff @(posedge tail_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail_hot <= DEPTH'(1);
    end else begin
      tail_hot <= restart ? DEPTH'(1) : {tail_hot[DEPTH-2:0], tail_hot[DEPTH-1]};
    end
  end

  // rows of the reads in flight
  logic rows_load;
  logic rows_gclk;

  // Gates of flops with a reset open in reset as well. A reset that is low
  // from time zero gives no edge, so only a clock edge clears them in
  // simulation.
  assign rows_load = !(flush || replay_finish || park_repark) || !rst_n;

  rxdma_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_load),
    .test_enable (scan_en),
    .gated_clk   (rows_gclk)
  );

  always_ff @(posedge rows_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_row1 <= 8'd0;
      read_row2 <= 8'd0;
    end else begin
      read_row1 <= reader_row;
      read_row2 <= read_row1;
    end
  end

  // records
  logic copy_active;
  logic copy_write;
  logic copy_end;
  logic [1:0] copy_target;

  // The SGL cache reports a read's end one cycle after it, so a request that
  // merges with the read in its last cycle is already linked when the report
  // comes.
  logic [3:0] line_done;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      line_done[index] = record_linked[index] && (record_tag[index] == done_tag);
    end
  end

  assign copy_target = park_open ? open_record : copy_record;
  assign copy_write = copy_active && park_beat.valid && (park_beat.count != 4'd0);
  assign copy_end = copy_active && park_beat.valid && park_beat.last;
  assign record_freed = replay_finish | drop_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state <= {4{R_FREE}};
      record_linked <= 4'd0;
      record_pinned <= 4'd0;
      older <= '0;
      record_tag <= '0;
      record_long <= '0;
      record_behind <= '0;
      copy_active <= 1'b0;
      copy_record <= 2'd0;
    end else if (flush) begin
      record_state <= {4{R_FREE}};
      record_linked <= 4'd0;
      record_pinned <= 4'd0;
      record_behind <= 4'd0;
      copy_active <= 1'b0;
    end else begin
      // open a record for a live frame
      if (park_open) begin
        record_state[open_record] <= R_COPYING;
        record_linked[open_record] <= park_ready_now;
        record_pinned[open_record] <= 1'b0;
        record_long[open_record] <= 1'b0;
        record_behind[open_record] <= park_ready_now;
        for (int other = 0; other < 4; other++) begin
          older[4 * open_record + other] <= 1'b0;
          older[4 * other + open_record] <= valid[other];
        end
        copy_active <= 1'b1;
        copy_record <= open_record;
      end

      // beats of the record being written
      if (copy_end) begin
        copy_active <= 1'b0;
        if (record_linked[copy_record] || record_pinned[copy_record] || park_line_done) begin
          record_state[copy_record] <= R_READY;
        end else begin
          record_state[copy_record] <= R_WAITING;
        end
        record_linked[copy_record] <= 1'b0;
        record_long[copy_record] <= park_beat.long_frame;
      end

      // line installed while the beats are written
      if (park_line_done) begin
        record_pinned[copy_target] <= 1'b1;
      end

      // a replay that walked into another missing line keeps its bank
      if (park_repark) begin
        record_state[reader_record] <= R_WAITING;
        record_linked[reader_record] <= 1'b0;
        record_pinned[reader_record] <= 1'b0;
      end

      // fetch entries and installed lines
      if (fetch_request && fetch_accept) begin
        record_linked[request_record] <= 1'b1;
        record_tag[request_record] <= fetch_tag;
      end
      for (int index = 0; index < 4; index++) begin
        if (done_valid && record_state[index] == R_WAITING && line_done[index]) begin
          if (done_error) begin
            record_state[index] <= R_FAILED;
          end else begin
            record_state[index] <= R_READY;
            record_pinned[index] <= 1'b1;
          end
        end
      end

      if (replay_start) begin
        record_state[chosen] <= R_REPLAYING;
      end
      // the translator keeps the count flag of the replay from here
      if (replay_activate) begin
        record_behind[replay_record] <= 1'b0;
      end
      if (replay_finish) begin
        record_state[reader_record] <= R_FREE;
        record_pinned[reader_record] <= 1'b0;
      end

      // Cancels by a context write. The pin goes at once, so that the line
      // sweep that follows the write may invalidate the line.
      for (int index = 0; index < 4; index++) begin
        if (cancel_valid && valid[index] && record_exchange[index] == cancel_exchange) begin
          record_state[index] <= R_CANCELLED;
          record_pinned[index] <= 1'b0;
        end
      end
      if (drop_now) begin
        record_state[drop_record] <= R_FREE;
        record_pinned[drop_record] <= 1'b0;
      end
    end
  end

  // row of the record being written
  logic copy_row_load;
  logic copy_row_gclk;

  assign copy_row_load = ((park_open || copy_write) && !flush) || !rst_n;

  rxdma_clock_gate u_copy_row_gate (
    .clk         (clk),
    .enable      (copy_row_load),
    .test_enable (scan_en),
    .gated_clk   (copy_row_gclk)
  );

  always_ff @(posedge copy_row_gclk or negedge rst_n) begin
    if (!rst_n) begin
      copy_row <= 8'd0;
    end else begin
      copy_row <= copy_write ? copy_row + 8'd1 : 8'd0;
    end
  end

  // set and way of each record's installed line
  logic [3:0] pin_load;
  logic [3:0] pin_gclk;

  for (genvar index = 0; index < 4; index++) begin : g_pin
    logic [5:0] set;
    logic       way;

    assign pin_load[index] = (!flush && ((park_line_done && copy_target == 2'(index)) || (done_valid && !done_error && record_state[index] == R_WAITING && line_done[index]))) || !rst_n;

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_load[index]),
      .test_enable (scan_en),
      .gated_clk   (pin_gclk[index])
    );

    always_ff @(posedge pin_gclk[index] or negedge rst_n) begin
      if (!rst_n) begin
        set <= 6'd0;
        way <= 1'b0;
      end else begin
        set <= done_set;
        way <= done_way;
      end
    end

    assign record_set[index] = set;
    assign record_way[index] = way;
  end

  // Record fields on gated clocks. A record's line, offset, skip and first
  // row are loaded when it opens and again when its replay parks anew, its
  // exchange fields only when it opens, and its end when the copy ends.
  logic [3:0] record_load;
  logic [3:0] record_gclk;
  logic [3:0] open_load;
  logic [3:0] open_gclk;
  logic [3:0] end_load;
  logic [3:0] end_gclk;

  for (genvar index = 0; index < 4; index++) begin : g_record
    logic [57:0] line;
    logic [31:0] offset;
    logic [2:0]  skip;
    logic [7:0]  first_row;
    logic [15:0] oxid;
    logic        end_sequence;
    logic [3:0]  generation;
    logic [7:0]  last_row;
    logic [3:0]  last_count;
    logic        reparks;

    assign reparks = park_repark && (reader_record == 2'(index));
    assign open_load[index] = (park_open && (open_record == 2'(index)) && !flush) || !rst_n;
    assign record_load[index] = open_load[index] || (reparks && !flush);
    assign end_load[index] = (copy_end && (copy_record == 2'(index)) && !flush) || !rst_n;

    rxdma_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load[index]),
      .test_enable (scan_en),
      .gated_clk   (record_gclk[index])
    );

    rxdma_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_load[index]),
      .test_enable (scan_en),
      .gated_clk   (open_gclk[index])
    );

    rxdma_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (end_load[index]),
      .test_enable (scan_en),
      .gated_clk   (end_gclk[index])
    );

    always_ff @(posedge record_gclk[index] or negedge rst_n) begin
      if (!rst_n) begin
        line <= 58'd0;
        offset <= 32'd0;
        skip <= 3'd0;
        first_row <= 8'd0;
      end else begin
        line <= park_context.line;
        offset <= park_offset;
        skip <= park_skip;
        first_row <= reparks ? head_row : 8'd0;
      end
    end

    always_ff @(posedge open_gclk[index] or negedge rst_n) begin
      if (!rst_n) begin
        oxid <= 16'd0;
        end_sequence <= 1'b0;
        generation <= 4'd0;
      end else begin
        oxid <= park_token.oxid;
        end_sequence <= park_token.end_sequence;
        generation <= park_context.generation;
      end
    end

    // a last beat without data ends the record on the row before
    always_ff @(posedge end_gclk[index] or negedge rst_n) begin
      if (!rst_n) begin
        last_row <= 8'd0;
        last_count <= 4'd0;
      end else begin
        last_row <= (park_beat.count == 4'd0) ? copy_row - 8'd1 : copy_row;
        last_count <= (park_beat.count == 4'd0) ? 4'd8 : park_beat.count;
      end
    end

    assign record_line[index] = line;
    assign record_offset[index] = offset;
    assign record_skip[index] = skip;
    assign record_first_row[index] = first_row;
    assign record_oxid[index] = oxid;
    assign record_end_sequence[index] = end_sequence;
    assign record_generation[index] = generation;
    assign record_last_row[index] = last_row;
    assign record_last_count[index] = last_count;
  end

  // pins of installed lines until the replay has left them
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      pin_valid[index] = record_pinned[index];
      pin_set[index] = record_set[index];
      pin_way[index] = record_way[index];
    end
  end

  // bank ports: writes of the record being parked, reads of the replay
  logic [3:0]      enable_q;
  logic [3:0]      write_q;
  logic [3:0][7:0] address_q;
  logic [63:0]     data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 4'd0;
      write_q <= 4'd0;
    end else begin
      enable_q <= 4'd0;
      write_q <= 4'd0;
      if (copy_write && !flush) begin
        enable_q[copy_record] <= 1'b1;
        write_q[copy_record] <= 1'b1;
      end
      if (read_issue) begin
        enable_q[reader_record] <= 1'b1;
      end
    end
  end

  // bank addresses, a replay read over a copy's write
  logic [3:0] address_load;
  logic [3:0] address_gclk;

  for (genvar bank = 0; bank < 4; bank++) begin : g_address
    logic [7:0] row;
    logic       reads;

    assign reads = read_issue && (reader_record == 2'(bank));
    assign address_load[bank] = (copy_write && !flush && copy_record == 2'(bank)) || reads || !rst_n;

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (address_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (address_gclk[bank])
    );

    always_ff @(posedge address_gclk[bank] or negedge rst_n) begin
      if (!rst_n) begin
        row <= 8'd0;
      end else begin
        row <= reads ? reader_row : copy_row;
      end
    end

    assign address_q[bank] = row;
  end

  // bank write data
  logic data_load;
  logic data_gclk;

  assign data_load = (copy_write && !flush) || !rst_n;

  rxdma_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 64'd0;
    end else begin
      data_q <= park_beat.data;
    end
  end

  assign bank_enable = enable_q;
  assign bank_write = write_q;
  assign bank_address = address_q;
  assign bank_write_data = data_q;

endmodule
