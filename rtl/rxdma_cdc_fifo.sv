// Two-clock FIFO with Gray-coded pointers. The writing half holds the
// storage, the reading half selects from it with its own pointer, and each
// side only trusts entries that its synchronized copy of the other pointer
// shows. Each half works only while enabled and is emptied by a synchronous
// clear, so a reset of one domain never disturbs the other half. With RETIRE
// set, the reading half takes entries at a fetch pointer and moves its Gray
// pointer only when it retires them, and the writing half hands every retired
// entry back before it reuses the place.
module rxdma_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0,
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter bit RETIRE = 1'b0,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 scan_en,

  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_enable,
  input  logic                 write_clear,
  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   write_count,
  output logic                 write_partner_zero,
  output logic                 write_retired_valid,
  output logic [WIDTH-1:0]     write_retired_data,

  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_enable,
  input  logic                 read_clear,
  output logic                 read_valid,
  input  logic                 read_ready,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_partner_zero,
  input  logic                 read_retire
);

  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_seen;
  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_seen;
  logic [ADDR_BITS:0] read_binary_seen;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] write_free;
  logic [ADDR_BITS:0] write_free_gray;
  logic [ADDR_BITS:0] read_fetch;
  logic [ADDR_BITS:0] read_fetch_gray;
  logic               full;
  logic               empty;
  logic               push;
  logic               pop;
  logic [WIDTH-1:0]   storage [DEPTH];
  logic [WIDTH-1:0]   head;
  logic [ADDR_BITS-1:0] read_place;
  logic [DEPTH-1:0]   head_select;
  logic               unused_scan_en;

  // write half
  assign write_ready = write_enable & ~full;
  assign push = write_valid & write_ready;
  assign write_binary_next = write_binary + (ADDR_BITS+1)'(push);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_comb begin
    read_binary_seen[ADDR_BITS] = read_gray_seen[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      read_binary_seen[i] = read_binary_seen[i+1] ^ read_gray_seen[i];
    end
  end

  assign write_partner_zero = (read_gray_seen == '0);

  // storage
  assign unused_scan_en = scan_en;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] word;

    assign load = push & (write_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry));

    if (GATED) begin : g_gated
      logic entry_clk;

      rxdma_clock_gate u_gate (
        .clk         (write_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= write_data;
      end
    end else begin : g_plain
      always_ff @(posedge write_clk) begin
        if (load) begin
          word <= write_data;
        end
      end
    end

    assign storage[entry] = word;
  end

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_sync
    rxdma_sync u_read_pointer (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_seen[bit_index])
    );

    rxdma_sync u_write_pointer (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_seen[bit_index])
    );
  end

  // read half
  assign read_partner_zero = (write_gray_seen == '0);

  // The head is an AND-OR of the entries under a one-hot decode of the read
  // place, shared by every bit, because that maps to less area than a mux4
  // tree on the binary place in this kit.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_select[entry] = (read_place == ADDR_BITS'(entry));
    end
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (storage[entry] & {WIDTH{head_select[entry]}});
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  if (RETIRE) begin : g_retire
    logic               hand_back;
    logic [ADDR_BITS:0] write_free_next;
    logic [ADDR_BITS:0] read_fetch_next;
    logic [DEPTH-1:0]   retired_select;

    // A place is free again only once the writing half has handed its entry
    // back, which follows the retirement by the synchronizer delay. Both
    // local pointers keep a Gray copy, so that the compares with the
    // synchronized pointers need no conversion.
    assign full = (write_binary[ADDR_BITS] != write_free[ADDR_BITS]) && (write_binary[ADDR_BITS-1:0] == write_free[ADDR_BITS-1:0]);
    assign write_count = write_binary - write_free;
    assign hand_back = write_enable & (write_free_gray != read_gray_seen);
    assign write_retired_valid = hand_back;
    assign write_free_next = write_free + (ADDR_BITS+1)'(hand_back);

    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_free <= '0;
        write_free_gray <= '0;
      end else if (write_clear) begin
        write_free <= '0;
        write_free_gray <= '0;
      end else begin
        write_free <= write_free_next;
        write_free_gray <= write_free_next ^ (write_free_next >> 1);
      end
    end

    // retired entry, selected as the head is
    always_comb begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        retired_select[entry] = (write_free[ADDR_BITS-1:0] == ADDR_BITS'(entry));
      end
    end

    always_comb begin
      write_retired_data = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        write_retired_data = write_retired_data | (storage[entry] & {WIDTH{retired_select[entry]}});
      end
    end

    // entries are taken at the fetch pointer and retired in order behind it
    assign empty = (read_fetch_gray == write_gray_seen);
    assign read_place = read_fetch[ADDR_BITS-1:0];
    assign read_binary_next = read_binary + (ADDR_BITS+1)'(read_retire & read_enable);
    assign read_fetch_next = read_fetch + (ADDR_BITS+1)'(pop);

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        read_fetch <= '0;
        read_fetch_gray <= '0;
      end else if (read_clear) begin
        read_fetch <= '0;
        read_fetch_gray <= '0;
      end else begin
        read_fetch <= read_fetch_next;
        read_fetch_gray <= read_fetch_next ^ (read_fetch_next >> 1);
      end
    end
  end else begin : g_direct_retire
    logic unused_retire;

    assign full = (write_gray == {~read_gray_seen[ADDR_BITS:ADDR_BITS-1], read_gray_seen[ADDR_BITS-2:0]});
    assign write_count = write_binary - read_binary_seen;
    assign write_retired_valid = 1'b0;
    assign write_retired_data = '0;
    assign empty = (read_gray == write_gray_seen);
    assign read_place = read_binary[ADDR_BITS-1:0];
    assign read_binary_next = read_binary + (ADDR_BITS+1)'(pop);
    assign unused_retire = read_retire;
    assign write_free = '0;
    assign write_free_gray = '0;
    assign read_fetch = '0;
    assign read_fetch_gray = '0;
  end

  if (OUTPUT_REGISTER) begin : g_output
    logic output_valid;

    assign pop = read_enable & ~empty & (~output_valid | read_ready);

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        output_valid <= 1'b0;
      end else if (read_clear) begin
        output_valid <= 1'b0;
      end else if (pop) begin
        output_valid <= 1'b1;
      end else if (read_ready && read_enable) begin
        output_valid <= 1'b0;
      end
    end

    if (GATED) begin : g_gated_output
      logic output_clk;

      rxdma_clock_gate u_output_gate (
        .clk         (read_clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
      );

      always_ff @(posedge output_clk) begin
        read_data <= head;
      end
    end else begin : g_plain_output
      always_ff @(posedge read_clk) begin
        if (pop) begin
          read_data <= head;
        end
      end
    end

    assign read_valid = output_valid & read_enable;
  end else begin : g_direct
    assign read_valid = read_enable & ~empty;
    assign pop = read_valid & read_ready;
    assign read_data = head;
  end

`ifndef SYNTHESIS
  // Simulation checks of the crossing. Each half keeps an epoch that counts
  // its clears, and every entry records the epoch in which it was written, so
  // a pop of a word left over from before a clear is caught at once.
  int unsigned        write_epoch;
  int unsigned        entry_epoch [DEPTH];
  logic               write_used;
  logic               read_used;
  logic [ADDR_BITS:0] read_seen_last;
  logic [ADDR_BITS:0] write_seen_last;
  logic [ADDR_BITS:0] write_binary_seen;

  initial begin
    write_epoch = 0;
    write_used = 1'b0;
    read_used = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_epoch[entry] = 32'hFFFF_FFFF;
    end
  end

  always_comb begin
    write_binary_seen[ADDR_BITS] = write_gray_seen[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      write_binary_seen[i] = write_binary_seen[i+1] ^ write_gray_seen[i];
    end
  end

  always @(posedge write_clk) begin
    if (!write_rst_n || write_clear) begin
      write_epoch <= write_epoch + 1;
    end else if (push) begin
      entry_epoch[write_binary[ADDR_BITS-1:0]] <= write_epoch;
    end

    if (write_rst_n) begin
      assert (!write_clear || !write_enable)
      else $error("write half cleared while in use");
      assert (!push || write_enable)
      else $error("write half pushed while the crossing holds");
      if (write_used && write_enable) begin
        assert ((ADDR_BITS+1)'(read_binary_seen - read_seen_last) <= (ADDR_BITS+1)'(DEPTH))
        else $error("seen read pointer moved back or jumped");
        assert ((ADDR_BITS+1)'(write_binary - read_binary_seen) <= (ADDR_BITS+1)'(DEPTH))
        else $error("seen read pointer ahead of the write pointer");
      end
    end
    write_used <= write_rst_n & write_enable & ~write_clear;
    read_seen_last <= read_binary_seen;
  end

  always @(posedge read_clk) begin
    if (read_rst_n) begin
      assert (!read_clear || !read_enable)
      else $error("read half cleared while in use");
      assert (!pop || read_enable)
      else $error("read half popped while the crossing holds");
      if (read_used && read_enable) begin
        assert ((ADDR_BITS+1)'(write_binary_seen - write_seen_last) <= (ADDR_BITS+1)'(DEPTH))
        else $error("seen write pointer moved back or jumped");
        assert ((ADDR_BITS+1)'(write_binary_seen - read_binary) <= (ADDR_BITS+1)'(DEPTH))
        else $error("read pointer ahead of the seen write pointer");
      end
      assert (!pop || entry_epoch[RETIRE ? read_fetch[ADDR_BITS-1:0] : read_binary[ADDR_BITS-1:0]] == write_epoch)
      else $error("popped an entry written before the write half was last cleared");
      assert (!RETIRE || !read_enable || !read_retire || read_binary != read_fetch)
      else $error("retired an entry that was not taken");
    end
    read_used <= read_rst_n & read_enable & ~read_clear;
    write_seen_last <= write_binary_seen;
  end
`endif

endmodule
