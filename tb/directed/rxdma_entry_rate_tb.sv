`timescale 1ns/1ps
// Frame and beat rates on cached lines where frames change SGL entries
module rxdma_entry_rate_tb;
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
  int unsigned rng = 32'h1f83_d9ab;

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
    longint       first_cycle;
    longint       last_cycle;
    longint       first_write_beats;
    longint       last_write_beats;
    longint       first_pcie_cycle;
    longint       last_pcie_cycle;
    longint       first_valid_gaps;
    longint       last_valid_gaps;
    bit           done;
  endclass

  frame   stream[$];
  frame   current;
  longint write_beats = 0;
  longint valid_gaps = 0;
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

  function automatic frame data_frame(bit [15:0] id, int length, bit [31:0] offset);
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
      else f.push_back(beat1[8*i - 64 +: 8]);
    end
    return make_frame(f);
  endfunction

  // The model takes a frame when its first beat is accepted
  always @(posedge core_clk) begin : fc_source
    if (!fc_rx_valid) valid_gaps++;
    if (fc_rx_valid && fc_rx_ready && core_rst_n) begin
      if (beat == 0) begin
        current.first_cycle = core_cycle;
        current.first_write_beats = write_beats;
        current.first_pcie_cycle = pcie_cycle;
        current.first_valid_gaps = valid_gaps;
        current.rsp = model.take_frame(current.bytes);
        if (current.rsp != null) rsp_expected.push_back(current.rsp);
      end
      beat++;
      if (beat == current.data.size()) begin
        current.last_cycle = core_cycle;
        current.last_write_beats = write_beats;
        current.last_pcie_cycle = pcie_cycle;
        current.last_valid_gaps = valid_gaps;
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

  // Host reads, each answered 20 pcie cycles after its request
  typedef struct {
    longint unsigned address;
    int              tag;
    longint          due;
  } completion_t;

  completion_t cpl_queue[$];
  completion_t cpl_now;
  bit          cpl_active = 0;
  int          cpl_beat = 0;
  int          reads_seen = 0;

  function automatic void take_read(longint unsigned address, int tag);
    completion_t c;
    reads_seen++;
    if (address[5:0] != 0 || !model.allowed_line.exists(address)) begin
      fail($sformatf("line read 0x%0h is no line of a configured SGL", address));
    end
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

  // Host writes, with pcie_wr_ready held high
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
      write_beats++;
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

  task automatic wait_idle(int limit = 20000);
    bit [31:0] status;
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

  task automatic check_counters();
    wait_idle();
    for (int i = 0; i < COUNTERS; i++) begin
      frame f;
      bit [31:0] value;
      longint low;
      longint high;
      f = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), 16'h020 + 16'(4 * i)});
      send_and_wait(f);
      if (f.rsp == null || f.rsp.got.size() < 2) begin
        fail($sformatf("no value read for %s", counter_names[i]));
        continue;
      end
      value = f.rsp.got[1];
      low = f.rsp.counter_low;
      high = f.rsp.counter_high;
      if (i == LINE_READS) begin
        low = reads_seen;
        high = reads_seen;
      end else if (i == HOST_WRITES) begin
        low = writes_seen;
        high = writes_seen;
      end else if (i == FETCH_ERRORS) begin
        low = 0;
        high = 0;
      end
      if (value < low || value > high) begin
        if (low == high) fail($sformatf("%s is %0d, expected %0d", counter_names[i], value, low));
        else fail($sformatf("%s is %0d, expected %0d to %0d", counter_names[i], value, low, high));
      end
    end
  endtask

  // Limits, with every line cached and pcie_wr_ready high. The stream takes
  // one beat per core cycle, 8 bytes in 7.518 ns (1.064 GB/s), and a new frame
  // every 4 cycles, which is exactly the 3 header beats and 1 payload beat of
  // an 8-byte frame. A run of 8-byte frames of one exchange may therefore take
  // at most 4.0 cycles a frame. A 2,048-byte frame is 3 header beats and 256
  // payload beats, and a run of them into buffers on the 8-byte grid must take
  // a beat in every cycle, so its cycles may not exceed its beats. A frame
  // that starts inside a host word needs one word more than it has beats, so
  // runs into buffers off that grid are held to 1.06 GB/s of stream instead,
  // at least 0.9962 beats a cycle (1.06 / 1.064).
  localparam real MAX_CYCLES_PER_FRAME = 4.0;
  localparam real MIN_GBPS = 1.06;

  localparam longint unsigned SGL_BASE = 64'h0000_52e0_4400_0000;
  localparam longint unsigned BUFFER_BASE = 64'h0000_0c90_0000_0000;

  function automatic bit [15:0] exchange_id(int x);
    return {8'h3e, 8'(x)};
  endfunction

  // The list of case k starts at its own line, with every entry of the same
  // length. Its buffers follow each other in host memory, or start
  // buffer_step bytes apart when that is given, and buffer_skew bytes move
  // them all off the 8-byte grid. The measured frames start at first_offset.
  // The primer shares the list and walks it whole, so that the measured
  // exchange finds every line cached. Both context writes come before the priming, because a context
  // write invalidates the lines that no frame uses. That also leaves every
  // way free, so a list of 128 lines fits the cache.
  task automatic run_case(int k, string name, int entry_length, int frame_length, int frames,
                          int buffer_step = 0, int first_offset = 0, int buffer_skew = 0);
    longint unsigned sgl = SGL_BASE + 64'(k) * 64'h10_0000;
    longint unsigned buffer = BUFFER_BASE + 64'(k) * 64'h100_0000 + 64'(buffer_skew);
    longint unsigned step = (buffer_step > 0) ? 64'(buffer_step) : 64'(entry_length);
    int              total = first_offset + frame_length * frames;
    int              entries = (total + entry_length - 1) / entry_length;
    int              measured = 2 * k + 1;
    int              primer = 2 * k + 2;
    frame            run[$];
    frame            f;
    bit [31:0]       misses_before;
    bit [31:0]       misses_after;
    int              reads_before;
    int              beats = 0;
    longint          cycles;
    real             per_frame;
    real             per_cycle;
    real             rate;

    for (int j = 0; j < entries; j++) begin
      model.put_entry(sgl, j, buffer + 64'(j) * step, entry_length, j == entries - 1);
    end
    send_and_wait(config_frame(8'hf2, {32'd0, 15'd0, 1'b1, exchange_id(measured)}, sgl, 2));
    send_and_wait(config_frame(8'hf2, {32'd0, 15'd0, 1'b1, exchange_id(primer)}, sgl, 2));

    // Priming
    for (int offset = 0; offset < total; offset += 2048) begin
      send_and_wait(data_frame(exchange_id(primer), (total - offset < 2048) ? total - offset : 2048, offset));
    end
    wait_idle();
    read_register(16'h048, misses_before);
    reads_before = reads_seen;

    // Measured run, back to back
    for (int n = 0; n < frames; n++) begin
      f = data_frame(exchange_id(measured), frame_length, first_offset + n * frame_length);
      beats += f.data.size();
      run.push_back(f);
      stream.push_back(f);
    end
    while (!run[frames - 1].done) @(posedge core_clk);
    cycles = run[frames - 1].last_cycle - run[0].first_cycle + 1;
    if (run[frames - 1].last_valid_gaps != run[0].first_valid_gaps) begin
      fail($sformatf("%s: fc_rx_valid was low in %0d cycles of the run", name,
                     run[frames - 1].last_valid_gaps - run[0].first_valid_gaps));
    end
    wait_idle();
    read_register(16'h048, misses_after);
    if (misses_after != misses_before || reads_seen != reads_before) begin
      fail($sformatf("%s: %0d misses and %0d line reads during the run, so a line was not cached", name,
                     misses_after - misses_before, reads_seen - reads_before));
    end

    per_frame = real'(cycles) / frames;
    per_cycle = real'(beats) / cycles;
    rate = per_cycle * 8.0 / core_period;
    note($sformatf("%s: %0d frames of %0d bytes from offset %0d over %0d entries of %0d bytes, buffers %0d bytes apart and %0d past the 8-byte grid, %0d beats in %0d cycles",
                   name, frames, frame_length, first_offset, entries, entry_length, step, buffer_skew % 8, beats,
                   cycles));
    note($sformatf("%s: pcie_wr took %0d beats in the %0d pcie cycles of the run", name,
                   run[frames - 1].last_write_beats - run[0].first_write_beats,
                   run[frames - 1].last_pcie_cycle - run[0].first_pcie_cycle + 1));
    if (frame_length <= 8) begin
      $display("FIGURE %s_cycles_per_frame %0.2f", name, per_frame);
      if (per_frame > MAX_CYCLES_PER_FRAME) begin
        fail($sformatf("%s: %0.2f cycles a frame, limit %0.1f", name, per_frame, MAX_CYCLES_PER_FRAME));
      end
    end else begin
      $display("FIGURE %s_cycles %0d", name, cycles);
      $display("FIGURE %s_beats_per_cycle %0.3f", name, per_cycle);
      $display("FIGURE %s_gbps %0.3f", name, rate);
      if (buffer_skew % 8 == 0) begin
        if (cycles > beats) begin
          fail($sformatf("%s: %0d beats in %0d cycles (%0.3f beats a cycle), limit one beat a cycle", name, beats,
                         cycles, per_cycle));
        end
      end else if (rate < MIN_GBPS) begin
        fail($sformatf("%s: %0.3f GB/s (%0.3f beats a cycle), limit %0.2f GB/s", name, rate, per_cycle, MIN_GBPS));
      end
    end
  endtask

  // Test
  // Each group keeps its case numbers, so a case builds the same list and
  // exchanges whether it runs alone or with the others. With no +case every
  // group runs.
  initial begin : main
    string group = "all";
    void'($value$plusargs("case=%s", group));
    if (!(group inside {"all", "entry_change", "frame_per_entry", "short_entry", "separate_buffer",
                        "separate_buffer_264", "separate_buffer_4128", "separate_buffer_96", "separate_buffer_136",
                        "late_start_16", "late_start_8", "unaligned_buffer_4096",
                        "unaligned_buffer_512", "odd_entry_12", "unaligned_entry_16"})) begin
      $display("BENCH FAIL: no case named %s", group);
      $finish;
    end

    wait_core(8);
    #(core_period * 0.37);
    pcie_rst_n = 1;
    #(core_period * 1.71);
    core_rst_n = 1;
    wait_core(300);
    wait_idle();

    // Entry changes every 16 bytes and more, with the large entries as controls
    if (group inside {"all", "entry_change"}) begin
      run_case(0, "small_entry_4096", 4096, 8, 250);
      run_case(1, "small_entry_16", 16, 8, 250);
      run_case(2, "long_entry_8192", 8192, 2048, 4);
      run_case(3, "long_entry_4096", 4096, 2048, 4);
      run_case(4, "long_entry_512", 512, 2048, 4);
      run_case(5, "long_entry_64", 64, 2048, 4);
    end

    // A new entry for every one-beat frame
    if (group inside {"all", "frame_per_entry"}) begin
      run_case(6, "small_entry_8", 8, 8, 250);
      run_case(7, "small_entry_12", 12, 8, 250);
    end

    // Long frames over entries shorter than a write window
    if (group inside {"all", "short_entry"}) begin
      run_case(8, "short_entry_8", 8, 2048, 2);
      run_case(9, "short_entry_16", 16, 2048, 2);
      run_case(10, "short_entry_24", 24, 2048, 2);
      run_case(11, "short_entry_32", 32, 2048, 2);
      run_case(12, "short_entry_40", 40, 2048, 2);
      run_case(13, "short_entry_48", 48, 2048, 2);
    end

    // Every buffer in a window of its own, 4 KB apart
    if (group inside {"all", "separate_buffer"}) begin
      run_case(14, "separate_buffer_64", 64, 2048, 4, 4096);
      run_case(15, "separate_buffer_128", 128, 2048, 4, 4096);
      run_case(16, "separate_buffer_64_one", 64, 2048, 1, 4096);
    end

    // Buffers of one and a half windows, and of a window and 8 bytes, 4 KB
    // apart, whose writes take more halves of the write buffer than bytes
    if (group inside {"all", "separate_buffer_96"}) run_case(25, "separate_buffer_96", 96, 2048, 4, 4096);
    if (group inside {"all", "separate_buffer_136"}) run_case(26, "separate_buffer_136", 136, 2048, 4, 4096);

    // Buffers of two full windows and 8 bytes, 4 KB apart, so that every
    // buffer ends in a write of one host word
    if (group inside {"all", "separate_buffer_264"}) run_case(23, "separate_buffer_264", 264, 2048, 4, 4096);

    // 64-byte buffers 4,128 bytes apart, so that they start at every 32-byte
    // place of a write window in turn and one in four crosses into the next
    if (group inside {"all", "separate_buffer_4128"}) run_case(24, "separate_buffer_4128", 64, 2048, 4, 4128);

    // A first frame that starts in the last entry of its line, so its walk
    // leaves that line within a few words
    if (group inside {"all", "late_start_16"}) run_case(17, "late_start_16", 16, 2048, 2, 0, 48);
    if (group inside {"all", "late_start_8"}) run_case(18, "late_start_8", 8, 2048, 1, 0, 24);

    // Buffers at addresses that are no multiple of 8, and entries whose length
    // is none
    if (group inside {"all", "unaligned_buffer_4096"}) run_case(19, "unaligned_buffer_4096", 4096, 2048, 4, 0, 0, 3);
    if (group inside {"all", "unaligned_buffer_512"}) run_case(20, "unaligned_buffer_512", 512, 2048, 4, 0, 0, 5);
    if (group inside {"all", "odd_entry_12"}) run_case(21, "odd_entry_12", 12, 2048, 2);
    if (group inside {"all", "unaligned_entry_16"}) run_case(22, "unaligned_entry_16", 16, 8, 250, 0, 0, 4);

    check_counters();
    model.check_all_written();
    foreach (model.errors[i]) fail(model.errors[i]);
    if (rsp_expected.size() != 0) fail($sformatf("%0d responses never arrived", rsp_expected.size()));
    note($sformatf("%0d line reads, %0d write requests", reads_seen, writes_seen));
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
