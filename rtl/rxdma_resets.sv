// Reset synchronizers of both domains and the resets derived from them
module rxdma_resets (
  input  logic core_clk,
  input  logic pcie_clk,
  input  logic core_rst_n,
  input  logic pcie_rst_n,
  input  logic scan_mode,

  output logic core_reset_n,
  output logic pcie_reset_n,
  output logic core_fifo_reset_n,
  output logic pcie_fifo_reset_n,
  output logic pcie_in_reset,
  output logic core_in_reset
);

  logic pcie_reset_core_n;
  logic core_reset_pcie_n;

  // own domains
  rxdma_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  rxdma_reset_sync u_pcie_sync (
    .clk       (pcie_clk),
    .rst_n_in  (pcie_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pcie_reset_n)
  );

  // Each domain sees the other one's synchronized reset, so it is released
  // only after the other side is already running.
  rxdma_reset_sync u_pcie_seen_in_core (
    .clk       (core_clk),
    .rst_n_in  (pcie_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (pcie_reset_core_n)
  );

  rxdma_reset_sync u_core_seen_in_pcie (
    .clk       (pcie_clk),
    .rst_n_in  (core_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_pcie_n)
  );

  // crossing halves and coalescer
  assign core_fifo_reset_n = core_reset_n & pcie_reset_core_n;
  assign pcie_fifo_reset_n = pcie_reset_n & core_reset_pcie_n;

  // reset status as level signals of the other domain
  assign pcie_in_reset = ~pcie_reset_core_n;
  assign core_in_reset = ~core_reset_pcie_n;

endmodule
