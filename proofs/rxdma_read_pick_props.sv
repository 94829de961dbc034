// Properties of the SGL cache's read pick, bound into rxdma_sgl_cache
module rxdma_read_pick_props (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        flush,
  input logic [7:0]  entry_valid,
  input logic [7:0]  entry_sent,
  input logic [7:0]  pick_onehot,
  input logic        pick_any,
  input logic        fetch_pick_valid,
  input logic        fetch_valid,
  input logic [2:0]  fetch_tag,
  input logic [57:0] fetch_line,
  input logic [7:0][57:0] entry_line,
  input logic        clean_go,
  input logic        allocate
);

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // functional mode, scan_en opens every clock gate
  always @(*) assume (!scan_en);

  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int index = 1; index < 8; index++) begin
      below[index] = below[index - 1] | bits[index - 1];
    end
    lowest_one = bits & ~below;
  endfunction

  logic [7:0] pending;
  logic       allocated_before = 1'b0;
  logic       start_before = 1'b0;
  logic [7:0] pick_before;

  assign pending = entry_valid & ~entry_sent;

  always @(posedge clk) begin
    allocated_before <= rst_n && !flush && allocate;
    start_before <= rst_n && !flush && !fetch_valid && fetch_pick_valid && !clean_go;
    pick_before <= pick_onehot;
  end

  always @(*) begin
    if (started && rst_n) begin
      // the pick is the lowest waiting entry, and it is never offered empty
      assert (pick_onehot == lowest_one(pending));
      assert (!pick_any || pick_onehot != 8'd0);

      // A waiting read starts as soon as the request register is empty,
      // except in the first cycle of the line sweep. ALLOCATION_HOLD also
      // allows the cycle after an allocation.
`ifdef ALLOCATION_HOLD
      if (!fetch_valid && pending != 8'd0 && !clean_go && !allocated_before) begin
        assert (fetch_pick_valid);
      end
`else
      if (!fetch_valid && pending != 8'd0 && !clean_go) begin
        assert (fetch_pick_valid);
      end
`endif

      // a started read carries its entry's tag and line
      if (start_before && fetch_valid) begin
        assert (pick_before[fetch_tag]);
        assert (fetch_line == entry_line[fetch_tag]);
      end
    end
  end

endmodule

bind rxdma_sgl_cache rxdma_read_pick_props u_read_pick (.*);
