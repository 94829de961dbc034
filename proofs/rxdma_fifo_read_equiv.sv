// Crossing FIFO against its version with mux trees on the read places
module rxdma_fifo_read_pair #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter bit RETIRE = 1'b0,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input logic             clk,
  input logic             started,
  input logic             scan_en,
  input logic             write_rst_n,
  input logic             write_enable,
  input logic             write_clear,
  input logic             write_valid,
  input logic [WIDTH-1:0] write_data,
  input logic             read_rst_n,
  input logic             read_enable,
  input logic             read_clear,
  input logic             read_ready,
  input logic             read_retire
);

  logic               new_write_ready, frozen_write_ready;
  logic [ADDR_BITS:0] new_write_count, frozen_write_count;
  logic               new_write_partner_zero, frozen_write_partner_zero;
  logic               new_write_retired_valid, frozen_write_retired_valid;
  logic [WIDTH-1:0]   new_write_retired_data, frozen_write_retired_data;
  logic               new_read_valid, frozen_read_valid;
  logic [WIDTH-1:0]   new_read_data, frozen_read_data;
  logic               new_read_partner_zero, frozen_read_partner_zero;

  // Ungated entries, so that every place keeps a word of its own. The gated
  // build differs only in the clock of the entry and output registers.
  rxdma_cdc_fifo #(
    .WIDTH           (WIDTH),
    .DEPTH           (DEPTH),
    .GATED           (1'b0),
    .OUTPUT_REGISTER (OUTPUT_REGISTER),
    .RETIRE          (RETIRE)
  ) u_new (
    .scan_en,
    .write_clk           (clk),
    .write_rst_n,
    .write_enable,
    .write_clear,
    .write_valid,
    .write_ready         (new_write_ready),
    .write_data,
    .write_count         (new_write_count),
    .write_partner_zero  (new_write_partner_zero),
    .write_retired_valid (new_write_retired_valid),
    .write_retired_data  (new_write_retired_data),
    .read_clk            (clk),
    .read_rst_n,
    .read_enable,
    .read_clear,
    .read_valid          (new_read_valid),
    .read_ready,
    .read_data           (new_read_data),
    .read_partner_zero   (new_read_partner_zero),
    .read_retire
  );

  rxdma_cdc_fifo_frozen #(
    .WIDTH           (WIDTH),
    .DEPTH           (DEPTH),
    .GATED           (1'b0),
    .OUTPUT_REGISTER (OUTPUT_REGISTER),
    .RETIRE          (RETIRE)
  ) u_frozen (
    .scan_en,
    .write_clk           (clk),
    .write_rst_n,
    .write_enable,
    .write_clear,
    .write_valid,
    .write_ready         (frozen_write_ready),
    .write_data,
    .write_count         (frozen_write_count),
    .write_partner_zero  (frozen_write_partner_zero),
    .write_retired_valid (frozen_write_retired_valid),
    .write_retired_data  (frozen_write_retired_data),
    .read_clk            (clk),
    .read_rst_n,
    .read_enable,
    .read_clear,
    .read_valid          (frozen_read_valid),
    .read_ready,
    .read_data           (frozen_read_data),
    .read_partner_zero   (frozen_read_partner_zero),
    .read_retire
  );

  // Every register starts equal in both copies and must stay so. Those
  // without a reset start with the same unknown value.
  `define SAME(name) \
    if (!started) assume (u_new.name == u_frozen.name); \
    else assert (u_new.name == u_frozen.name);

  always @(*) begin
    // outputs
    assert (new_write_ready == frozen_write_ready);
    assert (new_write_count == frozen_write_count);
    assert (new_write_partner_zero == frozen_write_partner_zero);
    assert (new_write_retired_valid == frozen_write_retired_valid);
    assert (new_write_retired_data == frozen_write_retired_data);
    assert (new_read_valid == frozen_read_valid);
    assert (new_read_data == frozen_read_data);
    assert (new_read_partner_zero == frozen_read_partner_zero);

    // pointers
    `SAME(write_binary)
    `SAME(write_gray)
    `SAME(read_binary)
    `SAME(read_gray)
    `SAME(write_free)
    `SAME(write_free_gray)
    `SAME(read_fetch)
    `SAME(read_fetch_gray)
    `SAME(read_gray_seen)
    `SAME(write_gray_seen)
  end

  // entries and synchronizer stages
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always @(*) begin
      `SAME(g_entry[entry].word)
    end
  end

  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_sync
    always @(*) begin
      `SAME(g_sync[bit_index].u_read_pointer.stage1)
      `SAME(g_sync[bit_index].u_write_pointer.stage1)
    end
  end

  if (OUTPUT_REGISTER) begin : g_output
    always @(*) begin
      `SAME(g_output.output_valid)
      `SAME(read_data)
    end
  end

endmodule

// The three crossings of the block, each fed inputs of its own
module rxdma_fifo_read_equiv (
  input logic        clk,
  input logic [2:0]  scan_en,
  input logic [2:0]  write_rst_n,
  input logic [2:0]  write_enable,
  input logic [2:0]  write_clear,
  input logic [2:0]  write_valid,
  input logic [40:0] descriptor_data,
  input logic [60:0] request_data,
  input logic [68:0] completion_data,
  input logic [2:0]  read_rst_n,
  input logic [2:0]  read_enable,
  input logic [2:0]  read_clear,
  input logic [2:0]  read_ready,
  input logic        read_retire
);

  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // descriptors
  rxdma_fifo_read_pair #(
    .WIDTH  (41),
    .DEPTH  (32),
    .RETIRE (1'b1)
  ) u_descriptors (
    .clk,
    .started,
    .scan_en      (scan_en[0]),
    .write_rst_n  (write_rst_n[0]),
    .write_enable (write_enable[0]),
    .write_clear  (write_clear[0]),
    .write_valid  (write_valid[0]),
    .write_data   (descriptor_data),
    .read_rst_n   (read_rst_n[0]),
    .read_enable  (read_enable[0]),
    .read_clear   (read_clear[0]),
    .read_ready   (read_ready[0]),
    .read_retire
  );

  // read requests
  rxdma_fifo_read_pair #(
    .WIDTH (61),
    .DEPTH (4)
  ) u_requests (
    .clk,
    .started,
    .scan_en      (scan_en[1]),
    .write_rst_n  (write_rst_n[1]),
    .write_enable (write_enable[1]),
    .write_clear  (write_clear[1]),
    .write_valid  (write_valid[1]),
    .write_data   (request_data),
    .read_rst_n   (read_rst_n[1]),
    .read_enable  (read_enable[1]),
    .read_clear   (read_clear[1]),
    .read_ready   (read_ready[1]),
    .read_retire  (1'b0)
  );

  // completions
  rxdma_fifo_read_pair #(
    .WIDTH           (69),
    .DEPTH           (16),
    .OUTPUT_REGISTER (1'b1)
  ) u_completions (
    .clk,
    .started,
    .scan_en      (scan_en[2]),
    .write_rst_n  (write_rst_n[2]),
    .write_enable (write_enable[2]),
    .write_clear  (write_clear[2]),
    .write_valid  (write_valid[2]),
    .write_data   (completion_data),
    .read_rst_n   (read_rst_n[2]),
    .read_enable  (read_enable[2]),
    .read_clear   (read_clear[2]),
    .read_ready   (read_ready[2]),
    .read_retire  (1'b0)
  );

endmodule
