`timescale 1ns/1ps
// SGL walks across frames: the kept entry, the read ahead and their hazards
module rxdma_entry_walk_tb;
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
  string       case_name = "";
  int          errors = 0;
  longint      core_cycle = 0;
  longint      pcie_cycle = 0;
  int unsigned rng = 32'h5d2e_c871;
  bit          verbose = 0;

  initial begin
    real period;
    int seed;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("seed=%d", seed)) rng = 32'h5d2e_c871 ^ (32'(seed) * 32'h9e37_79b9);
    verbose = $test$plusargs("verbose");
  end

  always #(core_period / 2) core_clk = ~core_clk;

  initial begin
    realtime phase = 2.9;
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

  function automatic int pick(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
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
    bit           started;
    bit           done;
  endclass

  frame    stream[$];
  frame    current;
  bit      in_frame = 0;
  int      beat = 0;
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
                                 bit [31:0] offset, bit end_sequence);
    f.delete();
    for (int i = 0; i < 24; i++) f.push_back(byte'(rand32()));
    f[0] = r_ctl;
    f[9][7] = 1;
    f[9][3] = end_sequence;
    f[13] = 0;
    f[16] = ox_id[15:8];
    f[17] = ox_id[7:0];
    f[20] = offset[31:24];
    f[21] = offset[23:16];
    f[22] = offset[15:8];
    f[23] = offset[7:0];
  endfunction

  function automatic frame data_frame(bit [15:0] id, longint offset, int length, bit end_sequence = 1);
    byte unsigned f[$];
    header(f, 8'h01, id, 32'(offset), end_sequence);
    for (int i = 0; i < length; i++) f.push_back(byte'(rand32()));
    return make_frame(f);
  endfunction

  function automatic frame config_frame(byte unsigned r_ctl, longint unsigned beat0, longint unsigned beat1 = 0,
                                        int beats = 1);
    byte unsigned f[$];
    header(f, r_ctl, 16'(rand32()), rand32(), 0);
    for (int i = 0; i < 8 * beats; i++) begin
      if (i < 8) f.push_back(beat0[8*i +: 8]);
      else if (i < 16) f.push_back(beat1[8*i - 64 +: 8]);
      else f.push_back(byte'(rand32()));
    end
    return make_frame(f);
  endfunction

  // The model takes a frame when its first beat is accepted. The frame in
  // progress is marked by a flag rather than a null handle, as in the other
  // directed benches, because Verilator 5.046 otherwise started a queued
  // frame one beat into the frame in progress.
  always @(posedge core_clk) begin : fc_source
    if (fc_rx_valid && fc_rx_ready && core_rst_n) begin
      if (beat == 0) begin
        current.started = 1;
        if (verbose) note($sformatf("frame of R_CTL 0x%02x, OX_ID 0x%02x%02x, %0d bytes taken", current.bytes[0],
                                    current.bytes[16], current.bytes[17], current.bytes.size()));
        current.rsp = model.take_frame(current.bytes);
        if (current.rsp != null) rsp_expected.push_back(current.rsp);
      end
      beat++;
      if (beat == current.data.size()) begin
        current.done = 1;
        in_frame = 0;
      end
    end
    if (!(fc_rx_valid && !(fc_rx_ready && core_rst_n))) begin
      if (!in_frame && stream.size() > 0) begin
        current = stream.pop_front();
        beat = 0;
        in_frame = 1;
      end
      if (in_frame) begin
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

  // Every task is kept out of line. Verilator otherwise inlines them all into
  // the main initial block, whose single coroutine took over half an hour to compile.
  // verilator lint_off IMPURE
  task automatic wait_core(int cycles); /*verilator no_inline_task*/
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic send(frame f); /*verilator no_inline_task*/
    stream.push_back(f);
  endtask

  task automatic wait_taken(frame f, int limit = 20000); /*verilator no_inline_task*/
    int waited = 0;
    while (!f.done || (f.rsp != null && !f.rsp.done)) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("frame of R_CTL 0x%02x not taken and answered in %0d cycles", f.bytes[0], limit));
        return;
      end
    end
  endtask

  task automatic send_and_wait(frame f, int limit = 20000); /*verilator no_inline_task*/
    send(f);
    wait_taken(f, limit);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value); /*verilator no_inline_task*/
    frame f;
    f = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), address});
    send_and_wait(f);
    value = (f.rsp != null && f.rsp.got.size() > 1) ? f.rsp.got[1] : 32'hdead_beef;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] value); /*verilator no_inline_task*/
    send_and_wait(config_frame(8'hf0, {value, 16'(rand32()), address}));
  endtask

  // The model checks every word of the answer against its own context
  task automatic read_context(bit [15:0] id); /*verilator no_inline_task*/
    send_and_wait(config_frame(8'hf3, {48'(rand32()), id[7:0]}));
  endtask

  function automatic frame context_write(bit [15:0] id, longint unsigned sgl, bit [31:0] start = 0, bit valid = 1);
    return config_frame(8'hf2, {start, 15'd0, valid, id}, sgl, 2);
  endfunction

  task automatic write_context(bit [15:0] id, longint unsigned sgl, bit [31:0] start = 0); /*verilator no_inline_task*/
    send_and_wait(context_write(id, sgl, start));
  endtask

  // Line reads
  // Every line is answered after a short delay unless the test holds it or
  // fails it at a set time after its request. A held read is released by
  // scheduling its completion on a chosen pcie cycle.

  typedef enum int {ANSWER, HOLD, FAIL_AFTER} answer_e;

  typedef struct {
    longint unsigned address;
    int              tag;
    longint          requested;
    longint          start;
    bit              scheduled;
    bit              error;
    bit              done;
    longint          last_beat;
  } line_read_t;

  answer_e     answer_of[longint unsigned];
  int          fail_after[longint unsigned];
  bit          forbidden[longint unsigned];
  int          reads_of[longint unsigned];
  line_read_t  reads[$];
  bit          tag_busy[8] = '{default: 0};
  bit          cpl_active = 0;
  int          cpl_index = 0;
  int          cpl_beat = 0;
  int          reads_seen = 0;
  int          fetch_failures = 0;

  function automatic int find_read(longint unsigned address);
    for (int i = reads.size() - 1; i >= 0; i--) begin
      if (reads[i].address == address) return i;
    end
    return -1;
  endfunction

  function automatic void take_read(longint unsigned address, int tag);
    line_read_t r;
    answer_e answer = answer_of.exists(address) ? answer_of[address] : ANSWER;
    reads_seen++;
    if (reads_of.exists(address)) reads_of[address]++;
    else reads_of[address] = 1;
    if (address[5:0] != 0) fail($sformatf("line read at 0x%0h is not 64-byte aligned", address));
    if (tag_busy[tag]) fail($sformatf("line read 0x%0h reuses tag %0d, which is outstanding", address, tag));
    if (forbidden.exists(address)) fail($sformatf("line read at 0x%0h, past an entry with LAST", address));
    else if (!model.allowed_line.exists(address)) fail($sformatf("line read at 0x%0h, which no frame or prefetch needs", address));
    tag_busy[tag] = 1;
    r.address = address;
    r.tag = tag;
    r.requested = pcie_cycle;
    r.scheduled = (answer != HOLD);
    r.error = (answer == FAIL_AFTER);
    r.start = (answer == FAIL_AFTER) ? pcie_cycle + fail_after[address] : pcie_cycle + 12;
    r.done = 0;
    r.last_beat = -1;
    reads.push_back(r);
    case (answer)
      HOLD: note($sformatf("line read 0x%0h, tag %0d, held", address, tag));
      FAIL_AFTER: note($sformatf("line read 0x%0h, tag %0d, fails after %0d pcie cycles", address, tag, fail_after[address]));
      default: if (verbose) note($sformatf("line read 0x%0h, tag %0d", address, tag));
    endcase
  endfunction

  function automatic void schedule(int index, longint start, bit error);
    reads[index].start = start;
    reads[index].error = error;
    reads[index].scheduled = 1;
  endfunction

  // Completion beats leave back to back from their start cycle
  always @(posedge pcie_clk) begin : host_reads
    if (!pcie_rst_n) begin
      pcie_cpl_valid <= 0;
      cpl_active = 0;
      foreach (tag_busy[i]) tag_busy[i] = 0;
      foreach (reads[i]) reads[i].done = 1;
    end else begin
      if (pcie_rd_valid && pcie_rd_ready) take_read(pcie_rd_addr, pcie_rd_tag);
      if (pcie_cpl_valid && pcie_cpl_ready) begin
        cpl_beat++;
        if (pcie_cpl_last) begin
          cpl_active = 0;
          tag_busy[reads[cpl_index].tag] = 0;
          reads[cpl_index].done = 1;
          reads[cpl_index].last_beat = pcie_cycle;
          if (verbose) note($sformatf("completion of line 0x%0h, tag %0d, status %0d", reads[cpl_index].address,
                                      reads[cpl_index].tag, pcie_cpl_status));
          if (reads[cpl_index].error) fetch_failures++;
          else model.resident[reads[cpl_index].address] = 1;
        end
      end
      if (!(pcie_cpl_valid && !pcie_cpl_ready)) begin
        if (!cpl_active) begin
          longint first;
          first = -1;
          foreach (reads[i]) begin
            if (!reads[i].done && reads[i].scheduled && reads[i].start <= pcie_cycle
                && (first < 0 || reads[i].start < reads[first].start)) first = i;
          end
          if (first >= 0) begin
            cpl_index = int'(first);
            cpl_active = 1;
            cpl_beat = 0;
          end
        end
        if (cpl_active) begin
          line_read_t r;
          r = reads[cpl_index];
          pcie_cpl_valid <= 1;
          pcie_cpl_tag <= 3'(r.tag);
          pcie_cpl_status <= r.error ? 3'd7 : 3'd0;
          pcie_cpl_data <= r.error ? {rand32(), rand32()} : model.get_word(r.address + 8 * cpl_beat, 8);
          pcie_cpl_last <= r.error || cpl_beat == 7;
        end else begin
          pcie_cpl_valid <= 0;
        end
      end
    end
  end

  task automatic wait_read(longint unsigned address, string what, output int index,
                           input int limit = 3000); /*verilator no_inline_task*/
    int waited = 0;
    index = -1;
    while (waited < limit) begin
      index = find_read(address);
      if (index >= 0 && !reads[index].done) return;
      @(posedge core_clk);
      waited++;
    end
    index = -1;
    fail($sformatf("%s: no read of line 0x%0h within %0d cycles", what, address, limit));
  endtask

  task automatic release_line(longint unsigned address, string what); /*verilator no_inline_task*/
    int index;
    wait_read(address, what, index);
    if (index < 0) return;
    schedule(index, pcie_cycle, 0);
    while (!reads[index].done) @(posedge core_clk);
  endtask

  // Host writes
  bit              wr_in_request = 0;
  int              wr_beats_left = 0;
  longint unsigned wr_address = 0;
  int              wr_length = 0;
  bit [3:0]        wr_first_be = 0;
  bit [3:0]        wr_last_be = 0;
  bit [31:0]       wr_dwords[$];
  int              writes_seen = 0;

  // pcie cycle of the first write into each watched buffer
  longint unsigned watch_low[2] = '{default: 0};
  longint unsigned watch_high[2] = '{default: 0};
  longint          watch_seen[2] = '{default: -1};

  function automatic void write_apply();
    for (int k = 0; k < wr_length; k++) begin
      bit [3:0] be = (k == 0) ? wr_first_be : (k == wr_length - 1) ? wr_last_be : 4'hf;
      for (int i = 0; i < 4; i++) begin
        if (be[i]) begin
          string why;
          longint unsigned address = wr_address + 4 * k + i;
          why = model.host_write(address, wr_dwords[k][8*i +: 8]);
          if (why != "") fail(why);
          foreach (watch_seen[w]) begin
            if (watch_seen[w] < 0 && address >= watch_low[w] && address < watch_high[w]) watch_seen[w] = pcie_cycle;
          end
        end
      end
    end
    writes_seen++;
    wr_in_request = 0;
  endfunction

  always @(posedge pcie_clk) begin : host_writes
    if (!pcie_rst_n) begin
      wr_in_request = 0;
    end else if (pcie_wr_valid && pcie_wr_ready) begin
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

  // Idle and counters

  task automatic wait_idle(int limit = 20000); /*verilator no_inline_task*/
    bit [31:0] status;
    longint started = core_cycle;
    forever begin
      read_register(16'h010, status);
      if (status[0] && !status[1]) return;
      if (core_cycle - started > limit) begin
        fail($sformatf("STATUS.IDLE not set after %0d cycles (STATUS 0x%08x)", limit, status));
        return;
      end
      wait_core(40);
    end
  endtask

  string counter_names[COUNTERS] = '{"DATA_FRAMES", "CONFIG_FRAMES", "DROP_FORMAT", "DROP_EXCHANGE",
    "DROP_OFFSET", "DROP_SGL_END", "DROP_LONG", "DROP_FETCH", "DROP_CANCEL", "DROP_RESET", "MISSES",
    "LINE_READS", "HOST_WRITES", "FETCH_ERRORS"};

  bit [31:0] counter_value[COUNTERS] = '{default: 0};
  bit [31:0] counter_before[COUNTERS] = '{default: 0};
  longint    port_offset[COUNTERS] = '{default: 0};

  // Counters once idle, against the model and the reads and writes seen at the
  // ports. A counter found wrong is taken over, so that the next step is judged
  // on its own.
  task automatic check_counters(string phase); /*verilator no_inline_task*/
    counter_before = counter_value;
    wait_idle();
    for (int i = 0; i < COUNTERS; i++) begin
      frame f;
      longint low;
      longint high;
      f = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), 16'h020 + 16'(4 * i)});
      send_and_wait(f);
      if (f.rsp == null || f.rsp.got.size() < 2) begin
        fail($sformatf("%s: no value read for %s", phase, counter_names[i]));
        continue;
      end
      counter_value[i] = f.rsp.got[1];
      low = f.rsp.counter_low;
      high = f.rsp.counter_high;
      if (i == LINE_READS || i == HOST_WRITES || i == FETCH_ERRORS) begin
        low = port_offset[i] + ((i == LINE_READS) ? reads_seen : (i == HOST_WRITES) ? writes_seen : fetch_failures);
        high = low;
      end
      if (counter_value[i] < low || counter_value[i] > high) begin
        if (low == high) fail($sformatf("%s: %s is %0d, expected %0d", phase, counter_names[i], counter_value[i], low));
        else fail($sformatf("%s: %s is %0d, expected %0d to %0d", phase, counter_names[i], counter_value[i], low, high));
        if (i == LINE_READS || i == HOST_WRITES || i == FETCH_ERRORS) begin
          port_offset[i] += longint'(counter_value[i]) - low;
        end else if (i != CONFIG_FRAMES) begin
          model.count_low[i] = counter_value[i];
          model.count_high[i] = counter_value[i];
        end
      end else if (i != CONFIG_FRAMES && i != LINE_READS && i != HOST_WRITES && i != FETCH_ERRORS) begin
        model.count_low[i] = counter_value[i];
        model.count_high[i] = counter_value[i];
      end
    end
  endtask

  function automatic int rise(counter_e which);
    return int'(counter_value[which] - counter_before[which]);
  endfunction

  // A count that the counting rules fix exactly where the model allows a range
  function automatic void expect_rise(string phase, counter_e which, int value);
    if (rise(which) != value) begin
      fail($sformatf("%s: %s rose by %0d, the counting rules give %0d", phase, counter_names[which], rise(which), value));
    end
  endfunction

  function automatic string counter_rises();
    string text = "";
    foreach (counter_value[i]) begin
      if (i != CONFIG_FRAMES && counter_value[i] != counter_before[i]) begin
        text = {text, $sformatf(" %s +%0d", counter_names[i], counter_value[i] - counter_before[i])};
      end
    end
    return text;
  endfunction

  // Bytes still expected are reported and dropped, so that the next step starts clean
  function automatic void settle_bytes(string phase);
    longint unsigned address;
    int missing = 0;
    string first = "";
    if (model.pending.first(address)) begin
      do begin
        foreach (model.pending[address][i]) begin
          if (!model.pending[address][i].optional) begin
            if (missing == 0) first = $sformatf("0x%0h (exchange 0x%02x)", address, model.pending[address][i].exchange);
            missing++;
          end
        end
      end while (model.pending.next(address));
    end
    if (missing > 0) fail($sformatf("%s: %0d host bytes never written, the first at %s", phase, missing, first));
    model.pending.delete();
    model.must_pending = 0;
    foreach (model.errors[i]) fail($sformatf("%s: %s", phase, model.errors[i]));
    model.errors.delete();
  endfunction

  task automatic close_step(string phase); /*verilator no_inline_task*/
    check_counters(phase);
    settle_bytes(phase);
    note($sformatf("%s:%s", phase, counter_rises()));
  endtask

  // Resets between frames. The bench's own counts of line reads, writes and
  // failed reads restart with the core's counters.
  task automatic wait_ready(string when, int limit = 6000); /*verilator no_inline_task*/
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

  task automatic pcie_reset(); /*verilator no_inline_task*/
    #(pcie_period * 0.33);
    pcie_rst_n = 0;
    model.mark_stale();
    repeat (20) @(posedge pcie_clk);
    #(pcie_period * 0.52);
    pcie_rst_n = 1;
    model.reset_contexts();
  endtask

  task automatic core_reset(); /*verilator no_inline_task*/
    #(core_period * 0.29);
    core_rst_n = 0;
    model.mark_stale();
    model.reset_core();
    wait_core(6);
    #(core_period * 0.41);
    core_rst_n = 1;
    port_offset[LINE_READS] = -reads_seen;
    port_offset[HOST_WRITES] = -writes_seen;
    port_offset[FETCH_ERRORS] = -fetch_failures;
    counter_value = '{default: 0};
  endtask

  // Lists and buffers
  // Every step takes lines of its own, so that nothing a step leaves in the
  // cache is seen by the next one unless it asks for it. Set s of page p is
  // line p * 4 KB + 64 s.

  localparam longint unsigned SGL_BASE = 64'h0000_6d40_0000_0000;
  localparam longint unsigned BUFFER_BASE = 64'h0000_0b17_0000_0000;

  int              page = 0;
  longint unsigned buffer_next = BUFFER_BASE;

  function automatic longint unsigned new_page();
    page++;
    return SGL_BASE + 64'h1000 * page;
  endfunction

  function automatic longint unsigned new_buffer(int length);
    longint unsigned address = buffer_next + 64'(pick(0, 7)) + ((rand32() % 3 == 0) ? 0 : 64'(pick(1, 63)));
    buffer_next += 64'h1_0000 + ((64'(length) + 64'h1_0000) & ~64'hffff);
    return address;
  endfunction

  // A list of the given entry lengths from base; the entry marked by last gets LAST
  task automatic make_list(longint unsigned base, int lengths[$], int last = -1); /*verilator no_inline_task*/
    foreach (lengths[j]) model.put_entry(base, j, new_buffer(lengths[j]), lengths[j], j == last);
  endtask

  function automatic longint unsigned line_of(longint unsigned base, int entry);
    return (base + 16 * entry) & ~64'h3f;
  endfunction

  function automatic longint start_of(int lengths[$], int entry);
    longint s = 0;
    for (int j = 0; j < entry; j++) s += lengths[j];
    return s;
  endfunction

  // Exchanges. Their indices differ from X's in one bit each, so that a
  // compare of the kept entry's exchange that misses a bit is seen.
  localparam bit [15:0] EXCHANGE_X = 16'h4a17;
  localparam bit [15:0] EXCHANGE_Y = 16'h4b16;
  localparam bit [15:0] EXCHANGE_Z = 16'h4c15;
  localparam bit [15:0] EXCHANGE_W = 16'h4d1f;

  // Context writes between frames of one exchange
  //
  // Frame N ends in entry 2 of list A and is followed, with no gap on the
  // stream, by a context write and frame N+1. The write moves the exchange to
  // list B, rewrites list A with the same or another start offset, or
  // configures another exchange. N+1 must start from entry 0 of the new
  // context, never from the entry that N ended in.

  task automatic context_write_trial(string variant); /*verilator no_inline_task*/
    longint unsigned list_a = new_page() + 64 * 5;
    longint unsigned list_b = new_page() + 64 * 9;
    int lengths_a[$] = '{64, 64, 64, 64, 64, 64, 64, 64};
    int lengths_b[$] = '{48, 48, 48, 48, 48, 48, 48, 48};
    string phase = $sformatf("context write, %s", variant);
    frame n0;
    frame n1;

    make_list(list_a, lengths_a, 7);
    make_list(list_b, lengths_b, 7);
    write_context(EXCHANGE_X, list_a);
    write_context(EXCHANGE_Y, list_b);
    send_and_wait(data_frame(EXCHANGE_X, 0, 8));
    check_counters({phase, ", set-up"});
    settle_bytes(phase);

    send(data_frame(EXCHANGE_X, 8, 150));
    case (variant)
      "new list": begin
        send(context_write(EXCHANGE_X, list_b));
        n1 = data_frame(EXCHANGE_X, 100, 40);
      end
      "same list": begin
        send(context_write(EXCHANGE_X, list_a));
        n1 = data_frame(EXCHANGE_X, 70, 40);
      end
      "same list, new start": begin
        send(context_write(EXCHANGE_X, list_a, 1000));
        n1 = data_frame(EXCHANGE_X, 1010, 90);
      end
      "same list, gap": begin
        wait_core(60);
        send(context_write(EXCHANGE_X, list_a));
        n1 = data_frame(EXCHANGE_X, 3, 60);
      end
      "rewritten list": begin
        // The exchange is turned off, its list is rewritten in place with new
        // buffers and lengths, and the exchange is turned on again.
        send_and_wait(context_write(EXCHANGE_X, list_a, 0, 0));
        make_list(list_a, lengths_b, 7);
        send(context_write(EXCHANGE_X, list_a));
        n1 = data_frame(EXCHANGE_X, 100, 40);
      end
      default: begin
        send(context_write(EXCHANGE_Y, list_b));
        n1 = data_frame(EXCHANGE_X, 160, 20);
      end
    endcase
    send_and_wait(n1);
    check_counters({phase, ", N+1"});
    if (variant == "other exchange") begin
      // The sweep clears X's line, so its next frame misses once and reads it again
      expect_rise({phase, ", N+1"}, MISSES, 1);
      expect_rise({phase, ", N+1"}, LINE_READS, 1);
    end
    settle_bytes(phase);
    read_context(EXCHANGE_X);
    note($sformatf("%s, N+1:%s", phase, counter_rises()));

    send_and_wait(data_frame(EXCHANGE_X, {n1.bytes[20], n1.bytes[21], n1.bytes[22], n1.bytes[23]} + 100, 50));
    check_counters(phase);
    settle_bytes(phase);
    read_context(EXCHANGE_X);
    note($sformatf("%s:%s", phase, counter_rises()));
  endtask

  task automatic test_context_write(); /*verilator no_inline_task*/
    context_write_trial("new list");
    context_write_trial("same list");
    context_write_trial("same list, new start");
    context_write_trial("same list, gap");
    context_write_trial("rewritten list");
    context_write_trial("other exchange");
  endtask

  // The kept entry's line leaves the cache between frames
  //
  // X's list is line L in set 20. Y and Z each walk to entry 3 of a line in
  // set 19, whose prefetches of the next lines (set 20) are held. X's frame N
  // ends on the last byte of entry 0, so the translator keeps entry 0. The
  // held prefetches are then filled, `evictions` of them, into both ways of set
  // 20 while L is unpinned. Frame N+1 steps into entry 1, reads entry 2 ahead
  // while L is missing, and asks for L through its lookup. After L is back,
  // N+2 walks from entry 1 into entry 2 and on into entry 3.

  task automatic evict_trial(int evictions, string shape); /*verilator no_inline_task*/
    longint unsigned page_x = new_page();
    longint unsigned line_x = page_x + 64 * 20;
    longint unsigned lines[3];
    bit [15:0] ids[3] = '{EXCHANGE_Y, EXCHANGE_Z, EXCHANGE_W};
    int lengths_x[$] = '{64, 64, 64, 64};
    int lengths_y[$] = '{16, 16, 16, 16, 64, 64, 64, 64};
    string phase = $sformatf("eviction by %0d fills, %s", evictions, shape);
    int reads_before;

    make_list(line_x, lengths_x, 3);
    write_context(EXCHANGE_X, line_x);
    for (int i = 0; i < evictions; i++) begin
      lines[i] = new_page() + 64 * 19;
      make_list(lines[i], lengths_y, 7);
      answer_of[lines[i] + 64] = HOLD;
      write_context(ids[i], lines[i]);
    end

    // L and the other lists' first lines
    send_and_wait(data_frame(EXCHANGE_X, 0, 8));
    for (int i = 0; i < evictions; i++) begin
      int index;
      send_and_wait(data_frame(ids[i], 0, 56));
      wait_read(lines[i] + 64, {phase, ", held prefetch"}, index);
    end
    wait_core(100);

    // N ends in entry 0, on its last byte or inside it
    if (shape == "walk on") send_and_wait(data_frame(EXCHANGE_X, 8, 56));
    else send_and_wait(data_frame(EXCHANGE_X, 8, 30));
    wait_core(60);

    // both ways of set 20 refilled while X is between frames
    for (int i = 0; i < evictions; i++) release_line(lines[i] + 64, {phase, ", prefetch"});
    wait_core(20);

    reads_before = reads_seen;
    if (shape == "walk on") begin
      send_and_wait(data_frame(EXCHANGE_X, 64, 16));
      wait_core(300);
      send_and_wait(data_frame(EXCHANGE_X, 80, 140));
    end else begin
      // N+1 stays in the kept entry, then crosses into entry 1
      send_and_wait(data_frame(EXCHANGE_X, 38, 20));
      wait_core(300);
      send_and_wait(data_frame(EXCHANGE_X, 58, 100));
    end
    check_counters(phase);

    // Two fills in a row take both ways, so L is read again once, by the
    // lookup of N+1, and by nothing later. One fill may or may not take it.
    if (evictions >= 2 && (reads_of[line_x] != 2 || reads_seen != reads_before + 1)) begin
      fail($sformatf("%s: L read %0d times in all and %0d lines read from N+1 on, expected 2 and 1", phase,
                     reads_of[line_x], reads_seen - reads_before));
    end
    if (evictions == 1 && reads_seen > reads_before + 1) begin
      fail($sformatf("%s: %0d lines read from N+1 on, expected at most 1", phase, reads_seen - reads_before));
    end
    settle_bytes(phase);
    read_context(EXCHANGE_X);
    note($sformatf("%s: L read %0d times:%s", phase, reads_of[line_x], counter_rises()));
  endtask

  task automatic test_evict(); /*verilator no_inline_task*/
    for (int evictions = 1; evictions <= 3; evictions++) begin
      evict_trial(evictions, "walk on");
      evict_trial(evictions, "inside");
    end
  endtask

  // The read ahead kept across frames while its line changes way
  //
  // X's list is line L in set 20, with a long entry 1. Frame N ends inside
  // entry 0, and its read ahead of entry 1 finds L in way 0. Held prefetches
  // of Y and Z then fill set 20, the second one over L. N+1 stays in entry 0
  // and reads L back into way 1 through its lookup, while the read ahead is
  // kept. N+2 hits L in way 1 and steps into entry 1 with that read ahead,
  // inside the frame or, when N+1 ends on the last byte of entry 0, at its
  // first byte. W's held prefetch is released once N+2 writes into entry 1,
  // and its fill must take way 0, because the walk pins L by the way of its
  // lookup. Had the walk taken the read ahead's way, the fill would evict L,
  // and entry 3 would be read by way from W's line.

  task automatic ahead_way_trial(string shape); /*verilator no_inline_task*/
    longint unsigned line_x = new_page() + 64 * 20;
    longint unsigned lines[3];
    bit [15:0] ids[3] = '{EXCHANGE_Y, EXCHANGE_Z, EXCHANGE_W};
    int lengths_x[$] = '{64, 1200, 48, 64};
    int lengths_y[$] = '{16, 16, 16, 16, 64, 64, 64, 64};
    int length = (shape == "inside") ? 10 : 34;
    longint end_offset = start_of(lengths_x, 3) + 32;
    string phase = $sformatf("read ahead across a change of way, %s", shape);
    int reads_before;
    int index;
    int refill;
    int waited = 0;
    longint walk_start;
    frame walk;

    make_list(line_x, lengths_x, 3);
    write_context(EXCHANGE_X, line_x);
    for (int i = 0; i < 3; i++) begin
      lines[i] = new_page() + 64 * 19;
      make_list(lines[i], lengths_y, 7);
      answer_of[lines[i] + 64] = HOLD;
      write_context(ids[i], lines[i]);
    end

    // three prefetches into set 20 held
    for (int i = 0; i < 3; i++) begin
      send_and_wait(data_frame(ids[i], 0, 56));
      wait_read(lines[i] + 64, {phase, ", held prefetch"}, index);
    end
    wait_core(100);

    // N misses, so L is the first line of set 20
    send_and_wait(data_frame(EXCHANGE_X, 0, 30));
    wait_core(60);

    // Y's line takes the free way and Z's line takes L's
    release_line(lines[0] + 64, {phase, ", first prefetch"});
    wait_core(20);
    release_line(lines[1] + 64, {phase, ", second prefetch"});
    wait_core(20);

    // N+1 walks from the kept entry, and its lookup reads L again
    reads_before = reads_seen;
    send_and_wait(data_frame(EXCHANGE_X, 30, length));
    wait_core(300);

    // N+2 from entry 0 into entry 3
    for (int j = 0; j < 2; j++) begin
      watch_low[j] = model.get_word(line_x + 16 * (j + 1), 8);
      watch_high[j] = watch_low[j] + 64'(lengths_x[j + 1]);
      watch_seen[j] = -1;
    end
    walk = data_frame(EXCHANGE_X, 30 + length, int'(end_offset) - 30 - length);
    send(walk);
    while (!walk.started) @(posedge core_clk);
    walk_start = pcie_cycle;
    while (watch_seen[0] < 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    release_line(lines[2] + 64, {phase, ", third prefetch"});
    wait_taken(walk);
    check_counters(phase);

    // The case tests nothing unless L is back before N+2 and W's line fills
    // while N+2 is in entry 1
    refill = find_read(line_x);
    index = find_read(lines[2] + 64);
    if (refill < 0 || !reads[refill].done || reads[refill].last_beat >= walk_start) begin
      fail($sformatf("%s: L was not read again before N+2", phase));
    end
    if (index < 0 || watch_seen[0] < 0 || watch_seen[1] < 0 || reads[index].last_beat >= watch_seen[1]) begin
      fail($sformatf("%s: W's line did not fill while N+2 was in entry 1", phase));
    end
    if (reads_of[line_x] != 2 || reads_seen != reads_before + 1) begin
      fail($sformatf("%s: L read %0d times in all and %0d lines read from N+1 on, expected 2 and 1", phase,
                     reads_of[line_x], reads_seen - reads_before));
    end
    settle_bytes(phase);
    read_context(EXCHANGE_X);
    note($sformatf("%s:%s", phase, counter_rises()));
  endtask

  task automatic test_ahead_way(); /*verilator no_inline_task*/
    ahead_way_trial("inside");
    ahead_way_trial("at the entry start");
  endtask

  // Read ahead into a line that is not cached
  //
  // X's list has 16-byte entries over lines L0 and L1. Frame N0 ends in entry
  // 3 of L0, so the read ahead of entry 0 of L1 misses. With CONTROL.PREFETCH
  // clear no line is read for it. N1 then walks into L1 and must park, read
  // L1 once and resume. With prefetch on, L1's prefetch is held or fails, and
  // N1 waits for it.

  task automatic ahead_trial(string variant); /*verilator no_inline_task*/
    longint unsigned list = new_page() + 64 * 33;
    int lengths[$] = '{16, 16, 16, 16, 16, 16, 16, 16, 40, 40, 40, 40};
    string phase = $sformatf("read ahead miss, %s", variant);
    longint unsigned line1 = list + 64;
    int index;

    make_list(list, lengths, 11);
    write_context(EXCHANGE_X, list);
    if (variant == "prefetch off" || variant == "kept entry 3") write_register(16'h004, 0);
    else write_register(16'h004, 1);
    send_and_wait(data_frame(EXCHANGE_X, 0, 8));
    check_counters({phase, ", set-up"});
    settle_bytes(phase);

    case (variant)
      "prefetch off": begin
        send_and_wait(data_frame(EXCHANGE_X, 8, 44));
        check_counters({phase, ", N0 in entry 3"});
        expect_rise({phase, ", N0 in entry 3"}, LINE_READS, 0);
        expect_rise({phase, ", N0 in entry 3"}, MISSES, 0);
        settle_bytes(phase);
        send_and_wait(data_frame(EXCHANGE_X, 52, 50));
      end
      "kept entry 3": begin
        // N0 ends on the last byte of entry 3, and N1 starts at entry 0 of L1
        send_and_wait(data_frame(EXCHANGE_X, 8, 56));
        wait_core(40);
        send_and_wait(data_frame(EXCHANGE_X, 64, 30));
      end
      "prefetch held": begin
        answer_of[line1] = HOLD;
        send_and_wait(data_frame(EXCHANGE_X, 8, 44));
        wait_read(line1, phase, index);
        send_and_wait(data_frame(EXCHANGE_X, 52, 50));
        wait_core(80);
        release_line(line1, phase);
      end
      "prefetch fails": begin
        answer_of[line1] = FAIL_AFTER;
        fail_after[line1] = 300;
        model.fate[line1] = LINE_ERROR;
        send_and_wait(data_frame(EXCHANGE_X, 8, 44));
        wait_read(line1, phase, index);
        send_and_wait(data_frame(EXCHANGE_X, 52, 50));
        wait_core(500);
      end
      default: begin
        // the prefetch fails before any frame waits for it, and N1 reads L1 again
        answer_of[line1] = FAIL_AFTER;
        fail_after[line1] = 20;
        send_and_wait(data_frame(EXCHANGE_X, 8, 44));
        wait_read(line1, phase, index);
        while (!reads[index].done) @(posedge core_clk);
        answer_of[line1] = ANSWER;
        wait_core(40);
        send_and_wait(data_frame(EXCHANGE_X, 52, 50));
      end
    endcase

    // Entry 7 is the last of L1 and would prefetch the next line, so the walk
    // stops in entry 6. The frame waits until N1 is done, so that it does not
    // park behind it.
    wait_idle();
    send_and_wait(data_frame(EXCHANGE_X, 102, 8));
    check_counters(phase);
    case (variant)
      "prefetch off", "kept entry 3", "prefetch held": begin
        expect_rise(phase, MISSES, 1);
        expect_rise(phase, LINE_READS, 1);
      end
      "prefetch fails": begin
        expect_rise(phase, DROP_FETCH, 1);
        expect_rise(phase, FETCH_ERRORS, 1);
        expect_rise(phase, DROP_EXCHANGE, 1);
      end
      default: begin
        expect_rise(phase, FETCH_ERRORS, 1);
        expect_rise(phase, LINE_READS, 2);
        expect_rise(phase, DROP_FETCH, 0);
      end
    endcase
    settle_bytes(phase);
    read_context(EXCHANGE_X);
    note($sformatf("%s:%s", phase, counter_rises()));
    write_register(16'h004, 1);
  endtask

  task automatic test_ahead_miss(); /*verilator no_inline_task*/
    ahead_trial("prefetch off");
    ahead_trial("kept entry 3");
    ahead_trial("prefetch held");
    ahead_trial("prefetch fails");
    ahead_trial("prefetch failed earlier");
  endtask

  // LAST and the SGL end
  //
  // No line past an entry with LAST is ever read, by a read ahead, a prefetch
  // or the kept entry's read ahead between frames. A frame that runs past the
  // end is dropped from there and its exchange marked.

  task automatic sgl_end_trial(string variant); /*verilator no_inline_task*/
    longint unsigned list = new_page() + 64 * 41;
    int lengths[$];
    int last;
    string phase = $sformatf("SGL end, %s", variant);

    case (variant)
      "LAST at entry 1": begin
        lengths = '{64, 64, 64, 64};
        last = 1;
        forbidden[list + 64] = 1;
      end
      "LAST at entry 3": begin
        lengths = '{32, 32, 32, 32, 64, 64, 64, 64};
        last = 3;
        forbidden[list + 64] = 1;
      end
      "empty LAST in the next line": begin
        lengths = '{32, 32, 32, 32, 0, 64, 64, 64};
        last = 4;
        forbidden[list + 128] = 1;
      end
      default: begin
        lengths = '{24, 16, 0, 40, 8, 8};
        last = 5;
        forbidden[list + 128] = 1;
      end
    endcase
    make_list(list, lengths, last);
    write_context(EXCHANGE_X, list);
    send_and_wait(data_frame(EXCHANGE_X, 0, 8));

    // frames up to the last byte of the LAST entry, the last one back to back with the previous
    begin
      longint end_offset = start_of(lengths, last + 1);
      longint offset = 8;
      while (offset + 24 < end_offset) begin
        send(data_frame(EXCHANGE_X, offset, 24));
        offset += 24;
      end
      send_and_wait(data_frame(EXCHANGE_X, offset, int'(end_offset - offset)));
      wait_core(100);
      check_counters({phase, ", up to the end"});
      expect_rise({phase, ", up to the end"}, DROP_SGL_END, 0);
      settle_bytes(phase);
      read_context(EXCHANGE_X);

      // past the end from the kept entry, then a frame that crosses it
      send_and_wait(data_frame(EXCHANGE_X, end_offset, 16));
      send_and_wait(data_frame(EXCHANGE_X, end_offset + 16, 16));
      check_counters({phase, ", past the end"});
      expect_rise({phase, ", past the end"}, DROP_SGL_END, 1);
      expect_rise({phase, ", past the end"}, DROP_EXCHANGE, 1);
      settle_bytes(phase);
      read_context(EXCHANGE_X);

      write_context(EXCHANGE_X, list);
      send_and_wait(data_frame(EXCHANGE_X, end_offset - 20, 60));
      check_counters(phase);
      expect_rise(phase, DROP_SGL_END, 1);
      settle_bytes(phase);
      read_context(EXCHANGE_X);
      note($sformatf("%s:%s", phase, counter_rises()));
    end
  endtask

  task automatic test_sgl_end(); /*verilator no_inline_task*/
    sgl_end_trial("LAST at entry 1");
    sgl_end_trial("LAST at entry 3");
    sgl_end_trial("empty LAST in the next line");
    sgl_end_trial("small entries");
  endtask

  // Resets between two frames of one exchange
  //
  // N ends inside entry 1 with End_Sequence, so its write leaves at once, and
  // the translator keeps entry 1. A reset follows `delay` core cycles after
  // the last byte is seen on pcie_wr. Frame N+1 is then taken in the first
  // cycle after fc_rx_ready rises and is dropped for its exchange. A context
  // write and a frame from entry 0 follow.

  task automatic reset_trial(bit core, int delay); /*verilator no_inline_task*/
    longint unsigned list = new_page() + 64 * 50;
    int lengths[$] = '{40, 40, 40, 40, 40, 40, 40, 40};
    string phase = $sformatf("%s reset %0d cycles after N", core ? "core" : "PCIe", delay);
    int waited = 0;

    make_list(list, lengths, 7);
    write_context(EXCHANGE_X, list);
    send_and_wait(data_frame(EXCHANGE_X, 0, 8));
    check_counters({phase, ", set-up"});
    settle_bytes(phase);

    send_and_wait(data_frame(EXCHANGE_X, 8, 50));
    while (model.must_pending > 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(delay);
    if (core) core_reset();
    else pcie_reset();

    send(data_frame(EXCHANGE_X, 58, 20));
    wait_ready({phase, ", after the reset"});
    while (stream.size() > 0) @(posedge core_clk);
    wait_core(30);
    check_counters({phase, ", first frame"});
    expect_rise({phase, ", first frame"}, DROP_EXCHANGE, 1);
    settle_bytes(phase);
    read_context(EXCHANGE_X);

    write_context(EXCHANGE_X, list);
    send_and_wait(data_frame(EXCHANGE_X, 30, 70));
    send_and_wait(data_frame(EXCHANGE_X, 100, 20));
    check_counters(phase);
    settle_bytes(phase);
    read_context(EXCHANGE_X);
    note($sformatf("%s:%s", phase, counter_rises()));
  endtask

  task automatic test_resets(); /*verilator no_inline_task*/
    int delays[$] = '{0, 3, 9, 40};
    foreach (delays[i]) begin
      reset_trial(0, delays[i]);
      reset_trial(1, delays[i]);
    end
  endtask

  // Two exchanges on one SGL
  //
  // X and Y share a list of sixteen 24-byte entries over four lines, with
  // start offsets of their own. Their frames alternate while Z's frames walk
  // a list of 64-byte entries whose lines fall into the same sets, so the
  // shared lines are filled and evicted as they go.

  task automatic shared_trial(int trial); /*verilator no_inline_task*/
    longint unsigned list = new_page() + 64 * 60;
    longint unsigned list_z = new_page() + 64 * 60;
    longint unsigned list_w = new_page() + 64 * 60;
    int lengths[$];
    int lengths_z[$];
    longint next_x = 0;
    longint next_y = 32'h1000_0000;
    longint next_z = 0;
    longint next_w = 0;
    longint end_shared;
    string phase = $sformatf("shared list, trial %0d", trial);

    for (int j = 0; j < 16; j++) lengths.push_back(pick(0, 3) == 0 ? 8 : 24);
    for (int j = 0; j < 16; j++) lengths_z.push_back(64);
    make_list(list, lengths, 15);
    make_list(list_z, lengths_z, 15);
    make_list(list_w, lengths_z, 15);
    end_shared = start_of(lengths, 16);
    write_context(EXCHANGE_X, list, 0);
    write_context(EXCHANGE_Y, list, 32'h1000_0000);
    write_context(EXCHANGE_Z, list_z, 0);
    write_context(EXCHANGE_W, list_w, 0);

    for (int i = 0; i < 120; i++) begin
      int which = pick(0, 5);
      int length = pick(1, 40);
      if (which <= 1 && next_x + length <= end_shared) begin
        send(data_frame(EXCHANGE_X, next_x, length));
        next_x += length;
      end else if (which <= 3 && next_y + length <= 32'h1000_0000 + end_shared) begin
        send(data_frame(EXCHANGE_Y, next_y, length));
        next_y += length;
      end else if (which == 4 && next_z + length <= 1024) begin
        send(data_frame(EXCHANGE_Z, next_z, length));
        next_z += length + pick(0, 60);
      end else if (next_w + length <= 1024) begin
        send(data_frame(EXCHANGE_W, next_w, length));
        next_w += length + pick(0, 60);
      end
      if (pick(0, 3) == 0) wait_core(pick(1, 80));
    end
    while (stream.size() > 0) @(posedge core_clk);
    check_counters(phase);
    settle_bytes(phase);
    read_context(EXCHANGE_X);
    read_context(EXCHANGE_Y);
    note($sformatf("%s:%s", phase, counter_rises()));
  endtask

  task automatic test_shared(); /*verilator no_inline_task*/
    for (int trial = 0; trial < 6; trial++) shared_trial(trial);
  endtask

  // Small and empty entries
  //
  // Entries of 8, 16, 24 and 40 bytes with empty ones among them, at any
  // buffer alignment. Multi-beat frames cross several entries, start at
  // unaligned offsets and end anywhere, back to back, so that most frames
  // start from a kept entry and step through read-ahead entries.

  task automatic small_trial(int pattern[$], string name, int gap_every); /*verilator no_inline_task*/
    longint unsigned list = new_page() + 64 * pick(0, 40);
    string phase = $sformatf("small entries, %s", name);
    int lengths[$];
    longint next = 1;
    longint end_offset;

    // twelve lines of the pattern, in sets of their own
    for (int j = 0; j < 48; j++) lengths.push_back(pattern[j % pattern.size()]);
    make_list(list, lengths, lengths.size() - 1);
    end_offset = start_of(lengths, lengths.size());
    write_context(EXCHANGE_X, list);
    write_context(EXCHANGE_W, list, 32'h2000_0000);

    // W walks the whole list first, so that X runs on hits
    send_and_wait(data_frame(EXCHANGE_W, 32'h2000_0000, int'(end_offset)));
    send_and_wait(data_frame(EXCHANGE_X, 0, 1));
    wait_idle();
    while (next < end_offset) begin
      int length = pick(1, 30);
      if (next + length > end_offset) length = int'(end_offset - next);
      send(data_frame(EXCHANGE_X, next, length, pick(0, 1)));
      next += length;
      if (pick(0, 5) == 0) next += pick(1, 9);
      if (gap_every > 0 && pick(0, gap_every - 1) == 0) begin
        while (stream.size() > 0) @(posedge core_clk);
        wait_core(pick(1, 30));
      end
    end
    while (stream.size() > 0) @(posedge core_clk);
    check_counters(phase);
    settle_bytes(phase);
    read_context(EXCHANGE_X);
    note($sformatf("%s:%s", phase, counter_rises()));
  endtask

  task automatic test_small(); /*verilator no_inline_task*/
    small_trial('{8}, "8 bytes", 0);
    small_trial('{16}, "16 bytes", 0);
    small_trial('{24}, "24 bytes", 5);
    small_trial('{40}, "40 bytes", 0);
    small_trial('{8, 0, 16, 0, 0, 24, 0, 40, 0, 8, 16, 0, 0, 0, 0, 24}, "empty entries", 0);
    small_trial('{0, 16, 8, 0, 0, 0, 0, 0, 24, 0, 8, 0, 40, 8, 0, 16}, "empty lines", 3);
    small_trial('{3, 8, 5, 16, 1, 0, 7, 24, 9, 40, 2, 0, 11, 8, 13, 16}, "odd lengths", 0);
  endtask

  // Random walks
  //
  // Two or three exchanges, one pair possibly on one list, with random entry
  // lengths from 0 to 72 bytes. Short frames come mostly back to back, with
  // skipped offsets, frames below the cursor's entry, frames without payload,
  // context reads and CONTROL.PREFETCH changes among them.

  task automatic random_round(int round); /*verilator no_inline_task*/
    bit [15:0] ids[3] = '{EXCHANGE_X, EXCHANGE_Y, EXCHANGE_Z};
    longint unsigned lists[3];
    longint next[3];
    longint ends[3];
    longint starts[3];
    int count = pick(2, 3);
    int frames = 0;

    for (int x = 0; x < count; x++) begin
      int lengths[$];
      int entries = pick(16, 48);
      int choices[$] = '{0, 8, 16, 24, 40};
      if (x == 2 && pick(0, 1) == 1) begin
        lists[x] = lists[0];
        ends[x] = ends[0];
      end else begin
        lists[x] = new_page() + 64 * pick(0, 56);
        for (int j = 0; j < entries; j++) begin
          if (pick(0, 2) == 0) lengths.push_back(pick(1, 72));
          else lengths.push_back(choices[pick(0, 4)]);
        end
        make_list(lists[x], lengths, entries - 1);
        ends[x] = start_of(lengths, entries);
      end
      starts[x] = (pick(0, 1) == 1) ? 0 : pick(1, 5000);
      next[x] = starts[x];
      write_context(ids[x], lists[x], 32'(starts[x]));
    end

    for (int i = 0; i < 300; i++) begin
      int x = pick(0, count - 1);
      int action = pick(0, 19);
      int length = pick(1, 40);
      if (action == 0) begin
        send(data_frame(ids[x], next[x], 0));
      end else if (action == 1 && next[x] > starts[x] + 80) begin
        // below the cursor's entry when the cursor has moved on since
        send(data_frame(ids[x], starts[x], pick(1, 16)));
      end else if (action == 2) begin
        while (stream.size() > 0) @(posedge core_clk);
        wait_idle();
        read_context(ids[x]);
      end else if (action == 3) begin
        while (stream.size() > 0) @(posedge core_clk);
        write_register(16'h004, 32'(pick(0, 1)));
      end else if (next[x] < starts[x] + ends[x]) begin
        if (next[x] + length > starts[x] + ends[x]) length = int'(starts[x] + ends[x] - next[x]);
        send(data_frame(ids[x], next[x], length, pick(0, 1)));
        next[x] += length;
        if (pick(0, 5) == 0) next[x] += pick(1, 30);
        frames++;
      end
      if (pick(0, 7) == 0) begin
        while (stream.size() > 0) @(posedge core_clk);
        wait_core(pick(1, 60));
      end
    end
    while (stream.size() > 0) @(posedge core_clk);
    check_counters($sformatf("random round %0d", round));
    settle_bytes($sformatf("random round %0d", round));
    for (int x = 0; x < count; x++) read_context(ids[x]);
    note($sformatf("random round %0d: %0d exchanges, %0d frames with payload:%s", round, count, frames,
                   counter_rises()));
    write_register(16'h004, 1);
  endtask

  task automatic test_random(); /*verilator no_inline_task*/
    for (int round = 0; round < 4; round++) random_round(round);
  endtask

  // Test

  initial begin : main
    wait_core(8);
    #(core_period * 0.37);
    pcie_rst_n = 1;
    #(core_period * 1.71);
    core_rst_n = 1;
    wait_ready("after power-up");
    wait_core(4);

    void'($value$plusargs("case=%s", case_name));
    case (case_name)
      "context_write": test_context_write();
      "evict": test_evict();
      "ahead_way": test_ahead_way();
      "ahead_miss": test_ahead_miss();
      "sgl_end": test_sgl_end();
      "resets": test_resets();
      "shared": test_shared();
      "small": test_small();
      "random": test_random();
      default: fail($sformatf("unknown case '%s'", case_name));
    endcase

    wait_core(20);
    if (rsp_expected.size() != 0) fail($sformatf("%0d responses never arrived", rsp_expected.size()));
    note($sformatf("%0d line reads, %0d write requests, %0d failed reads", reads_seen, writes_seen, fetch_failures));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
  // verilator lint_on IMPURE

  initial begin : watchdog
    #(2_000_000);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
