// PCIe side of the block: write requests, line reads and completions
module rxdma_pcie_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [19:0] timeout,

  // descriptor entries
  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  logic [40:0] descriptor,
  output logic        retire,

  // port B of wr_ram0 and wr_ram1
  output logic        ram_read,
  output logic [7:0]  ram_address_low,
  output logic [7:0]  ram_address_high,
  input  logic [31:0] ram_data_low,
  input  logic [31:0] ram_data_high,

  // read requests and completion buffer
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [60:0] request,
  output logic        fill_push,
  input  logic        fill_ready,
  output logic [68:0] fill_word,
  input  logic [4:0]  fill_count,
  input  logic        fill_active,

  // PCIe links
  output logic        pcie_wr_valid,
  input  logic        pcie_wr_ready,
  output logic [63:0] pcie_wr_data,
  output logic        pcie_wr_sop,
  output logic        pcie_wr_eop,
  output logic [5:0]  pcie_wr_len,
  output logic [3:0]  pcie_wr_first_be,
  output logic [3:0]  pcie_wr_last_be,
  output logic        pcie_rd_valid,
  input  logic        pcie_rd_ready,
  output logic [63:0] pcie_rd_addr,
  output logic [2:0]  pcie_rd_tag,
  input  logic        pcie_cpl_valid,
  output logic        pcie_cpl_ready,
  input  logic [63:0] pcie_cpl_data,
  input  logic [2:0]  pcie_cpl_tag,
  input  logic [2:0]  pcie_cpl_status,
  input  logic        pcie_cpl_last,

  output logic [7:0]  retired,
  output logic        busy
);

  logic writer_busy;
  logic reader_busy;

  rxdma_pcie_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .descriptor_valid (descriptor_valid),
    .descriptor_ready (descriptor_ready),
    .descriptor       (descriptor),
    .retire           (retire),
    .ram_read         (ram_read),
    .ram_address_low  (ram_address_low),
    .ram_address_high (ram_address_high),
    .ram_data_low     (ram_data_low),
    .ram_data_high    (ram_data_high),
    .pcie_wr_valid    (pcie_wr_valid),
    .pcie_wr_ready    (pcie_wr_ready),
    .pcie_wr_data     (pcie_wr_data),
    .pcie_wr_sop      (pcie_wr_sop),
    .pcie_wr_eop      (pcie_wr_eop),
    .pcie_wr_len      (pcie_wr_len),
    .pcie_wr_first_be (pcie_wr_first_be),
    .pcie_wr_last_be  (pcie_wr_last_be),
    .busy             (writer_busy)
  );

  rxdma_pcie_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .timeout         (timeout),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request         (request),
    .pcie_rd_valid   (pcie_rd_valid),
    .pcie_rd_ready   (pcie_rd_ready),
    .pcie_rd_addr    (pcie_rd_addr),
    .pcie_rd_tag     (pcie_rd_tag),
    .pcie_cpl_valid  (pcie_cpl_valid),
    .pcie_cpl_ready  (pcie_cpl_ready),
    .pcie_cpl_data   (pcie_cpl_data),
    .pcie_cpl_tag    (pcie_cpl_tag),
    .pcie_cpl_status (pcie_cpl_status),
    .pcie_cpl_last   (pcie_cpl_last),
    .fill_push       (fill_push),
    .fill_ready      (fill_ready),
    .fill_word       (fill_word),
    .fill_count      (fill_count),
    .fill_active     (fill_active),
    .retired         (retired),
    .busy            (reader_busy)
  );

  // The core reads this through a synchronizer, so it comes from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= writer_busy | reader_busy | flush;
    end
  end

endmodule
