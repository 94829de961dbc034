// Clock-domain crossings between the core and PCIe sides
module rxdma_crossings (
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_fifo_reset_n,
  input  logic        pcie_clk,
  input  logic        pcie_reset_n,
  input  logic        pcie_fifo_reset_n,

  // descriptors, core to pcie
  input  logic        descriptor_push,
  input  logic [74:0] descriptor_in,
  output logic [3:0]  descriptor_count,
  output logic        descriptor_valid,
  input  logic        descriptor_ready,
  output logic [74:0] descriptor_out,

  // releases, pcie to core
  input  logic        release_push,
  input  logic [3:0]  release_in,
  output logic        release_valid,
  output logic [3:0]  release_out,

  // read requests, core to pcie
  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [57:0] fetch_line,
  input  logic [2:0]  fetch_tag,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [60:0] request,

  // completions, pcie to core
  input  logic        fill_push,
  output logic        fill_push_ready,
  input  logic [68:0] fill_word,
  output logic [4:0]  fill_count,
  output logic        fill_active,
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [2:0]  fill_tag,
  output logic [63:0] fill_data,
  output logic        fill_last,
  output logic        fill_error,

  // level signals
  input  logic [19:0] timeout_core,
  output logic [19:0] timeout_pcie,
  input  logic        busy_pcie,
  output logic        busy_core
);

  logic        unused_descriptor_ready;
  logic        unused_descriptor_active;
  logic        unused_release_ready;
  logic [4:0]  unused_release_count;
  logic        unused_release_active;
  logic [2:0]  unused_request_count;
  logic        unused_request_active;
  logic [68:0] fill_out;

  // descriptors
  rxdma_cdc_fifo #(
    .WIDTH (75),
    .DEPTH (8),
    .GATED (1'b1)
  ) u_descriptors (
    .scan_en      (scan_en),
    .write_clk    (core_clk),
    .write_rst_n  (core_fifo_reset_n),
    .write_valid  (descriptor_push),
    .write_ready  (unused_descriptor_ready),
    .write_data   (descriptor_in),
    .write_count  (descriptor_count),
    .write_active (unused_descriptor_active),
    .read_clk     (pcie_clk),
    .read_rst_n   (pcie_fifo_reset_n),
    .read_valid   (descriptor_valid),
    .read_ready   (descriptor_ready),
    .read_data    (descriptor_out)
  );

  // Sixteen entries hold every region, so a release never waits.
  rxdma_cdc_fifo #(
    .WIDTH (4),
    .DEPTH (16)
  ) u_releases (
    .scan_en      (scan_en),
    .write_clk    (pcie_clk),
    .write_rst_n  (pcie_fifo_reset_n),
    .write_valid  (release_push),
    .write_ready  (unused_release_ready),
    .write_data   (release_in),
    .write_count  (unused_release_count),
    .write_active (unused_release_active),
    .read_clk     (core_clk),
    .read_rst_n   (core_fifo_reset_n),
    .read_valid   (release_valid),
    .read_ready   (1'b1),
    .read_data    (release_out)
  );

  // read requests
  rxdma_cdc_fifo #(
    .WIDTH (61),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_requests (
    .scan_en      (scan_en),
    .write_clk    (core_clk),
    .write_rst_n  (core_fifo_reset_n),
    .write_valid  (fetch_valid),
    .write_ready  (fetch_ready),
    .write_data   ({fetch_line, fetch_tag}),
    .write_count  (unused_request_count),
    .write_active (unused_request_active),
    .read_clk     (pcie_clk),
    .read_rst_n   (pcie_fifo_reset_n),
    .read_valid   (request_valid),
    .read_ready   (request_ready),
    .read_data    (request)
  );

  // completion buffer
  rxdma_cdc_fifo #(
    .WIDTH           (69),
    .DEPTH           (16),
    .GATED           (1'b1),
    .OUTPUT_REGISTER (1'b1)
  ) u_completions (
    .scan_en      (scan_en),
    .write_clk    (pcie_clk),
    .write_rst_n  (pcie_fifo_reset_n),
    .write_valid  (fill_push),
    .write_ready  (fill_push_ready),
    .write_data   (fill_word),
    .write_count  (fill_count),
    .write_active (fill_active),
    .read_clk     (core_clk),
    .read_rst_n   (core_fifo_reset_n),
    .read_valid   (fill_valid),
    .read_ready   (fill_ready),
    .read_data    (fill_out)
  );

  assign fill_tag = fill_out[68:66];
  assign fill_last = fill_out[65];
  assign fill_error = fill_out[64];
  assign fill_data = fill_out[63:0];

  // Written only while the block is idle, so bit-wise synchronizers suffice.
  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_timeout
    rxdma_sync u_timeout (
      .clk   (pcie_clk),
      .rst_n (pcie_reset_n),
      .d     (timeout_core[bit_index]),
      .q     (timeout_pcie[bit_index])
    );
  end

  // busy until proven otherwise after a core reset
  rxdma_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (busy_pcie),
    .q     (busy_core)
  );

endmodule
