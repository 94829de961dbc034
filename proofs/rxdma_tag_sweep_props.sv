// Tags after a reset sweep, bound into rxdma_sgl_cache
module rxdma_tag_sweep_props
  import rxdma_core_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        flush,
  input logic        sweep_active,
  input logic        c3_valid,
  input logic        c4_valid,
  input logic [1:0]  c4_kind,
  input logic        lookup_usable,
  input logic        probe_request,
  input logic        prefetch_valid,
  input logic        park_fetch_request,
  input logic [8:0]  pin_valid,
  input logic        clean_active,
  input logic [5:0]  clean_index,
  input logic        clean_go,
  input logic        clean_start,
  input logic        clean_busy,
  input logic        clean_wait,
  input logic [7:0]  entry_valid,
  input logic [3:0]  fill_state,
  input logic        buffer_valid,
  input logic        prefetch_pending,
  input logic        inject_valid,
  input logic        fetch_valid,
  input logic        done_valid,
  input logic [1:0]  tag_enable_q,
  input logic [1:0]  tag_write_q,
  input logic        tag_slot_q,
  input logic [5:0]  tag_address_q,
  input logic [63:0] tag_data_q
);

  // codes of fill_state_t
  localparam logic [3:0] F_IDLE = 4'd0;
  localparam logic [3:0] F_DROP = 4'd6;

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // functional mode, scan_en opens every clock gate
  always @(*) assume (!scan_en);

  // The context unit starts a line sweep in the cycle after the OP_DATA of
  // a context write, and holds the operation in OP_DRAIN until the sweep
  // has ended, so a line sweep never starts while one is busy.
  always @(*) begin
    if (clean_start) assume (!clean_busy);
  end

  // From a reset or flush, whose sweep the mutant leaves without writing a
  // tag, until a line sweep has cleared both ways of every set. Only a line
  // sweep that runs whole after the last sweep counts, because the reset
  // sweep writes the same zeros and takes the tag port from a line sweep
  // that overlaps it.
  logic        unknown;
  logic        whole;
  logic        clean_write;
  logic [63:0] cleared;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unknown <= 1'b1;
      whole <= 1'b0;
      clean_write <= 1'b0;
      cleared <= 64'd0;
    end else if (flush || sweep_active) begin
      unknown <= unknown | flush;
      whole <= 1'b0;
      clean_write <= 1'b0;
      cleared <= 64'd0;
    end else begin
      if (clean_go) begin
        whole <= 1'b1;
      end else if (!clean_active) begin
        whole <= 1'b0;
      end
      clean_write <= clean_active && whole;
      if (unknown && clean_write && tag_enable_q == 2'b11 && tag_write_q == 2'b11 && !tag_slot_q && tag_data_q == 64'd0) begin
        cleared[tag_address_q] <= 1'b1;
        if ((cleared | (64'd1 << tag_address_q)) == {64{1'b1}}) begin
          unknown <= 1'b0;
        end
      end
    end
  end

  // Every context is invalid in the window, so a lookup is never usable,
  // the translator neither probes nor prefetches, no record exists to fetch
  // a line, and nothing is pinned while the line sweep runs. The composite
  // proof of the context unit, translator and parking shows these.
  always @(*) begin
    if (started && rst_n && unknown) begin
      if (c3_valid || (c4_valid && c4_kind == PROBE_LOOKUP)) assume (!lookup_usable);
      assume (!probe_request);
      assume (!prefetch_valid);
      assume (!park_fetch_request);
      if (clean_active) assume (pin_valid == 9'd0);
    end
  end

  // no fetch, fill or prefetch in the window
  always @(*) begin
    if (started && rst_n && unknown) begin
      assert (entry_valid == 8'd0);
      assert (fill_state == F_IDLE || fill_state == F_DROP);
      assert (!buffer_valid);
      assert (!fetch_valid);
      assert (!done_valid);
      assert (!prefetch_pending);
      assert (!inject_valid);
    end
  end

  // A line sweep that runs to its end in the window clears every set, so the
  // window ends with it. Each set is written a cycle after its index.
  logic [63:0] below_index;

  assign below_index = (64'd1 << clean_index) - 64'd1;

  always @(*) begin
    if (started && rst_n) assert (!(clean_wait && clean_active));
    if (started && rst_n && unknown) begin
      if (clean_write) assert (whole);
      if (!whole && !clean_write) assert (cleared == 64'd0);
      if (whole && clean_active && !clean_write) assert (cleared == 64'd0 && clean_index == 6'd0);
      if (clean_active && clean_write) begin
        assert (clean_index != 6'd0);
        assert (tag_enable_q == 2'b11 && tag_write_q == 2'b11 && !tag_slot_q && tag_data_q == 64'd0);
        assert (tag_address_q == clean_index - 6'd1);
        assert (cleared == (below_index >> 1));
      end
      if (!clean_active && clean_write) begin
        assert (tag_enable_q == 2'b11 && tag_write_q == 2'b11 && !tag_slot_q && tag_data_q == 64'd0);
        assert (tag_address_q == 6'd63);
        assert (cleared == {1'b0, {63{1'b1}}});
      end
    end
  end

endmodule

bind rxdma_sgl_cache rxdma_tag_sweep_props u_tag_sweep (.*, .c4_kind(2'(c4_kind)), .fill_state(4'(fill_state)));
