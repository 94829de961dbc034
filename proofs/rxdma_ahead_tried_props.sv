// Read-ahead window of the translator after a reset, bound into rxdma_translator
module rxdma_ahead_tried_props (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       flush,
  input logic [3:0] state,
  input logic       turn_free,
  input logic       pick_replay,
  input logic       pick_fresh,
  input logic       pick_held,
  input logic       kept_wide,
  input logic       window_wide,
  input logic       kept_valid,
  input logic       saved_take,
  input logic       saved_select,
  input logic       active_saved,
  input logic       enter_ahead,
  input logic [31:0] saved_start,
  input logic [31:0] step_start,
  input logic       queue_empty,
  input logic       queue_empty_wide,
  input logic       queue_replay_valid,
  input logic       queue_replay_wide,
  input logic       ahead_open,
  input logic       ahead_tried,
  input logic [2:0] ahead_count,
  input logic [2:0] ahead_flight,
  input logic [1:0] ahead_lead
);

  // codes of translator_state_t
  localparam logic [3:0] IDLE = 4'd0;

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // functional mode, scan_en opens every clock gate
  always @(*) assume (!scan_en);

  // A flush, or a frame selection that does not walk on from a kept entry,
  // clears ahead_tried in the RTL. Other writes are left out, so fresh may
  // stay set longer than needed, which only makes the claim stronger.
  logic overwrite;
  logic fresh;
  logic overwritten = 1'b0;
  logic saved_taken = 1'b0;

  assign overwrite = flush || (turn_free && (pick_replay || pick_fresh || pick_held) && !kept_wide);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (overwrite) begin
      fresh <= 1'b0;
    end
  end

  // A frame that keeps the window of a cursor that moved on alone is not a drop.
  always @(posedge clk) overwritten <= rst_n && overwrite && !(window_wide && !pick_held && !flush);
  always @(posedge clk) saved_taken <= rst_n && !flush && saved_take;

  // The flag is read only through ahead_open. From every reset until it is
  // first overwritten, the translator is idle with no kept entry, so that
  // gate is shut and the value held through the reset is never used. A
  // frame that takes the entry kept for its exchange starts with that one
  // entry in its window.
  always @(*) begin
    if (started && fresh) begin
      assert (state == IDLE);
      assert (!kept_valid);
      assert (!ahead_open);
    end
    if (started && overwritten) begin
      assert (!ahead_tried);
      assert (!rst_n || ahead_count == {2'b00, saved_taken});
      assert (ahead_flight == {1'b0, ahead_lead});
      assert (!saved_taken || ahead_lead == 2'd0);
    end
  end

  // A frame that steps into the kept next entry in its activation steps to
  // the start that was kept with that entry.
  localparam logic [3:0] ACTIVATE = 4'd2;

  logic [31:0] chosen_start;
  logic        chosen_saved = 1'b0;

  always @(posedge clk) begin
    chosen_start <= saved_start;
    chosen_saved <= rst_n && !flush && saved_take;
  end

  // The frame choice reads copies of the queue flags, which must agree for
  // the choice and the wide loads to pick the same frame.
  always @(*) begin
    if (started && rst_n) begin
      assert (queue_empty == queue_empty_wide);
      assert (queue_replay_valid == queue_replay_wide);
    end
  end

  always @(*) begin
    if (started && rst_n && state == ACTIVATE && active_saved) begin
      assert (chosen_saved);
      assert (!enter_ahead || step_start == chosen_start);
    end
  end

  // The window never holds more entries than the buffer, nothing is read
  // ahead past its end, and the lead reads it took are among its reads in
  // flight. A dropped window keeps only the lead reads of the new frame.
  always @(*) begin
    if (started && rst_n) begin
      assert ({1'b0, ahead_count} + {1'b0, ahead_flight} <= 4'd5);
      assert (!ahead_tried || ahead_flight == 3'd0);
      assert ({1'b0, ahead_lead} <= ahead_flight);
    end
  end

endmodule

bind rxdma_translator rxdma_ahead_tried_props u_ahead_tried (.*, .state(4'(state)));
