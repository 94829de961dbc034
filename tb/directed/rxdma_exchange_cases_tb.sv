`timescale 1ns/1ps
// Failed line reads beside a replay, repeated context reads, and frames caught by the PCIe-reset flush
module rxdma_exchange_cases_tb;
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
  int unsigned rng = 32'h6b43_a9b5;
  bit          verbose = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    verbose = $test$plusargs("verbose");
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
    bit           open_end;
    bit           modeled = 1;
    response      rsp;
    bit           started;
    bit           done;
    longint       first_edge = -1;
    longint       last_edge = -1;
  endclass

  frame    stream[$];
  frame    current;
  bit      in_frame = 0;
  int      beat = 0;
  bit      fc_pause = 0;
  response rsp_expected[$];

  // Core edges since pcie_rst_n fell, counting the edge being evaluated
  int      edges_low = 0;

  always @(posedge core_clk) begin
    if (!pcie_rst_n) edges_low <= edges_low + 1;
    else edges_low <= 0;
  end

  // Last edge after the fall with fc_rx_ready high
  int      ready_last_edge = 0;

  always @(posedge core_clk) begin
    if (!pcie_rst_n && fc_rx_ready) ready_last_edge <= edges_low + 1;
  end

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

  function automatic frame data_frame(bit [15:0] id, int offset, int length);
    byte unsigned f[$];
    header(f, 8'h01, id, offset);
    for (int i = 0; i < length; i++) f.push_back(byte'(rand32()));
    return make_frame(f);
  endfunction

  function automatic frame config_frame(byte unsigned r_ctl, longint unsigned beat0, longint unsigned beat1 = 0,
                                        int beats = 1);
    byte unsigned f[$];
    header(f, r_ctl, 16'(rand32()), rand32());
    for (int i = 0; i < 8 * beats; i++) begin
      if (i < 8) f.push_back(beat0[8*i +: 8]);
      else if (i < 16) f.push_back(beat1[8*i - 64 +: 8]);
      else f.push_back(byte'(rand32()));
    end
    return make_frame(f);
  endfunction

  // The model takes a frame when its first beat is accepted. A paused stream
  // starts no new frame, so that a test can place a first beat on a chosen edge.
  // The frame in progress is marked by a flag rather than a null handle. With
  // the null test, Verilator 5.046 started a frame queued by the test one beat
  // into the frame in progress.
  always @(posedge core_clk) begin : fc_source
    if (fc_rx_valid && fc_rx_ready && core_rst_n) begin
      if (beat == 0) begin
        current.started = 1;
        current.first_edge = pcie_rst_n ? 0 : edges_low + 1;
        if (verbose) note($sformatf("frame of R_CTL 0x%02x, OX_ID 0x%02x%02x, %0d bytes taken", current.bytes[0],
                                    current.bytes[16], current.bytes[17], current.bytes.size()));
        if (current.modeled) begin
          current.rsp = model.take_frame(current.bytes);
          if (current.rsp != null) rsp_expected.push_back(current.rsp);
        end
      end
      beat++;
      if (beat == current.data.size()) begin
        current.done = 1;
        current.last_edge = pcie_rst_n ? 0 : edges_low + 1;
        in_frame = 0;
      end
    end
    if (!(fc_rx_valid && !(fc_rx_ready && core_rst_n))) begin
      if (!in_frame && stream.size() > 0 && !fc_pause) begin
        current = stream.pop_front();
        beat = 0;
        in_frame = 1;
      end
      if (in_frame) begin
        fc_rx_valid <= 1;
        fc_rx_data <= current.data[beat];
        fc_rx_sof <= (beat == 0);
        fc_rx_eof <= (beat == current.data.size() - 1) && !current.open_end;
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

  task automatic send(frame f);
    stream.push_back(f);
  endtask

  task automatic wait_taken(frame f, int limit = 20000);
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

  task automatic send_and_start(frame f, int limit = 20000);
    int waited = 0;
    stream.push_back(f);
    while (!f.started) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("frame of R_CTL 0x%02x not started in %0d cycles", f.bytes[0], limit));
        return;
      end
    end
  endtask

  task automatic send_and_wait(frame f, int limit = 20000);
    send(f);
    wait_taken(f, limit);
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

  task automatic read_context(bit [15:0] id, output bit [31:0] word1);
    frame f;
    f = config_frame(8'hf3, {48'(rand32()), id[7:0]});
    send_and_wait(f);
    word1 = (f.rsp != null && f.rsp.got.size() > 1) ? f.rsp.got[1] : 32'hdead_beef;
  endtask

  // Line reads
  // Every line is answered after a short delay unless the test holds it, fails
  // it at a set time after its request, or never answers it (a timeout). A held
  // read is released by scheduling its completion on a chosen pcie cycle.

  typedef enum int {ANSWER, HOLD, FAIL_AFTER, SILENT} answer_e;

  typedef struct {
    longint unsigned address;
    int              tag;
    longint          requested;
    longint          start;
    bit              scheduled;
    bit              error;
    bit              late;
    bit              done;
    longint          last_beat;
  } line_read_t;

  answer_e     answer_of[longint unsigned];
  int          fail_after[longint unsigned];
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
    if (tag_busy[tag]) fail($sformatf("line read 0x%0h reuses tag %0d, which is outstanding or retired", address, tag));
    tag_busy[tag] = 1;
    r.address = address;
    r.tag = tag;
    r.requested = pcie_cycle;
    r.scheduled = (answer == ANSWER || answer == FAIL_AFTER);
    r.error = (answer == FAIL_AFTER);
    r.start = (answer == FAIL_AFTER) ? pcie_cycle + fail_after[address] : pcie_cycle + 12;
    r.late = 0;
    r.done = 0;
    r.last_beat = -1;
    reads.push_back(r);
    case (answer)
      HOLD: note($sformatf("line read 0x%0h, tag %0d, held", address, tag));
      SILENT: note($sformatf("line read 0x%0h, tag %0d, left to time out", address, tag));
      FAIL_AFTER: note($sformatf("line read 0x%0h, tag %0d, fails after %0d pcie cycles", address, tag, fail_after[address]));
      default: if (verbose) note($sformatf("line read 0x%0h, tag %0d", address, tag));
    endcase
  endfunction

  function automatic void schedule(int index, longint start, bit error);
    reads[index].start = start;
    reads[index].error = error;
    reads[index].scheduled = 1;
  endfunction

  // Completion beats leave back to back from their start cycle, so the last
  // beat of a good completion is taken seven cycles after its first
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
          if (reads[cpl_index].error && !reads[cpl_index].late) fetch_failures++;
          else if (!reads[cpl_index].error) model.resident[reads[cpl_index].address] = 1;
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

  task automatic wait_read(longint unsigned address, string what, output int index, input int limit = 3000);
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
    if (verbose) note($sformatf("host write 0x%0h, %0d dwords", wr_address, wr_length));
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

  task automatic wait_idle(int limit = 20000);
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
  // ports. A counter found wrong is taken over, so that the next case is judged
  // on its own.
  task automatic check_counters(string phase, output int wrong);
    counter_before = counter_value;
    wrong = 0;
    wait_idle();
    for (int i = 0; i < COUNTERS; i++) begin
      frame f;
      longint low;
      longint high;
      f = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), 16'h020 + 16'(4 * i)});
      send_and_wait(f);
      if (f.rsp == null || f.rsp.got.size() < 2) begin
        fail($sformatf("%s: no value read for %s", phase, counter_names[i]));
        wrong++;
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
        wrong++;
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

  function automatic string counter_rises();
    string text = "";
    foreach (counter_value[i]) begin
      if (i != CONFIG_FRAMES && counter_value[i] != counter_before[i]) begin
        text = {text, $sformatf(" %s +%0d", counter_names[i], counter_value[i] - counter_before[i])};
      end
    end
    return text;
  endfunction

  // Bytes still expected are reported and dropped, so that the next case starts clean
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

  // Exchanges

  localparam longint unsigned SGL_BASE = 64'h0000_2b80_4000_0000;
  localparam longint unsigned BUFFER_BASE = 64'h0000_0391_0000_0000;

  task automatic write_context(bit [15:0] id, longint unsigned sgl, bit [31:0] start = 0);
    send_and_wait(config_frame(8'hf2, {start, 15'd0, 1'b1, id}, sgl, 2));
  endtask

  // Failed read of one exchange and the replay of another
  //
  // A and B each have eight entries of 64 bytes over lines 0 and 1 of their
  // own lists. Line 0 of each is brought in by a short frame. B parks on its
  // line 1, which is held, then A parks on its own line 1, which fails 600
  // pcie cycles after its request (or times out). B's line 1 is completed so
  // that its last beat is taken d pcie cycles before A's failure. B's frame
  // must be written whole, A's frame counts in DROP_FETCH, and A's next frame
  // in DROP_EXCHANGE.

  localparam bit [15:0] EXCHANGE_A = 16'h300c;
  localparam bit [15:0] EXCHANGE_B = 16'h308c;
  localparam int        A_FAIL_CYCLES = 600;
  localparam int        A_TIMEOUT_CYCLES = 1000;

  function automatic longint unsigned list_of(int trial, bit second);
    return SGL_BASE + 64'h1000 * trial + (second ? 64'h800 : 64'h0);
  endfunction

  function automatic longint unsigned buffer_of(int trial, bit second, int entry);
    return BUFFER_BASE + 64'h10_0000 * trial + (second ? 64'h8_0000 : 64'h0) + 64'h200 * entry + 3 * entry + 1;
  endfunction

  task automatic make_list(int trial, bit second);
    for (int j = 0; j < 8; j++) model.put_entry(list_of(trial, second), j, buffer_of(trial, second, j), 64, j == 7);
  endtask

  task automatic failed_read_trial(int trial, int d, string variant);
    longint unsigned a_list = list_of(trial, 0);
    longint unsigned b_list = list_of(trial, 1);
    int  b_offset = (variant == "first_byte") ? 256 : 100;
    int  b_length = (variant == "first_byte") ? 200 : 300;
    int  a_read;
    int  b_read;
    int  wrong;
    longint failure_cycle;
    bit [31:0] word1;
    string phase = $sformatf("%s d=%0d", variant, d);

    make_list(trial, 0);
    make_list(trial, 1);
    write_context(EXCHANGE_A, a_list);
    write_context(EXCHANGE_B, b_list);

    answer_of[b_list + 64] = HOLD;
    if (variant == "timeout") begin
      answer_of[a_list + 64] = SILENT;
      model.fate[a_list + 64] = LINE_SILENT;
    end else begin
      answer_of[a_list + 64] = FAIL_AFTER;
      fail_after[a_list + 64] = A_FAIL_CYCLES;
      model.fate[a_list + 64] = LINE_ERROR;
    end

    // Line 0 of each list. B's held read would time out before A's unless A's
    // read is the older one, so for a timeout A's short frame ends on the last
    // entry of line 0 and A's line 1 is prefetched then.
    send_and_wait(data_frame(EXCHANGE_A, (variant == "timeout") ? 192 : 0, 8));
    send_and_wait(data_frame(EXCHANGE_B, 0, 8));
    if (variant == "timeout") begin
      wait_read(a_list + 64, {phase, ", A's prefetch of line 1"}, a_read);
      wait_core(300);
    end else begin
      wait_idle();
    end

    // B parks on its line 1, then A on its own
    send_and_wait(data_frame(EXCHANGE_B, b_offset, b_length));
    wait_read(b_list + 64, {phase, ", B's line 1"}, b_read);
    wait_core(60);
    send_and_wait(data_frame(EXCHANGE_A, (variant == "timeout") ? 200 : 100, 300));
    if (variant == "second_frame") send_and_wait(data_frame(EXCHANGE_A, 400, 50));
    wait_read(a_list + 64, {phase, ", A's line 1"}, a_read);
    if (a_read < 0 || b_read < 0) return;

    failure_cycle = reads[a_read].requested + ((variant == "timeout") ? A_TIMEOUT_CYCLES : A_FAIL_CYCLES);
    schedule(b_read, failure_cycle - d - 7, 0);
    answer_of[b_list + 64] = ANSWER;

    // Once A's read has timed out, its late completion frees the retired tag
    if (variant == "timeout") begin
      while (pcie_cycle < failure_cycle + 40) @(posedge pcie_clk);
      reads[a_read].late = 1;
      schedule(a_read, pcie_cycle, 1);
    end

    wait_core(200);
    while (!reads[b_read].done) @(posedge core_clk);
    if (reads[b_read].last_beat >= reads[b_read].requested + A_TIMEOUT_CYCLES) begin
      fail($sformatf("%s: B's line 1 was completed %0d pcie cycles after its request, past the timeout", phase,
                     reads[b_read].last_beat - reads[b_read].requested));
    end
    if (variant != "timeout") begin
      while (!reads[a_read].done) @(posedge core_clk);
      note($sformatf("%s: B's last completion beat %0d pcie cycles before A's error completion",
                     phase, reads[a_read].last_beat - reads[b_read].last_beat));
    end else begin
      note($sformatf("%s: B's last completion beat %0d pcie cycles before A's read times out",
                     phase, failure_cycle - reads[b_read].last_beat));
      fetch_failures++;
    end

    // A's next frame is dropped for its exchange, B's next frame is written
    send_and_wait(data_frame(EXCHANGE_A, 450, 20));
    send_and_wait(data_frame(EXCHANGE_B, 460, 30));
    check_counters(phase, wrong);
    settle_bytes(phase);
    read_context(EXCHANGE_B, word1);
    if (word1[17]) fail($sformatf("%s: context of B reads 0x%08x, marked in error", phase, word1));
    read_context(EXCHANGE_A, word1);
    note($sformatf("%s:%s", phase, counter_rises()));
  endtask

  task automatic test_failed_read(string variant);
    int d_first = 1;
    int d_last = 30;
    int trial = 0;
    string failed = "";
    void'($value$plusargs("d_first=%d", d_first));
    void'($value$plusargs("d_last=%d", d_last));
    if (variant == "timeout") begin
      write_register(16'h00c, A_TIMEOUT_CYCLES);
    end
    for (int d = d_first; d <= d_last; d++) begin
      int errors_before = errors;
      failed_read_trial(trial, d, variant);
      trial++;
      if (errors != errors_before) failed = {failed, $sformatf(" %0d", d)};
    end
    if (failed != "") note($sformatf("%s: failing d:%s", variant, failed));
    else note($sformatf("%s: every d from %0d to %0d passed", variant, d_first, d_last));
  endtask

  // Two frames in a row that read their context again
  //
  // X, Y, Z and W each have one 64 KB entry with LAST in a line of its own,
  // and every line is held at first. Y parks, X parks, Z parks and its line
  // comes back at once, W parks, and Y sends an empty frame. Y's line then
  // comes back, X sends a second frame, and X's and W's lines come back. Both
  // frames of X must be written. Each step follows the one before it within a
  // few cycles, so that Y's empty frame and X's second frame still wait while
  // the replays run. A trial is made for each gap from gap_first to gap_last.

  localparam bit [15:0] EXCHANGE_X = 16'h3500;
  localparam bit [15:0] EXCHANGE_Y = 16'h3540;
  localparam bit [15:0] EXCHANGE_Z = 16'h3580;
  localparam bit [15:0] EXCHANGE_W = 16'h35c0;

  function automatic longint unsigned line_of(int trial, int x);
    return SGL_BASE + 64'h40_0000 + 64'h1000 * trial + 64 * (5 * x + 3);
  endfunction

  task automatic release_line(longint unsigned address, string what);
    int index;
    wait_read(address, what, index);
    if (index >= 0) schedule(index, pcie_cycle, 0);
  endtask

  task automatic context_read_trial(int trial, int gap);
    bit [15:0] ids[4] = '{EXCHANGE_X, EXCHANGE_Y, EXCHANGE_Z, EXCHANGE_W};
    string phase = $sformatf("gap %0d", gap);
    int wrong;
    bit [31:0] word1;

    for (int x = 0; x < 4; x++) begin
      model.put_entry(line_of(trial, x), 0, BUFFER_BASE + 64'h80_0000 * trial + 64'h2_0000 * x + 5 + x, 65536, 1);
      answer_of[line_of(trial, x)] = HOLD;
      write_context(ids[x], line_of(trial, x));
    end
    answer_of[line_of(trial, 2)] = ANSWER;
    check_counters({phase, ", set-up"}, wrong);

    send_and_wait(data_frame(EXCHANGE_Y, 0, 1297));
    wait_core(gap);
    send_and_wait(data_frame(EXCHANGE_X, 0, 31));
    wait_core(gap);
    send_and_wait(data_frame(EXCHANGE_Z, 0, 817));
    wait_core(gap);
    send_and_wait(data_frame(EXCHANGE_W, 0, 279));
    wait_core(gap);
    send_and_wait(data_frame(EXCHANGE_Y, 1297, 0));
    wait_core(gap);
    release_line(line_of(trial, 1), {phase, ", Y's line"});
    wait_core(gap);
    send_and_start(data_frame(EXCHANGE_X, 31, 204));
    wait_core(gap);
    release_line(line_of(trial, 0), {phase, ", X's line"});
    wait_core(gap);
    release_line(line_of(trial, 3), {phase, ", W's line"});

    check_counters(phase, wrong);
    settle_bytes(phase);
    read_context(EXCHANGE_X, word1);
    note($sformatf("%s:%s", phase, counter_rises()));
  endtask

  task automatic test_context_read();
    int gap_first = 0;
    int gap_last = 3;
    string failed = "";
    void'($value$plusargs("gap_first=%d", gap_first));
    void'($value$plusargs("gap_last=%d", gap_last));
    for (int gap = gap_first; gap <= gap_last; gap++) begin
      int errors_before = errors;
      context_read_trial(gap - gap_first, gap);
      if (errors != errors_before) failed = {failed, $sformatf(" %0d", gap)};
    end
    if (failed != "") note($sformatf("context read: failing gaps:%s", failed));
  endtask

  // Data frame that ends a configuration frame as the flush starts
  //
  // A ten-beat register read is sent without its last-beat flag, and the
  // first beat of a data frame of a valid exchange ends it. pcie_rst_n falls
  // so that this beat is taken on core edge k after the fall. The read must be
  // answered and the data frame counted once in DROP_RESET. The same is done
  // with nothing in progress before the data frame.

  localparam bit [15:0] EXCHANGE_R = 16'h3a71;

  task automatic reset_trial(int edge_index, bit after_config);
    frame register_read;
    frame data;
    int wrong;
    realtime fall = core_period * (0.2 + 0.15 * edge_index);
    string phase;
    if (after_config) phase = $sformatf("after a register read, first beat on edge %0d", edge_index);
    else phase = $sformatf("between frames, first beat on edge %0d", edge_index);

    model.put_entry(line_of(0, 9), 0, BUFFER_BASE + 64'h4000_0000, 4096, 1);
    write_context(EXCHANGE_R, line_of(0, 9));
    send_and_wait(data_frame(EXCHANGE_R, 0, 16));
    check_counters({phase, ", before"}, wrong);

    if (after_config) begin
      register_read = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), 16'h000}, 0, 7);
      register_read.open_end = 1;
      send(register_read);
      while (!register_read.done) @(posedge core_clk);
    end
    fc_pause = 1;
    wait_core(4);

    // The frame's first beat is offered from the edge before edge k
    data = data_frame(EXCHANGE_R, 16, 40);
    data.modeled = 0;
    send(data);
    @(posedge core_clk);
    fork
      begin
        #(core_period * (edge_index - 0.5));
        fc_pause = 0;
      end
      begin
        #(core_period + fall);
        pcie_rst_n = 0;
      end
    join
    wait_core(8);
    if (fc_rx_ready) fail($sformatf("%s: fc_rx_ready high eight core cycles after pcie_rst_n fell", phase));
    if (data.first_edge != edge_index) begin
      fail($sformatf("%s: the first beat was taken on edge %0d after pcie_rst_n fell", phase, data.first_edge));
    end
    repeat (20) @(posedge pcie_clk);
    #(pcie_period * 0.4);
    pcie_rst_n = 1;
    model.count(DROP_RESET);
    model.reset_contexts();

    while (!data.done) @(posedge core_clk);
    if (after_config) wait_taken(register_read);
    check_counters(phase, wrong);
    settle_bytes(phase);
    note($sformatf("%s:%s", phase, counter_rises()));
  endtask

  task automatic test_reset_flush();
    int edge_first = 1;
    int edge_last = 4;
    string failed = "";
    void'($value$plusargs("edge_first=%d", edge_first));
    void'($value$plusargs("edge_last=%d", edge_last));
    for (int after_config = 1; after_config >= 0; after_config--) begin
      for (int k = edge_first; k <= edge_last; k++) begin
        int errors_before = errors;
        reset_trial(k, after_config);
        if (errors != errors_before && after_config) failed = {failed, $sformatf(" edge %0d after a register read", k)};
        if (errors != errors_before && !after_config) failed = {failed, $sformatf(" edge %0d between frames", k)};
      end
    end
    if (failed != "") note($sformatf("reset flush: failing cases:%s", failed));
  endtask

  // Data frame shorter than its header at the flush edge
  //
  // A data frame of one beat (sof and eof together) or of two beats ends
  // before its header is complete, so it is a format drop even when its last
  // beat is taken on edge k after pcie_rst_n falls. It must count in
  // DROP_FORMAT alone, never in DROP_RESET as well. The one-beat frame is sent
  // with nothing in progress before it, and again as the end of a ten-beat
  // register read without eof, which must still be answered. In the last
  // variant a two-beat data frame without eof is ended on edge k by the first
  // beat of a full data frame, which counts in DROP_RESET alone.

  function automatic frame short_data_frame(bit [15:0] id, int beats);
    byte unsigned f[$];
    header(f, 8'h01, id, 0);
    f = f[0 : 8 * beats - 1];
    return make_frame(f);
  endfunction

  task automatic short_frame_trial(int edge_index, string variant);
    frame register_read;
    frame opening;
    frame data;
    int wrong;
    int beats = (variant == "two_beats") ? 2 : (variant == "ended") ? 3 : 1;
    realtime fall = core_period * (0.2 + 0.15 * edge_index);
    string phase;
    case (variant)
      "after_config": phase = $sformatf("one-beat frame after a register read, last beat on edge %0d", edge_index);
      "two_beats": phase = $sformatf("two-beat frame, last beat on edge %0d", edge_index);
      "ended": phase = $sformatf("two-beat frame ended by a data frame on edge %0d", edge_index);
      default: phase = $sformatf("one-beat frame between frames, last beat on edge %0d", edge_index);
    endcase

    model.put_entry(line_of(0, 9), 0, BUFFER_BASE + 64'h4000_0000, 4096, 1);
    write_context(EXCHANGE_R, line_of(0, 9));
    check_counters({phase, ", before"}, wrong);

    if (variant == "after_config") begin
      register_read = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), 16'h000}, 0, 7);
      register_read.open_end = 1;
      send(register_read);
      while (!register_read.done) @(posedge core_clk);
    end
    fc_pause = 1;
    wait_core(4);

    // The first beat is offered from the edge before its own, and the later
    // beats follow it at once. Edges before the fall are numbered 0.
    if (variant == "ended") begin
      opening = short_data_frame(EXCHANGE_R, 2);
      opening.open_end = 1;
      send(opening);
      data = data_frame(EXCHANGE_R, 16, 40);
      data.modeled = 0;
    end else begin
      data = short_data_frame(EXCHANGE_R, beats);
    end
    send(data);
    ready_last_edge = 0;
    @(posedge core_clk);
    fork
      begin
        #(core_period * (edge_index + 2.5 - beats));
        fc_pause = 0;
      end
      begin
        #(3 * core_period + fall);
        pcie_rst_n = 0;
      end
    join
    wait_core(8);
    if (fc_rx_ready) fail($sformatf("%s: fc_rx_ready high eight core cycles after pcie_rst_n fell", phase));
    if (variant == "ended") begin
      if (!opening.done || opening.last_edge != edge_index - 1 || data.first_edge != edge_index) begin
        fail($sformatf("%s: the open frame ended on edge %0d and the data frame started on edge %0d", phase,
                       opening.last_edge, data.first_edge));
      end
    end else if (!data.done) begin
      fail($sformatf("%s: the frame was not taken whole before fc_rx_ready fell", phase));
    end else if (data.last_edge != edge_index || data.first_edge != ((edge_index >= beats) ? edge_index + 1 - beats : 0)) begin
      fail($sformatf("%s: the beats were taken on edges %0d to %0d after pcie_rst_n fell", phase, data.first_edge,
                     data.last_edge));
    end
    repeat (20) @(posedge pcie_clk);
    #(pcie_period * 0.4);
    pcie_rst_n = 1;
    if (variant == "ended") model.count(DROP_RESET);
    model.reset_contexts();

    while (!data.done) @(posedge core_clk);
    if (variant == "after_config") wait_taken(register_read);
    check_counters(phase, wrong);
    settle_bytes(phase);
    note($sformatf("%s (fc_rx_ready last high on edge %0d):%s", phase, ready_last_edge, counter_rises()));
  endtask

  task automatic test_reset_flush_short(string variants[$]);
    int edge_first = 1;
    int edge_last = 4;
    string failed = "";
    void'($value$plusargs("edge_first=%d", edge_first));
    void'($value$plusargs("edge_last=%d", edge_last));
    foreach (variants[v]) begin
      for (int k = edge_first; k <= edge_last; k++) begin
        int errors_before = errors;
        short_frame_trial(k, variants[v]);
        if (errors != errors_before) failed = {failed, $sformatf(" %s edge %0d", variants[v], k)};
      end
    end
    if (failed != "") note($sformatf("short frames at the flush: failing cases:%s", failed));
    else note($sformatf("short frames at the flush: every case passed, edges %0d to %0d", edge_first, edge_last));
  endtask

  // Test

  initial begin : main
    wait_core(8);
    #(core_period * 0.37);
    pcie_rst_n = 1;
    #(core_period * 1.71);
    core_rst_n = 1;
    while (!fc_rx_ready) @(posedge core_clk);
    wait_core(4);

    void'($value$plusargs("case=%s", case_name));
    case (case_name)
      "failed_read": test_failed_read("error");
      "failed_read_timeout": test_failed_read("timeout");
      "failed_read_second_frame": test_failed_read("second_frame");
      "failed_read_first_byte": test_failed_read("first_byte");
      "context_read": test_context_read();
      "reset_flush": test_reset_flush();
      "reset_flush_short": test_reset_flush_short('{"between", "after_config", "two_beats"});
      "reset_flush_ended": test_reset_flush_short('{"ended"});
      default: fail($sformatf("unknown case '%s'", case_name));
    endcase

    if (rsp_expected.size() != 0) fail($sformatf("%0d responses never arrived", rsp_expected.size()));
    note($sformatf("%0d line reads, %0d write requests, %0d failed reads", reads_seen, writes_seen, fetch_failures));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
  // verilator lint_on IMPURE

  initial begin : watchdog
    #(3_000_000);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
