// Read side of the translator's read-ahead buffer, bound into rxdma_translator
module rxdma_ahead_place_props
  import rxdma_core_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [2:0]       ahead_read,
  input logic [4:0]       ahead_place,
  input logic [2:0]       ahead_write,
  input logic [2:0]       saved_place,
  input logic [2:0]       taken_place,
  input logic             ahead_stored,
  input logic [4:0][63:0] ahead_address,
  input logic [4:0][31:0] ahead_length,
  input logic [4:0]       ahead_last,
  input logic [4:0]       ahead_slot_way,
  input entry_t           probe_entry,
  input logic             probe_result_way,
  input entry_t           ahead_entry,
  input logic             ahead_way,
  input entry_t           active_entry,
  input logic             joins
);

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // functional mode, scan_en opens every clock gate
  always @(*) assume (!scan_en);

  // buffer read through the binary pointer
  entry_t pointer_entry;
  logic   pointer_way;

  always @(*) begin
    pointer_entry = '0;
    if (ahead_stored) begin
      pointer_entry.address = ahead_address[ahead_read];
      pointer_entry.length = ahead_length[ahead_read];
      pointer_entry.flags[0] = ahead_last[ahead_read];
      pointer_way = ahead_slot_way[ahead_read];
    end else begin
      pointer_entry.address = probe_entry.address;
      pointer_entry.length = probe_entry.length;
      pointer_entry.flags[0] = probe_entry.flags[0];
      pointer_way = probe_result_way;
    end
  end

  // join test on that entry, as one reduction
  logic [31:0] pointer_sum;
  logic [31:0] pointer_carry;
  logic        pointer_joins;

  assign pointer_sum = active_entry.address[31:0] ^ active_entry.length ^ pointer_entry.address[31:0];
  assign pointer_carry = (active_entry.address[31:0] & active_entry.length) | ((active_entry.address[31:0] ^ active_entry.length) & ~pointer_entry.address[31:0]);
  assign pointer_joins = (pointer_sum == {pointer_carry[30:0], 1'b0}) && !pointer_carry[31] && (active_entry.address[63:32] == pointer_entry.address[63:32]) && (pointer_entry.length[31:3] != 29'd0) && !active_entry.flags[0];

  // The one-hot copy names the pointer's place in every cycle after reset,
  // so the multiplexer gives the entry and way that the pointer selects. The
  // join test may differ only with the buffer empty, where span_ready does
  // not take it.
  always @(*) begin
    if (started && rst_n) begin
      assert (ahead_read < 3'd5);
      assert (ahead_write < 3'd5);
      assert (saved_place < 3'd5);
      assert (taken_place < 3'd5);
      assert (ahead_place == 5'(1) << ahead_read);
      assert (ahead_entry == pointer_entry);
      assert (ahead_way == pointer_way);
      assert (!ahead_stored || joins == pointer_joins);
    end
  end

endmodule

bind rxdma_translator rxdma_ahead_place_props u_ahead_place (.*);
