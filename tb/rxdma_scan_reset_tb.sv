`timescale 1ns/1ps
// Reset release with scan_mode set, against the same resets in functional mode
module rxdma_scan_reset_tb;

  // Both clocks run at the PCIe period with a fixed phase, so the time from a reset pin to
  // fc_rx_ready repeats exactly and the two modes can be compared cycle by cycle.
  localparam realtime PERIOD = 8.0;

  int unsigned seed = 1;
  realtime     pcie_phase;

  logic core_clk = 0;
  logic pcie_clk = 0;
  logic core_rst_n = 0;
  logic pcie_rst_n = 0;

  logic         fc_rx_valid = 0;
  logic         fc_rx_ready;
  logic [63:0]  fc_rx_data = 0;
  logic         fc_rx_sof = 0;
  logic         fc_rx_eof = 0;
  logic [7:0]   fc_rx_keep = 0;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_ready = 1;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_last;
  logic         pcie_wr_valid;
  logic         pcie_wr_ready = 1;
  logic [63:0]  pcie_wr_data;
  logic         pcie_wr_sop;
  logic         pcie_wr_eop;
  logic [5:0]   pcie_wr_len;
  logic [3:0]   pcie_wr_first_be;
  logic [3:0]   pcie_wr_last_be;
  logic         pcie_rd_valid;
  logic         pcie_rd_ready = 1;
  logic [63:0]  pcie_rd_addr;
  logic [2:0]   pcie_rd_tag;
  logic         pcie_cpl_valid = 0;
  logic         pcie_cpl_ready;
  logic [63:0]  pcie_cpl_data = 0;
  logic [2:0]   pcie_cpl_tag = 0;
  logic [2:0]   pcie_cpl_status = 0;
  logic         pcie_cpl_last = 0;
  logic [143:0] txbus_in = 0;
  logic [143:0] txbus_out;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  rxdma dut (.*);

  int errors = 0;

  function automatic void fail(string why);
    $display("BENCH FAIL: %s (%0.1f ns)", why, $realtime);
    errors++;
  endfunction

  bit clocks_on = 1;

  always begin
    #(PERIOD / 2);
    if (clocks_on || core_clk) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    pcie_phase = 0.9 + (seed % 7) * 0.97;
    #(pcie_phase);
    forever begin
      #(PERIOD / 2);
      if (clocks_on || pcie_clk) pcie_clk = ~pcie_clk;
    end
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Nothing may leave on the PCIe links, since no frame carries data
  always @(posedge pcie_clk) begin
    if (pcie_rst_n && (pcie_wr_valid || pcie_rd_valid)) fail("PCIe request without any data frame");
  end

  // Register read of ID through the frame stream. Inputs change at the falling edge and the
  // flip-flop outputs of the block are sampled there too.
  task automatic read_id(string when);
    logic [63:0] beats[4];
    bit [31:0] words[$];
    int waited = 0;
    beats[0] = 64'hf1;
    beats[1] = 64'd0;
    beats[2] = {48'd0, 8'h34, 8'h12};
    beats[3] = 64'd0;
    for (int b = 0; b < 4; b++) begin
      @(negedge core_clk);
      fc_rx_valid = 1;
      fc_rx_data = beats[b];
      fc_rx_sof = (b == 0);
      fc_rx_eof = (b == 3);
      fc_rx_keep = 8'hff;
      while (!fc_rx_ready) @(negedge core_clk);
    end
    @(negedge core_clk);
    fc_rx_valid = 0;
    fc_rx_sof = 0;
    fc_rx_eof = 0;
    while (words.size() < 2) begin
      if (cfg_rsp_valid) words.push_back(cfg_rsp_data);
      @(negedge core_clk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("no response to a register read %s", when));
        return;
      end
    end
    if (words[0] != 32'h00f1_1234 || words[1] != 32'h5258_4441) begin
      fail($sformatf("register read of ID %s answered 0x%08x 0x%08x", when, words[0], words[1]));
    end
  endtask

  // Pulls the chosen reset pins for 40 cycles and counts core cycles from their release to
  // fc_rx_ready
  task automatic pulse(bit core, bit pcie, output int cycles);
    @(posedge core_clk);
    #(PERIOD * 0.3);
    if (core) core_rst_n = 0;
    if (pcie) pcie_rst_n = 0;
    repeat (40) @(posedge core_clk);
    #(PERIOD * 0.3);
    core_rst_n = 1;
    pcie_rst_n = 1;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (!fc_rx_ready && cycles < 5000);
  endtask

  string names[3] = '{"both resets", "core reset alone", "PCIe reset alone"};
  int    functional[3];
  int    scan[3];

  task automatic resets(output int cycles[3], input string mode);
    pulse(1, 1, cycles[0]);
    read_id($sformatf("after %s in %s", names[0], mode));
    pulse(1, 0, cycles[1]);
    read_id($sformatf("after %s in %s", names[1], mode));
    pulse(0, 1, cycles[2]);
    read_id($sformatf("after %s in %s", names[2], mode));
  endtask

  initial begin
    repeat (20) @(posedge core_clk);
    resets(functional, "functional mode");

    // scan_mode changes only while both resets are held
    @(posedge core_clk);
    core_rst_n = 0;
    pcie_rst_n = 0;
    scan_mode = 1;
    repeat (20) @(posedge core_clk);
    resets(scan, "scan mode");

    // A tester pulls both resets with the clocks stopped. Every register is reset from the pins,
    // so the block must come up as at power-up once the clocks run again.
    begin
      int waited = 0;
      @(negedge core_clk);
      clocks_on = 0;
      #(PERIOD * 3);
      core_rst_n = 0;
      pcie_rst_n = 0;
      #(PERIOD * 2);
      core_rst_n = 1;
      pcie_rst_n = 1;
      #(PERIOD * 3);
      clocks_on = 1;
      do begin
        @(negedge core_clk);
        waited++;
      end while (!fc_rx_ready && waited < 5000);
      if (!fc_rx_ready) fail("fc_rx_ready never rose after both resets with the clocks stopped in scan mode");
      else read_id("after both resets with the clocks stopped in scan mode");
    end

    // Scan mode takes every reset straight from its pin, so the two synchronizer stages and the
    // unit copy no longer delay the release, and the block must be ready three cycles sooner.
    foreach (names[i]) begin
      $display("%s: fc_rx_ready %0d cycles after release in functional mode, %0d in scan mode",
               names[i], functional[i], scan[i]);
      if (functional[i] >= 5000 || scan[i] >= 5000) fail($sformatf("fc_rx_ready never rose after %s", names[i]));
      else if (functional[i] - scan[i] < 3) begin
        fail($sformatf("%s: scan mode released only %0d cycles sooner", names[i], functional[i] - scan[i]));
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
