// Pins of the frames queued behind the held frame, bound into rxdma_translator
module rxdma_held_queue_props (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       flush,
  input logic       held_valid,
  input logic [1:0] queue_count,
  input logic       pop_live,
  input logic       push_live,
  input logic       take_live,
  input logic [2:0] candidate_usable,
  input logic [4:0] pin_valid,
  input logic       first_hit,
  input logic       second_hit
);

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // functional mode, scan_en opens every clock gate
  always @(*) assume (!scan_en);

  // Queue places whose frame has waited while a frame was held. The marks
  // follow the frames through the queue as the RTL moves them.
  logic [1:0] behind_hold;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      behind_hold <= 2'b00;
    end else if (held_valid) begin
      behind_hold <= 2'b11;
    end else begin
      if (pop_live) begin
        behind_hold[0] <= behind_hold[1];
        if (push_live && queue_count == 2'd1) behind_hold[0] <= 1'b0;
        if (push_live && queue_count == 2'd2) behind_hold[1] <= 1'b0;
      end else begin
        if (push_live && queue_count == 2'd0) behind_hold[0] <= 1'b0;
        if (push_live && queue_count == 2'd1) behind_hold[1] <= 1'b0;
      end
    end
  end

  // A held frame may wait for a fill into the set of a queued hit, and that
  // hit cannot leave before the held frame. The queue therefore pins nothing
  // while a frame is held, and a frame that waited behind it never walks
  // from its queued entry without a new tag compare.
  always @(*) begin
    if (started && rst_n) begin
      if (held_valid) assert (pin_valid[2:1] == 2'b00);
      if (behind_hold[0]) assert (!first_hit);
      if (behind_hold[1]) assert (!second_hit);
      if (take_live && behind_hold[0]) assert (!candidate_usable[0]);
    end
  end

endmodule

bind rxdma_translator rxdma_held_queue_props u_held_queue (.*, .first_hit(queue_first.hit), .second_hit(queue_second.hit));
