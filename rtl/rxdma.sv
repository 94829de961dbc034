// Receive DMA engine: FC frames in, host memory writes out
module rxdma #(
  parameter int COALESCE_SLOTS = 8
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

  // resets
  logic [4:0] core_reset_n;
  logic register_reset_n;
  logic coalescer_reset_n;
  logic pcie_reset_n;
  logic core_fifo_reset_n;
  logic pcie_fifo_reset_n;
  logic pcie_in_reset;
  logic core_in_reset;
  logic core_run;

  // core pipeline to write path
  logic         host_valid;
  logic         host_ready;
  logic [60:0]  host_word;
  logic [63:0]  host_data;
  logic [7:0]   host_mask;
  logic         host_close;
  logic         host_end;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [57:0]  fetch_line;
  logic [2:0]   fetch_tag;
  logic         fill_valid;
  logic         fill_ready;
  logic [2:0]   fill_tag;
  logic [63:0]  fill_data;
  logic         fill_last;
  logic         fill_error;

  // configuration and status
  logic         cfg_valid;
  logic         cfg_ready;
  logic [7:0]   cfg_rctl;
  logic [15:0]  cfg_oxid;
  logic [7:0]   cfg_status;
  logic [15:0]  cfg_address;
  logic [31:0]  cfg_write_data;
  logic [127:0] cfg_context;
  logic         prefetch_enable;
  logic [15:0]  idle_close;
  logic [19:0]  cpl_timeout_core;
  logic [19:0]  cpl_timeout_pcie;
  logic [2:0]   parked_frames;
  logic [3:0]   reads_outstanding;
  logic [3:0]   retired_tags;
  logic [7:0]   retired_pcie;
  logic         sweep_active;
  logic         core_idle;
  logic         coalescer_idle;
  logic         pcie_busy_core;
  logic         pcie_busy;
  logic         write_drain;
  logic [13:0]  events;

  // coalescer and wr_ram0/1
  logic         descriptor_push;
  logic         descriptor_space;
  logic [40:0]  descriptor_in;
  logic [5:0]   descriptor_count;
  logic         retired_valid;
  logic [40:0]  retired_entry;
  logic         ram_write_low;
  logic         ram_write_high;
  logic [7:0]   ram_write_address;
  logic [63:0]  ram_write_data;
  logic [63:0]  ram_write_mask;
  logic         ram_read;
  logic [7:0]   ram_read_address_low;
  logic [7:0]   ram_read_address_high;
  logic [31:0]  ram_read_data_low;
  logic [31:0]  ram_read_data_high;

  // PCIe side of the crossings
  logic         descriptor_valid;
  logic         descriptor_ready;
  logic [40:0]  descriptor_out;
  logic         descriptor_retire;
  logic         request_valid;
  logic         request_ready;
  logic [60:0]  request;
  logic         fill_push;
  logic         fill_push_ready;
  logic [68:0]  fill_word;
  logic [4:0]   fill_count;
  logic         fill_active;

  logic [7:0]   unused_scan_in;

  rxdma_resets u_resets (
    .core_clk          (core_clk),
    .pcie_clk          (pcie_clk),
    .core_rst_n        (core_rst_n),
    .pcie_rst_n        (pcie_rst_n),
    .scan_mode         (scan_mode),
    .core_run          (core_run),
    .core_reset_n      (core_reset_n),
    .register_reset_n  (register_reset_n),
    .coalescer_reset_n (coalescer_reset_n),
    .core_fifo_reset_n (core_fifo_reset_n),
    .pcie_reset_n      (pcie_reset_n),
    .pcie_fifo_reset_n (pcie_fifo_reset_n)
  );

  rxdma_core u_core (
    .clk                 (core_clk),
    .unit_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .fc_rx_valid         (fc_rx_valid),
    .fc_rx_ready         (fc_rx_ready),
    .fc_rx_data          (fc_rx_data),
    .fc_rx_sof           (fc_rx_sof),
    .fc_rx_eof           (fc_rx_eof),
    .fc_rx_keep          (fc_rx_keep),
    .host_valid          (host_valid),
    .host_ready          (host_ready),
    .host_word           (host_word),
    .host_data           (host_data),
    .host_mask           (host_mask),
    .host_close          (host_close),
    .host_end            (host_end),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_line          (fetch_line),
    .fetch_tag           (fetch_tag),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_tag            (fill_tag),
    .fill_data           (fill_data),
    .fill_last           (fill_last),
    .fill_error          (fill_error),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_rctl            (cfg_rctl),
    .cfg_oxid            (cfg_oxid),
    .cfg_status          (cfg_status),
    .cfg_address         (cfg_address),
    .cfg_write_data      (cfg_write_data),
    .cfg_context         (cfg_context),
    .prefetch_enable     (prefetch_enable),
    .pcie_in_reset       (pcie_in_reset),
    .pcie_busy           (pcie_busy_core),
    .writes_idle         (coalescer_idle),
    .write_drain         (write_drain),
    .parked_frames       (parked_frames),
    .reads_outstanding   (reads_outstanding),
    .sweep_active        (sweep_active),
    .core_idle           (core_idle),
    .event_data_frame    (events[0]),
    .event_config_frame  (events[1]),
    .event_drop_format   (events[2]),
    .event_drop_exchange (events[3]),
    .event_drop_offset   (events[4]),
    .event_drop_sgl_end  (events[5]),
    .event_drop_long     (events[6]),
    .event_drop_fetch    (events[7]),
    .event_drop_cancel   (events[8]),
    .event_drop_reset    (events[9]),
    .event_miss          (events[10]),
    .event_line_read     (events[11]),
    .event_fetch_error   (events[13])
  );

  rxdma_registers u_registers (
    .clk               (core_clk),
    .rst_n             (register_reset_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_rctl          (cfg_rctl),
    .cfg_oxid          (cfg_oxid),
    .cfg_status        (cfg_status),
    .cfg_address       (cfg_address),
    .cfg_write_data    (cfg_write_data),
    .cfg_context       (cfg_context),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_ready     (cfg_rsp_ready),
    .cfg_rsp_data      (cfg_rsp_data),
    .cfg_rsp_last      (cfg_rsp_last),
    .events            (events),
    .parked_frames     (parked_frames),
    .reads_outstanding (reads_outstanding),
    .retired_tags      (retired_tags),
    .sweep_active      (sweep_active),
    .core_idle         (core_idle),
    .coalescer_idle    (coalescer_idle),
    .pcie_busy         (pcie_busy_core),
    .prefetch_enable   (prefetch_enable),
    .idle_close        (idle_close),
    .cpl_timeout       (cpl_timeout_core)
  );

  rxdma_coalescer #(
    .SLOTS            (COALESCE_SLOTS),
    .DESCRIPTOR_DEPTH (32)
  ) u_coalescer (
    .clk              (core_clk),
    .rst_n            (coalescer_reset_n),
    .scan_en          (scan_en),
    .host_valid       (host_valid),
    .host_ready       (host_ready),
    .host_word        (host_word),
    .host_data        (host_data),
    .host_mask        (host_mask),
    .host_close       (host_close),
    .host_end         (host_end),
    .idle_close       (idle_close),
    .pcie_busy        (pcie_busy_core),
    .drain            (write_drain),
    .entry_valid      (descriptor_push),
    .entry_ready      (descriptor_space),
    .entry            (descriptor_in),
    .entry_count      (descriptor_count),
    .retired_valid    (retired_valid),
    .retired          (retired_entry),
    .ram_write_low    (ram_write_low),
    .ram_write_high   (ram_write_high),
    .ram_address      (ram_write_address),
    .ram_data         (ram_write_data),
    .ram_mask         (ram_write_mask),
    .event_host_write (events[12]),
    .idle             (coalescer_idle)
  );

  // write regions, low dwords in wr_ram0 and high dwords in wr_ram1
  rxdma_sram_2p_256x32 wr_ram0 (
    .write_clk     (core_clk),
    .write_enable  (ram_write_low),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[31:0]),
    .write_mask    (ram_write_mask[31:0]),
    .read_clk      (pcie_clk),
    .read_enable   (ram_read),
    .read_address  (ram_read_address_low),
    .read_data     (ram_read_data_low)
  );

  rxdma_sram_2p_256x32 wr_ram1 (
    .write_clk     (core_clk),
    .write_enable  (ram_write_high),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[63:32]),
    .write_mask    (ram_write_mask[63:32]),
    .read_clk      (pcie_clk),
    .read_enable   (ram_read),
    .read_address  (ram_read_address_high),
    .read_data     (ram_read_data_high)
  );

  rxdma_crossings u_crossings (
    .scan_en           (scan_en),
    .core_clk          (core_clk),
    .core_reset_n      (register_reset_n),
    .core_fifo_reset_n (core_fifo_reset_n),
    .pcie_clk          (pcie_clk),
    .pcie_reset_n      (pcie_reset_n),
    .pcie_fifo_reset_n (pcie_fifo_reset_n),
    .descriptor_push   (descriptor_push),
    .descriptor_space  (descriptor_space),
    .descriptor_in     (descriptor_in),
    .descriptor_count  (descriptor_count),
    .retired_valid     (retired_valid),
    .retired_entry     (retired_entry),
    .descriptor_valid  (descriptor_valid),
    .descriptor_ready  (descriptor_ready),
    .descriptor_out    (descriptor_out),
    .retire            (descriptor_retire),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_line        (fetch_line),
    .fetch_tag         (fetch_tag),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request           (request),
    .fill_push         (fill_push),
    .fill_push_ready   (fill_push_ready),
    .fill_word         (fill_word),
    .fill_count        (fill_count),
    .fill_active       (fill_active),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_tag          (fill_tag),
    .fill_data         (fill_data),
    .fill_last         (fill_last),
    .fill_error        (fill_error),
    .core_run          (core_run),
    .pcie_in_reset     (pcie_in_reset),
    .core_in_reset     (core_in_reset),
    .timeout_core      (cpl_timeout_core),
    .timeout_pcie      (cpl_timeout_pcie),
    .busy_pcie         (pcie_busy),
    .busy_core         (pcie_busy_core),
    .retired_pcie      (retired_pcie),
    .retired_core      (retired_tags)
  );

  rxdma_pcie_side u_pcie (
    .clk              (pcie_clk),
    .rst_n            (pcie_reset_n),
    .scan_en          (scan_en),
    .flush            (core_in_reset),
    .timeout          (cpl_timeout_pcie),
    .descriptor_valid (descriptor_valid),
    .descriptor_ready (descriptor_ready),
    .descriptor       (descriptor_out),
    .retire           (descriptor_retire),
    .ram_read         (ram_read),
    .ram_address_low  (ram_read_address_low),
    .ram_address_high (ram_read_address_high),
    .ram_data_low     (ram_read_data_low),
    .ram_data_high    (ram_read_data_high),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request          (request),
    .fill_push        (fill_push),
    .fill_ready       (fill_push_ready),
    .fill_word        (fill_word),
    .fill_count       (fill_count),
    .fill_active      (fill_active),
    .pcie_wr_valid    (pcie_wr_valid),
    .pcie_wr_ready    (pcie_wr_ready),
    .pcie_wr_data     (pcie_wr_data),
    .pcie_wr_sop      (pcie_wr_sop),
    .pcie_wr_eop      (pcie_wr_eop),
    .pcie_wr_len      (pcie_wr_len),
    .pcie_wr_first_be (pcie_wr_first_be),
    .pcie_wr_last_be  (pcie_wr_last_be),
    .pcie_rd_valid    (pcie_rd_valid),
    .pcie_rd_ready    (pcie_rd_ready),
    .pcie_rd_addr     (pcie_rd_addr),
    .pcie_rd_tag      (pcie_rd_tag),
    .pcie_cpl_valid   (pcie_cpl_valid),
    .pcie_cpl_ready   (pcie_cpl_ready),
    .pcie_cpl_data    (pcie_cpl_data),
    .pcie_cpl_tag     (pcie_cpl_tag),
    .pcie_cpl_status  (pcie_cpl_status),
    .pcie_cpl_last    (pcie_cpl_last),
    .retired          (retired_pcie),
    .busy             (pcie_busy)
  );

  rxdma_throughbus u_throughbus (
    .clk     (core_clk),
    .bus_in  (txbus_in),
    .bus_out (txbus_out)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;
  assign unused_scan_in = scan_in;

endmodule
