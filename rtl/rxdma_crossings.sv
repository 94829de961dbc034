// Clock-domain crossings between the core and PCIe sides
module rxdma_crossings (
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_fifo_reset_n,
  input  logic        pcie_clk,
  input  logic        pcie_reset_n,
  input  logic        pcie_fifo_reset_n,

  // descriptors, core to pcie, and their retirement back
  input  logic        descriptor_push,
  output logic        descriptor_space,
  input  logic [40:0] descriptor_in,
  output logic [5:0]  descriptor_count,
  output logic        retired_valid,
  output logic [40:0] retired_entry,
  output logic        descriptor_valid,
  input  logic        descriptor_ready,
  output logic [40:0] descriptor_out,
  input  logic        retire,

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

  // state of the crossings in each domain
  output logic        core_run,
  output logic        pcie_in_reset,
  output logic        core_in_reset,

  // level signals
  input  logic [19:0] timeout_core,
  output logic [19:0] timeout_pcie,
  input  logic        busy_pcie,
  output logic        busy_core,
  input  logic [7:0]  retired_pcie,
  output logic [3:0]  retired_core
);

  logic        core_down;
  logic        core_request;
  logic        core_acknowledge;
  logic        core_clear;
  logic        core_zero;
  logic        pcie_down;
  logic        pcie_request;
  logic        pcie_acknowledge;
  logic        pcie_run;
  logic        pcie_clear;
  logic        pcie_zero;
  logic [2:0]  zero_core_side;
  logic [2:0]  zero_pcie_side;
  logic [2:0]  unused_request_count;
  logic [68:0] fill_out;
  logic [19:0] timeout_seen;
  logic [19:0] timeout_last;
  logic [7:0]  retired_seen;
  logic        busy_seen;

  // handshake, core side
  rxdma_crossing_control u_core_control (
    .clk                 (core_clk),
    .crossing_rst_n      (core_fifo_reset_n),
    .own_rst_n           (core_reset_n),
    .down                (core_down),
    .request             (core_request),
    .acknowledge         (core_acknowledge),
    .partner_down        (pcie_down),
    .partner_request     (pcie_request),
    .partner_acknowledge (pcie_acknowledge),
    .partner_zero        (core_zero),
    .run                 (core_run),
    .clear               (core_clear),
    .flush               (pcie_in_reset)
  );

  // handshake, pcie side
  rxdma_crossing_control u_pcie_control (
    .clk                 (pcie_clk),
    .crossing_rst_n      (pcie_fifo_reset_n),
    .own_rst_n           (pcie_reset_n),
    .down                (pcie_down),
    .request             (pcie_request),
    .acknowledge         (pcie_acknowledge),
    .partner_down        (core_down),
    .partner_request     (core_request),
    .partner_acknowledge (core_acknowledge),
    .partner_zero        (pcie_zero),
    .run                 (pcie_run),
    .clear               (pcie_clear),
    .flush               (core_in_reset)
  );

  assign core_zero = &zero_core_side;
  assign pcie_zero = &zero_pcie_side;
  assign fill_active = pcie_run;

  // Descriptors stay in their place until the PCIe side retires them, and the
  // coalescer frees their write regions as the places come back.
  rxdma_cdc_fifo #(
    .WIDTH  (41),
    .DEPTH  (32),
    .GATED  (1'b1),
    .RETIRE (1'b1)
  ) u_descriptors (
    .scan_en             (scan_en),
    .write_clk           (core_clk),
    .write_rst_n         (core_fifo_reset_n),
    .write_enable        (core_run),
    .write_clear         (core_clear),
    .write_valid         (descriptor_push),
    .write_ready         (descriptor_space),
    .write_data          (descriptor_in),
    .write_count         (descriptor_count),
    .write_partner_zero  (zero_core_side[0]),
    .write_retired_valid (retired_valid),
    .write_retired_data  (retired_entry),
    .read_clk            (pcie_clk),
    .read_rst_n          (pcie_fifo_reset_n),
    .read_enable         (pcie_run),
    .read_clear          (pcie_clear),
    .read_valid          (descriptor_valid),
    .read_ready          (descriptor_ready),
    .read_data           (descriptor_out),
    .read_partner_zero   (zero_pcie_side[0]),
    .read_retire         (retire)
  );

  // read requests
  rxdma_cdc_fifo #(
    .WIDTH (61),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_requests (
    .scan_en             (scan_en),
    .write_clk           (core_clk),
    .write_rst_n         (core_fifo_reset_n),
    .write_enable        (core_run),
    .write_clear         (core_clear),
    .write_valid         (fetch_valid),
    .write_ready         (fetch_ready),
    .write_data          ({fetch_line, fetch_tag}),
    .write_count         (unused_request_count),
    .write_partner_zero  (zero_core_side[1]),
    .write_retired_valid (),
    .write_retired_data  (),
    .read_clk            (pcie_clk),
    .read_rst_n          (pcie_fifo_reset_n),
    .read_enable         (pcie_run),
    .read_clear          (pcie_clear),
    .read_valid          (request_valid),
    .read_ready          (request_ready),
    .read_data           (request),
    .read_partner_zero   (zero_pcie_side[1]),
    .read_retire         (1'b0)
  );

  // completion buffer
  rxdma_cdc_fifo #(
    .WIDTH           (69),
    .DEPTH           (16),
    .GATED           (1'b1),
    .OUTPUT_REGISTER (1'b1)
  ) u_completions (
    .scan_en             (scan_en),
    .write_clk           (pcie_clk),
    .write_rst_n         (pcie_fifo_reset_n),
    .write_enable        (pcie_run),
    .write_clear         (pcie_clear),
    .write_valid         (fill_push),
    .write_ready         (fill_push_ready),
    .write_data          (fill_word),
    .write_count         (fill_count),
    .write_partner_zero  (zero_pcie_side[2]),
    .write_retired_valid (),
    .write_retired_data  (),
    .read_clk            (core_clk),
    .read_rst_n          (core_fifo_reset_n),
    .read_enable         (core_run),
    .read_clear          (core_clear),
    .read_valid          (fill_valid),
    .read_ready          (fill_ready),
    .read_data           (fill_out),
    .read_partner_zero   (zero_core_side[2]),
    .read_retire         (1'b0)
  );

  assign fill_tag = fill_out[68:66];
  assign fill_last = fill_out[65];
  assign fill_error = fill_out[64];
  assign fill_data = fill_out[63:0];

  // CPL_TIMEOUT crosses bit by bit. A core reset changes it at any time, so
  // the PCIe side takes a new value only after two equal samples.
  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_timeout
    rxdma_sync u_timeout (
      .clk   (pcie_clk),
      .rst_n (pcie_reset_n),
      .d     (timeout_core[bit_index]),
      .q     (timeout_seen[bit_index])
    );
  end

  logic timeout_steady;
  logic timeout_clk;

  always_ff @(posedge pcie_clk or negedge pcie_reset_n) begin
    if (!pcie_reset_n) begin
      timeout_last <= 20'd0;
    end else begin
      timeout_last <= timeout_seen;
    end
  end

  // The timeout is taken once two samples agree. The gate opens in reset as
  // well, because a reset that is low from time zero gives no edge, so only
  // a clock edge clears the register in simulation.
  assign timeout_steady = (timeout_seen == timeout_last) || !pcie_reset_n;

  rxdma_clock_gate u_timeout_gate (
    .clk         (pcie_clk),
    .enable      (timeout_steady),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge pcie_reset_n) begin
    if (!pcie_reset_n) begin
      timeout_pcie <= 20'd0;
    end else begin
      timeout_pcie <= timeout_seen;
    end
  end

  // busy until proven otherwise after a core reset, and while the crossings
  // are down
  rxdma_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (busy_pcie),
    .q     (busy_seen)
  );

  assign busy_core = busy_seen | ~core_run;

  // Each retired tag crosses as its own level and the core counts them.
  for (genvar tag = 0; tag < 8; tag++) begin : g_retired
    rxdma_sync u_retired (
      .clk   (core_clk),
      .rst_n (core_fifo_reset_n),
      .d     (retired_pcie[tag]),
      .q     (retired_seen[tag])
    );
  end

  always_comb begin
    retired_core = 4'd0;
    for (int tag = 0; tag < 8; tag++) begin
      retired_core = retired_core + {3'd0, retired_seen[tag]};
    end
  end

`ifndef SYNTHESIS
  // A crossing half is reset only with its own domain and cleared only while
  // its domain holds the crossings.
  always @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (core_fifo_reset_n)
      else $error("core halves of the crossings reset while the core runs");
      assert (!core_clear || !core_run)
      else $error("core halves of the crossings cleared while in use");
    end
  end

  always @(posedge pcie_clk) begin
    if (pcie_reset_n) begin
      assert (pcie_fifo_reset_n)
      else $error("pcie halves of the crossings reset while the PCIe side runs");
      assert (!pcie_clear || !pcie_run)
      else $error("pcie halves of the crossings cleared while in use");
    end
  end
`endif

endmodule
