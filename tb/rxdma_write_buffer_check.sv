`timescale 1ns/1ps
// Region ownership and port collisions on wr_ram0/1, bound into every instance of rxdma
module rxdma_write_buffer_check #(
  // One core cycle each way. The slow-corner B_CLK to B_DOUT delay of the
  // kit's Liberty is 5.6 ns at most and its setup times are negative, so a
  // row access that starts within this window of the other port's edge on
  // the same row can overlap it.
  parameter real WINDOW_NS = 7.518
) (
  input logic        core_clk,
  input logic        pcie_clk,
  input logic        coalescer_reset_n,

  // port A of wr_ram0 and wr_ram1
  input logic        write_low,
  input logic        write_high,
  input logic [7:0]  write_address,

  // port B of wr_ram0 and wr_ram1
  input logic        read,
  input logic [7:0]  read_address_low,
  input logic [7:0]  read_address_high,

  // descriptor entries into the crossing, and their retirement
  input logic        entry_push,
  input logic        entry_space,
  input logic [40:0] entry,
  input logic        entry_retire
);

  typedef enum logic [1:0] {
    FREE,
    HELD,
    LEFT
  } holder_t;

  typedef struct {
    logic [40:0] entry;
    int          beats;
    bit          stale;
  } handed_t;

  // Rows handed to the PCIe side are HELD until their write entry retires.
  // A reset turns them into LEFT rows, because the PCIe side may finish the
  // write in progress without retiring it. A LEFT row goes back to the
  // coalescer when port A writes it or when the first entry after the reset
  // is handed over, so a read of it after that is caught as a read of a row
  // that the PCIe side no longer holds.
  holder_t holder [256];
  realtime last_write [2][256];
  realtime last_read [2][256];
  handed_t retiring [$];
  handed_t reading [$];

  typedef enum int {
    COLLISION,
    UNHELD_READ,
    FOREIGN_READ,
    HELD_WRITE,
    ENTRY_ORDER
  } kind_t;

  int      violations = 0;
  int      by_kind [5] = '{default: 0};
  longint  reads_checked = 0;
  longint  writes_checked = 0;
  longint  entries_handed = 0;
  bit      after_reset = 0;
  realtime closest = 1.0e9;

  initial begin
    for (int row = 0; row < 256; row++) begin
      holder[row] = FREE;
      for (int ram = 0; ram < 2; ram++) begin
        last_write[ram][row] = -1.0e9;
        last_read[ram][row] = -1.0e9;
      end
    end
  end

  // The first of each kind is always shown.
  function automatic void violation(kind_t kind, string why);
    violations++;
    by_kind[kind]++;
    if (violations <= 20 || by_kind[kind] == 1) $display("BENCH FAIL: write buffer: %s (%0.3f ns)", why, $realtime);
  endfunction

  // regions of a write entry
  function automatic logic [3:0] entry_rows(logic [40:0] value);
    return value[6:3] - value[13:10];
  endfunction

  function automatic bit owns(logic [40:0] value, logic [7:0] row);
    logic [3:0] rows = entry_rows(value);
    if (row[7:2] == value[30:25]) return 1;
    if (rows >= 4'd4 && row[7:2] == value[24:19]) return 1;
    if (rows >= 4'd8 && row[7:3] == value[18:14]) return 1;
    return 0;
  endfunction

  function automatic int entry_beats(logic [40:0] value);
    logic [5:0] length = {1'b0, value[6:2]} - {1'b0, value[13:9]} + 6'd1;
    return (int'(length) + 1) / 2;
  endfunction

  function automatic void set_rows(logic [40:0] value, holder_t state);
    for (int row = 0; row < 256; row++) begin
      if (owns(value, 8'(row))) holder[row] = state;
    end
  endfunction

  function automatic string ram_name(int ram);
    return ram == 0 ? "wr_ram0" : "wr_ram1";
  endfunction

  // Port A and port B of one RAM on one row within the window
  function automatic void meet(int ram, logic [7:0] row, realtime now, realtime other, string what);
    realtime apart = now - other;
    if (apart < closest) closest = apart;
    if (apart < WINDOW_NS) begin
      violation(COLLISION, $sformatf("%s row %0d: %s %0.3f ns after the other port's access", ram_name(ram), row, what, apart));
    end
  endfunction

  // port A writes and hand-over, core clock
  always @(posedge core_clk) begin
    realtime now;
    logic [7:0] row;
    now = $realtime;
    row = write_address;

    for (int ram = 0; ram < 2; ram++) begin
      if (ram == 0 ? write_low : write_high) begin
        writes_checked++;
        meet(ram, row, now, last_read[ram][row], "port A write");
        last_write[ram][row] = now;
        if (holder[row] == HELD) begin
          violation(HELD_WRITE, $sformatf("%s row %0d written on port A while its write entry is not retired", ram_name(ram), row));
        end
        holder[row] = (holder[row] == LEFT) ? FREE : holder[row];
      end
    end

    // The entries lost to a reset are dropped with the first new entry,
    // which the coalescer can hand over only once the PCIe side has
    // finished the write in progress.
    if (entry_push && entry_space) begin
      handed_t handed;
      if (after_reset) begin
        while (retiring.size() != 0 && retiring[0].stale) void'(retiring.pop_front());
        while (reading.size() != 0 && reading[0].stale) void'(reading.pop_front());
        for (int index = 0; index < 256; index++) begin
          if (holder[index] == LEFT) holder[index] = FREE;
        end
        after_reset = 0;
      end
      handed.entry = entry;
      handed.beats = entry_beats(entry);
      handed.stale = 0;
      retiring.push_back(handed);
      if (!entry[40]) begin
        entries_handed++;
        for (int index = 0; index < 256; index++) begin
          if (owns(entry, 8'(index)) && holder[index] != FREE) begin
            violation(ENTRY_ORDER, $sformatf("row %0d handed to the PCIe side in a second write entry", index));
          end
        end
        set_rows(entry, HELD);
        reading.push_back(handed);
      end
    end

    // coalescer reset
    if (!coalescer_reset_n) begin
      for (int index = 0; index < 256; index++) begin
        if (holder[index] == HELD) holder[index] = LEFT;
      end
      foreach (retiring[i]) retiring[i].stale = 1;
      foreach (reading[i]) reading[i].stale = 1;
      after_reset = 1;
    end
  end

  // port B reads and retirement, pcie clock
  always @(posedge pcie_clk) begin
    realtime now;
    logic [7:0] rows [2];
    now = $realtime;
    rows[0] = read_address_low;
    rows[1] = read_address_high;

    if (read) begin
      reads_checked++;
      for (int ram = 0; ram < 2; ram++) begin
        meet(ram, rows[ram], now, last_write[ram][rows[ram]], "port B read");
        last_read[ram][rows[ram]] = now;
        if (holder[rows[ram]] == FREE) begin
          violation(UNHELD_READ, $sformatf("%s row %0d read on port B, but no write entry hands it to the PCIe side",
                              ram_name(ram), rows[ram]));
        end
      end

      // Reads come in entry order, one per beat, so each belongs to the
      // oldest write entry that still has beats to read.
      if (reading.size() == 0) begin
        violation(FOREIGN_READ, "port B read with no write entry left to read");
      end else begin
        for (int ram = 0; ram < 2; ram++) begin
          if (!owns(reading[0].entry, rows[ram])) begin
            violation(FOREIGN_READ, $sformatf("%s row %0d read for a write whose regions are quarters %0d and %0d%s",
                                ram_name(ram), rows[ram], reading[0].entry[30:25], reading[0].entry[24:19],
                                entry_rows(reading[0].entry) >= 4'd8 ? $sformatf(" and half %0d", reading[0].entry[18:14]) : ""));
          end
        end
        reading[0].beats--;
        if (reading[0].beats == 0) void'(reading.pop_front());
      end
    end

    // retirement
    if (entry_retire) begin
      if (retiring.size() == 0) begin
        violation(ENTRY_ORDER, "an entry retired that was never handed over");
      end else begin
        if (!retiring[0].entry[40] && !retiring[0].stale) set_rows(retiring[0].entry, FREE);
        void'(retiring.pop_front());
      end
    end
  end

  final begin
    if (violations != 0) begin
      $display("BENCH FAIL: write buffer: %0d violations (%0d port collisions, %0d reads of rows not held, %0d reads outside the write's regions, %0d writes to held rows, %0d out of order)",
               violations, by_kind[COLLISION], by_kind[UNHELD_READ], by_kind[FOREIGN_READ], by_kind[HELD_WRITE], by_kind[ENTRY_ORDER]);
    end
    // The summary follows the bench's verdict line, which sign-off reads as
    // the last line, so it is printed only on request.
    if ($test$plusargs("write_buffer_summary")) begin
      $display("write buffer check: %0d write entries, %0d port A writes, %0d port B reads, closest approach %0.3f ns",
               entries_handed, writes_checked, reads_checked, closest);
    end
  end

endmodule

bind rxdma rxdma_write_buffer_check u_write_buffer_check (
  .core_clk          (core_clk),
  .pcie_clk          (pcie_clk),
  .coalescer_reset_n (coalescer_reset_n),
  .write_low         (ram_write_low),
  .write_high        (ram_write_high),
  .write_address     (ram_write_address),
  .read              (ram_read),
  .read_address_low  (ram_read_address_low),
  .read_address_high (ram_read_address_high),
  .entry_push        (descriptor_push),
  .entry_space       (descriptor_space),
  .entry             (descriptor_in),
  .entry_retire      (descriptor_retire)
);
