`timescale 1ns/1ps
// Four-state check: no control output of rxdma is unknown after reset
module rxdma_xcheck_tb;

  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 1200;
  localparam int REPORT_LIMIT = 20;

  localparam logic [15:0] OX_ID = 16'h1A05;
  localparam logic [63:0] SGL_BASE = 64'h0000_0000_0004_0000;
  localparam logic [63:0] BUFFER = 64'h0000_0000_0010_2000;

  // Every input is known from time zero. The resets start unknown and fall
  // at 1 ns, so the asynchronous reset of every flop sees an edge.
  logic         core_clk = 1'b0;
  logic         pcie_clk = 1'b0;
  logic         core_rst_n;
  logic         pcie_rst_n;
  logic         fc_rx_valid = 1'b0;
  logic [63:0]  fc_rx_data = '0;
  logic         fc_rx_sof = 1'b0;
  logic         fc_rx_eof = 1'b0;
  logic [7:0]   fc_rx_keep = '0;
  logic         cfg_rsp_ready = 1'b1;
  logic         pcie_wr_ready = 1'b1;
  logic         pcie_rd_ready = 1'b1;
  logic         pcie_cpl_valid = 1'b0;
  logic [63:0]  pcie_cpl_data = '0;
  logic [2:0]   pcie_cpl_tag = '0;
  logic [2:0]   pcie_cpl_status = '0;
  logic         pcie_cpl_last = 1'b0;
  logic [143:0] txbus_in = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  logic         fc_rx_ready;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_last;
  logic         pcie_wr_valid;
  logic [63:0]  pcie_wr_data;
  logic         pcie_wr_sop;
  logic         pcie_wr_eop;
  logic [5:0]   pcie_wr_len;
  logic [3:0]   pcie_wr_first_be;
  logic [3:0]   pcie_wr_last_be;
  logic         pcie_rd_valid;
  logic [63:0]  pcie_rd_addr;
  logic [2:0]   pcie_rd_tag;
  logic         pcie_cpl_ready;
  logic [143:0] txbus_out;
  logic [7:0]   scan_out;

  rxdma dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pcie_clk         (pcie_clk),
    .pcie_rst_n       (pcie_rst_n),
    .fc_rx_valid      (fc_rx_valid),
    .fc_rx_ready      (fc_rx_ready),
    .fc_rx_data       (fc_rx_data),
    .fc_rx_sof        (fc_rx_sof),
    .fc_rx_eof        (fc_rx_eof),
    .fc_rx_keep       (fc_rx_keep),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_ready    (cfg_rsp_ready),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_rsp_last     (cfg_rsp_last),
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
    .txbus_in         (txbus_in),
    .txbus_out        (txbus_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks
  always #3.759 core_clk = ~core_clk;
  always #4.0 pcie_clk = ~pcie_clk;

  // checking
  logic checking = 1'b0;
  int   failures = 0;
  int   core_edges = 0;
  int   pcie_edges = 0;

  task automatic report_unknown(input string name, input string value, input string clock, input int edge_count);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL: %s is %s at %0t ps (%s edge %0d after reset release)", name, value, $time, clock, edge_count);
    end
  endtask

`define EXPECT_KNOWN(name, signal, clock, count) \
  if ($isunknown(signal)) report_unknown(name, $sformatf("%b", signal), clock, count);

  always @(posedge core_clk) begin
    if (checking) begin
      core_edges++;
      `EXPECT_KNOWN("fc_rx_ready", fc_rx_ready, "core_clk", core_edges)
      `EXPECT_KNOWN("cfg_rsp_valid", cfg_rsp_valid, "core_clk", core_edges)
      `EXPECT_KNOWN("cfg_rsp_last", cfg_rsp_last, "core_clk", core_edges)
      `EXPECT_KNOWN("scan_out", scan_out, "core_clk", core_edges)
      if (cfg_rsp_valid === 1'b1) begin
        `EXPECT_KNOWN("cfg_rsp_data (valid high)", cfg_rsp_data, "core_clk", core_edges)
      end
    end
  end

  always @(posedge pcie_clk) begin
    if (checking) begin
      pcie_edges++;
      `EXPECT_KNOWN("pcie_wr_valid", pcie_wr_valid, "pcie_clk", pcie_edges)
      `EXPECT_KNOWN("pcie_wr_sop", pcie_wr_sop, "pcie_clk", pcie_edges)
      `EXPECT_KNOWN("pcie_wr_eop", pcie_wr_eop, "pcie_clk", pcie_edges)
      `EXPECT_KNOWN("pcie_rd_valid", pcie_rd_valid, "pcie_clk", pcie_edges)
      `EXPECT_KNOWN("pcie_cpl_ready", pcie_cpl_ready, "pcie_clk", pcie_edges)
      if (pcie_wr_valid === 1'b1 && pcie_wr_sop === 1'b1) begin
        `EXPECT_KNOWN("pcie_wr_data (header beat)", pcie_wr_data, "pcie_clk", pcie_edges)
        `EXPECT_KNOWN("pcie_wr_len (header beat)", pcie_wr_len, "pcie_clk", pcie_edges)
        `EXPECT_KNOWN("pcie_wr_first_be (header beat)", pcie_wr_first_be, "pcie_clk", pcie_edges)
        `EXPECT_KNOWN("pcie_wr_last_be (header beat)", pcie_wr_last_be, "pcie_clk", pcie_edges)
      end
      if (pcie_rd_valid === 1'b1) begin
        `EXPECT_KNOWN("pcie_rd_addr (valid high)", pcie_rd_addr, "pcie_clk", pcie_edges)
        `EXPECT_KNOWN("pcie_rd_tag (valid high)", pcie_rd_tag, "pcie_clk", pcie_edges)
      end
    end
  end

  // activity seen at the ports
  int responses = 0;
  int line_reads = 0;
  int write_requests = 0;
  int beats_sent = 0;

  always @(posedge core_clk) begin
    if (checking && cfg_rsp_valid === 1'b1 && cfg_rsp_ready && cfg_rsp_last === 1'b1) begin
      responses++;
      $display("response %0d ends with word %h at %0t ps", responses, cfg_rsp_data, $time);
    end
  end

  always @(posedge pcie_clk) begin
    if (checking && pcie_wr_valid === 1'b1 && pcie_wr_ready && pcie_wr_sop === 1'b1) begin
      write_requests++;
      $display("write request to %h, %0d dwords, at %0t ps", pcie_wr_data, pcie_wr_len, $time);
    end
  end

  // SGL line reads get the completion of a one-entry list
  logic [2:0]  read_tag;
  logic [63:0] read_address;
  logic        read_pending = 1'b0;

  always @(posedge pcie_clk) begin
    if (checking && pcie_rd_valid === 1'b1 && pcie_rd_ready) begin
      line_reads++;
      read_tag <= pcie_rd_tag;
      read_address <= pcie_rd_addr;
      read_pending <= 1'b1;
      $display("line read of %h, tag %0d, at %0t ps", pcie_rd_addr, pcie_rd_tag, $time);
    end
  end

  function automatic logic [63:0] line_beat(input logic [63:0] address, input int beat);
    if (address == SGL_BASE && beat == 0) begin
      return BUFFER;
    end else if (address == SGL_BASE && beat == 1) begin
      return {32'h0000_0001, 32'd4096};
    end
    return '0;
  endfunction

  initial begin
    forever begin
      @(posedge pcie_clk);
      if (read_pending) begin
        read_pending <= 1'b0;
        for (int beat = 0; beat < 8; beat++) begin
          pcie_cpl_valid <= 1'b1;
          pcie_cpl_tag <= read_tag;
          pcie_cpl_status <= 3'd0;
          pcie_cpl_data <= line_beat(read_address, beat);
          pcie_cpl_last <= (beat == 7);
          @(posedge pcie_clk);
          while (pcie_cpl_ready !== 1'b1) begin
            @(posedge pcie_clk);
          end
        end
        pcie_cpl_valid <= 1'b0;
        pcie_cpl_last <= 1'b0;
      end
    end
  end

  // frames
  task automatic send_beat(input logic [63:0] data, input logic sof, input logic eof, input logic [7:0] keep);
    fc_rx_valid <= 1'b1;
    fc_rx_data <= data;
    fc_rx_sof <= sof;
    fc_rx_eof <= eof;
    fc_rx_keep <= keep;
    @(posedge core_clk);
    while (fc_rx_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    fc_rx_valid <= 1'b0;
    fc_rx_sof <= 1'b0;
    fc_rx_eof <= 1'b0;
  endtask

  // Header bytes are big-endian fields, byte b in lane b % 8.
  task automatic send_header(input logic [7:0] r_ctl, input logic end_sequence, input logic [31:0] offset);
    send_beat({56'd0, r_ctl}, 1'b1, 1'b0, 8'hFF);
    send_beat({48'd0, 4'd0, end_sequence, 3'd0, 8'd0}, 1'b0, 1'b0, 8'hFF);
    send_beat({offset[7:0], offset[15:8], offset[23:16], offset[31:24], 16'd0, OX_ID[7:0], OX_ID[15:8]}, 1'b0, 1'b0, 8'hFF);
  endtask

  task automatic wait_ready;
    int cycles;
    cycles = 0;
    while (fc_rx_ready !== 1'b1 && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  initial begin
    core_rst_n = 1'bx;
    pcie_rst_n = 1'bx;
    #1;
    core_rst_n = 1'b0;
    pcie_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge pcie_clk);
    pcie_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    wait_ready();

    // context write, then a data frame that misses and is replayed
    send_header(8'hF2, 1'b0, 32'd0);
    send_beat({32'd0, 15'd0, 1'b1, OX_ID}, 1'b0, 1'b0, 8'hFF);
    send_beat(SGL_BASE, 1'b0, 1'b1, 8'hFF);
    repeat (20) @(posedge core_clk);
    wait_ready();

    send_header(8'h01, 1'b1, 32'd0);
    send_beat(64'h0706_0504_0302_0100, 1'b0, 1'b0, 8'hFF);
    send_beat(64'h0F0E_0D0C_0B0A_0908, 1'b0, 1'b1, 8'hFF);
    @(posedge core_clk);

    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("activity: %0d responses, %0d line reads, %0d write requests", responses, line_reads, write_requests);
    $display("checked %0d core_clk and %0d pcie_clk edges after reset release", core_edges, pcie_edges);
    if (failures > REPORT_LIMIT) begin
      $display("XCHECK FAIL: %0d more unknown samples not shown", failures - REPORT_LIMIT);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples on control outputs", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("XCHECK FAIL: watchdog expired");
    $finish;
  end

endmodule
