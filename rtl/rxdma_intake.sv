// Frame intake: header parse, frame classes, payload FIFO and lookup start.
// The ready flip-flop is computed one cycle ahead. For the last header beat of
// a data frame it also needs the pipeline's start conditions, so that a frame
// whose last header beat is taken always reaches the translator in cycle 6.
// Configuration frames are collected whole and handed on as one operation.
module rxdma_intake
  import rxdma_core_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         fc_rx_valid,
  output logic         fc_rx_ready,
  input  logic [63:0]  fc_rx_data,
  input  logic         fc_rx_sof,
  input  logic         fc_rx_eof,
  input  logic [7:0]   fc_rx_keep,

  // start conditions for the next cycle
  input  logic         start_open,
  input  logic         frame_room,
  input  logic         replay_waiting,
  input  logic         frame_held,
  input  logic         hold_off,

  output logic         live_start,
  output token_t       live_token,

  // payload window for the translator
  output beat_t        window_first,
  output beat_t        window_second,
  input  logic         window_pop,

  // configuration operation
  output logic         op_valid,
  input  logic         op_ready,
  output logic [7:0]   op_rctl,
  output logic [15:0]  op_oxid,
  output logic [7:0]   op_status,
  output logic [63:0]  op_payload0,
  output logic [63:0]  op_payload1,

  output logic         event_drop_format,
  output logic         frame_partial,
  output logic         frame_starting,
  output logic         header_cut,
  output logic         intake_idle
);

  localparam logic [7:0] RCTL_DATA = 8'h01;

  typedef enum logic [2:0] {
    BETWEEN = 3'd0,
    HEADER  = 3'd1,
    PAYLOAD = 3'd2,
    CONFIG  = 3'd3,
    DISCARD = 3'd4,
    OP_WAIT = 3'd5
  } intake_state_t;

  intake_state_t state;
  intake_state_t state_next;
  logic [1:0]    header_beats;
  logic [1:0]    header_beats_next;
  logic [8:0]    payload_beats;
  logic [7:0]    rctl;
  logic          end_sequence;
  logic          responder_sent;
  logic          dfctl_zero;
  logic [1:0]    config_beats;
  logic          ready_q;
  logic          ready_next;
  logic          take;
  logic          push;
  beat_t         push_beat;
  logic          drop_format_q;
  logic          drop_format_next;
  logic          resume_header;
  logic          resume_flushed;
  logic [7:0]    resume_rctl;

  // FIFO storage
  // Three places beyond the eight that a walk starting in cycle 8 fills, so
  // that a walk which starts up to three cycles later does not stall fc_rx.
  localparam int FIFO_DEPTH = 11;

  beat_t [FIFO_DEPTH-1:0] fifo;
  logic [3:0]    write_pointer;
  logic [3:0]    read_pointer;
  logic [3:0]    third_pointer;
  logic [3:0]    fifo_count;
  logic [3:0]    fifo_count_next;
  logic [FIFO_DEPTH-1:0] entry_enable;
  logic [FIFO_DEPTH-1:0] entry_clk;

  assign fc_rx_ready = ready_q;
  assign take = fc_rx_valid & ready_q;

  // classes
  logic is_data;
  logic is_config;
  logic beat0_is_config;
  logic header_complete_at_eof;

  assign is_data = (rctl == RCTL_DATA);
  assign is_config = (rctl[7:2] == 6'b111100);
  assign beat0_is_config = (fc_rx_data[7:2] == 6'b111100);
  assign header_complete_at_eof = (fc_rx_keep == 8'hFF);

  // lookup start on the last header beat of a data frame
  always_comb begin
    live_start = 1'b0;
    if (take && !fc_rx_sof && state == HEADER && header_beats == 2'd2) begin
      if (is_data && dfctl_zero && (!fc_rx_eof || header_complete_at_eof)) begin
        live_start = 1'b1;
      end
    end
  end

  assign live_token.replay = 1'b0;
  assign live_token.record = 2'd0;
  // The HBA's own exchange ID is OX_ID when the responder sent the frame
  // (F_CTL Exchange Context set), and RX_ID when the originator sent it.
  assign live_token.oxid = responder_sent ? {fc_rx_data[7:0], fc_rx_data[15:8]} : {fc_rx_data[23:16], fc_rx_data[31:24]};
  assign live_token.offset = {fc_rx_data[39:32], fc_rx_data[47:40], fc_rx_data[55:48], fc_rx_data[63:56]};
  assign live_token.end_sequence = end_sequence;
  assign live_token.empty = fc_rx_eof;

  // beat count of a last beat
  logic [3:0] keep_count;

  always_comb begin
    keep_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (fc_rx_keep[lane]) begin
        keep_count = 4'(lane + 1);
      end
    end
  end

  // frame state
  always_comb begin
    state_next = state;
    header_beats_next = header_beats;
    push = 1'b0;
    push_beat = '0;
    push_beat.valid = 1'b1;
    drop_format_next = 1'b0;

    if (take) begin
      if (fc_rx_sof && state != OP_WAIT) begin
        // the earlier frame ends here
        if (state == HEADER) begin
          drop_format_next = 1'b1;
        end
        if (state == PAYLOAD) begin
          push = 1'b1;
          push_beat.last = 1'b1;
          push_beat.count = 4'd0;
        end
        if (state == DISCARD) begin
          drop_format_next = drop_format_q;
        end
        if (state == CONFIG) begin
          state_next = OP_WAIT;
          drop_format_next = fc_rx_eof;
        end else if (fc_rx_eof) begin
          state_next = BETWEEN;
          drop_format_next = 1'b1;
        end else begin
          state_next = HEADER;
          header_beats_next = 2'd1;
        end
      end else begin
        case (state)
          HEADER: begin
            header_beats_next = header_beats + 2'd1;
            if (header_beats == 2'd2) begin
              if (is_config) begin
                state_next = CONFIG;
                if (fc_rx_eof) begin
                  state_next = OP_WAIT;
                end
                if (fc_rx_eof && !header_complete_at_eof) begin
                  state_next = BETWEEN;
                  drop_format_next = 1'b1;
                end
              end else if (live_start) begin
                state_next = PAYLOAD;
                if (fc_rx_eof) begin
                  state_next = BETWEEN;
                end
              end else begin
                state_next = DISCARD;
                if (fc_rx_eof) begin
                  state_next = BETWEEN;
                end
                drop_format_next = fc_rx_eof;
              end
            end else if (fc_rx_eof) begin
              state_next = BETWEEN;
              drop_format_next = 1'b1;
            end
          end
          PAYLOAD: begin
            push = 1'b1;
            push_beat.data = fc_rx_data;
            push_beat.last = fc_rx_eof;
            push_beat.count = fc_rx_eof ? keep_count : 4'd8;
            if (payload_beats == 9'd256) begin
              push_beat.data = '0;
              push_beat.count = 4'd0;
              push_beat.last = 1'b1;
              push_beat.long_frame = 1'b1;
              state_next = DISCARD;
              if (fc_rx_eof) begin
                state_next = BETWEEN;
              end
            end else if (fc_rx_eof) begin
              state_next = BETWEEN;
            end
          end
          CONFIG: begin
            if (fc_rx_eof) begin
              state_next = OP_WAIT;
            end
          end
          DISCARD: begin
            if (fc_rx_eof) begin
              state_next = BETWEEN;
              drop_format_next = drop_format_q;
            end
          end
          default: begin
          end
        endcase
      end
    end

    if (state == OP_WAIT && op_ready) begin
      state_next = BETWEEN;
      if (resume_header && !resume_flushed) begin
        state_next = HEADER;
      end
      header_beats_next = 2'd1;
    end

    // a PCIe-side reset drops the data frame in progress
    if (flush && (state == PAYLOAD || (state == HEADER && !is_config) || (state == DISCARD && !drop_format_q))) begin
      state_next = BETWEEN;
      push = 1'b0;
    end
  end

  // header and frame registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BETWEEN;
      header_beats <= 2'd0;
      end_sequence <= 1'b0;
      responder_sent <= 1'b0;
      dfctl_zero <= 1'b0;
      config_beats <= 2'd0;
      drop_format_q <= 1'b0;
      resume_header <= 1'b0;
    end else begin
      state <= state_next;
      header_beats <= header_beats_next;

      // a new frame that ended a configuration frame waits for the operation
      if (take && fc_rx_sof && state == CONFIG) begin
        resume_header <= !fc_rx_eof;
      end
      // A data frame waiting behind the operation is dropped by a flush,
      // and its remaining beats arrive in BETWEEN, where they are ignored.
      if (resume_flushed) begin
        resume_header <= 1'b0;
      end
      if (state == OP_WAIT && op_ready) begin
        resume_header <= 1'b0;
        config_beats <= 2'd0;
        drop_format_q <= (resume_rctl != RCTL_DATA) & (resume_rctl[7:2] != 6'b111100);
      end

      if (take && fc_rx_sof && state != OP_WAIT && state != CONFIG) begin
        config_beats <= 2'd0;
        drop_format_q <= (fc_rx_data[7:0] != RCTL_DATA) & !beat0_is_config;
      end
      if (take && !fc_rx_sof && state == HEADER && header_beats == 2'd1) begin
        end_sequence <= fc_rx_data[11];
        responder_sent <= fc_rx_data[15];
        dfctl_zero <= (fc_rx_data[47:40] == 8'd0);
        if (is_data && fc_rx_data[47:40] != 8'd0) begin
          drop_format_q <= 1'b1;
        end
      end
      if (take && !fc_rx_sof && state == CONFIG && config_beats != 2'd2) begin
        config_beats <= config_beats + 2'd1;
      end
    end
  end

  // Fields taken from the input beat. Their enables come from fc_rx_valid
  // and fc_rx_sof through two or three gates, which leaves a clock gate's
  // setup well inside the west port budget.
  logic frame_start;
  logic rctl_load;
  logic rctl_gclk;
  logic payload_beats_load;
  logic payload_beats_gclk;
  logic resume_rctl_load;
  logic resume_rctl_gclk;
  logic op_oxid_load;
  logic op_oxid_gclk;

  assign frame_start = take && fc_rx_sof && state != OP_WAIT && state != CONFIG;
  assign rctl_load = (state == OP_WAIT && op_ready) || frame_start || !rst_n;
  assign payload_beats_load = (state == OP_WAIT && op_ready) || frame_start || (take && !fc_rx_sof && state == PAYLOAD) || !rst_n;
  assign resume_rctl_load = (take && fc_rx_sof && state == CONFIG) || !rst_n;
  assign op_oxid_load = (take && !fc_rx_sof && state == HEADER && header_beats == 2'd2) || !rst_n;

  rxdma_clock_gate u_rctl_gate (
    .clk         (clk),
    .enable      (rctl_load),
    .test_enable (scan_en),
    .gated_clk   (rctl_gclk)
  );

  rxdma_clock_gate u_payload_beats_gate (
    .clk         (clk),
    .enable      (payload_beats_load),
    .test_enable (scan_en),
    .gated_clk   (payload_beats_gclk)
  );

  rxdma_clock_gate u_resume_rctl_gate (
    .clk         (clk),
    .enable      (resume_rctl_load),
    .test_enable (scan_en),
    .gated_clk   (resume_rctl_gclk)
  );

  rxdma_clock_gate u_op_oxid_gate (
    .clk         (clk),
    .enable      (op_oxid_load),
    .test_enable (scan_en),
    .gated_clk   (op_oxid_gclk)
  );

  always_ff @(posedge rctl_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rctl <= 8'd0;
    end else begin
      rctl <= frame_start ? fc_rx_data[7:0] : resume_rctl;
    end
  end

  always_ff @(posedge payload_beats_gclk or negedge rst_n) begin
    if (!rst_n) begin
      payload_beats <= 9'd0;
    end else begin
      payload_beats <= (state == PAYLOAD && !fc_rx_sof) ? payload_beats + 9'd1 : 9'd0;
    end
  end

  always_ff @(posedge resume_rctl_gclk or negedge rst_n) begin
    if (!rst_n) begin
      resume_rctl <= 8'd0;
    end else begin
      resume_rctl <= fc_rx_data[7:0];
    end
  end

  always_ff @(posedge op_oxid_gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_oxid <= 16'd0;
    end else begin
      op_oxid <= {fc_rx_data[7:0], fc_rx_data[15:8]};
    end
  end

  // configuration payload, beats 0 and 1
  logic op_payload0_load;
  logic op_payload0_gclk;
  logic op_payload1_load;
  logic op_payload1_gclk;

  assign op_payload0_load = (take && !fc_rx_sof && state == CONFIG && config_beats == 2'd0) || !rst_n;
  assign op_payload1_load = (take && !fc_rx_sof && state == CONFIG && config_beats == 2'd1) || !rst_n;

  rxdma_clock_gate u_op_payload0_gate (
    .clk         (clk),
    .enable      (op_payload0_load),
    .test_enable (scan_en),
    .gated_clk   (op_payload0_gclk)
  );

  rxdma_clock_gate u_op_payload1_gate (
    .clk         (clk),
    .enable      (op_payload1_load),
    .test_enable (scan_en),
    .gated_clk   (op_payload1_gclk)
  );

  always_ff @(posedge op_payload0_gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_payload0 <= 64'd0;
    end else begin
      op_payload0 <= fc_rx_data;
    end
  end

  always_ff @(posedge op_payload1_gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_payload1 <= 64'd0;
    end else begin
      op_payload1 <= fc_rx_data;
    end
  end

  assign op_valid = (state == OP_WAIT);
  assign op_rctl = rctl;

  always_comb begin
    op_status = 8'd0;
    if (config_beats == 2'd0) begin
      op_status = 8'd2;
    end
    if (rctl == 8'hF2 && config_beats != 2'd2) begin
      op_status = 8'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_drop_format <= 1'b0;
    end else begin
      event_drop_format <= drop_format_next;
    end
  end

  // payload FIFO
  always_comb begin
    fifo_count_next = fifo_count;
    if (push && !window_pop) begin
      fifo_count_next = fifo_count + 4'd1;
    end
    if (!push && window_pop) begin
      fifo_count_next = fifo_count - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 4'd0;
    end else if (flush) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(FIFO_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (window_pop) begin
        read_pointer <= (read_pointer == 4'(FIFO_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    assign entry_enable[slot] = push & (write_pointer == 4'(slot));

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    beat_t stored;

    always_ff @(posedge entry_clk[slot]) begin
      stored <= push_beat;
    end

    assign fifo[slot] = stored;
  end

  // The two oldest entries are kept in registers of their own, so the
  // translator's word logic does not wait for the read pointer's mux (run 48
  // routed: read_pointer to the translator's word_beats -1.022 ns through
  // the data mux).
  logic [5:0] first_flags;
  logic [5:0] second_flags;
  logic [5:0] push_flags;
  logic [5:0] third_flags;
  beat_t      third_beat;

  assign push_flags = {push_beat.count, push_beat.last, push_beat.long_frame};
  assign third_pointer = (read_pointer >= 4'(FIFO_DEPTH - 2)) ? read_pointer - 4'(FIFO_DEPTH - 2) : read_pointer + 4'd2;
  assign third_beat = fifo[third_pointer];
  assign third_flags = {third_beat.count, third_beat.last, third_beat.long_frame};

  // A window register whose entry is empty after this cycle's pop takes
  // push_beat whether or not there is a push. Its contents only count once
  // the entry is valid, and the entry can only fill by a push into exactly
  // that slot, so the registers wait for the count and the pop but not for
  // the push decision (run 57: fc_rx_valid to first_data -0.702 ns).
  logic first_open;
  logic second_open;

  always_comb begin
    if (window_pop) begin
      first_open = (fifo_count <= 4'd1);
      second_open = (fifo_count <= 4'd2);
    end else begin
      first_open = (fifo_count == 4'd0);
      second_open = (fifo_count <= 4'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_flags <= 6'd0;
      second_flags <= 6'd0;
    end else if (window_pop) begin
      first_flags <= first_open ? push_flags : second_flags;
      second_flags <= second_open ? push_flags : third_flags;
    end else begin
      first_flags <= first_open ? push_flags : first_flags;
      second_flags <= second_open ? push_flags : second_flags;
    end
  end

  // The data registers have no reset, like the FIFO entries they copy.
  // scan_en opens every entry gate, so they take push_beat then as well.
  logic [63:0] first_data;
  logic [63:0] second_data;
  logic        first_load;
  logic        first_gclk;
  logic        second_load;
  logic        second_gclk;

  assign first_load = window_pop || first_open;
  assign second_load = window_pop || second_open;

  rxdma_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_gclk)
  );

  rxdma_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_gclk)
  );

  always_ff @(posedge first_gclk) begin
    first_data <= (first_open || scan_en || !window_pop) ? push_beat.data : second_data;
  end

  always_ff @(posedge second_gclk) begin
    second_data <= (second_open || scan_en || !window_pop) ? push_beat.data : third_beat.data;
  end

  // The translator pops only a valid first entry. The open terms above
  // rely on it.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!window_pop || fifo_count != 4'd0)
      else $error("payload FIFO popped while empty");
    end
  end

  always_comb begin
    window_first = '0;
    window_second = '0;
    window_first.data = first_data;
    window_second.data = second_data;
    {window_first.count, window_first.last, window_first.long_frame} = first_flags;
    {window_second.count, window_second.last, window_second.long_frame} = second_flags;
    window_first.valid = (fifo_count != 4'd0);
    window_second.valid = (fifo_count > 4'd1);
  end

  // ready for the next cycle
  // The terms from the inputs are decoded from the present state rather
  // than from state_next, and the terms from other units are combined
  // first and kept, so that the input cone stays a few gates deep beside
  // the pins (run 28: fc_rx_sof to fc_rx_ready -0.51 ns through the frame
  // state logic).
  logic expect_start_beat;
  logic enter_op_wait;
  (* keep *) logic start_ok;
  (* keep *) logic base_ok;

  assign start_ok = start_open && frame_room && !replay_waiting && !frame_held;
  assign base_ok = !flush && !hold_off;
  assign expect_start_beat = (state == HEADER) && is_data && ((header_beats == 2'd1 && take && !fc_rx_sof && !fc_rx_eof && fc_rx_data[47:40] == 8'd0) || (header_beats == 2'd2 && !take && dfctl_zero));
  assign enter_op_wait = (state == OP_WAIT && !op_ready) || (take && state == CONFIG && (fc_rx_sof || fc_rx_eof)) || (take && state == HEADER && header_beats == 2'd2 && !fc_rx_sof && is_config && fc_rx_eof && header_complete_at_eof);

  always_comb begin
    ready_next = base_ok && (fifo_count_next < 4'(FIFO_DEPTH)) && !enter_op_wait && (!expect_start_beat || start_ok);
  end

  // the same terms from the next state
  logic data_class_next;
  logic ready_reference;

  always_comb begin
    data_class_next = is_data && dfctl_zero;
    if (take && !fc_rx_sof && state == HEADER && header_beats == 2'd1) begin
      data_class_next = is_data && (fc_rx_data[47:40] == 8'd0);
    end
    ready_reference = !flush && !hold_off && (fifo_count_next < 4'(FIFO_DEPTH));
    if (state_next == OP_WAIT && !(state == OP_WAIT && op_ready)) begin
      ready_reference = 1'b0;
    end
    if ((state_next == HEADER) && (header_beats_next == 2'd2) && data_class_next) begin
      ready_reference = ready_reference && start_ok;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (ready_next == ready_reference)
      else $error("ready decoded from the present state differs from the next state's");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign resume_flushed = flush && (state == OP_WAIT) && resume_header && (resume_rctl == RCTL_DATA);
  assign frame_partial = ((state == HEADER) && is_data) || ((state == OP_WAIT) && resume_header && (resume_rctl == RCTL_DATA));
  // A data frame whose first beat is taken in this cycle. A flush that
  // starts now drops it in its header as well, so it is counted with the
  // frame in progress. One that ends a configuration frame counts here too,
  // because frame_partial sees it only from OP_WAIT, a cycle after the flush
  // has taken its count. A first beat with fc_rx_eof is a format drop.
  assign frame_starting = take && fc_rx_sof && !fc_rx_eof && (state != OP_WAIT) && (fc_rx_data[7:0] == RCTL_DATA);

  // A data frame in its header that this beat ends short, so that it counts
  // as a format drop and not also in frame_partial's reset count
  assign header_cut = take && (state == HEADER) && is_data && (fc_rx_sof || (fc_rx_eof && !live_start));
  assign intake_idle = (state == BETWEEN || state == DISCARD) && (fifo_count == 4'd0);

endmodule
