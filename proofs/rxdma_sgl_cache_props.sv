// Properties of the SGL cache's tag window, bound into rxdma_sgl_cache
module rxdma_sgl_cache_props
  import rxdma_core_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        flush,
  input logic        c2_valid,
  input logic        c3_valid,
  input logic        lookup_stall,
  input logic [3:0]  fill_state,
  input logic        inject_valid,
  input logic        slot_valid,
  input logic        tag_slot_q,
  input logic        c4_valid,
  input logic [57:0] c4_line,
  input logic [57:0] fill_line,
  input logic [57:0] slot_line,
  input logic [3:0]  bank_enable,
  input logic [3:0]  bank_write,
  input logic        miss_request
);

  // codes of fill_state_t
  localparam logic [3:0] F_PROBE = 4'd2;
  localparam logic [3:0] F_COMPARE = 4'd10;

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // functional mode, scan_en opens every clock gate
  always @(*) assume (!scan_en);

  // The context unit moves a lookup from cycle 2 to cycle 3 and nothing else
  // enters cycle 3, so a cycle-3 lookup always had a cycle-2 lookup before it.
  logic c2_before = 1'b0;

  always @(posedge clk) c2_before <= c2_valid;

  always @(*) begin
    if (started) assume (!c3_valid || c2_before);
  end

  // lookup stall while the fill reads its tags
  always @(*) begin
    if (started && rst_n) begin
      assert (fill_state != F_PROBE || lookup_stall);
    end
  end

  // no injected probe in the fill's tag read
  always @(*) begin
    if (started && rst_n) begin
      assert (!(fill_state == F_PROBE && inject_valid));
      assert (!inject_valid || tag_slot_q);
    end
  end

  // the fill compares its own line
  always @(*) begin
    if (started && rst_n && fill_state == F_COMPARE) begin
      assert (c4_line == fill_line);
    end
  end

  // c4_line as a copy would hold it that loads the fill's line in every
  // cycle without a slot, not only in the fill's probe. The copy agrees
  // wherever c4_line is read: in cycle 4 of a slot (tag compare and the way
  // bit of an entry read), in the fill's compare, and in the table compare of
  // the next cycle, which only a cycle-5 miss reads.
  logic [57:0] changed_c4_line;
  logic        c4_before = 1'b0;

  always @(posedge clk) begin
    changed_c4_line <= slot_valid ? slot_line : fill_line;
    c4_before <= c4_valid;
  end

  always @(*) begin
    if (started && rst_n) begin
      if (c4_valid || fill_state == F_COMPARE) assert (changed_c4_line == c4_line);
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_enable[bank] && !bank_write[bank]) assert (c4_valid);
      end
      if (miss_request) assert (c4_before);
    end
  end

endmodule

bind rxdma_sgl_cache rxdma_sgl_cache_props u_props (.*, .fill_state(4'(fill_state)));
