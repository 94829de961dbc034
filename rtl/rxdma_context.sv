// Exchange context: lookup start, context read, forwarding and write-back.
// Lookups read ctx_ram0/1 in cycle 1 and always win the port. Every write
// (finished frame, partial park, context write, error mark, sweep) passes the
// one write-back register, which cycle 2 of a lookup compares against, and
// cycle 3 takes the translator's last cursor when the exchange matches.
// Configuration operations and error marks run only on an empty lookup path.
// A context write is answered only after the write path has drained and the
// SGL cache has invalidated every line that no parked frame keeps.
module rxdma_context
  import rxdma_core_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          flush,

  // lookup starts
  input  logic          live_start,
  input  token_t        live_token,
  input  logic          replay_request,
  input  token_t        replay_token,
  output logic          replay_start,
  input  logic          replay_slot_free,
  input  logic          lookup_stall,
  input  logic          lookup_stall_next,
  output logic          start_open,
  output logic          c1_valid,
  output logic          c1_live,
  output logic          c2_live,

  // cycle 3
  output logic          c2_valid,
  output logic          c3_valid,
  output token_t        c3_token,
  output context_t      c3_cursor,
  output context_t      lookup_context,
  output logic          lookup_usable,
  output logic          lookup_stale,

  // translator
  input  logic          last_valid,
  input  logic [7:0]    last_exchange,
  input  context_t      last_context,
  input  logic          wb_request,
  input  logic [7:0]    wb_exchange,
  input  context_t      wb_context,
  output logic          wb_accept,
  output logic          wb_pending,
  input  logic          read_request,
  input  logic [7:0]    read_exchange,
  output logic          read_valid,
  output context_t      read_context,

  // error marks
  input  logic          mark_request,
  input  logic [7:0]    mark_exchange,
  input  logic          lookup_empty,
  output logic          mark_apply,

  // configuration
  input  logic          op_valid,
  output logic          op_ready,
  input  logic [7:0]    op_rctl,
  input  logic [15:0]   op_oxid,
  input  logic [7:0]    op_status,
  input  logic [63:0]   op_payload0,
  input  logic [63:0]   op_payload1,
  input  logic          pipeline_idle,
  output logic          context_written,
  output logic [7:0]    written_exchange,
  output logic [7:0]    query_exchange,
  input  logic          query_parked,

  output logic          write_drain,
  input  logic          writes_drained,
  output logic          clean_start,
  input  logic          clean_busy,

  output logic          cfg_valid,
  input  logic          cfg_ready,
  output logic [7:0]    cfg_rctl,
  output logic [15:0]   cfg_oxid,
  output logic [7:0]    cfg_status,
  output logic [15:0]   cfg_address,
  output logic [31:0]   cfg_write_data,
  output logic [127:0]  cfg_context,
  output logic          event_config_frame,

  // sweep
  output logic          sweep_active,
  output logic          sweep_busy,
  output logic [7:0]    sweep_index,

  // context RAM port
  output logic          ctx_enable,
  output logic          ctx_write,
  output logic [7:0]    ctx_address,
  output logic [127:0]  ctx_write_data,
  output logic [127:0]  ctx_write_mask,
  input  logic [127:0]  ctx_read_data
);

  localparam logic [127:0] ERROR_MASK = 128'd1 << 113;

  typedef enum logic [2:0] {
    OP_IDLE    = 3'd0,
    OP_READ    = 3'd1,
    OP_WAIT    = 3'd2,
    OP_DATA    = 3'd3,
    OP_RESPOND = 3'd4,
    OP_DRAIN   = 3'd5
  } op_state_t;

  op_state_t     op_state;
  token_t        c1_token;
  token_t        c2_token;
  logic          any_start;

  // write-back register
  logic          wb_valid;
  logic          wb_issued;
  logic [7:0]    wb_index;
  logic [127:0]  wb_data;
  logic          wb_error_only;
  logic [127:0]  wb_mask;
  logic          port_sweep;
  logic          wb_issue;
  logic          wb_load_translator;
  logic          wb_load_mark;
  logic          wb_load_op;
  context_t      op_new_context;

  logic          sweep_pending;
  logic          op_pending;
  logic          busy;
  logic          replay_busy;

  // starts
  // A waiting operation holds off live frames only. Replays go on until the
  // pipeline is empty, because a held frame may be waiting for one of them.
  assign op_pending = op_valid | (op_state != OP_IDLE);
  assign busy = op_pending | mark_request | sweep_active | sweep_pending;
  assign replay_busy = (op_state != OP_IDLE) | (op_valid & pipeline_idle) | mark_request | sweep_active | sweep_pending;
  assign sweep_busy = sweep_active | sweep_pending;

  always_comb begin
    replay_start = 1'b0;
    if (replay_request && !live_start && !c1_valid && !c2_valid && !c3_valid) begin
      if (replay_slot_free && !lookup_stall && !replay_busy && !flush) begin
        replay_start = 1'b1;
      end
    end
  end

  // The intake's ready is registered, so a live start one cycle on is
  // opened against the stall of that cycle, not of this one.
  assign any_start = live_start | replay_start;
  assign start_open = !any_start && !c1_valid && !c2_valid && !lookup_stall_next && !busy && !flush;

  // stages 1 to 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else if (flush) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c1_valid <= any_start;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
    end
  end

  // The live start comes from the intake's input beat in the same cycle,
  // too late for a clock gate. The cycle-1 token is read only while c1_valid
  // is set, so it loads in every cycle instead of holding.
  always_ff @(posedge clk) begin
    c1_token <= live_start ? live_token : replay_token;
  end

  // cycle-2 and cycle-3 tokens
  logic c2_load;
  logic c2_gclk;
  logic c3_load;
  logic c3_gclk;

  assign c2_load = c1_valid;
  assign c3_load = c2_valid;

  rxdma_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (c2_load),
    .test_enable (scan_en),
    .gated_clk   (c2_gclk)
  );

  rxdma_clock_gate u_c3_gate (
    .clk         (clk),
    .enable      (c3_load),
    .test_enable (scan_en),
    .gated_clk   (c3_gclk)
  );

  always_ff @(posedge c2_gclk) begin
    c2_token <= c1_token;
  end

  always_ff @(posedge c3_gclk) begin
    c3_token <= c2_token;
  end

  assign c1_live = c1_valid & !c1_token.replay;
  assign c2_live = c2_valid & !c2_token.replay;

  // cycle 3: the translator's last cursor wins
  always_comb begin
    c3_cursor = lookup_context;
    if (last_valid && last_exchange == c3_token.oxid[7:0]) begin
      c3_cursor = last_context;
    end
  end

  // Loaded with the RAM data at the end of cycle 2 and with the forwarded
  // context at the end of cycle 3, so it holds the lookup's cursor until the
  // frame enters the translator's queue in cycle 6. The RAM bits pass one
  // AND-OR gate: everything else, the pending write-back of the same exchange
  // included, is selected from registers beside the read.
  logic          c2_forward;
  logic [127:0]  c2_keep;
  logic [127:0]  c2_other;
  logic          lookup_load;
  logic          lookup_gclk;

  assign c2_forward = wb_valid && (wb_index == c2_token.oxid[7:0]);

  always_comb begin
    c2_keep = {128{c2_valid}};
    if (c2_forward) begin
      c2_keep = {128{c2_valid}} & ~wb_mask;
    end
    c2_other = c3_cursor;
    if (c2_valid) begin
      c2_other = '0;
      if (c2_forward) begin
        c2_other = wb_data & wb_mask;
      end
    end
  end

  assign lookup_load = c2_valid || c3_valid;

  rxdma_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (scan_en),
    .gated_clk   (lookup_gclk)
  );

  always_ff @(posedge lookup_gclk) begin
    lookup_context <= (ctx_read_data & c2_keep) | c2_other;
  end

  assign lookup_usable = lookup_context.valid && (lookup_context.oxid == c3_token.oxid) && !lookup_context.error;

  // A write-back of the same exchange after cycle 2 makes the lookup's
  // context stale; the translator then reads the context again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_stale <= 1'b0;
    end else if (c2_valid) begin
      lookup_stale <= 1'b0;
    end else if (wb_load_translator && wb_exchange == c3_token.oxid[7:0]) begin
      lookup_stale <= 1'b1;
    end
  end

  // context reads of the translator
  logic          read_issue;
  logic          read_issued;
  logic          read_wait;
  logic          read_forward;
  logic [127:0]  read_keep;
  logic [127:0]  read_other;

  assign read_forward = wb_valid && (wb_index == read_exchange);

  always_comb begin
    read_keep = {128{1'b1}};
    read_other = '0;
    if (read_forward) begin
      read_keep = ~wb_mask;
      read_other = wb_data & wb_mask;
    end
  end

  // The translator still asks in the cycle its data returns, so that cycle
  // must not start a second read.
  assign read_issue = read_request && !read_issued && !read_wait && !read_valid && !any_start && !sweep_active && (op_state == OP_IDLE) && !wb_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_wait <= 1'b0;
      read_valid <= 1'b0;
    end else if (flush) begin
      read_issued <= 1'b0;
      read_wait <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= read_issue;
      read_wait <= read_issued;
      read_valid <= read_wait;
    end
  end

  // read data, loaded in the cycle it returns
  logic read_context_load;
  logic read_context_gclk;

  // Gates of flops with a reset open in reset as well. A reset that is low
  // from time zero gives no edge, so only a clock edge clears them in
  // simulation.
  assign read_context_load = (read_wait && !flush) || !rst_n;

  rxdma_clock_gate u_read_context_gate (
    .clk         (clk),
    .enable      (read_context_load),
    .test_enable (scan_en),
    .gated_clk   (read_context_gclk)
  );

  always_ff @(posedge read_context_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_context <= '0;
    end else begin
      read_context <= (ctx_read_data & read_keep) | read_other;
    end
  end

  // write-back register
  logic wb_free;
  logic wb_valid_next;
  logic sweep_active_next;

  // The translator's write-back goes first and an error mark waits for a free
  // register, so that the accept depends on registers only. A mark that
  // follows a write-back of its exchange still lands in the RAM after it.
  assign wb_load_mark = mark_request && lookup_empty && !wb_valid && !sweep_active && (op_state == OP_IDLE) && !read_request && !wb_request;
  assign wb_load_op = (op_state == OP_DATA) && (cfg_rctl == 8'hF2);
  assign wb_accept = wb_free;
  assign wb_load_translator = wb_request && wb_accept;
  assign wb_issue = wb_valid && !wb_issued && !any_start && !sweep_active;
  assign wb_pending = wb_valid;
  assign wb_mask = wb_error_only ? ERROR_MASK : {128{1'b1}};
  assign mark_apply = wb_load_mark;

  always_comb begin
    op_new_context = '0;
    op_new_context.generation = ctx_read_data[63:60] + 4'd1;
    op_new_context.line = op_payload1[63:6];
    op_new_context.index = 2'd0;
    op_new_context.start = op_payload0[63:32];
    op_new_context.oxid = op_payload0[15:0];
    op_new_context.valid = op_payload0[16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_issued <= 1'b0;
    end else if (flush) begin
      wb_valid <= 1'b0;
      wb_issued <= 1'b0;
    end else begin
      if (wb_issue) begin
        wb_issued <= 1'b1;
      end
      if (wb_issued) begin
        wb_valid <= 1'b0;
        wb_issued <= 1'b0;
      end
      if (wb_load_translator || wb_load_mark || wb_load_op) begin
        wb_valid <= 1'b1;
      end
    end
  end

  // write-back contents, a configuration write first, then an error mark
  logic wb_load;
  logic wb_gclk;

  assign wb_load = ((wb_load_translator || wb_load_mark || wb_load_op) && !flush) || !rst_n;

  rxdma_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_load),
    .test_enable (scan_en),
    .gated_clk   (wb_gclk)
  );

  always_ff @(posedge wb_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wb_index <= 8'd0;
      wb_data <= 128'd0;
      wb_error_only <= 1'b0;
    end else begin
      if (wb_load_op) begin
        wb_index <= op_payload0[7:0];
        wb_data <= op_new_context;
      end else if (wb_load_mark) begin
        wb_index <= mark_exchange;
        wb_data <= ERROR_MASK;
      end else begin
        wb_index <= wb_exchange;
        wb_data <= wb_context;
      end
      wb_error_only <= wb_load_mark && !wb_load_op;
    end
  end

  // The accept is a flip-flop, because the translator's choice of the next
  // frame and the enables of its wide registers follow it in the same cycle.
  // It is loaded from the next values of the write-back register, the sweep
  // and the operation state.
  always_comb begin
    wb_valid_next = wb_valid;
    if (wb_issued) begin
      wb_valid_next = 1'b0;
    end
    if (wb_load_translator || wb_load_mark || wb_load_op) begin
      wb_valid_next = 1'b1;
    end
    sweep_active_next = sweep_active;
    if (sweep_pending && pipeline_idle && !wb_valid) begin
      sweep_active_next = 1'b1;
    end
    if (sweep_active && sweep_index == 8'd255) begin
      sweep_active_next = 1'b0;
    end
    if (flush) begin
      wb_valid_next = 1'b0;
      sweep_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_free <= 1'b0;
    end else begin
      wb_free <= !wb_valid_next && !sweep_active_next && (op_state != OP_WAIT);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (wb_free == (!wb_valid && !sweep_active && (op_state != OP_DATA)))
      else $error("write-back accept register out of step");
    end
  end

  // sweep after either reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_pending <= 1'b0;
    end else begin
      if (flush) begin
        sweep_pending <= 1'b1;
        sweep_active <= 1'b0;
      end else if (sweep_pending && pipeline_idle && !wb_valid) begin
        sweep_pending <= 1'b0;
        sweep_active <= 1'b1;
      end
      if (sweep_active && !flush) begin
        if (sweep_index == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  logic sweep_index_load;
  logic sweep_index_gclk;

  assign sweep_index_load = sweep_active || flush || !rst_n;

  rxdma_clock_gate u_sweep_index_gate (
    .clk         (clk),
    .enable      (sweep_index_load),
    .test_enable (scan_en),
    .gated_clk   (sweep_index_gclk)
  );

  always_ff @(posedge sweep_index_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index <= 8'd0;
    end else begin
      sweep_index <= flush ? 8'd0 : sweep_index + 8'd1;
    end
  end

  // configuration operations
  logic          op_accept;
  logic [7:0]    op_index;

  assign op_accept = (op_state == OP_IDLE) && op_valid && pipeline_idle && !wb_valid && !sweep_active && !sweep_pending && !mark_request && !flush;
  assign op_ready = op_accept;
  assign op_index = op_payload0[7:0];
  assign query_exchange = op_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
    end else begin
      case (op_state)
        OP_IDLE: begin
          if (op_accept) begin
            if ((op_rctl == 8'hF2 || op_rctl == 8'hF3) && op_status == 8'd0) begin
              op_state <= OP_READ;
            end else begin
              op_state <= OP_RESPOND;
            end
          end
        end
        OP_READ: begin
          op_state <= OP_WAIT;
        end
        OP_WAIT: begin
          op_state <= OP_DATA;
        end
        OP_DATA: begin
          if (cfg_rctl == 8'hF2) begin
            op_state <= OP_DRAIN;
          end else begin
            op_state <= OP_RESPOND;
          end
        end
        OP_DRAIN: begin
          if (writes_drained && !clean_start && !clean_busy) begin
            op_state <= OP_RESPOND;
          end
        end
        OP_RESPOND: begin
          if (cfg_ready) begin
            op_state <= OP_IDLE;
          end
        end
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  // operation fields
  logic cfg_load;
  logic cfg_gclk;

  assign cfg_load = op_accept || !rst_n;

  rxdma_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rctl <= 8'd0;
      cfg_oxid <= 16'd0;
      cfg_status <= 8'd0;
      cfg_address <= 16'd0;
      cfg_write_data <= 32'd0;
    end else begin
      cfg_rctl <= op_rctl;
      cfg_oxid <= op_oxid;
      cfg_status <= op_status;
      cfg_address <= op_payload0[15:0];
      cfg_write_data <= op_payload0[63:32];
    end
  end

  // context read for the response, cleared when the operation is taken
  logic [127:0] context_reply;
  logic         cfg_context_load;
  logic         cfg_context_gclk;

  assign context_reply[31:0] = {7'd0, query_parked, ctx_read_data[63:60], ctx_read_data[59:58], ctx_read_data[113], ctx_read_data[112], ctx_read_data[111:96]};
  assign context_reply[63:32] = ctx_read_data[95:64];
  assign context_reply[127:64] = {ctx_read_data[57:0], ctx_read_data[59:58], 4'd0};
  assign cfg_context_load = op_accept || (op_state == OP_DATA) || !rst_n;

  rxdma_clock_gate u_cfg_context_gate (
    .clk         (clk),
    .enable      (cfg_context_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_context_gclk)
  );

  always_ff @(posedge cfg_context_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_context <= 128'd0;
    end else begin
      cfg_context <= (op_state == OP_DATA) ? context_reply : 128'd0;
    end
  end

  // A context write closes every open write as soon as it is taken, and its
  // response waits until the regions are back and the line sweep has ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_drain <= 1'b0;
      clean_start <= 1'b0;
    end else begin
      if (op_accept && op_rctl == 8'hF2 && op_status == 8'd0) begin
        write_drain <= 1'b1;
      end else if (op_state == OP_RESPOND) begin
        write_drain <= 1'b0;
      end
      clean_start <= (op_state == OP_DATA) && (cfg_rctl == 8'hF2);
    end
  end

  assign cfg_valid = (op_state == OP_RESPOND);
  assign event_config_frame = cfg_valid & cfg_ready;
  assign context_written = wb_load_op;
  assign written_exchange = op_payload0[7:0];

  // Port choice without the live frame. A live start, decided from the
  // input beat, takes the port over it at the last gate, so that the input
  // does not pass through the priority chain (run 27: fc_rx_valid to
  // ctx_address -0.22 ns).
  logic replay_held;
  logic read_held;
  logic wb_held;
  (* keep *) logic       held_enable;
  (* keep *) logic       held_write;
  (* keep *) logic       held_sweep;
  (* keep *) logic [7:0] held_address;

  assign replay_held = replay_request && !c1_valid && !c2_valid && !c3_valid && replay_slot_free && !lookup_stall && !replay_busy && !flush;
  assign wb_held = wb_valid && !wb_issued && !replay_held && !sweep_active;
  assign read_held = read_request && !read_issued && !read_wait && !read_valid && !replay_held && !sweep_active && (op_state == OP_IDLE) && !wb_held;

  always_comb begin
    held_enable = 1'b1;
    held_write = 1'b0;
    held_sweep = 1'b0;
    held_address = ctx_address;
    if (replay_held) begin
      held_address = replay_token.oxid[7:0];
    end else if (sweep_active && !flush) begin
      held_write = 1'b1;
      held_sweep = 1'b1;
      held_address = sweep_index;
    end else if (op_state == OP_READ) begin
      held_address = op_index;
    end else if (read_held) begin
      held_address = read_exchange;
    end else if (wb_held) begin
      held_write = 1'b1;
      held_address = wb_index;
    end else begin
      held_enable = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !live_start) begin
      assert (replay_held == replay_start && read_held == read_issue && wb_held == wb_issue)
      else $error("port choice without the live frame differs from the issue terms");
    end
  end

  // Port registers for the next edge. Write data and mask come straight from
  // the write-back register, which holds still until its write has passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_enable <= 1'b0;
      ctx_write <= 1'b0;
      ctx_address <= 8'd0;
      port_sweep <= 1'b0;
    end else begin
      ctx_enable <= live_start | held_enable;
      ctx_write <= !live_start & held_write;
      port_sweep <= !live_start & held_sweep;
      ctx_address <= live_start ? live_token.oxid[7:0] : held_address;
    end
  end

  assign ctx_write_data = port_sweep ? 128'd0 : wb_data;
  assign ctx_write_mask = port_sweep ? {128{1'b1}} : wb_mask;

endmodule
