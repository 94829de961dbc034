// Receive DMA engine: FC frames in, host memory writes out
module rxdma #(
  parameter int COALESCE_SLOTS = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pcie_clk,
  input  logic         pcie_rst_n,

  // frame stream from the FC-2 buffer manager
  input  logic         fc_rx_valid,
  output logic         fc_rx_ready,
  input  logic [63:0]  fc_rx_data,
  input  logic         fc_rx_sof,
  input  logic         fc_rx_eof,
  input  logic [7:0]   fc_rx_keep,

  // configuration responses
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [31:0]  cfg_rsp_data,
  output logic         cfg_rsp_last,

  // host memory writes
  output logic         pcie_wr_valid,
  input  logic         pcie_wr_ready,
  output logic [63:0]  pcie_wr_data,
  output logic         pcie_wr_sop,
  output logic         pcie_wr_eop,
  output logic [5:0]   pcie_wr_len,
  output logic [3:0]   pcie_wr_first_be,
  output logic [3:0]   pcie_wr_last_be,

  // SGL line reads
  output logic         pcie_rd_valid,
  input  logic         pcie_rd_ready,
  output logic [63:0]  pcie_rd_addr,
  output logic [2:0]   pcie_rd_tag,

  // read completions
  input  logic         pcie_cpl_valid,
  output logic         pcie_cpl_ready,
  input  logic [63:0]  pcie_cpl_data,
  input  logic [2:0]   pcie_cpl_tag,
  input  logic [2:0]   pcie_cpl_status,
  input  logic         pcie_cpl_last,

  // transmit through-bus
  input  logic [143:0] txbus_in,
  output logic [143:0] txbus_out,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
