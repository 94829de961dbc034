// SGL line reads and their completions. A read request carries the core's
// fetch tag, and we send it with the lowest link tag that is neither
// outstanding nor retired, keeping the fetch tag beside it. Completion beats
// of an outstanding link tag go into the completion buffer under their fetch
// tag, and beats of unknown or stale tags are accepted and dropped. A timed-out
// tag gets a single error beat, placed between completions so that the core
// never sees them interleaved, and is then retired until its late completion
// has been discarded. A request that finds no free tag for a whole timeout at
// the head of the queue fails in the same way, without being sent.
module rxdma_pcie_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [19:0] timeout,

  // requests from the core
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [60:0] request,

  // line reads
  output logic        pcie_rd_valid,
  input  logic        pcie_rd_ready,
  output logic [63:0] pcie_rd_addr,
  output logic [2:0]  pcie_rd_tag,

  // completions
  input  logic        pcie_cpl_valid,
  output logic        pcie_cpl_ready,
  input  logic [63:0] pcie_cpl_data,
  input  logic [2:0]  pcie_cpl_tag,
  input  logic [2:0]  pcie_cpl_status,
  input  logic        pcie_cpl_last,

  // completion buffer
  output logic        fill_push,
  input  logic        fill_ready,
  output logic [68:0] fill_word,
  input  logic [4:0]  fill_count,
  input  logic        fill_active,

  output logic [7:0]  retired,
  output logic        busy
);

  logic        running;
  logic [19:0] timer;
  logic [19:0] timeout_cycles;
  logic [19:0] new_deadline;

  // tags
  logic [7:0]  outstanding;
  logic [7:0]  receiving;
  logic [7:0]  stale;
  logic [7:0]  timed_out;
  logic [19:0] deadline [8];
  logic [2:0]  owner [8];
  logic [7:0]  expire;

  // read request register
  logic [57:0] read_line;
  logic [2:0]  read_owner;
  logic        read_stale;
  logic        read_accept;
  logic [7:0]  tag_free;
  logic [2:0]  free_tag;
  logic        read_load;

  // completion input register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  beat_tag;
  logic        beat_error;
  logic        beat_last;
  logic        beat_outstanding;
  logic        beat_forward;
  logic        beat_push;
  logic        beat_done;
  logic        beat_ends_tag;
  logic        completion_accept;
  logic        mid_completion;
  logic [5:0]  buffered;
  logic        completion_room;

  // head of the request queue without a tag
  logic        head_waiting;
  logic        head_late;
  logic [19:0] head_deadline;
  logic        head_fail;
  logic        refused;
  logic [2:0]  refused_owner;

  // error beats for timeouts and refused requests
  logic [2:0]  timeout_tag;
  logic        error_pending;
  logic        timeout_push;
  logic        refused_push;
  logic [2:0]  error_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      timer <= 20'd0;
    end else begin
      running <= 1'b1;
      timer <= timer + 20'd1;
    end
  end

  assign timeout_cycles = (timeout == 20'd0) ? 20'd1 : timeout;
  assign new_deadline = timer + timeout_cycles;

  // read requests
  always_comb begin
    for (int tag = 0; tag < 8; tag++) begin
      tag_free[tag] = ~outstanding[tag] & ~retired[tag] & ~(pcie_rd_valid & pcie_rd_tag == 3'(tag));
    end
  end

  always_comb begin
    free_tag = 3'd0;
    for (int tag = 7; tag >= 0; tag--) begin
      if (tag_free[tag]) begin
        free_tag = 3'(tag);
      end
    end
  end

  assign read_accept = pcie_rd_valid & pcie_rd_ready;
  assign read_load = request_valid & (~pcie_rd_valid | pcie_rd_ready) & (|tag_free);
  assign request_ready = read_load | head_fail;

  // While every tag is outstanding or retired, the head of the queue could
  // wait without end for late completions that never come. After a whole
  // timeout at the head with no free tag, it is taken from the queue and
  // failed with an error beat, as a timed-out read would be.
  assign head_fail = request_valid & head_late & ~(|tag_free) & ~refused & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_waiting <= 1'b0;
      head_late <= 1'b0;
    end else begin
      if (!request_valid || request_ready || flush) begin
        head_waiting <= 1'b0;
        head_late <= 1'b0;
      end else if (!head_waiting) begin
        head_waiting <= 1'b1;
      end else if (head_deadline == timer) begin
        head_late <= 1'b1;
      end
    end
  end

  // The deadline follows the timer in every cycle that the head does not
  // wait, so that its gate needs no term of pcie_rd_ready. It is read only
  // while the head waits.
  logic deadline_load;
  logic deadline_gclk;

  // Gates of flops with a reset open in reset as well. A reset that is low
  // from time zero gives no edge, so only a clock edge clears them in
  // simulation.
  assign deadline_load = !head_waiting || !rst_n;

  rxdma_clock_gate u_deadline_gate (
    .clk         (clk),
    .enable      (deadline_load),
    .test_enable (scan_en),
    .gated_clk   (deadline_gclk)
  );

  always_ff @(posedge deadline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_deadline <= 20'd0;
    end else begin
      head_deadline <= new_deadline;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
      refused_owner <= 3'd0;
    end else begin
      if (head_fail) begin
        refused <= 1'b1;
        refused_owner <= request[2:0];
      end else if (refused_push || flush) begin
        refused <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcie_rd_valid <= 1'b0;
      pcie_rd_tag <= 3'd0;
      read_stale <= 1'b0;
    end else begin
      if (read_load) begin
        pcie_rd_valid <= 1'b1;
      end else if (read_accept) begin
        pcie_rd_valid <= 1'b0;
      end

      if (read_load) begin
        pcie_rd_tag <= free_tag;
      end

      if (read_load) begin
        read_stale <= flush;
      end else if (flush) begin
        read_stale <= 1'b1;
      end
    end
  end

  // The read request loads behind a gate. pcie_rd_ready reaches its enable
  // through two gates, well inside the PCIe port budget.
  logic read_gclk;

  rxdma_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_line <= request[60:3];
    read_owner <= request[2:0];
  end

  assign pcie_rd_addr = {read_line, 6'd0};

  // completion input register
  assign buffered = {1'b0, fill_count} + {5'd0, beat_valid};

  // Room for a completion beat is registered, so that pcie_cpl_ready is two
  // gates from flops (the synchronized count missed the output budget by
  // 1.68 ns in run 08). It is computed a cycle early and allows for one more
  // completion beat and one timeout beat, so it can only be pessimistic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_room <= 1'b0;
    end else begin
      completion_room <= (buffered + {5'd0, completion_accept} + {5'd0, timeout_push}) < 6'd16;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(completion_room && fill_active && !flush) || buffered < 6'd16)
      else $error("completion room granted with %0d beats buffered", buffered);
    end
  end

  assign pcie_cpl_ready = running & (flush | (fill_active & completion_room));
  assign completion_accept = pcie_cpl_valid & pcie_cpl_ready;

  assign beat_outstanding = outstanding[beat_tag];
  assign beat_forward = beat_valid & beat_outstanding & ~stale[beat_tag] & ~flush;
  assign beat_push = beat_forward & fill_ready;
  assign beat_done = beat_valid & (~beat_forward | fill_ready);
  assign beat_ends_tag = beat_done & beat_outstanding & (beat_last | beat_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (completion_accept) begin
      beat_valid <= 1'b1;
    end else if (beat_done) begin
      beat_valid <= 1'b0;
    end
  end

  // The input register loads in every cycle that it is free or its beat
  // leaves, so that its gate needs no term of pcie_cpl_valid. Its contents
  // count only while beat_valid is set.
  logic beat_load;
  logic beat_gclk;

  assign beat_load = !beat_valid || beat_done;

  rxdma_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_data <= pcie_cpl_data;
    beat_tag <= pcie_cpl_tag;
    beat_error <= (pcie_cpl_status != 3'd0);
    beat_last <= pcie_cpl_last;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!completion_accept || beat_load)
      else $error("completion beat taken while the input register holds another");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_completion <= 1'b0;
    end else if (flush) begin
      mid_completion <= 1'b0;
    end else if (beat_push) begin
      mid_completion <= ~(beat_last | beat_error);
    end
  end

  // timeouts
  always_comb begin
    timeout_tag = 3'd0;
    for (int tag = 7; tag >= 0; tag--) begin
      if (timed_out[tag]) begin
        timeout_tag = 3'(tag);
      end
    end
  end

  // timed-out tags go first
  assign error_pending = |timed_out | refused;
  assign timeout_push = error_pending & ~beat_push & ~mid_completion & fill_ready & ~flush;
  assign refused_push = timeout_push & ~(|timed_out);
  assign error_owner = (|timed_out) ? owner[timeout_tag] : refused_owner;

  // An error completion is passed on as one beat with last set, whatever the
  // link marked, so the core always sees it end.
  assign fill_push = beat_push | timeout_push;
  assign fill_word = beat_push ? {owner[beat_tag], beat_last | beat_error, beat_error, beat_data} : {error_owner, 1'b1, 1'b1, 64'd0};

  // tag table
  for (genvar tag = 0; tag < 8; tag++) begin : g_tag
    logic requested;
    logic ends;
    logic starts;
    logic late_end;
    logic        tag_clk;
    logic [19:0] tag_deadline;
    logic [2:0]  tag_owner;

    assign requested = read_accept & (pcie_rd_tag == 3'(tag));
    assign ends = beat_ends_tag & (beat_tag == 3'(tag));
    assign starts = beat_done & beat_outstanding & (beat_tag == 3'(tag));
    assign expire[tag] = outstanding[tag] & ~receiving[tag] & (deadline[tag] == timer) & ~(beat_valid & beat_tag == 3'(tag));

    // A late completion carries no line address, so on a reused tag it would
    // be taken as another line. A timed-out tag stays retired until that
    // completion has been discarded, however late it comes.
    assign late_end = beat_done & ~beat_outstanding & (beat_tag == 3'(tag)) & (beat_last | beat_error);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding[tag] <= 1'b0;
        receiving[tag] <= 1'b0;
        stale[tag] <= 1'b0;
        timed_out[tag] <= 1'b0;
        retired[tag] <= 1'b0;
      end else begin
        if (requested) begin
          outstanding[tag] <= 1'b1;
        end else if (ends || expire[tag]) begin
          outstanding[tag] <= 1'b0;
        end

        if (requested || ends) begin
          receiving[tag] <= 1'b0;
        end else if (starts) begin
          receiving[tag] <= 1'b1;
        end

        if (requested) begin
          stale[tag] <= read_stale | flush;
        end else if (flush) begin
          stale[tag] <= outstanding[tag];
        end

        if (flush) begin
          timed_out[tag] <= 1'b0;
        end else if (expire[tag]) begin
          timed_out[tag] <= ~stale[tag];
        end else if (timeout_push && timeout_tag == 3'(tag)) begin
          timed_out[tag] <= 1'b0;
        end

        if (expire[tag]) begin
          retired[tag] <= 1'b1;
        end else if (late_end) begin
          retired[tag] <= 1'b0;
        end
      end
    end

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (requested),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_deadline <= new_deadline;
      tag_owner <= read_owner;
    end

    assign deadline[tag] = tag_deadline;
    assign owner[tag] = tag_owner;
  end

  // Retired tags leave the block idle, because their completions may never
  // come.
  assign busy = |outstanding | |timed_out | refused | pcie_rd_valid | beat_valid | mid_completion;

`ifndef SYNTHESIS
  // A link tag is never sent again before a completion has ended it, so a
  // late completion can never be taken for a newer read.
  logic [7:0] awaiting;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting <= 8'd0;
    end else begin
      if (read_accept) begin
        assert (!awaiting[pcie_rd_tag])
        else $error("tag %0d sent again before its earlier read was completed", pcie_rd_tag);
      end
      for (int tag = 0; tag < 8; tag++) begin
        if (read_accept && pcie_rd_tag == 3'(tag)) begin
          awaiting[tag] <= 1'b1;
        end else if (completion_accept && pcie_cpl_tag == 3'(tag) && (pcie_cpl_last || pcie_cpl_status != 3'd0)) begin
          awaiting[tag] <= 1'b0;
        end
      end
    end
  end
`endif

endmodule
