`timescale 1ns/1ps
// Self-checking top-level testbench of the receive DMA block
module rxdma_tb;
  import rxdma_model_pkg::*;

  // Clocks and resets
  realtime core_period = 7.518;
  realtime pcie_period = 8.0;
  logic core_clk = 0;
  logic pcie_clk = 0;
  logic core_rst_n = 0;
  logic pcie_rst_n = 0;

  // Frame stream
  logic         fc_rx_valid = 0;
  logic         fc_rx_ready;
  logic [63:0]  fc_rx_data = 0;
  logic         fc_rx_sof = 0;
  logic         fc_rx_eof = 0;
  logic [7:0]   fc_rx_keep = 0;

  // Responses
  logic         cfg_rsp_valid;
  logic         cfg_rsp_ready = 0;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_last;

  // PCIe links
  logic         pcie_wr_valid;
  logic         pcie_wr_ready = 0;
  logic [63:0]  pcie_wr_data;
  logic         pcie_wr_sop;
  logic         pcie_wr_eop;
  logic [5:0]   pcie_wr_len;
  logic [3:0]   pcie_wr_first_be;
  logic [3:0]   pcie_wr_last_be;
  logic         pcie_rd_valid;
  logic         pcie_rd_ready = 0;
  logic [63:0]  pcie_rd_addr;
  logic [2:0]   pcie_rd_tag;
  logic         pcie_cpl_valid = 0;
  logic         pcie_cpl_ready;
  logic [63:0]  pcie_cpl_data = 0;
  logic [2:0]   pcie_cpl_tag = 0;
  logic [2:0]   pcie_cpl_status = 0;
  logic         pcie_cpl_last = 0;

  // Through-bus and scan
  logic [143:0] txbus_in = 0;
  logic [143:0] txbus_out;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  rxdma dut (.*);

  // Bench state
  rxdma_model  model;
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned rng = 32'h1234_5678;
  int          errors = 0;
  longint      core_cycle = 0;
  longint      pcie_cycle = 0;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic void fail(string why);
    $display("BENCH FAIL: %s (%0.1f ns, core cycle %0d)", why, $realtime, core_cycle);
    errors++;
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endfunction

  initial begin
    real period;
    foreach (tag_busy[t]) begin
      tag_busy[t] = 0;
      tag_deadline[t] = 0;
      tag_request[t] = 0;
      tag_address[t] = 0;
      tag_stale[t] = 0;
      tag_retired[t] = 0;
    end
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng == 0) rng = 1;
    model = new();
  end

  always #(core_period / 2) core_clk = ~core_clk;

  initial begin
    #(1.3 + (seed % 7) * 0.37);
    forever #(pcie_period / 2) pcie_clk = ~pcie_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge pcie_clk) pcie_cycle <= pcie_cycle + 1;

  always @(posedge core_clk) begin
    if (errors >= 30) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  end

  localparam int COALESCE_SLOTS = 8;

  // Knobs set by each test
  int  fc_gap_percent = 0;
  bit  fc_pause = 0;
  int  rsp_stall_percent = 0;
  bit  rsp_block = 0;
  int  rd_ready_percent = 100;
  int  wr_ready_percent = 100;
  bit  wr_block = 0;
  int  cpl_latency_min = 20;
  int  cpl_latency_max = 40;
  bit  cpl_reorder = 0;
  int  cpl_gap_percent = 0;
  int  responder_percent = 0;
  bit  line_hold[longint unsigned];

  // Frame source

  // Context writes taken while tracking. One that has not been answered when a PCIe reset asserts
  // may have executed before the flush, and the sweep then clears it, or may execute after the
  // sweep, and then it stands. Which one is not seen at the ports, so a context read settles it.
  class context_record;
    int       exchange;
    context_t written;
    response  rsp;
    bit       open_at_reset;
    // The data frame that the stream held at the reset behind the write, processed as if the write
    // stood, with its bytes optional until the context read decides
    bit       tied;
    longint   tied_first;
    longint   tied_last;
    longint   tied_low[COUNTERS];
    longint   tied_high[COUNTERS];
  endclass

  context_record context_writes[$];

  class frame_item;
    logic [63:0]  data[$];
    bit           sof[$];
    bit           eof[$];
    bit [7:0]     keep[$];
    byte unsigned bytes[$];
    bit           to_model = 1;
    bit           optional;
    int           group_counter = -1;
    bit           group_after;
    bit           hold;
    int           hold_exchange;
    bit           started;
    bit           done;
    bit           must_miss;
    bit           drain_check;
    bit           pause_after;
    int           parks = -1;
    longint       start_cycle;
    longint       done_cycle;
    response      rsp;
    bit           data_frame;
    bit           in_doubt;
    bit           either_context;
    context_record tied;
    longint       serial_first;
    longint       serial_last;
    longint       delta_low[COUNTERS];
  endclass

  frame_item fc_items[$];
  frame_item fc_current;
  frame_item fc_history[$];
  int        fc_beat = 0;
  longint    fc_bytes = 0;
  bit        measuring = 0;
  bit        measure_started = 0;
  longint    measure_first = 0;
  longint    measure_last = 0;
  longint    measure_bytes = 0;
  longint    measure_skip_until = 0;
  int        must_misses = 0;

  function automatic frame_item make_item(byte unsigned frame_bytes[$]);
    frame_item f = new();
    int n = frame_bytes.size();
    f.bytes = frame_bytes;
    for (int b = 0; b < (n + 7) / 8; b++) begin
      logic [63:0] word = {rand32(), rand32()};
      int valid = (n - 8 * b >= 8) ? 8 : n - 8 * b;
      for (int i = 0; i < valid; i++) word[8*i +: 8] = frame_bytes[8*b + i];
      f.data.push_back(word);
      f.sof.push_back(b == 0);
      f.eof.push_back(b == (n + 7) / 8 - 1);
      f.keep.push_back(b == (n + 7) / 8 - 1 ? 8'(int'((1 << valid) - 1)) : 8'(rand32()));
    end
    return f;
  endfunction

  // The block may write payload before the frame's last beat, so the model takes the frame when its
  // first beat is accepted
  function automatic void frame_start(frame_item f);
    f.start_cycle = core_cycle;
    if (!f.to_model) return;
    // The core side may see the PCIe reset a few cycles late
    model.frame_optional = f.optional || reset_window;
    model.frame_group = -1;
    if (f.group_counter >= 0) begin
      group_t g;
      g.counter_if_none = f.group_counter;
      g.requires = f.group_after ? model.groups.size() - 1 : -1;
      model.groups.push_back(g);
      model.frame_group = model.groups.size() - 1;
    end
    if (f.hold) model.contexts[f.hold_exchange].held = 1;
    if (f.must_miss) must_misses++;
    model.frame_parks = f.must_miss ? 1 : f.parks;
    model.frame_stale = reset_window;
    if (f.tied != null) begin
      model.contexts[f.tied.exchange] = f.tied.written;
      model.contexts[f.tied.exchange].writes = 1;
      model.frame_optional = 1;
      f.tied.tied = 1;
      f.tied.tied_low = model.count_low;
      f.tied.tied_high = model.count_high;
    end
    f.serial_first = model.byte_serial;
    foreach (f.delta_low[i]) f.delta_low[i] = model.count_low[i];
    f.rsp = model.take_frame(f.bytes);
    f.serial_last = model.byte_serial;
    foreach (f.delta_low[i]) f.delta_low[i] = model.count_low[i] - f.delta_low[i];
    if (f.tied != null) begin
      f.tied.tied_first = f.serial_first;
      f.tied.tied_last = f.serial_last;
      foreach (f.tied.tied_low[i]) begin
        f.tied.tied_low[i] = model.count_low[i] - f.tied.tied_low[i];
        f.tied.tied_high[i] = model.count_high[i] - f.tied.tied_high[i];
      end
    end
    f.data_frame = f.bytes.size() >= 24 && f.bytes[0] == 8'h01 && f.bytes[13] == 0;
    if (doubt_tracking && f.data_frame) begin
      doubt_candidates.push_back(f);
      doubt_data_frames++;
      if (reset_window) begin
        doubt(f);
        window_frames++;
      end
    end
    if (doubt_tracking && f.bytes[0] == 8'hf2 && f.rsp != null) begin
      context_record r = new();
      r.exchange = f.bytes[24];
      r.written = model.contexts[r.exchange];
      r.rsp = f.rsp;
      r.open_at_reset = reset_window;
      context_writes.push_back(r);
    end
    if (f.either_context && f.rsp != null) begin
      for (int i = 1; i < f.rsp.expect_mask.size(); i++) f.rsp.expect_mask[i] = 0;
    end
    model.frame_parks = -1;
    model.frame_optional = 0;
    model.frame_stale = 0;
    model.frame_group = -1;
    // A context write drops every cached line that no frame uses, so any line may be read again
    if (f.bytes[0] == 8'hf2) line_filled.delete();
    if (f.rsp != null && f.drain_check) f.rsp.drain_serial = model.byte_serial;
    if (f.rsp != null) begin
      rsp_expected.push_back(f.rsp);
      match_responses();
    end
  endfunction

  function automatic void frame_complete(frame_item f);
    f.done = 1;
    f.done_cycle = core_cycle;
    fc_history.push_back(f);
    if (f.pause_after) fc_pause = 1;
  endfunction

  always @(posedge core_clk) begin : fc_source
    if (fc_rx_valid && fc_rx_ready && core_rst_n) begin
      int count;
      count = fc_rx_eof ? $countones(fc_rx_keep) : 8;
      fc_bytes += count;
      if (measuring && core_cycle >= measure_skip_until) begin
        if (!measure_started) measure_first = core_cycle;
        measure_started = 1;
        measure_last = core_cycle;
        measure_bytes += count;
      end
      if (fc_beat == 0) frame_start(fc_current);
      fc_current.started = 1;
      fc_beat++;
      if (fc_beat == fc_current.data.size()) begin
        frame_complete(fc_current);
        fc_current = null;
      end
    end
    if (!(fc_rx_valid && !(fc_rx_ready && core_rst_n))) begin
      if (fc_current == null && fc_items.size() > 0) begin
        fc_current = fc_items.pop_front();
        fc_beat = 0;
      end
      if (fc_current != null && !fc_pause && !chance(fc_gap_percent)) begin
        fc_rx_valid <= 1;
        fc_rx_data <= fc_current.data[fc_beat];
        fc_rx_sof <= fc_current.sof[fc_beat];
        fc_rx_eof <= fc_current.eof[fc_beat];
        fc_rx_keep <= fc_current.keep[fc_beat];
      end else begin
        fc_rx_valid <= 0;
        fc_rx_data <= {rand32(), rand32()};
        fc_rx_sof <= rand32() % 2;
        fc_rx_eof <= rand32() % 2;
      end
    end
  end
  // verilator lint_off IMPURE
  task automatic send(frame_item f); /*verilator no_inline_task*/
    fc_items.push_back(f);
  endtask

  task automatic wait_core(int cycles); /*verilator no_inline_task*/
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit = 200000); /*verilator no_inline_task*/
    int waited = 0;
    while (fc_items.size() > 0 || fc_current != null) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("frame stream stalled for %0d cycles with %0d frames waiting", limit, fc_items.size()));
        return;
      end
    end
  endtask

  task automatic wait_started(frame_item f, int limit = 20000); /*verilator no_inline_task*/
    int waited = 0;
    while (!f.started) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail("frame not started in time");
        return;
      end
    end
  endtask

  task automatic wait_done(frame_item f, int limit = 20000); /*verilator no_inline_task*/
    int waited = 0;
    while (!f.done) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail("frame not accepted in time");
        return;
      end
    end
  endtask

  // Frame builders

  function automatic void header(ref byte unsigned f[$], input byte unsigned r_ctl, bit [15:0] ox_id,
                                 bit [31:0] offset, bit end_sequence = 0, byte unsigned df_ctl = 0,
                                 bit exchange_context = 1, bit [15:0] rx_id = 16'(rand32()));
    f.delete();
    for (int i = 0; i < 24; i++) f.push_back(byte'(rand32()));
    f[0] = r_ctl;
    f[9][7] = exchange_context;
    f[9][3] = end_sequence;
    f[13] = df_ctl;
    f[16] = ox_id[15:8];
    f[17] = ox_id[7:0];
    f[18] = rx_id[15:8];
    f[19] = rx_id[7:0];
    f[20] = offset[31:24];
    f[21] = offset[23:16];
    f[22] = offset[15:8];
    f[23] = offset[7:0];
  endfunction

  // The HBA's exchange ID goes into OX_ID when it originated the exchange (F_CTL bit 23 set) and into
  // RX_ID when it is the responder. The other ID field carries the peer's ID.
  function automatic frame_item data_item(bit [15:0] id, bit [31:0] offset, int length,
                                          bit end_sequence = 0, bit responder = 0,
                                          bit [15:0] peer = 16'(rand32()));
    byte unsigned f[$];
    if (responder) header(f, 8'h01, peer, offset, end_sequence, 0, 0, id);
    else header(f, 8'h01, id, offset, end_sequence, 0, 1, peer);
    for (int i = 0; i < length; i++) f.push_back(byte'(rand32()));
    return make_item(f);
  endfunction

  function automatic frame_item config_item(byte unsigned r_ctl, longint unsigned beat0,
                                            longint unsigned beat1 = 0, int beats = 1);
    byte unsigned f[$];
    header(f, r_ctl, 16'(rand32()), rand32());
    for (int i = 0; i < 8 * beats; i++) begin
      if (i < 8) f.push_back(beat0[8*i +: 8]);
      else if (i < 16) f.push_back(beat1[8*i - 64 +: 8]);
      else f.push_back(byte'(rand32()));
    end
    return make_item(f);
  endfunction

  function automatic frame_item register_write_item(bit [15:0] address, bit [31:0] value);
    return config_item(8'hf0, {value, 16'(rand32()), address});
  endfunction

  function automatic frame_item register_read_item(bit [15:0] address);
    return config_item(8'hf1, {32'(rand32()), 16'(rand32()), address});
  endfunction

  function automatic frame_item context_write_item(bit [15:0] id, bit valid, bit [31:0] start,
                                                   longint unsigned base);
    return config_item(8'hf2, {start, 15'(rand32()), valid, id}, base | (rand32() % 64), 2);
  endfunction

  function automatic frame_item context_read_item(int x);
    return config_item(8'hf3, {32'(rand32()), 24'(rand32()), 8'(x)});
  endfunction

  // Response sink

  response   rsp_expected[$];
  bit [31:0] rsp_words[$];
  bit        rsp_lasts[$];

  function automatic void match_responses();
    while (rsp_expected.size() > 0) begin
      int end_at = -1;
      response r;
      string why;
      foreach (rsp_lasts[i]) begin
        if (rsp_lasts[i] && end_at < 0) end_at = i;
      end
      if (end_at < 0) return;
      r = rsp_expected.pop_front();
      for (int i = 0; i <= end_at; i++) begin
        r.got.push_back(rsp_words.pop_front());
        void'(rsp_lasts.pop_front());
      end
      r.done = 1;
      why = model.check_response(r);
      if (why != "") fail(why);
    end
  endfunction

  // A context write is answered only after every earlier processed byte has been taken on pcie_wr.
  // Called at both clocks, so a response that appears before the last beat is seen at the next edge.
  function automatic void check_drained();
    string first;
    int n;
    if (!(cfg_rsp_valid && core_rst_n) || rsp_words.size() != 0 || rsp_expected.size() == 0) return;
    if (rsp_expected[0].drain_serial < 0) return;
    n = model.take_unwritten_before(rsp_expected[0].drain_serial, first);
    if (n > 0) fail($sformatf("%s on cfg_rsp with %0d host bytes of earlier frames still unwritten (first at %s)",
                              rsp_expected[0].what, n, first));
    rsp_expected[0].drain_serial = -1;
  endfunction

  always @(posedge core_clk) begin : response_sink
    check_drained();
    if (cfg_rsp_valid && cfg_rsp_ready && core_rst_n) begin
      rsp_words.push_back(cfg_rsp_data);
      rsp_lasts.push_back(cfg_rsp_last);
      if (rsp_words.size() > 5 && rsp_expected.size() == 0) begin
        fail("response words with no configuration frame to answer");
        rsp_words.delete();
        rsp_lasts.delete();
      end
      match_responses();
    end
    cfg_rsp_ready <= !rsp_block && !chance(rsp_stall_percent);
  end

  task automatic wait_response(frame_item f, int limit = 20000); /*verilator no_inline_task*/
    int waited = 0;
    wait_done(f, limit);
    while (f.rsp != null && !f.rsp.done) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("no %s", f.rsp.what));
        f.rsp.done = 1;
        return;
      end
    end
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value); /*verilator no_inline_task*/
    frame_item f = register_read_item(address);
    send(f);
    wait_response(f);
    value = (f.rsp != null && f.rsp.got.size() > 1) ? f.rsp.got[1] : 32'hdead_beef;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] value); /*verilator no_inline_task*/
    frame_item f = register_write_item(address, value);
    send(f);
    wait_response(f);
  endtask

  // Host memory: SGL line reads and completions

  typedef struct {
    longint unsigned address;
    int              tag;
    longint          due;
    bit              error;
    bit              silent;
    bit              late;
    logic [63:0]     line[8];
  } completion_t;

  completion_t cpl_waiting[$];
  completion_t cpl_now;
  bit          cpl_active = 0;
  int          cpl_beat = 0;
  bit          tag_busy[8];
  bit          tag_stale[8];
  bit          tag_retired[8];
  int          tag_uses[8];
  longint      tag_deadline[8];
  longint      tag_request[8];
  longint unsigned tag_address[8];
  int          reads_seen = 0;
  int          reads_epoch = 0;
  int          fetch_failures = 0;
  int          fetch_failures_epoch = 0;
  int          line_reads[longint unsigned];
  longint      line_filled[longint unsigned];
  bit          loose_reads = 0;

  function automatic int lines_in_set(longint unsigned line_address);
    int n = 0;
    longint unsigned a;
    if (model.allowed_line.first(a)) begin
      do begin
        if (a[11:6] == line_address[11:6]) n++;
      end while (model.allowed_line.next(a));
    end
    return n;
  endfunction

  function automatic void take_read(longint unsigned address, int tag);
    completion_t c;
    line_fate_e f = model.line_fate(address);
    reads_seen++;
    reads_epoch++;
    if (address[5:0] != 0) fail($sformatf("line read at 0x%0h is not 64-byte aligned", address));
    if (tag_busy[tag]) fail($sformatf("line read 0x%0h reuses outstanding tag %0d", address, tag));
    if (tag_retired[tag]) begin
      fail($sformatf("line read 0x%0h uses tag %0d, retired since its read timed out, before its late completion came",
                     address, tag));
    end
    tag_retired[tag] = 0;
    tag_uses[tag]++;
    tag_stale[tag] = 0;
    model.requested[address] = 1;
    model.line_read(address);
    if (!model.allowed_line.exists(address & ~64'h3f)) begin
      fail($sformatf("line read at 0x%0h, which no frame or prefetch needs", address));
    end
    if (line_reads.exists(address)) line_reads[address]++;
    else line_reads[address] = 1;
    // A second read of a line that was filled and shares its two-way set with at most one other line
    if (!loose_reads && f == LINE_GOOD && line_filled.exists(address)
        && pcie_cycle - line_filled[address] > 200 && lines_in_set(address) <= 2) begin
      fail($sformatf("line 0x%0h read %0d times although nothing could evict it", address,
                     line_reads[address]));
    end
    tag_busy[tag] = 1;
    tag_request[tag] = pcie_cycle;
    tag_address[tag] = address;
    tag_deadline[tag] = pcie_cycle + ((model.cpl_timeout == 0) ? 1 : model.cpl_timeout) - 4;
    c.address = address;
    c.tag = tag;
    c.due = pcie_cycle + pick(cpl_latency_min, cpl_latency_max);
    c.error = (f == LINE_ERROR);
    c.silent = (f == LINE_SILENT);
    c.late = 0;
    for (int k = 0; k < 8; k++) c.line[k] = model.get_word(address + 8 * k, 8);
    if (c.silent) return;
    cpl_waiting.push_back(c);
  endfunction

  function automatic bit cpl_eligible(completion_t c);
    if (c.due > pcie_cycle) return 0;
    if (line_hold.exists(c.address) && line_hold[c.address]) return 0;
    if (c.late) return !tag_busy[c.tag];
    return tag_busy[c.tag] && tag_address[c.tag] == c.address && pcie_cycle + 24 < tag_deadline[c.tag];
  endfunction

  bit          pcie_reset_before = 0;
  bit          stray_after_reset = 0;

  // The PCIe reset as the pcie-side processes see it, so that a pulse between two edges still
  // counts at the next one
  logic        pcie_reset_recent = 1;

  always @(posedge pcie_clk or negedge pcie_rst_n) begin
    if (!pcie_rst_n) pcie_reset_recent <= 1;
    else pcie_reset_recent <= 0;
  end

  always @(posedge pcie_clk) begin : host_reads
    if (pcie_reset_recent) begin
      if (pcie_rd_valid || pcie_cpl_ready) fail("PCIe read side active during its reset");
      foreach (tag_busy[t]) begin
        tag_busy[t] = 0;
        tag_retired[t] = 0;
      end
      cpl_waiting.delete();
      cpl_active = 0;
      pcie_cpl_valid <= 0;
      pcie_rd_ready <= chance(50);
      pcie_reset_before = 1;
    end else begin
      // A completion of a read that the reset abandoned, offered in the first cycle after it
      if (pcie_reset_before) begin
        if (pcie_cpl_ready) fail("pcie_cpl_ready high in the first cycle after the PCIe reset");
        if (stray_after_reset) late_completion(pick(0, 7));
        pcie_reset_before = 0;
      end
      if (pcie_rd_valid && pcie_rd_ready) take_read(pcie_rd_addr, pcie_rd_tag);

      foreach (tag_busy[t]) begin
        if (tag_busy[t] && pcie_cycle >= tag_deadline[t] && !(cpl_active && cpl_now.tag == t && !cpl_now.late)) begin
          tag_busy[t] = 0;
          tag_retired[t] = 1;
          if (!tag_stale[t]) begin
            model.requested[tag_address[t]] = 0;
            fetch_failures++;
            fetch_failures_epoch++;
          end
          for (int i = cpl_waiting.size() - 1; i >= 0; i--) begin
            if (cpl_waiting[i].tag == t && !cpl_waiting[i].late) cpl_waiting.delete(i);
          end
        end
      end

      if (pcie_cpl_valid && pcie_cpl_ready) begin
        cpl_beat++;
        if (pcie_cpl_last) begin
          cpl_active = 0;
          if (cpl_now.late) begin
            tag_retired[cpl_now.tag] = 0;
          end else begin
            tag_busy[cpl_now.tag] = 0;
            if (!tag_stale[cpl_now.tag]) begin
              model.requested[cpl_now.address] = 0;
              if (!cpl_now.error) begin
                line_filled[cpl_now.address] = pcie_cycle;
                model.resident[cpl_now.address] = 1;
              end else begin
                fetch_failures++;
                fetch_failures_epoch++;
              end
            end
          end
        end
      end

      if (!(pcie_cpl_valid && !pcie_cpl_ready)) begin
        if (!cpl_active) begin
          int chosen;
          chosen = -1;
          foreach (cpl_waiting[i]) begin
            if (cpl_eligible(cpl_waiting[i]) && (chosen < 0 || (cpl_reorder && chance(40)))) chosen = i;
          end
          if (chosen >= 0) begin
            cpl_now = cpl_waiting[chosen];
            cpl_waiting.delete(chosen);
            cpl_active = 1;
            cpl_beat = 0;
          end
        end
        if (cpl_active && !chance(cpl_gap_percent)) begin
          pcie_cpl_valid <= 1;
          pcie_cpl_tag <= 3'(cpl_now.tag);
          pcie_cpl_status <= cpl_now.error ? 3'(pick(1, 7)) : 3'd0;
          pcie_cpl_data <= cpl_now.error ? {rand32(), rand32()} : cpl_now.line[cpl_beat];
          pcie_cpl_last <= cpl_now.error || cpl_beat == 7;
        end else begin
          pcie_cpl_valid <= 0;
          pcie_cpl_data <= {rand32(), rand32()};
          pcie_cpl_tag <= 3'(rand32());
          pcie_cpl_last <= rand32() % 2;
        end
      end
      pcie_rd_ready <= chance(rd_ready_percent);
    end
  end

  int reads_peak = 0;

  always @(posedge pcie_clk) begin : read_count
    int busy;
    busy = 0;
    foreach (tag_busy[t]) busy += tag_busy[t];
    if (busy > reads_peak) reads_peak = busy;
  end

  function automatic bit tags_outstanding();
    foreach (tag_busy[t]) if (tag_busy[t]) return 1;
    return 0;
  endfunction

  // Completion for a tag that is no longer outstanding
  function automatic void late_completion(int tag, longint unsigned line_from = 0);
    completion_t c;
    c.address = 64'hffff_ffc0;
    c.tag = tag;
    c.due = pcie_cycle;
    c.error = 0;
    c.silent = 0;
    c.late = 1;
    for (int k = 0; k < 8; k++) c.line[k] = (line_from != 0) ? model.get_word(line_from + 8 * k, 8) : {rand32(), rand32()};
    cpl_waiting.push_back(c);
  endfunction

  // Host memory: write requests

  bit          wr_in_request = 0;
  int          wr_beats_left = 0;
  longint unsigned wr_address = 0;
  int          wr_length = 0;
  bit [3:0]    wr_first_be = 0;
  bit [3:0]    wr_last_be = 0;
  bit [31:0]   wr_dwords[$];
  int          writes_seen = 0;
  int          writes_epoch = 0;
  int          write_bytes = 0;
  longint      wr_offer_cycle = -1;
  longint      wr_request_offered = 0;

  // Bytes pending at a reset are stale. After a core reset only the request in progress when the
  // PCIe side saw it may still carry some; after a PCIe reset none may leave.
  string       stale_reset = "";
  longint      stale_reset_cycle = 0;
  bit          stale_request_allowed = 0;

  function automatic bit contiguous_be(bit [3:0] be);
    return be inside {4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110, 4'b1100,
                      4'b0111, 4'b1110, 4'b1111};
  endfunction

  function automatic void write_header();
    longint unsigned first_byte;
    longint unsigned last_byte;
    int low = 0;
    int high = 3;
    wr_address = pcie_wr_data;
    wr_request_offered = wr_offer_cycle;
    wr_offer_cycle = -1;
    wr_length = pcie_wr_len;
    wr_first_be = pcie_wr_first_be;
    wr_last_be = pcie_wr_last_be;
    if (pcie_wr_eop) fail("write header beat with eop set");
    if (wr_address[1:0] != 0) fail($sformatf("write address 0x%0h is not a dword address", wr_address));
    if (wr_length < 1 || wr_length > 32) fail($sformatf("write length %0d dwords", wr_length));
    if (wr_length == 1) begin
      if (wr_last_be != 0) fail("one-dword write with last byte enables set");
      if (!contiguous_be(wr_first_be)) fail($sformatf("one-dword write with byte enables %b", wr_first_be));
    end else begin
      if (!(wr_first_be inside {4'b1111, 4'b1110, 4'b1100, 4'b1000})) begin
        fail($sformatf("first byte enables %b leave a gap", wr_first_be));
      end
      if (!(wr_last_be inside {4'b1111, 4'b0111, 4'b0011, 4'b0001})) begin
        fail($sformatf("last byte enables %b leave a gap", wr_last_be));
      end
    end
    while (low < 4 && !wr_first_be[low]) low++;
    if (wr_length == 1) begin
      while (high > 0 && !wr_first_be[high]) high--;
    end else begin
      while (high > 0 && !wr_last_be[high]) high--;
    end
    first_byte = wr_address + low;
    last_byte = wr_address + 4 * (wr_length - 1) + high;
    if (first_byte[63:7] != last_byte[63:7]) begin
      fail($sformatf("write 0x%0h..0x%0h crosses a 128-byte window", first_byte, last_byte));
    end
    wr_beats_left = (wr_length + 1) / 2;
    wr_dwords.delete();
    wr_in_request = 1;
  endfunction

  // Finds the frame whose payload holds a wrongly written run of bytes
  function automatic void trace_bytes(byte unsigned run[$]);
    frame_item all[$] = fc_history;
    if (fc_current != null) all.push_back(fc_current);
    foreach (all[n]) begin
      for (int b = 24; b + run.size() <= all[n].bytes.size(); b++) begin
        bit same = 1;
        foreach (run[i]) if (all[n].bytes[b + i] != run[i]) same = 0;
        if (same) begin
          note($sformatf("written bytes are payload bytes %0d.. of frame %0d (F_CTL bit 23 %0d, OX_ID 0x%02x%02x, RX_ID 0x%02x%02x, offset 0x%02x%02x%02x%02x, %0d payload bytes)",
                         b - 24, n, all[n].bytes[9][7], all[n].bytes[16], all[n].bytes[17], all[n].bytes[18],
                         all[n].bytes[19], all[n].bytes[20], all[n].bytes[21], all[n].bytes[22], all[n].bytes[23],
                         all[n].bytes.size() - 24));
        end
      end
    end
  endfunction

  bit traced = 0;

  function automatic void write_apply();
    byte unsigned run[$];
    byte unsigned bad[$];
    bit wrong = 0;
    int wrong_bytes = 0;
    int stale = 0;
    for (int k = 0; k < wr_length; k++) begin
      bit [3:0] be = (k == 0) ? wr_first_be : (k == wr_length - 1) ? wr_last_be : 4'hf;
      for (int i = 0; i < 4; i++) begin
        if (be[i]) begin
          string why = model.host_write(wr_address + 4 * k + i, wr_dwords[k][8*i +: 8]);
          stale += model.stale_hit;
          run.push_back(wr_dwords[k][8*i +: 8]);
          write_bytes++;
          // One failure for each write request, with the count of its wrong bytes
          if (why != "") begin
            if (!wrong) fail(why);
            wrong = 1;
            wrong_bytes++;
          end
          if (wrong && bad.size() < 8) bad.push_back(wr_dwords[k][8*i +: 8]);
        end
      end
    end
    if (wrong_bytes > 1) note($sformatf("write to 0x%0h has %0d wrong bytes of %0d", wr_address, wrong_bytes, run.size()));
    if (wrong && !traced && run.size() >= 4) begin
      traced = 1;
      note($sformatf("write to 0x%0h, %0d bytes", wr_address, run.size()));
      trace_bytes(run);
      trace_bytes(bad);
    end
    if (stale > 0) begin
      // The synchronizer takes up to three pcie edges; one more is allowed for the offer itself
      if (stale_request_allowed && wr_request_offered >= 0 && wr_request_offered <= stale_reset_cycle + 4) begin
        note($sformatf("write to 0x%0h with %0d bytes from before the %s was in progress at the reset", wr_address,
                       stale, stale_reset));
      end else begin
        fail($sformatf("write to 0x%0h carries %0d bytes from before the %s (header offered at pcie cycle %0d, reset at %0d)",
                       wr_address, stale, stale_reset, wr_request_offered, stale_reset_cycle));
      end
      stale_request_allowed = 0;
    end
    writes_seen++;
    writes_epoch++;
    wr_in_request = 0;
  endfunction

  always @(posedge pcie_clk) begin : host_writes
    if (pcie_reset_recent) begin
      if (pcie_wr_valid) fail("PCIe write valid during its reset");
      wr_in_request = 0;
      wr_offer_cycle = -1;
      pcie_wr_ready <= chance(50);
    end else begin
      check_drained();
      if (pcie_wr_valid && !wr_in_request && wr_offer_cycle < 0) wr_offer_cycle = pcie_cycle;
      if (pcie_wr_valid && pcie_wr_ready) begin
        if (!wr_in_request) begin
          if (!pcie_wr_sop) fail("write data beat without a header beat");
          else write_header();
        end else begin
          if (pcie_wr_sop) fail("header beat inside a write request");
          wr_dwords.push_back(pcie_wr_data[31:0]);
          wr_dwords.push_back(pcie_wr_data[63:32]);
          wr_beats_left--;
          if (pcie_wr_eop != (wr_beats_left == 0)) fail("write eop on the wrong beat");
          if (wr_beats_left == 0) write_apply();
        end
      end
      pcie_wr_ready <= !wr_block && chance(wr_ready_percent);
    end
  end

  // Port rules

  int     cfg_violations;
  int     wr_violations;
  int     rd_violations;
  int     cfg_transfers;
  int     wr_transfers;
  int     rd_transfers;
  int     pcie_reset_core_cycles = 0;
  bit     core_reset_drain = 0;
  bit [143:0] txbus_history[$];
  int     reported_violations = 0;

  rxdma_handshake_check #(.WIDTH(33)) cfg_rule (
    .clk(core_clk), .exempt(!core_rst_n), .valid(cfg_rsp_valid), .ready(cfg_rsp_ready),
    .payload({cfg_rsp_last, cfg_rsp_data}), .violations(cfg_violations), .transfers(cfg_transfers));

  rxdma_handshake_check #(.WIDTH(80)) wr_rule (
    .clk(pcie_clk), .exempt(pcie_reset_recent), .valid(pcie_wr_valid), .ready(pcie_wr_ready),
    .payload({pcie_wr_data, pcie_wr_sop, pcie_wr_eop, pcie_wr_len,
              pcie_wr_sop ? {pcie_wr_first_be, pcie_wr_last_be} : 8'd0}),
    .violations(wr_violations), .transfers(wr_transfers));

  rxdma_handshake_check #(.WIDTH(67)) rd_rule (
    .clk(pcie_clk), .exempt(pcie_reset_recent), .valid(pcie_rd_valid), .ready(pcie_rd_ready),
    .payload({pcie_rd_addr, pcie_rd_tag}), .violations(rd_violations), .transfers(rd_transfers));

  always @(posedge core_clk) begin : port_rules
    if (cfg_violations + wr_violations + rd_violations > reported_violations) begin
      fail($sformatf("valid dropped or beat changed before ready (cfg_rsp %0d, pcie_wr %0d, pcie_rd %0d)",
                     cfg_violations, wr_violations, rd_violations));
      reported_violations = cfg_violations + wr_violations + rd_violations;
    end

    if (!core_rst_n && fc_rx_ready) fail("fc_rx_ready high during the core reset");
    if (!core_rst_n && cfg_rsp_valid) fail("cfg_rsp_valid high during the core reset");
    pcie_reset_core_cycles = pcie_rst_n ? 0 : pcie_reset_core_cycles + 1;
    if (pcie_reset_core_cycles > 4 && fc_rx_ready) fail("fc_rx_ready high during the PCIe reset");
    if (core_reset_drain && core_rst_n && fc_rx_ready) begin
      if (tags_outstanding()) fail("fc_rx_ready rose after the core reset with line reads outstanding");
      if (wr_in_request) fail("fc_rx_ready rose after the core reset with a write request in progress");
      core_reset_drain = 0;
    end

    // scan_out goes unchecked, because a stitched netlist drives it from the last flop of each chain
    if (txbus_history.size() == 3) begin
      if (txbus_out !== txbus_history[0]) begin
        fail($sformatf("txbus_out %h, expected %h", txbus_out, txbus_history[0]));
      end
      void'(txbus_history.pop_front());
    end
    begin
      bit [143:0] next;
      next = {rand32(), rand32(), rand32(), rand32(), 16'(rand32())};
      txbus_in <= next;
      txbus_history.push_back(next);
    end
    scan_in <= 8'(rand32());
  end

  // No beat on any port for a long time while frames wait is a hang
  longint quiet_cycles = 0;

  always @(posedge core_clk) begin : progress
    if ((fc_rx_valid && fc_rx_ready) || pcie_wr_valid || pcie_rd_valid || pcie_cpl_valid || cfg_rsp_valid
        || fc_current == null) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (quiet_cycles == 30000 && fc_current != null) begin
      frame_item f;
      bit held;
      f = fc_current;
      held = 0;
      foreach (line_hold[a]) held |= line_hold[a];
      fail($sformatf("no progress for 30000 cycles: frame of R_CTL 0x%02x OX_ID 0x%02x%02x offset 0x%02x%02x%02x%02x, %0d bytes, beat %0d waits; fc_rx_ready %b, %0d line reads outstanding, bench holding lines %b",
                     f.bytes[0], f.bytes[16], f.bytes[17], f.bytes[20], f.bytes[21], f.bytes[22], f.bytes[23],
                     f.bytes.size(), fc_beat, fc_rx_ready, $countones({tag_busy[0], tag_busy[1], tag_busy[2], tag_busy[3],
                     tag_busy[4], tag_busy[5], tag_busy[6], tag_busy[7]}), held));
    end
  end

  // Resets

  bit     pcie_reset_seen = 0;
  int     pcie_resets_since = 0;
  bit     reset_window = 0;

  // Data frames that a PCIe reset may have caught. Each one loosens the counts it implies, because
  // the flush may have dropped it before or after its activation.
  bit        doubt_tracking = 0;
  frame_item doubt_candidates[$];
  int        doubt_data_frames = 0;
  int        doubt_frames = 0;
  int        window_frames = 0;
  bit        quiet_reset = 0;

  function automatic void doubt(frame_item f);
    counter_e loosened[7] = '{DATA_FRAMES, DROP_EXCHANGE, DROP_OFFSET, DROP_SGL_END, DROP_LONG, DROP_FETCH,
                              MISSES};
    if (f.in_doubt) return;
    f.in_doubt = 1;
    doubt_frames++;
    foreach (loosened[i]) model.count_low[loosened[i]] -= f.delta_low[loosened[i]];
    model.count_high[DROP_RESET] += 1;
    // Parked behind its exchange and not yet counted, the flush counts it as processed
    if (f.delta_low[DROP_EXCHANGE] > 0) model.count_high[DATA_FRAMES] += 1;
  endfunction

  // At a PCIe reset: frames with no byte to write, or with bytes still unwritten
  function automatic void doubt_unfinished();
    longint serials[$];
    model.unwritten_serials(serials);
    foreach (doubt_candidates[i]) begin
      frame_item f = doubt_candidates[i];
      int low = 0;
      int high = serials.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (serials[middle] < f.serial_first) low = middle + 1;
        else high = middle;
      end
      if (f.serial_first == f.serial_last || (low < serials.size() && serials[low] < f.serial_last)) doubt(f);
    end
  endfunction

  task automatic start_resets(); /*verilator no_inline_task*/
    core_rst_n = 0;
    pcie_rst_n = 0;
    wait_core(8);
    #(core_period * 0.37);
    pcie_rst_n = 1;
    #(core_period * 1.71);
    core_rst_n = 1;
    wait_ready(4000, "after power-up");
  endtask

  task automatic wait_ready(int limit, string when); /*verilator no_inline_task*/
    int waited = 0;
    while (!(fc_rx_ready && core_rst_n && pcie_rst_n)) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("fc_rx_ready never rose %s", when));
        return;
      end
    end
  endtask

  // Waits for the first edge at which fc_rx_ready is high and checks that a beat offered then is taken
  task automatic expect_first_access(string when); /*verilator no_inline_task*/
    int waited = 0;
    forever begin
      @(posedge core_clk);
      if (fc_rx_ready && core_rst_n && pcie_rst_n) break;
      waited++;
      if (waited == 20000) begin
        fail($sformatf("fc_rx_ready never rose %s", when));
        return;
      end
    end
    if (!fc_rx_valid) fail($sformatf("bench offered no beat in the first ready cycle %s", when));
    note($sformatf("fc_rx_ready rose %s after %0d cycles, beat taken in the first cycle", when, waited));
  endtask

  task automatic core_reset_pulse(int cycles); /*verilator no_inline_task*/
    #(core_period * 0.29);
    core_rst_n = 0;
    model.mark_stale();
    stale_reset = "core reset";
    stale_reset_cycle = pcie_cycle;
    stale_request_allowed = 1;
    core_reset_drain = 1;
    foreach (rsp_expected[i]) rsp_expected[i].done = 1;
    rsp_expected.delete();
    rsp_words.delete();
    rsp_lasts.delete();
    model.reset_core();
    foreach (tag_stale[t]) tag_stale[t] = tag_busy[t];
    must_misses = 0;
    line_reads.delete();
    line_filled.delete();
    wait_core(cycles);
    #(core_period * 0.41);
    core_rst_n = 1;
  endtask

  task automatic pcie_reset_pulse(int cycles); /*verilator no_inline_task*/
    pcie_reset_seen = 1;
    pcie_resets_since++;
    #(pcie_period * 0.33);
    pcie_rst_n = 0;
    reset_window = 1;
    model.mark_stale();
    stale_reset = "PCIe reset";
    stale_request_allowed = 0;
    line_reads.delete();
    line_filled.delete();
    foreach (line_hold[a]) line_hold[a] = 0;
    repeat (cycles) @(posedge pcie_clk);
    #(pcie_period * 0.52);
    pcie_rst_n = 1;
    reset_window = 0;
  endtask

  // Exchanges and host buffers

  typedef struct {
    int              index;
    bit [15:0]       id;
    bit              responder;
    bit [15:0]       peer;
    longint unsigned sgl;
    int              entries;
    longint unsigned next_offset;
    longint unsigned end_offset;
    longint unsigned start_offset;
  } exchange_t;

  exchange_t       exchanges[256];
  int              sgl_page = 0;
  int              sgl_set = 0;
  longint unsigned buffer_next = 64'h0000_00a5_1000_0000;

  function automatic longint unsigned new_sgl(int lines);
    longint unsigned base;
    if (sgl_set + lines > 64) begin
      sgl_page++;
      sgl_set = 0;
    end
    // Upper address bits set in every part of the next line sum
    base = 64'he6b2_9d78_0000_0000 + sgl_page * 4096 + sgl_set * 64;
    sgl_set += lines;
    return base;
  endfunction

  function automatic longint unsigned new_buffer(int length, int misalign);
    longint unsigned at = buffer_next + misalign;
    buffer_next = (at + length + 4095) & ~64'hfff;
    return at;
  endfunction

  // One exchange with an SGL of given entry lengths; unaligned buffers when asked
  function automatic void make_exchange(int x, int lengths[$], bit unaligned, bit [31:0] start = 0,
                                        longint unsigned sgl = 0, int last_at = -1);
    int n = lengths.size();
    exchanges[x].index = x;
    exchanges[x].id = {8'(pick(1, 255)), 8'(x)};
    exchanges[x].responder = chance(responder_percent);
    exchanges[x].peer = 16'(rand32());
    exchanges[x].sgl = (sgl != 0) ? sgl : new_sgl((n + 3) / 4);
    exchanges[x].entries = n;
    exchanges[x].next_offset = start;
    exchanges[x].end_offset = start;
    exchanges[x].start_offset = start;
    for (int j = 0; j < n; j++) begin
      longint unsigned buffer = new_buffer(lengths[j], unaligned ? pick(0, 63) : 0);
      bit last = (last_at < 0) ? (j == n - 1) : (j == last_at);
      model.put_entry(exchanges[x].sgl, j, buffer, lengths[j], last, rand32() & 32'hffff_fffe);
      if (last_at < 0 || j <= last_at) exchanges[x].end_offset += lengths[j];
    end
    // Entries after the last one in a line hold noise
    for (int j = n; j % 4 != 0; j++) begin
      model.put_entry(exchanges[x].sgl, j, {rand32(), rand32()}, rand32(), rand32() % 2, rand32());
    end
  endfunction

  function automatic frame_item context_for(int x, bit valid = 1);
    longint unsigned start = exchanges[x].next_offset;
    return context_write_item(exchanges[x].id, valid, start[31:0], exchanges[x].sgl);
  endfunction

  // Next data frame of an exchange, continuing from its last offset
  function automatic frame_item next_data(int x, int length, bit end_sequence = 0, int skip = 0);
    frame_item f;
    exchanges[x].next_offset += skip;
    f = data_item(exchanges[x].id, exchanges[x].next_offset[31:0], length, end_sequence, exchanges[x].responder,
                  exchanges[x].peer);
    exchanges[x].next_offset += length;
    return f;
  endfunction

  function automatic longint unsigned entry_line(int x, int entry);
    return (exchanges[x].sgl + 16 * entry) & ~64'h3f;
  endfunction

  // Idle, counters and the final check

  task automatic wait_idle(int limit = 400000); /*verilator no_inline_task*/
    bit [31:0] status;
    longint started = core_cycle;
    wait_sent();
    forever begin
      read_register(16'h010, status);
      if (status[0] && !status[1]) begin
        if (status[6:4] != 0 || status[11:8] != 0) begin
          fail($sformatf("STATUS 0x%08x: IDLE set with parked frames or reads outstanding", status));
        end
        return;
      end
      if (core_cycle - started > limit) begin
        fail($sformatf("STATUS.IDLE not set after %0d cycles (STATUS 0x%08x)", limit, status));
        return;
      end
      wait_core(40);
    end
  endtask

  // Frames still queued or in progress count as unwritten, since the model takes a frame only at its first beat
  task automatic wait_written(int limit, string what); /*verilator no_inline_task*/
    longint started = core_cycle;
    while (fc_items.size() > 0 || fc_current != null || model.must_pending > 0) begin
      @(posedge core_clk);
      if (core_cycle - started > limit) begin
        fail($sformatf("%s: %0d host bytes still unwritten after %0d cycles", what, model.must_pending, limit));
        return;
      end
    end
  endtask

  string counter_names[COUNTERS] = '{"DATA_FRAMES", "CONFIG_FRAMES", "DROP_FORMAT", "DROP_EXCHANGE",
    "DROP_OFFSET", "DROP_SGL_END", "DROP_LONG", "DROP_FETCH", "DROP_CANCEL", "DROP_RESET", "MISSES",
    "LINE_READS", "HOST_WRITES", "FETCH_ERRORS"};

  longint counter_read[COUNTERS];

  // Reads every counter once idle; resync adopts the values read where a range was allowed
  task automatic check_counters(string phase, bit resync = 0); /*verilator no_inline_task*/
    frame_item reads[COUNTERS];
    wait_idle();
    model.settle_groups();
    model.parkable.delete();
    model.behind.delete();
    model.count_low[MISSES] = (must_misses > model.count_low[MISSES]) ? must_misses : model.count_low[MISSES];
    for (int i = 0; i < COUNTERS; i++) begin
      reads[i] = register_read_item(16'h020 + 4 * i);
      send(reads[i]);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      longint low;
      longint high;
      longint value;
      wait_response(reads[i]);
      if (reads[i].rsp == null || reads[i].rsp.got.size() < 2) continue;
      value = reads[i].rsp.got[1];
      low = reads[i].rsp.counter_low;
      high = reads[i].rsp.counter_high;
      case (i)
        LINE_READS: begin
          low = reads_epoch;
          high = reads_epoch + 8 * pcie_resets_since;
        end
        HOST_WRITES: begin
          low = writes_epoch;
          high = writes_epoch + 64 * pcie_resets_since;
        end
        FETCH_ERRORS: begin
          low = fetch_failures_epoch;
          high = fetch_failures_epoch;
        end
        default: ;
      endcase
      if (value < low || value > high) begin
        if (low == high) fail($sformatf("%s: %s is %0d, expected %0d", phase, counter_names[i], value, low));
        else fail($sformatf("%s: %s is %0d, expected %0d to %0d", phase, counter_names[i], value, low, high));
      end else if (resync && i != CONFIG_FRAMES) begin
        model.count_low[i] = value;
        model.count_high[i] = value;
        if (i == LINE_READS) reads_epoch = value;
        if (i == HOST_WRITES) writes_epoch = value;
        if (i == FETCH_ERRORS) fetch_failures_epoch = value;
      end
      counter_read[i] = value;
      note($sformatf("%s: %s = %0d", phase, counter_names[i], value));
    end
    if (resync) begin
      pcie_reset_seen = 0;
      pcie_resets_since = 0;
      must_misses = model.count_low[MISSES];
    end
  endtask

  task automatic check_registers(); /*verilator no_inline_task*/
    bit [15:0] address[4] = '{16'h000, 16'h004, 16'h008, 16'h00c};
    foreach (address[i]) begin
      frame_item f = register_read_item(address[i]);
      send(f);
      wait_response(f);
    end
  endtask

  task automatic finish_run(); /*verilator no_inline_task*/
    check_counters("end");
    check_registers();
    wait_core(20);
    model.check_all_written();
    foreach (model.errors[i]) fail(model.errors[i]);
    if (rsp_words.size() != 0) fail($sformatf("%0d response words left unmatched", rsp_words.size()));
    if (rsp_expected.size() != 0) fail($sformatf("%0d responses never arrived", rsp_expected.size()));
    if (!loose_reads && !pcie_reset_seen) begin
      longint unsigned a;
      if (model.required_line.first(a)) begin
        do begin
          if (!line_reads.exists(a)) fail($sformatf("line 0x%0h was needed or prefetched but never read", a));
        end while (model.required_line.next(a));
      end
    end
    note($sformatf("%0d frames, %0d stream bytes, %0d line reads, %0d write requests with %0d bytes",
                   fc_history.size(), fc_bytes, reads_seen, writes_seen, write_bytes));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Tests

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  function automatic void start_measure();
    measure_skip_until = 0;
    measuring = 1;
    measure_started = 0;
    measure_bytes = 0;
  endfunction

  task automatic wait_line_read(longint unsigned line, int limit, string what, int count = 1); /*verilator no_inline_task*/
    int waited = 0;
    while (!line_reads.exists(line) || line_reads[line] < count) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: line 0x%0h never read", what, line));
        return;
      end
    end
  endtask

  task automatic wait_pending_at_most(int bytes, int limit, string what); /*verilator no_inline_task*/
    longint started = core_cycle;
    while (model.must_pending > bytes) begin
      @(posedge core_clk);
      if (core_cycle - started > limit) begin
        fail($sformatf("%s: %0d host bytes unwritten after %0d cycles, at most %0d allowed", what,
                       model.must_pending, limit, bytes));
        return;
      end
    end
  endtask

  task automatic check_status(bit [31:0] expected, bit [31:0] mask, string what); /*verilator no_inline_task*/
    bit [31:0] status;
    read_register(16'h010, status);
    if (((status ^ expected) & mask) != 0) begin
      fail($sformatf("%s: STATUS 0x%08x, expected 0x%08x under mask 0x%08x", what, status, expected, mask));
    end
  endtask

  task automatic context_check(int x); /*verilator no_inline_task*/
    frame_item f = context_read_item(x);
    send(f);
    wait_response(f);
  endtask

  // Reads one counter once idle and compares it with the model
  task automatic expect_counter(counter_e which, string what); /*verilator no_inline_task*/
    bit [31:0] value;
    wait_idle();
    read_register(16'h020 + 4 * which, value);
    if (value < model.count_low[which] || value > model.count_high[which]) begin
      fail($sformatf("%s: %s is %0d, expected %0d to %0d", what, counter_names[which], value,
                     model.count_low[which], model.count_high[which]));
    end
  endtask

  function automatic void set_entry_buffer(int x, int entry, longint unsigned address);
    model.put_word(exchanges[x].sgl + 16 * entry, address, 8);
  endfunction

  // Exchange 5 ends and its SGL line at 0x1000 is rewritten for exchange 9 while the line is cached.
  // Then the same at 0x1800 with a prefetch of the line still in flight at the context write.
  task automatic reused_sgl_line(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item ended;
    int reads_before;
    longint unsigned reused = 64'h1000;
    write_register(16'h004, 1);

    lengths = '{1024, 1024, 1024, 1024};
    make_exchange(5, lengths, 0, 0, reused);
    send(context_for(5));
    send(next_data(5, 200, 1));
    wait_written(3000, "exchange 5 before it ends");
    ended = context_for(5, 0);
    send(ended);
    wait_response(ended);
    reads_before = line_reads.exists(reused) ? line_reads[reused] : 0;
    make_exchange(9, lengths, 0, 0, reused);
    send(context_for(9));
    send(next_data(9, 200, 1));
    wait_idle();
    if (!line_reads.exists(reused) || line_reads[reused] == reads_before) begin
      fail("SGL line 0x1000 rewritten for exchange 9 was not read again");
    end

    reused = 64'h1800;
    lengths = '{64, 64, 64, 64, 1024, 1024, 1024, 1024};
    make_exchange(5, lengths, 0, 0, reused - 64);
    line_hold[reused] = 1;
    reads_before = line_reads.exists(reused) ? line_reads[reused] : 0;
    send(context_for(5));
    send(next_data(5, 200, 1));
    wait_line_read(reused, 3000, "prefetch of a line that is reused next", reads_before + 1);
    wait_written(3000, "exchange 5 before it ends");
    ended = context_for(5, 0);
    send(ended);
    wait_response(ended);
    lengths = '{1024, 1024, 1024, 1024};
    make_exchange(9, lengths, 0, 0, reused);
    send(context_for(9));
    send(next_data(9, 200, 1));
    wait_core(300);
    line_hold[reused] = 0;
    wait_idle();
  endtask

  // Open writes of exchange 5 at 0x10000 leave before the context write that cancels it is answered,
  // and nothing of them is written after it. The buffer is then reused.
  task automatic cancel_after_open_writes(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item cancel;
    write_register(16'h008, 16'hffff);
    lengths = '{8, 4096, 4096, 4096};
    for (int round = 0; round < 2; round++) begin
      // A parked frame would be cancelled instead, so the line is cached by a first frame
      make_exchange(5, lengths, 0);
      set_entry_buffer(5, 1, 64'h10000);
      send(context_for(5));
      send(next_data(5, 8, 1));
      wait_idle();
      if (round == 1) wr_block = 1;
      send(next_data(5, 40));
      send(next_data(5, 40));
      send(next_data(5, 24, 0, 200));
      cancel = context_for(5, 0);
      cancel.drain_check = 1;
      send(cancel);
      if (round == 1) begin
        wait_core(600);
        if (cancel.rsp != null && cancel.rsp.done) fail("context write answered while its earlier writes were held by pcie_wr_ready");
        wr_block = 0;
      end
      wait_response(cancel);
      // Late writes of the cancelled frames would now show as unexpected
      write_register(16'h008, 20);
      wait_core(300);
      write_register(16'h008, 16'hffff);
    end
    write_register(16'h008, 64);
  endtask

  // The HBA's own exchange 0x0005 and a remote-originated exchange with OX_ID 0x0005 that the HBA
  // answers as responder with RX_ID 0x0021
  task automatic exchange_roles(); /*verilator no_inline_task*/
    int lengths[$];
    lengths = '{512, 512, 512, 512};
    make_exchange(5, lengths, 1);
    exchanges[5].id = 16'h0005;
    exchanges[5].responder = 0;
    make_exchange(8'h21, lengths, 1);
    exchanges[8'h21].id = 16'h0021;
    exchanges[8'h21].responder = 1;
    exchanges[8'h21].peer = 16'h0005;
    send(context_for(5));
    send(context_for(8'h21));
    for (int i = 0; i < 6; i++) begin
      send(next_data(5, pick(20, 200)));
      send(next_data(8'h21, pick(20, 200)));
    end
    // Sent by an originator whose exchange has no context here
    send(data_item(16'h0077, 0, 64, 0, 1, 16'h0005));
    wait_idle();
    context_check(5);
    context_check(8'h21);
  endtask

  // Entries of 2,048 bytes; a frame below the cursor's entry is dropped and changes nothing
  task automatic offset_below_cursor(); /*verilator no_inline_task*/
    int lengths[$];
    int x = 15;
    lengths = '{2048, 2048, 2048, 2048};
    make_exchange(x, lengths, 0);
    set_entry_buffer(x, 0, 64'h10000);
    set_entry_buffer(x, 1, 64'h50000);
    set_entry_buffer(x, 2, 64'h90000);
    send(context_for(x));
    send(next_data(x, 2048));
    exchanges[x].next_offset = 4096;
    send(next_data(x, 1024));
    exchanges[x].next_offset = 2048;
    send(next_data(x, 1024));
    expect_counter(DROP_OFFSET, "frame below the cursor's entry");
    context_check(x);
    exchanges[x].next_offset = 5120;
    send(next_data(x, 512));
    wait_idle();
    context_check(x);
  endtask

  // A read times out, its tag stays retired while more reads are needed, and the completion that
  // comes afterwards with good status changes nothing
  task automatic late_completion_after_timeout(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item f;
    int silent_tag;
    longint unsigned line;
    longint unsigned decoy;
    lengths = '{512, 512, 512, 512};
    write_register(16'h00c, 300);
    make_exchange(2, lengths, 1);
    line = entry_line(2, 0);
    model.fate[line] = LINE_SILENT;
    send(context_for(2));
    f = next_data(2, 100);
    f.must_miss = 1;
    send(f);
    wait_line_read(line, 2000, "missing completion");
    silent_tag = -1;
    foreach (tag_address[t]) if (tag_busy[t] && tag_address[t] == line) silent_tag = t;
    wait_idle();
    check_status(32'h0000_1001, 32'h0000_ff71, "tag retired after its read timed out");
    repeat (400) @(posedge pcie_clk);

    // Enough misses that every tag would be taken at least once, some reads held together
    for (int i = 0; i < 10; i++) begin
      make_exchange(60 + i, lengths, 1);
      send(context_for(60 + i));
    end
    wait_idle();
    for (int i = 0; i < 10; i++) begin
      if (i % 3 != 2) line_hold[entry_line(60 + i, 0)] = 1;
      f = next_data(60 + i, 64);
      f.must_miss = 1;
      send(f);
      // Held for less than the 300-cycle timeout
      if (i % 3 == 2) begin
        wait_core(100);
        for (int k = i - 2; k <= i; k++) line_hold[entry_line(60 + k, 0)] = 0;
        wait_core(200);
      end
    end
    foreach (line_hold[a]) line_hold[a] = 0;
    wait_idle();
    check_status(32'h0000_1001, 32'h0000_ff71, "tag still retired after more reads");

    // The line is rewritten for exchange 70, whose read is held while the late completion comes
    // with a line that points elsewhere
    model.fate.delete(line);
    make_exchange(70, lengths, 1, 0, line);
    decoy = new_sgl(1);
    for (int j = 0; j < 4; j++) model.put_entry(decoy, j, new_buffer(4096, 0), 4096, 0);
    send(context_for(70));
    line_hold[line] = 1;
    f = next_data(70, 100);
    f.must_miss = 1;
    send(f);
    wait_line_read(line, 3000, "line read again after its timeout", 2);
    if (silent_tag >= 0) begin
      late_completion(silent_tag, decoy);
      wait_core(200);
      if (cpl_waiting.size() > 1 || (cpl_active && cpl_now.late)) fail("completion after the timeout was not taken");
    end
    line_hold[line] = 0;
    wait_idle();
    check_status(32'h0000_0001, 32'h0000_ff71, "no tag retired once the late completion came");
    write_register(16'h00c, 16384);
    context_check(2);
    context_check(70);
  endtask

  // Five reads time out, so STATUS counts more than four retired tags, and their late completions then
  // come one at a time
  task automatic retired_tag_count(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item f;
    int retired[$];
    lengths = '{512, 512, 512, 512};
    write_register(16'h00c, 300);
    for (int i = 0; i < 5; i++) begin
      make_exchange(80 + i, lengths, 1);
      model.fate[entry_line(80 + i, 0)] = LINE_SILENT;
      send(context_for(80 + i));
    end
    wait_idle();
    for (int i = 0; i < 5; i++) begin
      f = next_data(80 + i, 64);
      f.must_miss = 1;
      send(f);
    end
    wait_idle();
    foreach (tag_retired[t]) if (tag_retired[t]) retired.push_back(t);
    if (retired.size() != 5) fail($sformatf("bench setup: %0d tags timed out, 5 expected", retired.size()));
    check_status(32'h0000_5001, 32'h0000_ff71, "five tags retired");

    while (retired.size() > 0) begin
      int tag = retired.pop_front();
      late_completion(tag);
      wait_core(200);
      if (tag_retired[tag]) fail($sformatf("late completion of tag %0d was not taken", tag));
      check_status({16'd0, 4'(retired.size()), 12'h001}, 32'h0000_ff71, "late completion of a retired tag");
    end
    write_register(16'h00c, 16384);
  endtask

  // Random entry lengths with zero-length and short entries
  function automatic void random_lengths(ref int lengths[$], input int n, int low, int high);
    lengths.delete();
    for (int j = 0; j < n; j++) begin
      int kind = pick(0, 9);
      if (kind == 0) lengths.push_back(0);
      else if (kind <= 2) lengths.push_back(pick(1, 16));
      else lengths.push_back(pick(low, high));
    end
  endfunction

  // SGL lines packed into a few sets so that lines evict each other
  int crowded_count = 0;

  function automatic longint unsigned crowded_sgl(int lines);
    crowded_count++;
    return 64'h0000_0044_0000_0000 + crowded_count * 4096 + (crowded_count % 4) * 256;
  endfunction

  // Interleaved frames over a set of exchanges; returns once all are queued
  task automatic random_traffic(int first, int count, int frames, int max_length, bit crowded,
                                bit overlap); /*verilator no_inline_task*/
    int lengths[$];
    int active[$];
    for (int i = 0; i < count; i++) begin
      int x = (first + 37 * i) % 256;
      random_lengths(lengths, pick(6, 16), 17, 900);
      if (overlap && i == count - 1) begin
        int source = (first + 37 * (i - 1)) % 256;
        make_exchange(x, lengths, 1, 0, crowded ? crowded_sgl(4) : 0);
        // Point every entry into the previous exchange's buffers
        for (int j = 0; j < lengths.size(); j++) begin
          longint unsigned from = model.get_word(exchanges[source].sgl + 16 * (j % exchanges[source].entries), 8);
          model.put_word(exchanges[x].sgl + 16 * j, from + pick(0, 8), 8);
        end
      end else begin
        make_exchange(x, lengths, 1, chance(30) ? rand32() & 32'h0fff_ffff : 0,
                      crowded ? crowded_sgl(4) : 0);
      end
      send(context_for(x));
      active.push_back(x);
    end
    for (int n = 0; n < frames; n++) begin
      int x = active[pick(0, active.size() - 1)];
      int length = chance(70) ? pick(1, max_length) : pick(1, 48);
      int skip = chance(15) ? pick(1, 60) : 0;
      if (chance(5) && exchanges[x].next_offset > 64) begin
        exchanges[x].next_offset -= pick(1, 64);
      end
      if (exchanges[x].next_offset + skip + length > exchanges[x].end_offset + 40 && !chance(10)) continue;
      send(next_data(x, length, chance(20), skip));
      if (chance(4)) send(register_read_item(16'h000));
    end
  endtask


  // Both figures are stream rates at fc_rx: header and payload bytes of every beat taken, divided by
  // the window from the first to the last beat taken, in core cycles times the period.
  // The burst is 128 hit frames of one payload beat over four exchanges, 1 KB of payload in eight
  // windows, so it fits the write buffering and measures the core pipeline alone.
  // The sustained window opens 4,000 cycles into the traffic. By then the write buffering is full
  // and the intake runs at the PCIe drain rate, so bytes that the buffers soak up at the start
  // do not inflate the figure.
  task automatic test_workload(); /*verilator no_inline_task*/
    int lengths[$];
    real burst;
    real sustained;
    real drain;
    longint cycles;
    longint total = 0;
    longint opened;
    longint written_before;
    longint written_in_window;
    rd_ready_percent = 100;
    wr_ready_percent = 100;

    for (int x = 1; x <= 20; x++) begin
      lengths = '{pick(4096, 8192), pick(4096, 8192), pick(4096, 8192), pick(4096, 8192)};
      make_exchange(x, lengths, 1);
      send(context_for(x));
    end
    for (int x = 1; x <= 20; x++) send(next_data(x, 8));
    wait_idle();

    // Burst of one-beat hit frames
    start_measure();
    for (int i = 0; i < 128; i++) send(next_data(1 + i % 4, 8));
    wait_sent();
    measuring = 0;
    cycles = measure_last - measure_first + 1;
    burst = real'(measure_bytes) / (real'(cycles) * core_period);
    note($sformatf("burst: %0d bytes in %0d cycles", measure_bytes, cycles));
    figure("burst_gbps", burst);
    if (cycles > 4 * 128) fail($sformatf("128 one-beat hit frames took %0d cycles, not one every four cycles", cycles));
    wait_idle();

    // Sustained large frames interleaved over twenty exchanges
    start_measure();
    measure_skip_until = core_cycle + 4000;
    while (total < 240000) begin
      int x = pick(1, 20);
      int length = pick(1024, 2048);
      if (exchanges[x].next_offset + length > exchanges[x].end_offset) continue;
      send(next_data(x, length, chance(10)));
      total += length + 24;
    end
    wait (core_cycle >= measure_skip_until);
    opened = core_cycle;
    written_before = write_bytes;
    wait_sent(400000);
    measuring = 0;
    written_in_window = write_bytes - written_before;
    cycles = measure_last - measure_first + 1;
    sustained = real'(measure_bytes) / (real'(cycles) * core_period);
    drain = real'(written_in_window) / (real'(core_cycle - opened) * core_period);
    note($sformatf("sustained: %0d stream bytes in %0d cycles, %0d payload bytes written on pcie_wr meanwhile (%0.3f GB/s)",
                   measure_bytes, cycles, written_in_window, drain));
    if (cycles < 20000) fail($sformatf("sustained window lasted only %0d cycles", cycles));
    figure("sustained_gbps", sustained);
  endtask

  task automatic test_back_to_back(); /*verilator no_inline_task*/
    int lengths[$];
    longint cycles;
    int x;

    lengths = '{4096, 4096, 4096, 4096};
    make_exchange(1, lengths, 1);
    send(context_for(1));
    send(next_data(1, 8));
    wait_idle();

    // Minimum frames of one exchange, back to back
    start_measure();
    for (int i = 0; i < 64; i++) send(next_data(1, 8));
    wait_sent();
    measuring = 0;
    cycles = measure_last - measure_first + 1;
    figure("frame_cycles", real'(cycles) / 64.0);
    if (cycles > 4 * 64) fail($sformatf("64 back-to-back frames of one exchange took %0d cycles, not one every four cycles", cycles));
    wait_idle();

    // The first frame of a burst misses while its line is landing
    for (int step = 0; step < 24; step++) begin
      longint unsigned second;
      x = 40 + step;
      lengths = '{16, 16, 16, 16, 256, 256, 256, 256};
      make_exchange(x, lengths, step % 2);
      second = entry_line(x, 4);
      send(context_for(x));
      line_hold[second] = 1;
      send(next_data(x, 64));
      wait_line_read(second, 3000, "prefetch at the last entry of a line");
      wait_written(3000, "frame before the prefetched line");
      line_hold[second] = 0;
      wait_core(step * 2);
      for (int i = 0; i < 8; i++) begin
        exchanges[x].next_offset = 64 + 8 * (i / 2);
        send(next_data(x, 8));
      end
      wait_sent();
    end
    wait_idle();
    for (int step = 0; step < 24; step += 5) context_check(40 + step);

    // A frame crosses exactly four entries while the next frame's lookup still sees the old cursor,
    // so the two cursors differ only in their line
    write_register(16'h004, 1);
    for (int j = 0; j < 3; j++) begin
      int x = 70 + j;
      int y = 73 + j;
      frame_item n;
      lengths = '{16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16};
      make_exchange(x, lengths, j % 2);
      exchanges[y] = exchanges[x];
      exchanges[y].index = y;
      exchanges[y].id = {exchanges[x].id[15:8], 8'(y)};
      exchanges[y].sgl = exchanges[x].sgl + 64;
      exchanges[y].next_offset = 56;
      send(context_for(x));
      send(context_write_item(exchanges[y].id, 1, 0, exchanges[y].sgl));
      send(next_data(y, 8));
      exchanges[x].next_offset = 16 * j;
      send(next_data(x, 8));
      wait_idle();
      n = next_data(x, 64);
      send(n);
      send(next_data(x, 8));
      send(next_data(x, 8));
      wait_idle();
      context_check(x);
    end

    // Walks and prefetches across lines at high host addresses. The second and third lists end a
    // line where the next line pointer carries into its middle part and into its high part.
    begin
      longint unsigned bases[3] = '{64'h5b1e_96a7_c2d4_1380, 64'hf3d9_6ebc_03ff_ff80, 64'ha7c4_3fff_ffff_ff80};
      lengths = '{16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16};
      for (int i = 0; i < 3; i++) begin
        make_exchange(90 + i, lengths, i % 2, 0, bases[i]);
        send(context_for(90 + i));
      end
      for (int n = 0; n < 5; n++) begin
        for (int i = 0; i < 3; i++) send(next_data(90 + i, 36));
      end
      wait_idle();
      for (int i = 0; i < 3; i++) context_check(90 + i);
    end
  endtask

  task automatic test_parking(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item g;
    frame_item fifth;
    frame_item behind;
    longint unsigned lines[8];
    longint unsigned walk_line;
    int tail;

    write_register(16'h004, 0);

    // Exchange 2 has line 0 cached; its line 1 will be missing
    lengths = '{128, 128, 128, 128, 128, 128, 128, 128};
    make_exchange(2, lengths, 1);
    send(context_for(2));
    send(next_data(2, 64));
    for (int i = 0; i < 4; i++) begin
      lengths = '{512, 512, 512, 512};
      make_exchange(10 + i, lengths, 1);
      send(context_for(10 + i));
      lines[i] = entry_line(10 + i, 0);
    end
    wait_idle();

    // Four frames park on held lines
    for (int i = 0; i < 4; i++) begin
      frame_item f;
      line_hold[lines[i]] = 1;
      f = next_data(10 + i, 300);
      f.must_miss = 1;
      send(f);
    end
    wait_core(400);
    check_status(32'h0000_0440, 32'h0000_0f71, "four frames parked");
    model.contexts[10].parked = 1;
    context_check(10);
    model.contexts[10].parked = 0;

    // A live frame walks into a missing line with every bank full
    walk_line = entry_line(2, 4);
    line_hold[walk_line] = 1;
    g = next_data(2, 600);
    tail = 64 + 600 - 512;
    send(g);
    wait_core(300);
    for (int i = 0; i < 4; i++) line_hold[lines[i]] = 0;
    wait_pending_at_most(tail, 4000, "replays while a live frame waits for its line");
    line_hold[walk_line] = 0;
    wait_idle();

    // A fifth miss backpressures the stream
    for (int i = 0; i < 5; i++) begin
      lengths = '{512, 512, 512, 512};
      make_exchange(20 + i, lengths, 0);
      send(context_for(20 + i));
      lines[i] = entry_line(20 + i, 0);
    end
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      frame_item f;
      line_hold[lines[i]] = 1;
      f = next_data(20 + i, 200 + 100 * i);
      f.must_miss = 1;
      send(f);
    end
    wait_core(400);
    check_status(32'h0000_0440, 32'h0000_0f71, "four frames parked before the fifth");
    line_hold[lines[4]] = 1;
    fifth = next_data(24, 512);
    fifth.must_miss = 1;
    behind = next_data(2, 64);
    send(fifth);
    send(behind);
    wait_core(800);
    if (fifth.done || behind.done) fail("a fifth miss did not hold back the frame stream");
    if (!line_reads.exists(lines[4])) note("line of the fifth frame not read while every bank is full");
    line_hold[lines[2]] = 0;
    wait_done(behind, 4000);
    for (int i = 0; i < 5; i++) line_hold[lines[i]] = 0;
    wait_idle();

    // Same-set fills while a long walk holds its line
    begin
      longint unsigned home = 64'h0000_0043_0000_0000 + 17 * 64;
      frame_item walk;
      lengths = '{512, 512, 512, 512};
      make_exchange(30, lengths, 1, 0, home);
      make_exchange(31, lengths, 1, 0, home + 4096);
      make_exchange(32, lengths, 1, 0, home + 8192);
      for (int x = 30; x <= 32; x++) send(context_for(x));
      send(next_data(30, 8));
      wait_idle();
      line_hold[home + 4096] = 1;
      line_hold[home + 8192] = 1;
      send(next_data(31, 100));
      send(next_data(32, 100));
      wait_core(300);
      walk = next_data(30, 2040);
      send(walk);
      wait_started(walk);
      wait_core(40);
      line_hold[home + 4096] = 0;
      line_hold[home + 8192] = 0;
    end

    // Eight reads at once: three prefetches held, four parked frames and a held fifth frame
    begin
      longint unsigned held[8];
      frame_item f;
      wait_idle();
      write_register(16'h004, 1);
      lengths = '{16, 16, 16, 16, 16, 16, 16, 16};
      for (int i = 0; i < 3; i++) make_exchange(120 + i, lengths, 0);
      lengths = '{512, 512, 512, 512};
      for (int i = 3; i < 8; i++) make_exchange(120 + i, lengths, 0);
      for (int i = 0; i < 8; i++) send(context_for(120 + i));
      for (int i = 0; i < 3; i++) send(next_data(120 + i, 8));
      wait_idle();
      reads_peak = 0;
      for (int i = 0; i < 8; i++) begin
        held[i] = entry_line(120 + i, i < 3 ? 4 : 0);
        line_hold[held[i]] = 1;
      end
      for (int i = 0; i < 3; i++) send(next_data(120 + i, 48));
      for (int i = 3; i < 8; i++) begin
        f = next_data(120 + i, 100);
        f.must_miss = i < 7;
        send(f);
      end
      wait_core(500);
      note($sformatf("%0d line reads outstanding at most; tag 7 used %0d times so far", reads_peak, tag_uses[7]));
      if (reads_peak < 8) fail($sformatf("only %0d line reads outstanding with three prefetches, four parked frames and a held frame", reads_peak));
      foreach (held[i]) line_hold[held[i]] = 0;
      wait_idle();
    end

    // Frames parked behind each other replay back to back; the third lies below the cursor that
    // the second leaves
    for (int round = 0; round < 3; round++) begin
      int x = 130 + round;
      int size = 16 << (2 * round);
      int offsets[4];
      frame_item f;
      lengths = '{size, size, size, size};
      offsets = '{0, 2 * size, size, 3 * size};
      make_exchange(x, lengths, round % 2);
      send(context_for(x));
      wait_idle();
      line_hold[entry_line(x, 0)] = 1;
      for (int i = 0; i < 4; i++) begin
        exchanges[x].next_offset = offsets[i];
        f = next_data(x, size);
        if (i == 0) f.must_miss = 1;
        else f.parks = 1;
        send(f);
      end
      // The frame below the cursor parks behind as well before it is dropped
      model.count(MISSES);
      wait_core(300);
      line_hold[entry_line(x, 0)] = 0;
      wait_idle();
      context_check(x);
    end
  endtask

  task automatic test_interleave(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item f;
    fc_gap_percent = 25;
    rsp_stall_percent = 30;
    wr_ready_percent = 70;
    rd_ready_percent = 60;
    cpl_latency_min = 5;
    cpl_latency_max = 300;
    cpl_reorder = 1;
    cpl_gap_percent = 20;
    random_traffic(3, 8, 160, 700, 0, 1);
    wait_idle();

    fc_gap_percent = 0;
    wr_ready_percent = 100;
    lengths = '{4096, 4096, 4096, 4096};
    make_exchange(100, lengths, 0);
    send(context_for(100));
    send(next_data(100, 128));
    wait_idle();

    // End_Sequence closes the write at once
    write_register(16'h008, 16'hffff);
    send(next_data(100, 40, 1));
    wait_written(600, "write holding an End_Sequence frame's last byte");

    // A byte that does not follow closes the open write
    send(next_data(100, 40));
    f = next_data(100, 8, 0, 16);
    send(f);
    wait_sent();
    wait_pending_at_most(8, 600, "write closed by a byte that does not follow");

    // A full window leaves
    exchanges[100].next_offset = (exchanges[100].next_offset + 127) & ~64'd127;
    send(next_data(100, 128));
    wait_sent();
    wait_pending_at_most(8, 600, "write of a full window");

    // Twenty open windows cannot all keep one of the eight slots
    for (int i = 0; i < 20; i++) send(next_data(100, 8, 0, 192));
    wait_sent();
    wait_pending_at_most(8 * COALESCE_SLOTS, 600, "slots given up for new windows");

    // IDLE_CLOSE sends what is left
    write_register(16'h008, 20);
    wait_written(600, "writes closed by IDLE_CLOSE");
    write_register(16'h008, 64);
  endtask

  task automatic test_config(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item held_first;
    frame_item stalled[10];
    int accepted;
    bit [31:0] value;
    bit [31:0] idle_values[4] = '{32'h5555, 32'haaaa, 32'h0001, 32'h0000};
    bit [31:0] timeout_values[3] = '{32'h55555, 32'haaaaa, 32'h00001};
    bit [15:0] unknown[7] = '{16'h014, 16'h018, 16'h01c, 16'h058, 16'h002, 16'h100, 16'hfffc};
    bit [15:0] read_only[4] = '{16'h000, 16'h010, 16'h020, 16'h054};
    rsp_stall_percent = 40;

    // Registers
    read_register(16'h000, value);
    write_register(16'h004, 0);
    read_register(16'h004, value);
    write_register(16'h004, 1);
    read_register(16'h004, value);
    foreach (idle_values[i]) begin
      write_register(16'h008, idle_values[i]);
      read_register(16'h008, value);
    end
    write_register(16'h008, 64);
    foreach (timeout_values[i]) begin
      write_register(16'h00c, timeout_values[i]);
      read_register(16'h00c, value);
    end
    write_register(16'h00c, 16384);
    foreach (unknown[i]) begin
      read_register(unknown[i], value);
      write_register(unknown[i], rand32());
    end
    foreach (read_only[i]) begin
      write_register(read_only[i], rand32());
    end
    read_register(16'h000, value);

    // Payloads too short for their operation, and extra beats
    send(config_item(8'hf0, 0, 0, 0));
    send(config_item(8'hf1, 0, 0, 0));
    send(config_item(8'hf2, {32'h0, 16'h1, 16'h0105}, 0, 1));
    send(config_item(8'hf3, 0, 0, 0));
    send(config_item(8'hf1, 64'h0000_0000_0000_0004, 0, 3));

    // A partial last beat still counts as a payload beat
    begin
      byte unsigned b[$];
      header(b, 8'hf1, 16'h0207, 0);
      b.push_back(8'h04);
      b.push_back(8'h00);
      send(make_item(b));
    end

    // Malformed frames
    begin
      byte unsigned b[$];
      frame_item f;
      header(b, 8'h02, 16'h0203, 0);
      for (int i = 0; i < 16; i++) b.push_back(byte'(rand32()));
      send(make_item(b));
      header(b, 8'hf4, 16'h0203, 0);
      for (int i = 0; i < 8; i++) b.push_back(byte'(rand32()));
      send(make_item(b));
      header(b, 8'h00, 16'h0203, 0);
      send(make_item(b));
      header(b, 8'hf1, 16'h0203, 0);
      b = b[0:9];
      send(make_item(b));
      header(b, 8'h01, 16'h0203, 0);
      b = b[0:22];
      send(make_item(b));
      header(b, 8'h01, 16'h0203, 0, 0, 8'h40);
      for (int i = 0; i < 16; i++) b.push_back(byte'(rand32()));
      send(make_item(b));

      // Beats between frames carry no start of frame
      f = make_item(b);
      f.to_model = 0;
      foreach (f.sof[i]) f.sof[i] = 0;
      send(f);

      // A start of frame inside a frame ends the frame before it
      f = register_read_item(16'h000);
      f.eof[f.eof.size() - 1] = 0;
      f.keep[f.keep.size() - 1] = 8'h0f;
      send(f);
      f = config_item(8'hf1, 64'h4, 0, 1);
      for (int i = 3; i >= 2; i--) begin
        f.data.delete(i);
        f.sof.delete(i);
        f.eof.delete(i);
        f.keep.delete(i);
      end
      f.eof[1] = 0;
      f.bytes = f.bytes[0:15];
      send(f);
      send(register_read_item(16'h000));
    end

    // Data frames of unknown, mismatched and disabled exchanges
    lengths = '{256, 256, 256, 256, 256, 256, 256, 256};
    make_exchange(5, lengths, 1, 32'h100);
    send(context_for(5));
    send(data_item(16'h0006, 0, 32));
    send(data_item({exchanges[5].id[15:8] ^ 8'h01, 8'h05}, 32'h100, 32));
    make_exchange(6, lengths, 1);
    send(context_for(6, 0));
    send(data_item(exchanges[6].id, 0, 32));
    context_check(77);
    context_check(6);
    wait_idle();

    // Context reads follow the cursor
    context_check(5);
    send(next_data(5, 600));
    wait_idle();
    context_check(5);
    send(next_data(5, 700));
    wait_idle();
    context_check(5);
    exchanges[5].next_offset = 32'h100 + 256 * 2 - 4;
    send(next_data(5, 8));
    wait_idle();
    context_check(5);

    // Responses stall and the stream stalls behind them
    rsp_block = 1;
    for (int i = 0; i < 10; i++) begin
      stalled[i] = (i % 3 == 1) ? register_write_item(16'h008, 100 + i) : register_read_item(16'h008);
      send(stalled[i]);
    end
    wait_core(1500);
    accepted = 0;
    foreach (stalled[i]) accepted += stalled[i].done;
    note($sformatf("%0d of 10 configuration frames taken with the response port stalled", accepted));
    if (accepted > 7) fail($sformatf("%0d configuration frames taken while responses were stalled", accepted));
    rsp_block = 0;
    foreach (stalled[i]) wait_response(stalled[i]);
    write_register(16'h008, 64);

    // A context write cancels parked frames
    write_register(16'h004, 0);
    lengths = '{512, 512, 512, 512};
    make_exchange(40, lengths, 1);
    send(context_for(40));
    wait_idle();
    context_check(40);
    line_hold[entry_line(40, 0)] = 1;
    held_first = next_data(40, 200);
    held_first.hold = 1;
    held_first.hold_exchange = 40;
    held_first.must_miss = 1;
    send(held_first);
    send(next_data(40, 100));
    wait_core(400);
    check_status(32'h0000_0120, 32'h0000_0f71, "two frames parked on one exchange");
    context_check(40);
    begin
      longint unsigned old_line = entry_line(40, 0);
      lengths = '{300, 300, 300, 300};
      make_exchange(40, lengths, 1, 32'h2000);
      send(context_for(40));
      send(next_data(40, 250));
      wait_core(200);
      line_hold[old_line] = 0;
    end
    wait_idle();
    context_check(40);

    // A context write racing a miss: whole frame written or cancelled
    for (int i = 0; i < 10; i++) begin
      frame_item f;
      lengths = '{512, 512, 512, 512};
      make_exchange(50 + i, lengths, 1);
      send(context_for(50 + i));
      wait_idle();
      f = next_data(50 + i, 64);
      f.group_counter = DROP_CANCEL;
      f.must_miss = 1;
      send(f);
      wait_done(f);
      wait_core(i * 5);
      make_exchange(50 + i, lengths, 1);
      send(context_for(50 + i));
    end
    wait_idle();
    context_check(50);
    write_register(16'h004, 1);

    cancel_after_open_writes();
    reused_sgl_line();
    exchange_roles();
  endtask

  task automatic test_core_reset(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item long_frame;
    longint unsigned reused;
    longint unsigned second;
    bit [31:0] handed;
    cpl_latency_min = 20;
    cpl_latency_max = 60;

    for (int x = 1; x <= 6; x++) begin
      lengths = '{600, 600, 600, 600, 600, 600, 600, 600};
      make_exchange(x, lengths, 1);
      send(context_for(x));
      send(next_data(x, 16));
    end
    wait_idle();

    // Reads outstanding and several write requests queued behind pcie_wr_ready low
    lengths = '{512, 512, 512, 512};
    make_exchange(20, lengths, 1);
    make_exchange(21, lengths, 1);
    send(context_for(20));
    send(context_for(21));
    reused = entry_line(20, 0);
    second = entry_line(21, 0);
    line_hold[reused] = 1;
    line_hold[second] = 1;
    send(next_data(20, 100));
    send(next_data(21, 100));
    wait_line_read(reused, 3000, "setup");
    wait_line_read(second, 3000, "setup");
    wr_block = 1;
    for (int x = 1; x <= 3; x++) send(next_data(x, 200, 1));
    wait_sent();
    wait_core(150);
    read_register(16'h050, handed);
    note($sformatf("%0d write requests queued before the core reset", handed - writes_epoch));
    if (handed - writes_epoch < 2) fail($sformatf("bench setup: only %0d write requests queued", handed - writes_epoch));
    long_frame = next_data(3, 1500);
    send(long_frame);
    wait_started(long_frame);
    wait_core(20);
    if (!pcie_wr_valid) note("no write offered when the reset came");
    if (!tags_outstanding()) fail("bench setup: no line read outstanding before the core reset");

    // Writes and completions are held past the sweep, so fc_rx_ready must wait for them. The held
    // lines then come back with their old entries.
    fork
      begin
        repeat (400) @(posedge pcie_clk);
        wr_block = 0;
        repeat (200) @(posedge pcie_clk);
        foreach (line_hold[a]) line_hold[a] = 0;
      end
    join_none
    core_reset_pulse(12);
    expect_first_access("after the core reset");
    reads_epoch = 0;
    writes_epoch = 0;
    fetch_failures_epoch = 0;
    model.forget_optional();

    // Contexts and cached lines are invalid after the sweep. Every SGL is rewritten in place, so a
    // line kept from before the reset would send bytes to the old buffers.
    send(next_data(1, 32));
    rewrite_in_place(1, 6);
    lengths = '{512, 512, 512, 512};
    make_exchange(60, lengths, 1, 0, reused);
    make_exchange(61, lengths, 1, 0, second);
    send(context_for(60));
    send(context_for(61));
    for (int i = 0; i < 30; i++) send(next_data(pick(1, 6), pick(1, 400)));
    send(next_data(60, 100));
    send(next_data(61, 100));
    wait_idle();
    context_check(60);
    context_check(20);
    stale_completions_in_sweep();
  endtask

  // Four reads are outstanding at a core reset, and their completions come back while the sweep
  // runs, early or late in it. Their beats are discarded on the PCIe side, so nothing is left in
  // flight and the first access after the reset, a STATUS read, finds the block idle.
  task automatic stale_completions_in_sweep(); /*verilator no_inline_task*/
    int lengths[$];
    int release_after[3] = '{40, 100, 180};
    longint unsigned held[$];
    frame_item status_read;
    bit [31:0] status;

    foreach (release_after[round]) begin
      lengths = '{512, 512, 512, 512};
      held.delete();
      for (int i = 0; i < 4; i++) begin
        make_exchange(30 + i, lengths, 1);
        send(context_for(30 + i));
      end
      wait_idle();
      for (int i = 0; i < 4; i++) begin
        held.push_back(entry_line(30 + i, 0));
        line_hold[held[i]] = 1;
        send(next_data(30 + i, 64));
      end
      foreach (held[i]) wait_line_read(held[i], 3000, "read outstanding at the core reset");
      wait_core(20);
      if ($countones({tag_busy[0], tag_busy[1], tag_busy[2], tag_busy[3], tag_busy[4], tag_busy[5], tag_busy[6],
                      tag_busy[7]}) < 4) begin
        fail("bench setup: fewer than four line reads outstanding before the core reset");
      end

      // The sweep lasts 256 core cycles from the release
      core_reset_pulse(12);
      fork
        begin
          wait_core(release_after[round]);
          foreach (held[i]) line_hold[held[i]] = 0;
        end
      join_none
      status_read = register_read_item(16'h010);
      send(status_read);
      expect_first_access($sformatf("after the core reset with completions let go %0d cycles into the sweep",
                                    release_after[round]));
      reads_epoch = 0;
      writes_epoch = 0;
      fetch_failures_epoch = 0;
      model.forget_optional();

      // Nothing parked, outstanding, retired or sweeping, and IDLE set
      wait_response(status_read);
      status = (status_read.rsp != null && status_read.rsp.got.size() > 1) ? status_read.rsp.got[1] : 32'hdead_beef;
      note($sformatf("STATUS 0x%08x in the first access after the core reset", status));
      if ((status & 32'h0000_ff73) != 32'h0000_0001) begin
        fail($sformatf("first access after a core reset whose stale completions came %0d cycles into the sweep: STATUS 0x%08x, expected 0x00000001 under mask 0x0000ff73",
                       release_after[round], status));
      end
    end
  endtask

  // Rewrites the SGLs of exchanges first to last at their own addresses with new buffers and
  // configures them again; a line cached from before a reset would show as writes to old buffers
  task automatic rewrite_in_place(int first, int last); /*verilator no_inline_task*/
    int lengths[$];
    for (int x = first; x <= last; x++) begin
      lengths.delete();
      for (int j = 0; j < exchanges[x].entries; j++) lengths.push_back(pick(300, 900));
      make_exchange(x, lengths, 1, 0, exchanges[x].sgl);
      send(context_for(x));
    end
  endtask

  task automatic test_pcie_reset(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item long_frame;
    frame_item first;
    int parked;
    write_register(16'h008, 16'hffff);

    for (int x = 1; x <= 8; x++) begin
      lengths = '{700, 700, 700, 700, 700, 700, 700, 700};
      make_exchange(x, lengths, 0);
      send(context_for(x));
      send(next_data(x, 16));
    end
    lengths = '{512, 512, 512, 512};
    for (int x = 10; x < 13; x++) begin
      make_exchange(x, lengths, 1);
      send(context_for(x));
    end
    wait_idle();

    // Parked frames, open and waiting writes, and a frame in progress
    for (int x = 10; x < 13; x++) begin
      frame_item f;
      line_hold[entry_line(x, 0)] = 1;
      f = next_data(x, 150);
      f.must_miss = 1;
      send(f);
    end
    for (int x = 1; x <= 4; x++) send(next_data(x, 40));
    wait_sent();
    wait_core(200);

    // Two frames translated into writes that wait, then a long frame cut by the reset. Aligned
    // buffers keep these writes to ten windows, so the long frame is past its lookup when the
    // reset comes and DROP_RESET is exactly the three parked frames and the long one.
    wr_block = 1;
    for (int x = 5; x <= 6; x++) send(next_data(x, 300));
    wait_sent();
    wait_core(200);
    long_frame = next_data(1, 2000);
    send(long_frame);
    send(next_data(2, 64));
    wait_started(long_frame);
    wait_core(30);
    model.count(DROP_RESET, 3 + 1);
    pcie_reset_pulse(30);
    model.reset_contexts();
    wr_block = 0;
    expect_first_access("after the PCIe reset");
    model.forget_optional();
    write_register(16'h008, 64);
    rewrite_in_place(1, 8);
    for (int i = 0; i < 20; i++) send(next_data(pick(1, 8), pick(1, 500)));
    check_counters("after the first PCIe reset", 1);

    // Second reset between frames, two parked, a data frame waiting at the port
    for (int x = 10; x < 12; x++) begin
      frame_item f;
      make_exchange(x, lengths, 1);
      send(context_for(x));
    end
    wait_idle();
    for (int x = 10; x < 12; x++) begin
      frame_item f;
      line_hold[entry_line(x, 0)] = 1;
      f = next_data(x, 150);
      f.must_miss = 1;
      send(f);
    end
    wait_sent();
    wait_core(300);
    check_status(32'h0000_0220, 32'h0000_0f71, "two frames parked before the second PCIe reset");
    fc_pause = 1;
    first = next_data(1, 24);
    send(first);
    wait_core(2);
    model.count(DROP_RESET, 2);
    fork
      begin
        repeat (5) @(posedge pcie_clk);
        fc_pause = 0;
      end
    join_none
    pcie_reset_pulse(25);
    model.reset_contexts();
    expect_first_access("after the second PCIe reset");
    rewrite_in_place(1, 8);
    for (int i = 0; i < 20; i++) send(next_data(pick(1, 8), pick(1, 500)));
  endtask

  // A PCIe reset at a random phase of both clocks; 0 cycles gives a pulse shorter than a pcie cycle.
  // The model drops its contexts only after fc_rx_ready has fallen, because every frame taken before
  // that is flushed.
  task automatic pcie_reset_anywhere(int cycles, int restart_edge = 0); /*verilator no_inline_task*/
    pcie_reset_seen = 1;
    pcie_resets_since++;
    #(core_period * real'(pick(0, 999)) / 1000.0);
    pcie_rst_n = 0;
    reset_window = 1;
    begin
      int caught = doubt_frames;
      doubt_unfinished();
      note($sformatf("pcie_rst_n low with %0d line reads outstanding, %0d host bytes unwritten, %0d data frames unfinished",
                     $countones({tag_busy[0], tag_busy[1], tag_busy[2], tag_busy[3], tag_busy[4], tag_busy[5],
                                 tag_busy[6], tag_busy[7]}), model.must_pending, doubt_frames - caught));
    end
    foreach (context_writes[i]) if (!context_writes[i].rsp.done) context_writes[i].open_at_reset = 1;
    model.mark_stale();
    stale_reset = "PCIe reset";
    stale_request_allowed = 0;
    line_reads.delete();
    line_filled.delete();
    foreach (line_hold[a]) line_hold[a] = 0;
    fork
      begin
        repeat (cycles) @(posedge pcie_clk);
        #(pcie_period * real'(pick(50, 950)) / 1000.0);
        pcie_rst_n = 1;
      end
      begin
        for (int count = 1; count <= 5; count++) begin
          @(posedge core_clk);
          // A paused stream offers its next frame from the edge after this one, so that its first
          // beat lands near the first cycle of the flush
          if (count == restart_edge) begin
            #(core_period / 2);
            fc_pause = 0;
          end
        end
        if (fc_rx_ready) fail("fc_rx_ready still high four core cycles after pcie_rst_n fell");
      end
    join
    while (fc_rx_ready) @(posedge core_clk);
    @(posedge core_clk);
    model.reset_contexts();
    reset_window = 0;
  endtask

  // Counts since the last check: every data frame ends in DATA_FRAMES or DROP_EXCHANGE, or in
  // DROP_RESET alone when the flush took it before its activation
  task automatic check_reset_counts(string phase); /*verilator no_inline_task*/
    longint previous[COUNTERS] = counter_read;
    longint processed;
    longint exchange_drops;
    longint reset_drops;
    check_counters(phase, 1);
    processed = counter_read[DATA_FRAMES] - previous[DATA_FRAMES];
    exchange_drops = counter_read[DROP_EXCHANGE] - previous[DROP_EXCHANGE];
    reset_drops = counter_read[DROP_RESET] - previous[DROP_RESET];
    note($sformatf("%s: %0d data frames, %0d of them caught by a reset, %0d processed, %0d dropped for their exchange, %0d by the reset",
                   phase, doubt_data_frames, doubt_frames, processed, exchange_drops, reset_drops));
    if (processed + exchange_drops + reset_drops < doubt_data_frames
        || processed + exchange_drops > doubt_data_frames - window_frames) begin
      fail($sformatf("%s: %0d data frames taken, %0d of them after pcie_rst_n fell, but DATA_FRAMES + DROP_EXCHANGE rose by %0d and DROP_RESET by %0d",
                     phase, doubt_data_frames, window_frames, processed + exchange_drops, reset_drops));
    end
    // With nothing in flight before the reset, only the frames started after pcie_rst_n fell are dropped
    if (quiet_reset && reset_drops != window_frames) begin
      fail($sformatf("%s: DROP_RESET rose by %0d, but the reset found no frame in flight and %0d data frames started after pcie_rst_n fell",
                     phase, reset_drops, window_frames));
    end
    doubt_candidates.delete();
    doubt_data_frames = 0;
    doubt_frames = 0;
    window_frames = 0;
    quiet_reset = 0;
  endtask

  // A context read after the reset shows either the cleared context or the write, executed once
  // on the cleared one (generation 1). After a tied frame only the identity fields are known.
  function automatic void settle_context(context_record r, response rsp);
    context_t c = r.written;
    longint unsigned line = c.base_line << 6;
    bit [31:0] written[4] = '{{7'd0, 1'b0, 4'd1, 2'd0, 1'b0, c.valid, c.id}, c.entry_start[31:0], line[31:0], line[63:32]};
    bit [31:0] mask[4] = '{'1, '1, '1, '1};
    bit cleared = 1;
    bit stands = 1;
    int left;
    if (rsp.got.size() != 5) return;
    if (r.tied) mask = '{32'h00f3_ffff, 0, 0, 0};
    for (int i = 0; i < 4; i++) begin
      cleared &= rsp.got[i + 1] == 0;
      stands &= ((rsp.got[i + 1] ^ written[i]) & mask[i]) == 0;
    end
    note($sformatf("context write of exchange %0d open at the reset%s: %s", r.exchange,
                   r.tied ? ", a data frame held behind it" : "",
                   stands ? "executed after the sweep" : cleared ? "cleared by the sweep" : "neither"));
    if (!cleared && !stands) begin
      fail($sformatf("context read of exchange %0d after the reset: 0x%08x 0x%08x 0x%08x 0x%08x, neither cleared nor the open write (0x%08x 0x%08x 0x%08x 0x%08x)",
                     r.exchange, rsp.got[1], rsp.got[2], rsp.got[3], rsp.got[4], written[0], written[1], written[2],
                     written[3]));
      return;
    end
    if (stands) begin
      if (r.tied) void'(model.settle_bytes(r.tied_first, r.tied_last, 1));
      else begin
        model.contexts[r.exchange] = c;
        model.contexts[r.exchange].writes = 1;
      end
      return;
    end

    // Cleared: the tied frame is dropped for its exchange and writes nothing
    model.contexts[r.exchange] = '{default: 0};
    if (!r.tied) return;
    left = model.settle_bytes(r.tied_first, r.tied_last, 0);
    if (left != r.tied_last - r.tied_first) begin
      fail($sformatf("%0d bytes of a data frame of exchange %0d written although its context write was cleared by the sweep",
                     r.tied_last - r.tied_first - left, r.exchange));
    end
    foreach (r.tied_low[i]) begin
      model.count_low[i] -= r.tied_low[i];
      model.count_high[i] -= r.tied_high[i];
    end
    model.count(DROP_EXCHANGE);
  endfunction

  // New buffers behind an exchange's list at its own address, and the context written again
  task automatic renew_exchange(int x, bit first_time); /*verilator no_inline_task*/
    int lengths[$];
    random_lengths(lengths, first_time ? pick(6, 14) : exchanges[x].entries, 17, 700);
    make_exchange(x, lengths, 1, chance(30) ? rand32() & 32'h00ff_ffff : 0, first_time ? 0 : exchanges[x].sgl);
  endtask

  // The same list with new buffers, and the context written again from its first offset
  function automatic frame_item move_buffers(int x);
    for (int j = 0; j < exchanges[x].entries; j++) begin
      int length = model.get_word(exchanges[x].sgl + 16 * j + 8, 4);
      set_entry_buffer(x, j, new_buffer(length, pick(0, 63)));
    end
    return context_write_item(exchanges[x].id, 1, exchanges[x].start_offset, exchanges[x].sgl);
  endfunction

  // Repeated PCIe resets alone, each at a random point of interleaved traffic with parked frames,
  // open writes and line reads outstanding, and each followed by a beat in the first cycle that
  // fc_rx_ready is high again
  task automatic test_pcie_stress(); /*verilator no_inline_task*/
    int traffic[$];
    int spare[$];
    int rounds;
    if (!$value$plusargs("responders=%d", responder_percent)) responder_percent = 50;
    rd_ready_percent = pick(40, 100);
    cpl_latency_min = pick(20, 80);
    cpl_latency_max = cpl_latency_min + pick(50, 400);
    cpl_reorder = chance(50);
    cpl_gap_percent = pick(0, 30);
    rsp_stall_percent = pick(0, 30);
    rounds = pick(5, 7);
    stray_after_reset = 1;
    // Context writes come in the middle of traffic, so their line sweeps discard reads in flight
    loose_reads = 1;

    while (traffic.size() + spare.size() < 10) begin
      int x = pick(0, 255);
      bit taken = 0;
      foreach (traffic[i]) taken |= traffic[i] == x;
      foreach (spare[i]) taken |= spare[i] == x;
      if (taken) continue;
      if (traffic.size() < 6) traffic.push_back(x);
      else spare.push_back(x);
      renew_exchange(x, 1);
    end
    check_counters("start", 1);
    doubt_tracking = 1;

    for (int round = 1; round <= rounds; round++) begin
      int spare_live[$];
      int next_spare = 0;
      int frames = pick(20, 60);
      int delay = pick(20, 1200);
      int length = pick(0, 9) < 3 ? 0 : pick(1, 60);
      bit pause = chance(50);
      bit twice = chance(25);
      int restart_edge = 0;
      frame_item first;
      context_record open_writes[$];
      frame_item reads[$];
      string phase = $sformatf("PCIe reset %0d", round);

      fc_gap_percent = 0;
      wr_ready_percent = 100;
      write_register(16'h004, chance(80));
      write_register(16'h008, pick(100, 3000));
      foreach (traffic[i]) begin
        if (round > 1) renew_exchange(traffic[i], 0);
        send(context_for(traffic[i]));
      end
      foreach (spare[i]) if (round > 1) renew_exchange(spare[i], 0);
      wait_sent();

      // Every list was just rewritten, so first frames miss; held lines keep some of them parked
      fc_gap_percent = pick(0, 30);
      wr_ready_percent = pick(30, 100);
      repeat (pick(1, 3)) line_hold[entry_line(traffic[pick(0, traffic.size() - 1)], 0)] = 1;
      for (int n = 0; n < frames; n++) begin
        int x = traffic[pick(0, traffic.size() - 1)];
        int bytes = chance(60) ? pick(1, 1500) : pick(1, 64);
        int skip = chance(10) ? pick(1, 40) : 0;
        if (chance(10) && next_spare < spare.size()) begin
          send(context_for(spare[next_spare]));
          spare_live.push_back(spare[next_spare]);
          next_spare++;
        end
        if (spare_live.size() > 0 && chance(25)) x = spare_live[pick(0, spare_live.size() - 1)];
        if (exchanges[x].next_offset + skip + bytes > exchanges[x].end_offset + 20 && !chance(5)) continue;
        send(next_data(x, bytes, chance(15), skip));
        if (chance(4)) send(register_read_item(16'h004));
      end

      fork
        begin
          wait_core(delay);
        end
        begin
          wait_sent();
          wait_core(pick(0, 200));
        end
      join_any
      disable fork;
      // Either the stream stops at the reset, or it runs on, or a frame starts right at the flush
      fc_gap_percent = 0;
      if (pause) fc_pause = 1;
      if (!pause && chance(40)) begin
        fc_pause = 1;
        for (int waited = 0; waited < 2000 && (fc_current != null || fc_rx_valid); waited++) wait_core(1);
        if (fc_current == null && !fc_rx_valid && fc_items.size() > 0) restart_edge = chance(70) ? pick(2, 3) : pick(1, 5);
        else fc_pause = 0;
      end

      // Now and then the frames ahead are let finish first. A register read is answered only on an
      // empty pipeline, and with nothing parked no frame is then in flight.
      if (restart_edge > 0 && chance(50)) begin
        frame_item probe = register_read_item(16'h010);
        bit [31:0] status;
        probe.pause_after = 1;
        foreach (line_hold[a]) line_hold[a] = 0;
        fc_items.push_front(probe);
        fc_pause = 0;
        wait_response(probe);
        status = probe.rsp.got.size() > 1 ? probe.rsp.got[1] : 32'hffff_ffff;
        if (status[6:4] == 0 && fc_items.size() + (fc_current != null) > 0) begin
          quiet_reset = 1;
          doubt_candidates.delete();
        end
        // Replays held back by the read start as it is answered, and one may activate at the flush
        wait_core(pick(0, 8));
      end

      // Write requests held back, so that closed writes wait in the block
      if (chance(30)) begin
        wr_block = 1;
        wait_core(pick(10, 200));
      end
      note($sformatf("%s after %0d cycles of traffic, %0d frames waiting, pulse of %0d pcie cycles%s%s%s%s", phase,
                     delay, fc_items.size(), length, pause ? ", stream paused" : "", twice ? ", twice" : "",
                     restart_edge > 0 ? $sformatf(", next frame offered from core edge %0d", restart_edge + 1) : "",
                     quiet_reset ? ", nothing in flight" : ""));
      pcie_reset_anywhere(length, restart_edge);
      if (twice) begin
        wait_core(pick(0, 150));
        pcie_reset_anywhere(pick(0, 30));
      end
      wr_block = 0;

      foreach (context_writes[i]) begin
        if (context_writes[i].open_at_reset) begin
          int listed = -1;
          foreach (open_writes[k]) if (open_writes[k].exchange == context_writes[i].exchange) listed = k;
          if (listed < 0) open_writes.push_back(context_writes[i]);
          else open_writes[listed] = context_writes[i];
        end
      end
      context_writes.delete();

      // Context reads of exchanges whose writes were open at the reset go first, and the stream
      // waits for their answers, which tell the model whether each write stands
      if (open_writes.size() > 0) begin
        frame_item later[$] = fc_items;
        fc_items.delete();
        if (fc_current != null && !fc_current.started) begin
          if (!fc_rx_valid) begin
            later.push_front(fc_current);
            fc_current = null;
          end else if (fc_current.bytes[0] == 8'h01) begin
            int x = fc_current.bytes[9][7] ? fc_current.bytes[17] : fc_current.bytes[19];
            foreach (open_writes[i]) if (open_writes[i].exchange == x) fc_current.tied = open_writes[i];
          end
        end
        foreach (open_writes[i]) begin
          frame_item f = context_read_item(open_writes[i].exchange);
          f.either_context = 1;
          reads.push_back(f);
          fc_items.push_back(f);
        end
        fc_pause = 0;
        expect_first_access($sformatf("after %s", phase));
        foreach (reads[i]) begin
          wait_response(reads[i]);
          settle_context(open_writes[i], reads[i].rsp);
        end
        foreach (later[i]) fc_items.push_back(later[i]);
      end else begin
        // The first beat after the reset: a data frame of a context that the sweep clears, a
        // context write, or a register read
        if (pause || (fc_items.size() == 0 && fc_current == null)) begin
          case (pick(0, 2))
            0: first = next_data(traffic[pick(0, traffic.size() - 1)], pick(1, 300));
            1: begin
              int x = traffic[pick(0, traffic.size() - 1)];
              renew_exchange(x, 0);
              first = context_for(x);
            end
            default: first = register_read_item(16'h008);
          endcase
          fc_items.push_front(first);
        end
        fc_pause = 0;
        expect_first_access($sformatf("after %s", phase));
      end
      // The frames still waiting from before the reset find their contexts written again, with
      // new buffers behind the same lists
      begin
        frame_item later[$] = fc_items;
        fc_items.delete();
        foreach (traffic[i]) begin
          bit tied = 0;
          foreach (open_writes[k]) tied |= open_writes[k].tied && open_writes[k].exchange == traffic[i];
          // A frame held behind an open write may be parked, and a context write would cancel it
          if (!tied && chance(80)) fc_items.push_back(move_buffers(traffic[i]));
        end
        foreach (later[i]) fc_items.push_back(later[i]);
      end
      fc_gap_percent = pick(0, 30);
      wait_sent();
      check_reset_counts(phase);
    end
    doubt_tracking = 0;
  endtask

  task automatic test_errors(); /*verilator no_inline_task*/
    int lengths[$];
    frame_item f;

    // Error completion
    lengths = '{512, 512, 512, 512};
    make_exchange(1, lengths, 1);
    model.fate[entry_line(1, 0)] = LINE_ERROR;
    send(context_for(1));
    f = next_data(1, 100);
    f.must_miss = 1;
    send(f);
    wait_idle();
    send(next_data(1, 100));
    wait_idle();
    context_check(1);

    late_completion_after_timeout();
    retired_tag_count();

    // SGL ends inside a line and a frame runs past it
    lengths = '{100, 200, 300, 400};
    make_exchange(3, lengths, 1, 0, 0, 1);
    send(context_for(3));
    send(next_data(3, 280));
    lengths = '{100, 100, 100, 100};
    make_exchange(4, lengths, 1);
    send(context_for(4));
    send(next_data(4, 350));
    wait_idle();
    send(next_data(3, 50));
    send(next_data(4, 100));
    wait_idle();
    context_check(3);

    // Frames longer than 2,048 bytes
    lengths = '{1000, 1000, 1000, 1000};
    make_exchange(5, lengths, 1);
    make_exchange(6, lengths, 1);
    send(context_for(5));
    send(context_for(6));
    send(next_data(5, 8));
    send(next_data(6, 8));
    wait_idle();
    send(next_data(5, 2049));
    send(next_data(6, 2100));
    send(next_data(6, 16));
    wait_idle();

    // A whole 2,048-byte frame parked, and one parked after a walk
    write_register(16'h004, 0);
    lengths = '{1024, 1024, 1024, 1024};
    make_exchange(7, lengths, 0);
    send(context_for(7));
    wait_idle();
    line_hold[entry_line(7, 0)] = 1;
    f = next_data(7, 2048);
    f.must_miss = 1;
    send(f);
    wait_core(600);
    line_hold[entry_line(7, 0)] = 0;
    lengths = '{100, 100, 100, 100, 1024, 1024, 1024, 1024};
    make_exchange(8, lengths, 1);
    send(context_for(8));
    send(next_data(8, 8));
    wait_idle();
    line_hold[entry_line(8, 4)] = 1;
    send(next_data(8, 2048));
    wait_core(600);
    line_hold[entry_line(8, 4)] = 0;
    wait_idle();

    // A walk into a failing line
    lengths = '{100, 100, 100, 100, 100, 100, 100, 100};
    make_exchange(9, lengths, 1);
    model.fate[entry_line(9, 4)] = LINE_ERROR;
    send(context_for(9));
    send(next_data(9, 500));
    wait_idle();

    // A failed prefetch drops nothing until a frame needs the line
    write_register(16'h004, 1);
    make_exchange(11, lengths, 1);
    model.fate[entry_line(11, 4)] = LINE_ERROR;
    send(context_for(11));
    send(next_data(11, 350));
    wait_idle();
    context_check(11);
    send(next_data(11, 100));
    wait_idle();

    // Two exchanges wait on one failing line
    lengths = '{512, 512, 512, 512};
    make_exchange(12, lengths, 1);
    make_exchange(13, lengths, 1, 0, exchanges[12].sgl);
    model.fate[entry_line(12, 0)] = LINE_ERROR;
    line_hold[entry_line(12, 0)] = 1;
    send(context_for(12));
    send(context_for(13));
    f = next_data(12, 64);
    f.must_miss = 1;
    send(f);
    f = next_data(13, 64);
    f.must_miss = 1;
    send(f);
    wait_core(400);
    line_hold[entry_line(12, 0)] = 0;
    wait_idle();

    offset_below_cursor();
  endtask

  task automatic test_races(); /*verilator no_inline_task*/
    int lengths[$];
    longint unsigned base = 64'h0000_0045_0000_0000;

    // Minimum frames that step to the next entry while a fill of the same set lands (C1, C2)
    for (int k = 0; k < 30; k++) begin
      lengths = '{8, 8, 8, 8, 8, 8, 8, 8};
      make_exchange(100 + k, lengths, 1, 0, base + 128 * k);
      lengths = '{512, 512, 512, 512};
      make_exchange(140 + k, lengths, 1, 0, base + 128 * k + 4096);
      send(context_for(100 + k));
      send(context_for(140 + k));
    end
    wait_idle();

    // Lines are cached only after the last context write, which would invalidate them
    for (int k = 0; k < 30; k++) send(next_data(100 + k, 8));
    wait_idle();
    for (int k = 0; k < 30; k++) begin
      frame_item first;
      frame_item third;
      frame_item y;
      longint unsigned fill = entry_line(140 + k, 0);
      line_hold[fill] = 1;
      y = next_data(140 + k, 64);
      y.must_miss = 1;
      send(y);
      wait_line_read(fill, 3000, "same-set fill");
      wait_core(80);
      fork
        begin
          wait_core(k);
          line_hold[fill] = 0;
        end
      join_none
      first = next_data(100 + k, 8);
      send(first);
      send(next_data(100 + k, 8));
      third = next_data(100 + k, 8);
      send(third);
      wait_done(third);
      // Three frames of four beats; the two tag writes of a fill may hold the lookup two cycles
      if (third.done_cycle - first.start_cycle + 1 > 14) begin
        fail($sformatf("three back-to-back hit frames took %0d cycles during a same-set fill (release after %0d)",
                       third.done_cycle - first.start_cycle + 1, k));
      end
      wait_core(60);
    end
    wait_idle();

    // The fill's probe often follows a lookup of the other line of its set in cycle 3. Its compare
    // must still see its own line, or it takes the other line for its duplicate and reads again.
    for (int k = 0; k < 30; k++) begin
      longint unsigned fill = entry_line(140 + k, 0);
      int reads = line_reads.exists(fill) ? line_reads[fill] : 0;
      if (reads != 1) fail($sformatf("line 0x%0h filled beside a lookup of its set was read %0d times", fill, reads));
    end

    // A context write meets a waiting frame and one parked behind it as the line lands (C3, C4).
    // Each frame is written whole or cancelled, never the second without the first.
    for (int d = 0; d < 16; d++) begin
      int x = 180 + d;
      frame_item a;
      frame_item b;
      frame_item w;
      longint unsigned old_line;
      lengths = '{512, 512, 512, 512};
      make_exchange(x, lengths, 1, 0, base + 8192 + 64 * d);
      send(context_for(x));
      wait_idle();
      old_line = entry_line(x, 0);
      line_hold[old_line] = 1;
      a = next_data(x, 100);
      a.must_miss = 1;
      a.group_counter = DROP_CANCEL;
      b = next_data(x, 100);
      b.parks = 1;
      b.group_counter = DROP_CANCEL;
      b.group_after = 1;
      send(a);
      send(b);
      wait_line_read(old_line, 3000, "line of a frame to be cancelled");
      wait_core(80);
      make_exchange(x, lengths, 1, 0, base + 12288 + 64 * d);
      w = context_for(x);
      send(w);
      wait_done(w);
      wait_core(d);
      line_hold[old_line] = 0;
      send(next_data(x, 50));
    end
    wait_idle();

    // The same with the line landing only after the write was answered: both frames cancelled
    for (int d = 0; d < 4; d++) begin
      int x = 200 + d;
      frame_item a;
      frame_item w;
      longint unsigned old_line;
      lengths = '{512, 512, 512, 512};
      make_exchange(x, lengths, 1, 0, base + 16384 + 64 * d);
      send(context_for(x));
      wait_idle();
      old_line = entry_line(x, 0);
      line_hold[old_line] = 1;
      a = next_data(x, 100);
      a.hold = 1;
      a.hold_exchange = x;
      send(a);
      send(next_data(x, 100));
      wait_line_read(old_line, 3000, "line of a frame to be cancelled");
      wait_core(80);
      make_exchange(x, lengths, 1, 0, base + 20480 + 64 * d);
      w = context_for(x);
      send(w);
      wait_response(w);
      wait_core(d * 3);
      line_hold[old_line] = 0;
      send(next_data(x, 50));
      wait_idle();
      context_check(x);
    end

    // A fill lands in the set of the line looked up just before it. Nothing evicts the other line,
    // which is checked by the read count. The sets are used by no other line of this run.
    for (int k = 0; k < 4; k++) begin
      int a = 220 + k;
      int b = 224 + k;
      longint unsigned home = base + 32768 + 64 * (33 + 2 * k);
      frame_item f;
      lengths = '{512, 512, 512, 512};
      make_exchange(a, lengths, 1, 0, home);
      make_exchange(b, lengths, 1, 0, home + 4096);
      send(context_for(a));
      send(context_for(b));
      send(next_data(a, 8));
      wait_idle();
      line_hold[home + 4096] = 1;
      f = next_data(b, 64);
      f.must_miss = 1;
      send(f);
      wait_line_read(home + 4096, 3000, "fill into the set of the last lookup");
      send(next_data(a, 8));
      wait_core(30 + 7 * k);
      line_hold[home + 4096] = 0;
      wait_core(300);
      send(next_data(a, 8));
      send(next_data(b, 8));
      wait_idle();
    end

    // Every bank full, a fifth frame misses and a context write of its exchange follows (C5)
    begin
      longint unsigned held[4];
      longint unsigned fifth_line;
      frame_item fifth;
      frame_item w;
      frame_item after;
      int parked_bytes = 0;
      lengths = '{512, 512, 512, 512};
      for (int i = 0; i < 5; i++) begin
        make_exchange(210 + i, lengths, 1, 0, base + 24576 + 64 * i);
        send(context_for(210 + i));
      end
      wait_idle();
      for (int i = 0; i < 4; i++) begin
        frame_item f;
        held[i] = entry_line(210 + i, 0);
        line_hold[held[i]] = 1;
        f = next_data(210 + i, 300);
        f.must_miss = 1;
        send(f);
        parked_bytes += 300;
      end
      wait_core(400);
      check_status(32'h0000_0440, 32'h0000_0f71, "four frames parked before the fifth");
      fifth_line = entry_line(214, 0);
      line_hold[fifth_line] = 1;
      fifth = next_data(214, 200);
      fifth.parks = 0;
      send(fifth);
      make_exchange(214, lengths, 1, 0, base + 28672);
      w = context_for(214);
      send(w);
      after = next_data(214, 60);
      after.parks = 0;
      send(after);
      wait_core(400);
      if (w.done) fail("context write taken while the frame ahead of it waited for a parking bank");
      if (!line_reads.exists(fifth_line)) note("line of the fifth frame not read while every bank is full");
      line_hold[fifth_line] = 0;
      wait_pending_at_most(parked_bytes, 4000, "fifth frame and the frame after its context write, every bank full");
      wait_response(w);
      foreach (held[i]) line_hold[held[i]] = 0;
      wait_idle();
      context_check(214);
    end
  endtask

  // Line fills that land while back-to-back hit frames read one bank pair. Each hit exchange keeps
  // its cursor in entry 0 or entry 1, so every lookup reads the same pair. Frames parked on held lines
  // are let go during the burst, so their fills, replays and walks fall inside it. At the ports the
  // arbitration shows only in the data, so the wait bound is checked by the SGL bank check, which
  // is bound into the SGL cache when the bench is built with it.
  task automatic burst_with_fills(int hits[$], int walkers[$], longint unsigned lines[$], bit hold, int spacing,
                                  int frames, string what); /*verilator no_inline_task*/
    frame_item sent[$];
    longint opened;
    longint closed;
    int landed = 0;
    if (hold) foreach (lines[i]) line_hold[lines[i]] = 1;
    for (int n = 0; n < frames; n++) begin
      frame_item f = next_data(hits[n % hits.size()], 8);
      send(f);
      sent.push_back(f);
      if (walkers.size() > 0 && n % 2 == 1) send(next_data(walkers[(n / 2) % walkers.size()], 8, 0, 24));
    end
    wait_started(sent[0]);
    opened = pcie_cycle;
    if (hold) begin
      foreach (lines[i]) begin
        wait_started(sent[24 + spacing * i]);
        line_hold[lines[i]] = 0;
      end
    end
    wait_sent();
    closed = pcie_cycle;
    foreach (lines[i]) begin
      if (line_filled.exists(lines[i]) && line_filled[lines[i]] > opened && line_filled[lines[i]] < closed) landed++;
    end
    note($sformatf("%s: %0d of %0d lines completed during the burst of %0d hit frames (pcie cycles %0d to %0d)",
                   what, landed, lines.size(), frames, opened, closed));
    if (hold ? landed < lines.size() : landed == 0) begin
      fail($sformatf("%s: only %0d of %0d line fills fell inside the burst", what, landed, lines.size()));
    end
    wait_idle();
  endtask

  task automatic test_fill_starve(); /*verilator no_inline_task*/
    int lengths[$];
    int hits[$];
    int none[$];
    int walkers[$];
    longint unsigned lines[$];
    write_register(16'h004, 0);

    // Hit exchanges, cursor in entry 0 (1 to 8) or in entry 1 (9 to 16)
    for (int x = 1; x <= 16; x++) begin
      lengths = (x <= 8) ? '{8192, 16, 16, 16} : '{16, 8192, 16, 16};
      make_exchange(x, lengths, 1);
      send(context_for(x));
      send(next_data(x, 8, 0, (x <= 8) ? 0 : 16));
    end
    wait_idle();

    for (int round = 0; round < 6; round++) begin
      int pair = round % 2;
      bit walk = round >= 2;
      hits.delete();
      lines.delete();
      for (int x = 1; x <= 8; x++) hits.push_back(x + 8 * pair);
      for (int i = 0; i < 4; i++) begin
        int v = 40 + 4 * round + i;
        lengths.delete();
        if (walk) for (int j = 0; j < 12; j++) lengths.push_back(32);
        else lengths = '{512, 512, 512, 512};
        make_exchange(v, lengths, 1);
        send(context_for(v));
        lines.push_back(entry_line(v, 0));
      end
      wait_idle();
      foreach (lines[i]) line_hold[lines[i]] = 1;
      for (int i = 0; i < 4; i++) begin
        frame_item f = next_data(40 + 4 * round + i, walk ? pick(100, 300) : pick(8, 300));
        f.must_miss = 1;
        send(f);
      end
      foreach (lines[i]) wait_line_read(lines[i], 3000, "line of a parked frame");
      burst_with_fills(hits, none, lines, 1, (round < 2) ? 0 : 16, 400,
                       $sformatf("round %0d on pair %0d", round, pair));
    end

    // Walkers between the hits step over an entry in every frame and reach a prefetched line
    // every second frame
    write_register(16'h004, 1);
    hits.delete();
    lines.delete();
    for (int x = 1; x <= 4; x++) hits.push_back(x);
    for (int w = 0; w < 4; w++) begin
      lengths.delete();
      for (int j = 0; j < 48; j++) lengths.push_back(16);
      make_exchange(60 + w, lengths, 1);
      send(context_for(60 + w));
      send(next_data(60 + w, 8));
      walkers.push_back(60 + w);
      for (int k = 1; k < 12; k++) lines.push_back(entry_line(60 + w, 4 * k));
    end
    wait_idle();
    burst_with_fills(hits, walkers, lines, 0, 0, 160, "walkers between the hits");

    // Back-to-back frames of one walker, each of which steps over an entry
    for (int w = 0; w < 4; w++) begin
      longint opened;
      int landed = 0;
      lengths.delete();
      for (int j = 0; j < 48; j++) lengths.push_back(16);
      make_exchange(70 + w, lengths, 1);
      send(context_for(70 + w));
      send(next_data(70 + w, 8));
      wait_idle();
      opened = pcie_cycle;
      for (int n = 0; n < 22; n++) send(next_data(70 + w, 8, 0, 24));
      wait_sent();
      for (int k = 1; k < 12; k++) begin
        longint unsigned walked = entry_line(70 + w, 4 * k);
        if (line_filled.exists(walked) && line_filled[walked] > opened) landed++;
      end
      if (landed == 0) fail($sformatf("walker %0d: no line filled while its frames ran", w));
      wait_idle();
    end
  endtask

  task automatic test_random(); /*verilator no_inline_task*/
    if (!$value$plusargs("responders=%d", responder_percent)) responder_percent = 50;
    fc_gap_percent = pick(0, 40);
    rsp_stall_percent = pick(0, 50);
    wr_ready_percent = pick(40, 100);
    rd_ready_percent = pick(30, 100);
    cpl_latency_min = pick(1, 50);
    cpl_latency_max = cpl_latency_min + pick(0, 400);
    cpl_reorder = chance(50);
    cpl_gap_percent = pick(0, 40);
    write_register(16'h008, pick(1, 200));
    if (chance(30)) write_register(16'h004, 0);
    random_traffic(pick(0, 255), pick(4, 24), 260, 2048, 1, chance(50));
    wait_idle();
    if (chance(50)) write_register(16'h004, chance(50));
    random_traffic(pick(0, 255), pick(2, 6), 60, 300, 1, 0);
  endtask

  // A configuration frame ended by the first beat of a data frame, whose header then waits in the
  // intake behind the operation, caught there by a PCIe reset. The data frame counts in DROP_RESET
  // alone and writes nothing.
  task automatic test_resume_flush(); /*verilator no_inline_task*/
    int lengths[$];
    int depth;
    frame_item probes[$];
    frame_item cut;
    frame_item resumed;

    lengths = '{512, 512, 512, 512};
    make_exchange(7, lengths, 1);
    send(context_for(7));
    send(next_data(7, 100));
    check_counters("start", 1);

    // Operations taken while the response port is held, found by sending reads one at a time
    // until one leaves the stream stalled behind it
    rsp_block = 1;
    depth = -1;
    for (int i = 0; i < 16 && depth < 0; i++) begin
      frame_item f = register_read_item(16'h000);
      probes.push_back(f);
      send(f);
      wait_done(f);
      wait_core(60);
      if (!fc_rx_ready) depth = i;
    end
    if (depth < 0) fail("the stream never stalled behind a configuration frame with responses held");
    rsp_block = 0;
    foreach (probes[i]) wait_response(probes[i]);
    wait_idle();
    note($sformatf("%0d configuration frames are taken while responses are held", depth));

    rsp_block = 1;
    for (int i = 0; i < depth; i++) send(register_read_item(16'h000));
    cut = register_read_item(16'h000);
    cut.eof[cut.eof.size() - 1] = 0;
    send(cut);
    resumed = next_data(7, 200);
    resumed.to_model = 0;
    send(resumed);
    wait_started(resumed);
    wait_core(60);
    if (fc_rx_ready || resumed.done || cut.rsp.done) begin
      fail($sformatf("data frame not held behind the operation (fc_rx_ready %b, frame accepted %b, read answered %b)",
                     fc_rx_ready, resumed.done, cut.rsp.done));
    end

    model.count(DROP_RESET);
    pcie_reset_pulse(20);
    model.reset_contexts();
    rsp_block = 0;
    wait_response(cut);
    wait_done(resumed);
    check_counters("after the PCIe reset");

    // The block takes frames again
    make_exchange(7, lengths, 1);
    send(context_for(7));
    send(next_data(7, 300));
  endtask

  // verilator lint_on IMPURE

  initial begin : watchdog
    realtime limit;
    limit = 1_500_000;
    #1;
    if (test_name == "workload") limit = 2_000_000;
    #(limit);
    $display("BENCH FAIL: watchdog expired after %0.0f ns in test %s", limit, test_name);
    $finish;
  end

  // We keep every task out of line with no_inline_task. Inlined at each call, they made this block
  // one C++ function of 420,000 lines that took over half an hour to compile. Verilator does not
  // order logic after writes inside such tasks (IMPURE). Of the design's inputs the tasks drive only
  // core_rst_n and pcie_rst_n, which the design takes at their edges while scan_mode is low, so we
  // turn the warning off around the tasks.
  initial begin : main
    wait_core(1);
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, pcie_clk %0.3f ns", test_name, seed,
                   core_period, pcie_period));
    start_resets();
    case (test_name)
      "workload":    test_workload();
      "b2b":         test_back_to_back();
      "park":        test_parking();
      "interleave":  test_interleave();
      "config":      test_config();
      "core_reset":  test_core_reset();
      "pcie_reset":  test_pcie_reset();
      "errors":      test_errors();
      "races":       test_races();
      "pcie_stress": test_pcie_stress();
      "random":      test_random();
      "fill_starve": test_fill_starve();
      "resume_flush": test_resume_flush();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
