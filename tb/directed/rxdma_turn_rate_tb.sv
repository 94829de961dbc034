`timescale 1ns/1ps
// Frame and beat rates on cached lines with frames of several exchanges in turn
module rxdma_turn_rate_tb;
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
    longint       due;
    longint       offer_cycle;
    bit           in_run;
    bit           done;
  endclass

  frame   stream[$];
  frame   scheduled[$];
  frame   current;
  int     run_offered = 0;
  int     run_taken = 0;
  int     peak_backlog = 0;
  int     end_backlog = -1;
  frame   last_offer = null;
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

  // The model takes a frame when its first beat is accepted. A scheduled frame
  // joins the stream in the cycle that it is due and waits there behind the
  // frames that have not been taken.
  always @(posedge core_clk) begin : fc_source
    while (scheduled.size() > 0 && scheduled[0].due <= core_cycle) begin
      frame offered;
      offered = scheduled.pop_front();
      offered.offer_cycle = core_cycle;
      stream.push_back(offered);
      if (offered.in_run) run_offered++;
      if (offered == last_offer) end_backlog = run_offered - 1 - run_taken;
    end
    if (!fc_rx_valid) valid_gaps++;
    if (fc_rx_valid && fc_rx_ready && core_rst_n) begin
      if (beat == 0) begin
        if (current.in_run) run_taken++;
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
  longint      line_read_cycle[longint unsigned];

  function automatic void take_read(longint unsigned address, int tag);
    completion_t c;
    reads_seen++;
    if (!line_read_cycle.exists(address)) line_read_cycle[address] = core_cycle;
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

  // Host writes, pcie_wr_ready high but for one stall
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

  // Limits, with every line cached. The stream takes one beat per core cycle,
  // 8 bytes in 7.518 ns (1.064 GB/s), and a new frame every 4 cycles, which is
  // exactly the 3 header beats and 1 payload beat of an 8-byte frame, whatever
  // the exchange. Back-to-back 8-byte frames may therefore take at most 4.0
  // cycles a frame, and a run of 2,048-byte frames must take a beat in every
  // cycle, so its cycles may not exceed its beats.
  localparam real MAX_CYCLES_PER_FRAME = 4.0;

  // Line rate. Two 4GFC ports deliver an 8-byte frame about every 10.6 core
  // cycles between them, so a frame is offered every 11 cycles and waits while
  // the frames ahead of it have not been taken.
  localparam int OFFER_INTERVAL = 11;
  localparam int EVENT_FRAME = 300;
  localparam int STALL_PCIE_CYCLES = 6000;

  // Offered every 11 cycles and taken every 4, a backlog of N frames is worked
  // off within N * 4 * 11 / 7 cycles. A stall of 6,000 pcie cycles (6,385 core
  // cycles) builds at most about 600 frames, worked off within 3,800 cycles,
  // and every line-rate case offers more than twice that after its event. So
  // at the last offer no more than two frames may still wait (a fill or a
  // closing write may cost a frame time then), and the last frame must be
  // taken within two offer intervals.
  localparam int MAX_END_BACKLOG = 2;
  localparam int MAX_LAST_DELAY = 2 * OFFER_INTERVAL;

  // The rate under a backlog is measured from 1,000 cycles after the event
  // ends, so that the write path has drained what the stall left (about
  // 3.5 KB at 0.94 GB/s, 500 cycles) and dropped lines are read again, until
  // the backlog is gone. When fewer than 50 frames wait there, the backlog
  // has been worked off and only the end checks apply. So that a case cannot
  // pass without a backlog, the stall must make at least 200 frames wait and
  // the context write at least 4.
  localparam int SETTLE_CYCLES = 1000;
  localparam int MIN_WINDOW_FRAMES = 50;
  localparam int MIN_STALL_BACKLOG = 200;
  localparam int MIN_CONTEXT_BACKLOG = 4;

  localparam longint unsigned SGL_BASE = 64'h0000_52e0_4800_0000;
  localparam longint unsigned THIRD_LIST = 64'h0000_52e0_4c00_0000;
  localparam longint unsigned BUFFER_BASE = 64'h0000_0c94_0000_0000;
  localparam int THIRD_EXCHANGE = 30;

  function automatic bit [15:0] exchange_id(int x);
    return {8'h5a, 8'(x)};
  endfunction

  // Lists 0 and 1 start half the sets apart, and lists 2 and 3 take the
  // other way of the same sets. A list longer than half the sets starts a
  // whole list after the one before, so that no two lists share a line.
  longint unsigned list_stride = 64'h800;

  function automatic longint unsigned list_base(int m);
    return SGL_BASE + 64'(m) * list_stride;
  endfunction

  function automatic longint unsigned buffer_base(int m);
    return BUFFER_BASE + 64'(m) * 64'h100_0000;
  endfunction

  // Exchange m (index 1 + m) has its own list, which a primer exchange
  // (index 11 + m) shares and walks whole, so that the measured frames find
  // every line cached. Every context write comes before the priming, because
  // a context write invalidates the lines that no frame uses.
  // Exchanges 21 on (shared of them) also take list 0, and are written before
  // the priming with the rest.
  task automatic set_up(string name, int exchanges, int entry_length, int bytes_each, int shared = 0);
    int entries = (bytes_each + entry_length - 1) / entry_length;
    int lines = (entries + 3) / 4;
    int in_set[64];

    list_stride = 64'h800;
    while (list_stride < 64'(lines) * 64) list_stride += 64'h800;

    foreach (in_set[s]) in_set[s] = 0;
    for (int m = 0; m < exchanges; m++) begin
      for (int j = 0; j < lines; j++) in_set[(list_base(m) / 64 + j) % 64]++;
    end
    foreach (in_set[s]) begin
      if (in_set[s] > 2) fail($sformatf("%s: %0d lines in set %0d, so the lists do not stay cached", name, in_set[s], s));
    end

    for (int m = 0; m < exchanges; m++) begin
      for (int j = 0; j < entries; j++) begin
        model.put_entry(list_base(m), j, buffer_base(m) + 64'(j) * 64'(entry_length), entry_length,
                        j == entries - 1);
      end
    end
    for (int m = 0; m < exchanges; m++) begin
      send_and_wait(config_frame(8'hf2, {32'd0, 15'd0, 1'b1, exchange_id(1 + m)}, list_base(m), 2));
      send_and_wait(config_frame(8'hf2, {32'd0, 15'd0, 1'b1, exchange_id(11 + m)}, list_base(m), 2));
    end
    for (int k = 0; k < shared; k++) begin
      send_and_wait(config_frame(8'hf2, {32'd0, 15'd0, 1'b1, exchange_id(21 + k)}, list_base(0), 2));
    end

    // Priming
    for (int m = 0; m < exchanges; m++) begin
      for (int offset = 0; offset < bytes_each; offset += 2048) begin
        send_and_wait(data_frame(exchange_id(11 + m), (bytes_each - offset < 2048) ? bytes_each - offset : 2048,
                                 offset));
      end
    end
    wait_idle();
  endtask

  // Frames of every exchange in turn, all queued at once, so back to back.
  // The frames of every exchange but the first start late_offset bytes later.
  task automatic run_turns(string name, int exchanges, int entry_length, int frame_length, int frames_each,
                           int late_offset = 0, bit late_all = 0);
    frame      run[$];
    frame      f;
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    int        reads_before;
    int        frames = exchanges * frames_each;
    int        beats = 0;
    longint    cycles;
    real       per_frame;
    real       per_cycle;
    real       rate;

    set_up(name, exchanges, entry_length, frame_length * frames_each + late_offset);
    read_register(16'h048, misses_before);
    reads_before = reads_seen;

    for (int n = 0; n < frames_each; n++) begin
      for (int m = 0; m < exchanges; m++) begin
        f = data_frame(exchange_id(1 + m), frame_length, (m > 0 || late_all ? late_offset : 0) + n * frame_length);
        beats += f.data.size();
        run.push_back(f);
        stream.push_back(f);
      end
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
    note($sformatf("%s: %0d exchanges in turn, %0d frames of %0d bytes each over entries of %0d bytes, %s from offset %0d, %0d beats in %0d cycles",
                   name, exchanges, frames_each, frame_length, entry_length, late_all ? "every exchange" : "later exchanges",
                   late_offset, beats, cycles));
    if (frame_length <= 8) begin
      $display("FIGURE %s_cycles_per_frame %0.2f", name, per_frame);
      if (per_frame > MAX_CYCLES_PER_FRAME) begin
        fail($sformatf("%s: %0.2f cycles a frame, limit %0.1f", name, per_frame, MAX_CYCLES_PER_FRAME));
      end
    end else begin
      $display("FIGURE %s_cycles %0d", name, cycles);
      $display("FIGURE %s_beats_per_cycle %0.3f", name, per_cycle);
      $display("FIGURE %s_gbps %0.3f", name, rate);
      if (cycles > beats) begin
        fail($sformatf("%s: %0d beats in %0d cycles (%0.3f beats a cycle), limit one beat a cycle", name, beats,
                       cycles, per_cycle));
      end
    end
  endtask

  // A 2,048-byte frame of a Y exchange, then two 8-byte frames of exchange X
  // queued behind it, the first ending on the last byte of its entry and the
  // second in the entry after, over 16-byte entries. The Y exchanges share
  // list 0, so that every Y frame starts from offset 0 on cached lines. Each
  // pair of X frames must take 8 cycles, and the whole run a beat a cycle.
  task automatic run_queued_pairs(string name, int pairs);
    frame      run[$];
    frame      f;
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    int        reads_before;
    int        beats = 0;
    longint    cycles;
    longint    pair_cycles;
    longint    worst_pair = 0;

    set_up(name, 2, 16, 2048, pairs);
    read_register(16'h048, misses_before);
    reads_before = reads_seen;

    for (int k = 0; k < pairs; k++) begin
      run.push_back(data_frame(exchange_id(21 + k), 2048, 0));
      run.push_back(data_frame(exchange_id(2), 8, 8 + 16 * k));
      run.push_back(data_frame(exchange_id(2), 8, 16 + 16 * k));
    end
    foreach (run[i]) begin
      beats += run[i].data.size();
      stream.push_back(run[i]);
    end
    while (!run[run.size() - 1].done) @(posedge core_clk);
    cycles = run[run.size() - 1].last_cycle - run[0].first_cycle + 1;
    if (run[run.size() - 1].last_valid_gaps != run[0].first_valid_gaps) begin
      fail($sformatf("%s: fc_rx_valid was low in %0d cycles of the run", name,
                     run[run.size() - 1].last_valid_gaps - run[0].first_valid_gaps));
    end
    for (int k = 0; k < pairs; k++) begin
      pair_cycles = run[3 * k + 2].last_cycle - run[3 * k + 1].first_cycle + 1;
      if (pair_cycles > worst_pair) worst_pair = pair_cycles;
      note($sformatf("%s: group %0d, %0d cycles for the long frame, %0d for the pair", name, k,
                     run[3 * k].last_cycle - run[3 * k].first_cycle + 1, pair_cycles));
    end
    wait_idle();
    read_register(16'h048, misses_after);
    if (misses_after != misses_before || reads_seen != reads_before) begin
      fail($sformatf("%s: %0d misses and %0d line reads during the run, so a line was not cached", name,
                     misses_after - misses_before, reads_seen - reads_before));
    end

    note($sformatf("%s: %0d times a 2,048-byte frame and two 8-byte frames of another exchange over 16-byte entries, %0d beats in %0d cycles",
                   name, pairs, beats, cycles));
    $display("FIGURE %s_cycles %0d", name, cycles);
    $display("FIGURE %s_beats_per_cycle %0.3f", name, real'(beats) / cycles);
    $display("FIGURE %s_worst_cycles_per_frame %0.2f", name, real'(worst_pair) / 2.0);
    if (real'(worst_pair) / 2.0 > MAX_CYCLES_PER_FRAME) begin
      fail($sformatf("%s: a pair of 8-byte frames took %0d cycles, limit %0.1f a frame", name, worst_pair,
                     MAX_CYCLES_PER_FRAME));
    end
    if (cycles > beats) begin
      fail($sformatf("%s: %0d beats in %0d cycles (%0.3f beats a cycle), limit one beat a cycle", name, beats,
                     cycles, real'(beats) / cycles));
    end
  endtask

  // Exchange X has 16-byte entries and only its first line cached, by a
  // primer frame that stays inside entry 2. Two 8-byte frames of X wait
  // behind a 2,048-byte frame of Y, and the second ends on the last byte of
  // entry 2, so the cursor reaches entry 3 with no walk reading it. The next
  // line must then be prefetched. After PREFETCH_WAIT cycles, four 8-byte
  // frames walk through entry 3 into the next line, and none may park.
  // The interface gives no time for the prefetch, so the bench's wait is 15
  // times the completion latency it answers reads with.
  localparam int PREFETCH_WAIT = 300;

  task automatic run_skipped_prefetch(string name);
    frame            run[$];
    bit [31:0]       misses_start;
    bit [31:0]       misses_between;
    bit [31:0]       misses_end;
    longint unsigned next_line;
    longint          reached;
    int              parks;

    list_stride = 64'h800;
    for (int j = 0; j < 128; j++) model.put_entry(list_base(0), j, buffer_base(0) + 64'(j) * 16, 16, j == 127);
    for (int j = 0; j < 32; j++) model.put_entry(list_base(1), j, buffer_base(1) + 64'(j) * 16, 16, j == 31);
    next_line = list_base(1) + 64;
    for (int m = 0; m < 2; m++) begin
      send_and_wait(config_frame(8'hf2, {32'd0, 15'd0, 1'b1, exchange_id(1 + m)}, list_base(m), 2));
      send_and_wait(config_frame(8'hf2, {32'd0, 15'd0, 1'b1, exchange_id(11 + m)}, list_base(m), 2));
    end

    // Priming
    send_and_wait(data_frame(exchange_id(11), 2048, 0));
    send_and_wait(data_frame(exchange_id(12), 40, 0));
    wait_idle();
    if (line_read_cycle.exists(next_line)) begin
      fail($sformatf("%s: line 0x%0h was read during the priming, so the run cannot show a skipped prefetch", name,
                     next_line));
    end
    read_register(16'h048, misses_start);

    // Cursor reaches entry 3 behind Y
    run.push_back(data_frame(exchange_id(1), 2048, 0));
    run.push_back(data_frame(exchange_id(2), 8, 32));
    run.push_back(data_frame(exchange_id(2), 8, 40));
    foreach (run[i]) stream.push_back(run[i]);
    while (!run[2].done) @(posedge core_clk);
    reached = run[2].last_cycle;
    wait_core(PREFETCH_WAIT);
    read_register(16'h048, misses_between);
    if (line_read_cycle.exists(next_line)) begin
      note($sformatf("%s: line 0x%0h read %0d cycles after the last beat of the frame that ended entry 2", name,
                     next_line, line_read_cycle[next_line] - reached));
      $display("FIGURE %s_prefetch_cycles %0d", name, line_read_cycle[next_line] - reached);
    end else begin
      note($sformatf("%s: line 0x%0h not read within %0d cycles after the cursor reached entry 3", name, next_line,
                     PREFETCH_WAIT));
      $display("FIGURE %s_prefetch_cycles none", name);
    end

    // Walk into the next line
    run.delete();
    for (int k = 0; k < 4; k++) run.push_back(data_frame(exchange_id(2), 8, 48 + 8 * k));
    foreach (run[i]) stream.push_back(run[i]);
    while (!run[3].done) @(posedge core_clk);
    wait_idle();
    read_register(16'h048, misses_end);
    parks = misses_end - misses_between;
    note($sformatf("%s: %0d misses while the cursor reached entry 3, %0d while the walk entered the next line",
                   name, misses_between - misses_start, parks));
    $display("FIGURE %s_parks %0d", name, parks);
    if (misses_between != misses_start) begin
      fail($sformatf("%s: %0d misses before the walk into the next line, on lines that were cached", name,
                     misses_between - misses_start));
    end
    if (parks != 0) begin
      fail($sformatf("%s: %0d parks as the walk entered line 0x%0h, %0d cycles after the cursor reached entry 3",
                     name, parks, next_line, PREFETCH_WAIT));
    end
  endtask

  always @(posedge core_clk) begin : backlog_watch
    if (run_offered - run_taken > peak_backlog) peak_backlog = run_offered - run_taken;
  end

  // 8-byte frames of every exchange in turn, offered by the clock. At frame
  // 300 either the host holds pcie_wr_ready low or a context write of a third
  // exchange joins the stream ahead of that frame.
  task automatic run_line_rate(string name, int exchanges, int entry_length, int frames, bit third_context);
    frame      run[$];
    frame      f;
    frame      context_frame = null;
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    int        reads_before;
    int        frames_each = (frames + exchanges - 1) / exchanges;
    longint    start;
    longint    event_end = -1;
    longint    waited_cycles = 0;
    int        first = -1;
    int        last = -1;
    longint    last_delay;
    real       per_frame = 0.0;

    set_up(name, exchanges, entry_length, 8 * frames_each);
    read_register(16'h048, misses_before);
    reads_before = reads_seen;

    run_offered = 0;
    run_taken = 0;
    peak_backlog = 0;
    end_backlog = -1;
    start = core_cycle + 4;
    for (int i = 0; i < frames; i++) begin
      f = data_frame(exchange_id(1 + i % exchanges), 8, 8 * (i / exchanges));
      f.due = start + longint'(OFFER_INTERVAL) * i;
      f.offer_cycle = -1;
      f.in_run = 1;
      if (i == EVENT_FRAME && third_context) begin
        context_frame = config_frame(8'hf2, {32'd0, 15'd0, 1'b1, exchange_id(THIRD_EXCHANGE)}, THIRD_LIST, 2);
        context_frame.due = f.due;
        scheduled.push_back(context_frame);
      end
      run.push_back(f);
      scheduled.push_back(f);
    end
    last_offer = run[frames - 1];

    // Event
    fork
      if (third_context) begin
        while (context_frame.rsp == null || !context_frame.rsp.done) @(posedge core_clk);
        event_end = core_cycle;
      end else begin
        while (run[EVENT_FRAME].offer_cycle < 0) @(posedge core_clk);
        // Driven on the falling edge, away from the edge where the block
        // and the write monitor sample it
        @(negedge pcie_clk);
        pcie_wr_ready = 0;
        repeat (STALL_PCIE_CYCLES) @(negedge pcie_clk);
        pcie_wr_ready = 1;
        event_end = core_cycle;
      end
    join_none

    while (!run[frames - 1].done && waited_cycles < 400_000) begin
      @(posedge core_clk);
      waited_cycles++;
    end
    if (!run[frames - 1].done || event_end < 0) begin
      fail($sformatf("%s: the last frame was not taken within %0d cycles", name, waited_cycles));
      return;
    end
    wait_idle();
    read_register(16'h048, misses_after);
    note($sformatf("%s: %0d exchanges in turn over entries of %0d bytes, %0d frames offered every %0d cycles, event at frame %0d ends in cycle %0d",
                   name, exchanges, entry_length, frames, OFFER_INTERVAL, EVENT_FRAME, event_end));
    note($sformatf("%s: %0d misses and %0d line reads during the run", name, misses_after - misses_before,
                   reads_seen - reads_before));
    if (!third_context && (misses_after != misses_before || reads_seen != reads_before)) begin
      fail($sformatf("%s: %0d misses and %0d line reads during the run, so a line was not cached", name,
                     misses_after - misses_before, reads_seen - reads_before));
    end

    // Rate while the backlog stands
    for (int i = 1; i < frames; i++) begin
      bit waited = run[i].offer_cycle <= run[i - 1].last_cycle;
      if (first < 0) begin
        if (waited && run[i].first_cycle >= event_end + SETTLE_CYCLES) begin
          first = i;
          last = i;
        end
      end else if (waited) begin
        last = i;
      end else begin
        break;
      end
    end
    if (first >= 0 && last - first + 1 >= MIN_WINDOW_FRAMES) begin
      per_frame = real'(run[last].last_cycle - run[first].first_cycle + 1) / (last - first + 1);
      note($sformatf("%s: backlog from frame %0d to frame %0d, taken from cycle %0d to %0d", name, first, last,
                     run[first].first_cycle, run[last].last_cycle));
      $display("FIGURE %s_cycles_per_frame %0.2f", name, per_frame);
      if (per_frame > MAX_CYCLES_PER_FRAME) begin
        fail($sformatf("%s: %0.2f cycles a frame under a backlog, limit %0.1f", name, per_frame,
                       MAX_CYCLES_PER_FRAME));
      end
    end else begin
      note($sformatf("%s: fewer than %0d frames waited from %0d cycles after the event", name, MIN_WINDOW_FRAMES,
                     SETTLE_CYCLES));
    end

    // Backlog at the end of the traffic
    last_delay = run[frames - 1].last_cycle - run[frames - 1].offer_cycle;
    $display("FIGURE %s_peak_backlog %0d", name, peak_backlog);
    if (peak_backlog < (third_context ? MIN_CONTEXT_BACKLOG : MIN_STALL_BACKLOG)) begin
      fail($sformatf("%s: at most %0d frames waited, so the event built no backlog to measure", name, peak_backlog));
    end
    $display("FIGURE %s_end_backlog %0d", name, end_backlog);
    $display("FIGURE %s_last_delay_cycles %0d", name, last_delay);
    if (end_backlog > MAX_END_BACKLOG) begin
      fail($sformatf("%s: %0d frames still waited when the last was offered, limit %0d", name, end_backlog,
                     MAX_END_BACKLOG));
    end
    if (last_delay > MAX_LAST_DELAY) begin
      fail($sformatf("%s: the last frame was taken %0d cycles after its offer, limit %0d", name, last_delay,
                     MAX_LAST_DELAY));
    end
  endtask

  // Test
  initial begin : main
    string name = "";
    void'($value$plusargs("case=%s", name));
    if (!(name inside {"turn_entry_16", "turn_entry_8", "turn_entry_512", "turn_large_entry", "long_turns", "long_turns_24", "long_turns_20",
                       "four_turns", "three_turns", "four_turns_8", "late_turn_16", "late_turn_8", "write_stall",
                       "write_stall_4096", "write_stall_four", "context_write", "context_write_four", "queued_pairs",
                       "late_both_16", "late_both_12", "skipped_prefetch"})) begin
      $display("BENCH FAIL: no case named '%s'", name);
      $finish;
    end

    wait_core(8);
    #(core_period * 0.37);
    pcie_rst_n = 1;
    #(core_period * 1.71);
    core_rst_n = 1;
    wait_core(300);
    wait_idle();

    case (name)
      // Minimum frames of two exchanges in turn, back to back
      "turn_entry_16": run_turns(name, 2, 16, 8, 125);
      "turn_entry_8": run_turns(name, 2, 8, 8, 125);
      "turn_entry_512": run_turns(name, 2, 512, 8, 125);
      "turn_large_entry": run_turns(name, 2, 65536, 8, 125);

      // Long frames of two exchanges in turn, and minimum frames of three or four
      "long_turns": run_turns(name, 2, 16, 2048, 2);
      "long_turns_24": run_turns(name, 2, 24, 2048, 3);
      "long_turns_20": run_turns(name, 2, 20, 2048, 2);
      "four_turns": run_turns(name, 4, 16, 8, 62);
      "three_turns": run_turns(name, 3, 16, 8, 84);
      "four_turns_8": run_turns(name, 4, 8, 8, 62);

      // A long frame that waits behind another exchange's frame and starts in
      // entry 3 or entry 2 of its line. Over 8-byte entries two lists of
      // 2,048 bytes and more would not fit the cache together.
      "late_turn_16": run_turns(name, 2, 16, 2048, 1, 48);
      "late_turn_8": run_turns(name, 2, 8, 1024, 1, 16);

      // Two new exchanges whose 2,048-byte frames both start in entry 3
      "late_both_16": run_turns(name, 2, 16, 2048, 1, 48, 1);
      "late_both_12": run_turns(name, 2, 12, 2048, 1, 36, 1);

      // Frames of one exchange queued behind another exchange's long frame
      "queued_pairs": run_queued_pairs(name, 6);
      "skipped_prefetch": run_skipped_prefetch(name);

      // Line rate with a write stall or a context write at frame 300
      "write_stall": run_line_rate(name, 2, 65536, 4000, 0);
      "write_stall_4096": run_line_rate(name, 2, 4096, 4000, 0);
      "write_stall_four": run_line_rate(name, 4, 65536, 4000, 0);
      "context_write": run_line_rate(name, 2, 65536, 3000, 1);
      "context_write_four": run_line_rate(name, 4, 65536, 3000, 1);
      default: ;
    endcase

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
    #(8_000_000);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule

