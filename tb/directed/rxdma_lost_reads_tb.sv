`timescale 1ns/1ps
// Every link tag lost to the link, then new misses and a register read
module rxdma_lost_reads_tb;
  import rxdma_model_pkg::*;

  // Clocks and resets
  realtime core_period = 7.518;
  realtime pcie_period = 8.0;
  logic core_clk = 0;
  logic pcie_clk = 0;
  logic core_rst_n = 0;
  logic pcie_rst_n = 0;

  // Ports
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

  rxdma_model  model = new();
  int          errors = 0;
  longint      core_cycle = 0;
  longint      pcie_cycle = 0;
  int unsigned rng = 32'h6d2b_79f5;

  initial begin
    realtime period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
  end

  always #(core_period / 2) core_clk = ~core_clk;

  initial begin
    realtime phase = 1.3;
    void'($value$plusargs("pcie_phase_ns=%f", phase));
    #(phase);
    forever #(pcie_period / 2) pcie_clk = ~pcie_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge pcie_clk) pcie_cycle <= pcie_cycle + 1;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic void fail(string why);
    $display("BENCH FAIL: %s (%0.1f ns, core cycle %0d)", why, $realtime, core_cycle);
    errors++;
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns, core cycle %0d] %s", $realtime, core_cycle, what);
  endfunction

  // Frame stream

  class frame;
    byte unsigned bytes[$];
    logic [63:0]  data[$];
    bit [7:0]     keep[$];
    response      rsp;
    int           group = -1;
    bit           done;
  endclass

  frame stream[$];
  frame current;
  int   beat = 0;
  response rsp_expected[$];

  function automatic frame make_frame(byte unsigned bytes[$]);
    frame f = new();
    int n = bytes.size();
    f.bytes = bytes;
    for (int b = 0; b < (n + 7) / 8; b++) begin
      logic [63:0] word = {rand32(), rand32()};
      int valid = (n - 8 * b >= 8) ? 8 : n - 8 * b;
      for (int i = 0; i < valid; i++) word[8*i +: 8] = bytes[8*b + i];
      f.data.push_back(word);
      f.keep.push_back(8'(int'((1 << valid) - 1)));
    end
    return f;
  endfunction

  function automatic void header(ref byte unsigned f[$], input byte unsigned r_ctl, bit [15:0] ox_id,
                                 bit [31:0] offset);
    f.delete();
    for (int i = 0; i < 24; i++) f.push_back(byte'(rand32()));
    f[0] = r_ctl;
    f[9][7] = 1;
    f[9][3] = 0;
    f[13] = 0;
    f[16] = ox_id[15:8];
    f[17] = ox_id[7:0];
    f[20] = offset[31:24];
    f[21] = offset[23:16];
    f[22] = offset[15:8];
    f[23] = offset[7:0];
  endfunction

  function automatic frame data_frame(bit [15:0] id, int length);
    byte unsigned f[$];
    header(f, 8'h01, id, 0);
    for (int i = 0; i < length; i++) f.push_back(byte'(rand32()));
    return make_frame(f);
  endfunction

  function automatic frame config_frame(byte unsigned r_ctl, longint unsigned beat0, longint unsigned beat1 = 0,
                                        int beats = 1);
    byte unsigned f[$];
    header(f, r_ctl, 16'(rand32()), rand32());
    for (int i = 0; i < 8 * beats; i++) begin
      if (i < 8) f.push_back(beat0[8*i +: 8]);
      else f.push_back(beat1[8*i - 64 +: 8]);
    end
    return make_frame(f);
  endfunction

  // The model takes a frame when its first beat is accepted. A frame with a
  // group is written whole or dropped whole, and counts in DROP_FETCH if dropped.
  always @(posedge core_clk) begin : fc_source
    if (fc_rx_valid && fc_rx_ready && core_rst_n) begin
      if (beat == 0) begin
        model.frame_group = current.group;
        current.rsp = model.take_frame(current.bytes);
        model.frame_group = -1;
        if (current.rsp != null) rsp_expected.push_back(current.rsp);
      end
      beat++;
      if (beat == current.data.size()) begin
        current.done = 1;
        current = null;
      end
    end
    if (!(fc_rx_valid && !(fc_rx_ready && core_rst_n))) begin
      if (current == null && stream.size() > 0) begin
        current = stream.pop_front();
        beat = 0;
      end
      if (current != null) begin
        fc_rx_valid <= 1;
        fc_rx_data <= current.data[beat];
        fc_rx_sof <= (beat == 0);
        fc_rx_eof <= (beat == current.data.size() - 1);
        fc_rx_keep <= current.keep[beat];
      end else begin
        fc_rx_valid <= 0;
      end
    end
  end

  // Responses
  bit [31:0] rsp_words[$];

  always @(posedge core_clk) begin : response_sink
    if (cfg_rsp_valid && cfg_rsp_ready && core_rst_n) begin
      rsp_words.push_back(cfg_rsp_data);
      if (cfg_rsp_last) begin
        if (rsp_expected.size() == 0) begin
          fail("response with no configuration frame to answer");
        end else begin
          response r;
          string why;
          r = rsp_expected.pop_front();
          r.got = rsp_words;
          r.done = 1;
          why = model.check_response(r);
          if (why != "") fail(why);
        end
        rsp_words.delete();
      end
    end
  end

  // verilator lint_off IMPURE
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic send_and_wait(frame f, int limit = 20000);
    int waited = 0;
    stream.push_back(f);
    while (!f.done || (f.rsp != null && !f.rsp.done)) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("frame of R_CTL 0x%02x not taken and answered in %0d cycles", f.bytes[0], limit));
        return;
      end
    end
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    frame f;
    f = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), address});
    send_and_wait(f);
    value = (f.rsp != null && f.rsp.got.size() > 1) ? f.rsp.got[1] : 32'hdead_beef;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] value);
    send_and_wait(config_frame(8'hf0, {value, 16'(rand32()), address}));
  endtask

  // Host reads
  // Lines of the lost set are never answered. A tag that the link has lost is
  // retired for good, because no late completion is ever sent for it, so a
  // later read with that tag could take a late completion as its own line.
  bit              lost_line[longint unsigned];
  bit              tag_lost[8];
  bit              tag_busy[8];
  longint          tag_sent_at[8];
  int              reads_seen = 0;
  int              lost_reads = 0;
  int              read_after_loss = 0;

  typedef struct {
    longint unsigned address;
    int              tag;
    longint          due;
  } completion_t;

  completion_t cpl_queue[$];
  completion_t cpl_now;
  bit          cpl_active = 0;
  int          cpl_beat = 0;

  function automatic void take_read(longint unsigned address, int tag);
    completion_t c;
    reads_seen++;
    if (tag_lost[tag]) fail($sformatf("line read 0x%0h reuses tag %0d, whose read was lost to the link", address, tag));
    if (tag_busy[tag]) fail($sformatf("line read 0x%0h reuses outstanding tag %0d", address, tag));
    if (address[5:0] != 0 || !model.allowed_line.exists(address)) begin
      fail($sformatf("line read 0x%0h is no line of a configured SGL", address));
    end
    tag_busy[tag] = 1;
    tag_sent_at[tag] = pcie_cycle;
    if (lost_line.exists(address)) begin
      note($sformatf("line read 0x%0h, tag %0d, lost", address, tag));
      tag_lost[tag] = 1;
      tag_busy[tag] = 0;
      lost_reads++;
      return;
    end
    note($sformatf("line read 0x%0h, tag %0d", address, tag));
    if (lost_reads == 8) read_after_loss++;
    c.address = address;
    c.tag = tag;
    c.due = pcie_cycle + 20;
    cpl_queue.push_back(c);
  endfunction

  always @(posedge pcie_clk) begin : host_reads
    if (pcie_rst_n) begin
      if (pcie_rd_valid && pcie_rd_ready) take_read(pcie_rd_addr, pcie_rd_tag);
      if (pcie_cpl_valid && pcie_cpl_ready) begin
        cpl_beat++;
        if (pcie_cpl_last) begin
          cpl_active = 0;
          tag_busy[cpl_now.tag] = 0;
          model.resident[cpl_now.address] = 1;
        end
      end
      if (!(pcie_cpl_valid && !pcie_cpl_ready)) begin
        if (!cpl_active && cpl_queue.size() > 0 && cpl_queue[0].due <= pcie_cycle) begin
          cpl_now = cpl_queue.pop_front();
          cpl_active = 1;
          cpl_beat = 0;
        end
        if (cpl_active) begin
          pcie_cpl_valid <= 1;
          pcie_cpl_tag <= 3'(cpl_now.tag);
          pcie_cpl_status <= 3'd0;
          pcie_cpl_data <= model.get_word(cpl_now.address + 8 * cpl_beat, 8);
          pcie_cpl_last <= cpl_beat == 7;
        end else begin
          pcie_cpl_valid <= 0;
        end
      end
    end
  end

  // Host writes
  bit              wr_in_request = 0;
  int              wr_beats_left = 0;
  longint unsigned wr_address = 0;
  int              wr_length = 0;
  bit [3:0]        wr_first_be = 0;
  bit [3:0]        wr_last_be = 0;
  bit [31:0]       wr_dwords[$];
  int              writes_seen = 0;

  function automatic void write_apply();
    for (int k = 0; k < wr_length; k++) begin
      bit [3:0] be = (k == 0) ? wr_first_be : (k == wr_length - 1) ? wr_last_be : 4'hf;
      for (int i = 0; i < 4; i++) begin
        if (be[i]) begin
          string why;
          why = model.host_write(wr_address + 4 * k + i, wr_dwords[k][8*i +: 8]);
          if (why != "") fail(why);
        end
      end
    end
    writes_seen++;
    wr_in_request = 0;
  endfunction

  always @(posedge pcie_clk) begin : host_writes
    if (pcie_rst_n && pcie_wr_valid && pcie_wr_ready) begin
      if (!wr_in_request) begin
        if (!pcie_wr_sop) fail("write data beat without a header beat");
        wr_address = pcie_wr_data;
        wr_length = pcie_wr_len;
        wr_first_be = pcie_wr_first_be;
        wr_last_be = pcie_wr_last_be;
        wr_beats_left = (wr_length + 1) / 2;
        wr_dwords.delete();
        wr_in_request = 1;
      end else begin
        wr_dwords.push_back(pcie_wr_data[31:0]);
        wr_dwords.push_back(pcie_wr_data[63:32]);
        wr_beats_left--;
        if (pcie_wr_eop != (wr_beats_left == 0)) fail("write eop on the wrong beat");
        if (wr_beats_left == 0) write_apply();
      end
    end
  end

  // Exchanges
  localparam longint unsigned SGL_BASE = 64'h0000_3c58_0900_0000;
  localparam longint unsigned BUFFER_BASE = 64'h0000_0b20_0000_0000;

  function automatic bit [15:0] exchange_id(int x);
    return {8'h71, 8'(x)};
  endfunction

  function automatic longint unsigned sgl_line(int x);
    return SGL_BASE + 64 * x;
  endfunction

  // One entry of 4,096 bytes with the LAST flag, so that no line is prefetched
  task automatic open_exchange(int x);
    model.put_entry(sgl_line(x), 0, BUFFER_BASE + 4096 * x + 8 * x, 4096, 1);
    for (int j = 1; j < 4; j++) model.put_entry(sgl_line(x), j, {rand32(), rand32()}, rand32(), 1);
    send_and_wait(config_frame(8'hf2, {32'd0, 15'd0, 1'b1, exchange_id(x)}, sgl_line(x), 2));
  endtask

  task automatic wait_reads(int count, string what, int limit = 4000);
    int waited = 0;
    while (reads_seen < count) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: %0d line reads, expected %0d", what, reads_seen, count));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit, output bit [31:0] status);
    longint started = core_cycle;
    forever begin
      read_register(16'h010, status);
      if (status[0] && !status[1]) return;
      if (core_cycle - started > limit) begin
        fail($sformatf("STATUS.IDLE not set within %0d cycles (STATUS 0x%08x)", limit, status));
        return;
      end
      wait_core(20);
    end
  endtask

  string counter_names[COUNTERS] = '{"DATA_FRAMES", "CONFIG_FRAMES", "DROP_FORMAT", "DROP_EXCHANGE",
    "DROP_OFFSET", "DROP_SGL_END", "DROP_LONG", "DROP_FETCH", "DROP_CANCEL", "DROP_RESET", "MISSES",
    "LINE_READS", "HOST_WRITES", "FETCH_ERRORS"};

  // Counters once idle, against the model and the reads and writes seen at the
  // ports. Every failed read belongs to one frame, since no line is prefetched.
  // A read that fails for want of a tag counts in LINE_READS without
  // appearing on pcie_rd, and the good lines are answered well inside the
  // timeout, so every dropped frame beyond the lost reads is such a read.
  task automatic check_counters(string what);
    for (int i = 0; i < COUNTERS; i++) begin
      frame f;
      bit [31:0] value;
      longint low;
      longint high;
      f = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), 16'h020 + 16'(4 * i)});
      send_and_wait(f);
      if (f.rsp == null || f.rsp.got.size() < 2) begin
        fail($sformatf("%s: no value read for %s", what, counter_names[i]));
        continue;
      end
      value = f.rsp.got[1];
      low = f.rsp.counter_low;
      high = f.rsp.counter_high;
      if (i == LINE_READS) begin
        low = reads_seen + model.count_low[DROP_FETCH] - lost_reads;
        high = reads_seen + model.count_high[DROP_FETCH] - lost_reads;
      end else if (i == HOST_WRITES) begin
        low = writes_seen;
        high = writes_seen;
      end else if (i == FETCH_ERRORS) begin
        low = model.count_low[DROP_FETCH];
        high = model.count_high[DROP_FETCH];
      end
      if (value < low || value > high) begin
        if (low == high) fail($sformatf("%s: %s is %0d, expected %0d", what, counter_names[i], value, low));
        else fail($sformatf("%s: %s is %0d, expected %0d to %0d", what, counter_names[i], value, low, high));
      end
      note($sformatf("%s = %0d", counter_names[i], value));
    end
  endtask

  // Test
  // Eight exchanges in turn miss on lines that the host never answers, so
  // every link tag times out and is retired. Five new exchanges then miss on
  // good lines, with a STATUS read right behind their frames. Four frames
  // park and the fifth waits for a parking bank, which holds the STATUS read
  // in the stream until a parked frame is served or fails.
  //
  // Bounds, with T = CPL_TIMEOUT pcie cycles (100 x 8.0 ns = 107 core cycles).
  // Once every earlier read has been sent or has failed, a read waits at most
  // T for a free tag and then fails unsent, and a read that is sent ends
  // within T. The first new read follows only failed ones, so the first
  // parked frame is served or dropped within 2T and the STATUS read is then
  // taken and answered. We allow 300 core cycles for the crossings, the
  // parking unit, the pipeline and the response, so the STATUS read must be
  // answered within 2T + 300 = 514 core cycles of being queued. Each later
  // read ends within 2T of the one ahead of it, so STATUS.IDLE must be set
  // within 6T + 1000 = 1642 cycles after that answer.
  localparam int LOST = 8;
  localparam int FRESH = 5;
  localparam int CPL_TIMEOUT = 100;

  initial begin : main
    bit [31:0] status;
    frame      status_read;
    longint    queued_at;
    longint    answered_at;
    int        timeout_core = int'($ceil(CPL_TIMEOUT * pcie_period / core_period));
    int        status_bound = 2 * timeout_core + 300;
    int        idle_bound = 6 * timeout_core + 1000;
    int        ready_low = 0;

    wait_core(8);
    #(core_period * 0.37);
    pcie_rst_n = 1;
    #(core_period * 1.71);
    core_rst_n = 1;
    wait_core(300);

    wait_idle(2000, status);
    write_register(16'h00c, CPL_TIMEOUT);

    // Every link tag lost
    for (int x = 1; x <= LOST; x++) begin
      lost_line[sgl_line(x)] = 1;
      model.fate[sgl_line(x)] = LINE_SILENT;
      open_exchange(x);
      send_and_wait(data_frame(exchange_id(x), 50));
      wait_reads(x, $sformatf("miss of exchange %0d", x));
      wait_idle(4 * timeout_core + 1000, status);
    end
    read_register(16'h010, status);
    note($sformatf("after the lost reads STATUS = 0x%08x", status));
    if (status[15:12] != 4'(LOST)) fail($sformatf("STATUS 0x%08x: %0d retired tags, expected %0d", status, status[15:12], LOST));
    if (!status[0]) fail($sformatf("STATUS 0x%08x: IDLE clear with only retired tags", status));
    check_counters("lost reads");

    // New exchanges, then their frames and a STATUS read queued together
    for (int x = LOST + 1; x <= LOST + FRESH; x++) open_exchange(x);
    for (int x = LOST + 1; x <= LOST + FRESH; x++) begin
      frame   f;
      group_t g;
      f = data_frame(exchange_id(x), 100);
      g.counter_if_none = DROP_FETCH;
      g.requires = -1;
      f.group = model.groups.size();
      model.groups.push_back(g);
      stream.push_back(f);
    end
    status_read = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), 16'h010});
    stream.push_back(status_read);
    queued_at = core_cycle;
    while (!(status_read.rsp != null && status_read.rsp.done) && core_cycle - queued_at < status_bound) begin
      @(posedge core_clk);
      if (!fc_rx_ready) ready_low++;
    end
    if (status_read.rsp != null && status_read.rsp.done) begin
      answered_at = core_cycle;
      note($sformatf("STATUS read answered %0d core cycles after it was queued: 0x%08x", answered_at - queued_at,
                     status_read.rsp.got.size() > 1 ? status_read.rsp.got[1] : 32'hdead_beef));
      $display("FIGURE status_answer_cycles %0d", answered_at - queued_at);
    end else begin
      fail($sformatf("STATUS read not answered within %0d core cycles of being queued (fc_rx_ready low in %0d of them, %0d line reads since the losses)",
                     status_bound, ready_low, read_after_loss));
    end

    // Each waiting frame served or dropped
    if (errors == 0) begin
      wait_idle(idle_bound, status);
      note($sformatf("STATUS = 0x%08x, %0d line reads after the losses", status, read_after_loss));
      model.settle_groups();
      check_counters("new frames");
      model.check_all_written();
      foreach (model.errors[i]) fail(model.errors[i]);
      if (rsp_expected.size() != 0) fail($sformatf("%0d responses never arrived", rsp_expected.size()));
    end

    note($sformatf("%0d line reads, %0d lost, %0d write requests", reads_seen, lost_reads, writes_seen));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
  // verilator lint_on IMPURE

  initial begin : watchdog
    #(1_000_000);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
