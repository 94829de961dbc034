// Reset synchronizers of both domains and a registered reset copy per unit
module rxdma_resets (
  input  logic core_clk,
  input  logic pcie_clk,
  input  logic core_rst_n,
  input  logic pcie_rst_n,
  input  logic scan_mode,
  input  logic core_run,

  output logic [4:0] core_reset_n,
  output logic register_reset_n,
  output logic coalescer_reset_n,
  output logic core_fifo_reset_n,
  output logic pcie_reset_n,
  output logic pcie_fifo_reset_n
);

  logic core_sync_n;
  logic pcie_sync_n;
  logic pcie_reset_core_n;
  logic core_reset_pcie_n;
  logic core_either_n;
  logic core_together_n;
  logic pcie_together_n;
  logic [4:0] core_copy_n;
  logic register_copy_n;
  logic coalescer_copy_n;
  logic core_fifo_copy_n;
  logic pcie_copy_n;
  logic pcie_fifo_copy_n;

  // own domains
  rxdma_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_sync_n)
  );

  rxdma_reset_sync u_pcie_sync (
    .clk       (pcie_clk),
    .rst_n_in  (pcie_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pcie_sync_n)
  );

  // Each domain sees the other one's synchronized reset. The synchronized
  // reset asserts at once and holds for two clock edges after its pin, so
  // even a pin pulse shorter than a clock period reaches the other domain.
  rxdma_reset_sync u_pcie_seen_in_core (
    .clk       (core_clk),
    .rst_n_in  (pcie_sync_n),
    .scan_mode (scan_mode),
    .rst_n_out (pcie_reset_core_n)
  );

  rxdma_reset_sync u_core_seen_in_pcie (
    .clk       (pcie_clk),
    .rst_n_in  (core_sync_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_pcie_n)
  );

  // The coalescer follows either reset. The crossing halves are reset only
  // while both domains are in reset, and are otherwise emptied by the
  // handshake in the crossings.
  assign core_either_n = core_sync_n & pcie_reset_core_n;
  assign core_together_n = core_sync_n | pcie_reset_core_n;
  assign pcie_together_n = pcie_sync_n | core_reset_pcie_n;

  // Each unit's reset tree starts from its own copy, which asserts with its
  // source and releases one cycle later. The copies of one source have the
  // same inputs, so keep stops synthesis from merging them into one flop.
  // One copy for each core unit (intake with the pipeline, context, SGL
  // cache, translator, parking). A single copy for the whole core missed
  // recovery by 1.65 ns at the far registers of the SGL cache (run 08).
  for (genvar unit = 0; unit < 5; unit++) begin : g_core_copy
    (* keep *)
    always_ff @(posedge core_clk or negedge core_sync_n) begin
      if (!core_sync_n) begin
        core_copy_n[unit] <= 1'b0;
      end else begin
        core_copy_n[unit] <= 1'b1;
      end
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      register_copy_n <= 1'b0;
    end else begin
      register_copy_n <= 1'b1;
    end
  end

  // The coalescer stays in reset until the crossings are back, so it never
  // closes a slot into a crossing that is held.
  (* keep *)
  always_ff @(posedge core_clk or negedge core_either_n) begin
    if (!core_either_n) begin
      coalescer_copy_n <= 1'b0;
    end else begin
      coalescer_copy_n <= core_run;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_together_n) begin
    if (!core_together_n) begin
      core_fifo_copy_n <= 1'b0;
    end else begin
      core_fifo_copy_n <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge pcie_clk or negedge pcie_sync_n) begin
    if (!pcie_sync_n) begin
      pcie_copy_n <= 1'b0;
    end else begin
      pcie_copy_n <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge pcie_clk or negedge pcie_together_n) begin
    if (!pcie_together_n) begin
      pcie_fifo_copy_n <= 1'b0;
    end else begin
      pcie_fifo_copy_n <= 1'b1;
    end
  end

  // Scan takes every reset from its source so that the tester controls it.
  assign core_reset_n = scan_mode ? {5{core_sync_n}} : core_copy_n;
  assign register_reset_n = scan_mode ? core_sync_n : register_copy_n;
  assign coalescer_reset_n = scan_mode ? core_either_n : coalescer_copy_n;
  assign core_fifo_reset_n = scan_mode ? core_together_n : core_fifo_copy_n;
  assign pcie_reset_n = scan_mode ? pcie_sync_n : pcie_copy_n;
  assign pcie_fifo_reset_n = scan_mode ? pcie_together_n : pcie_fifo_copy_n;

endmodule
