`timescale 1ns/1ps
// Host addresses and data of writes across upper address bits, core resets, a slowed link and a full FIFO
module rxdma_write_address_tb;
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
  int unsigned rng = 32'h6a09_e667;

  initial begin
    realtime period;
    int seed;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("seed=%d", seed)) rng = 32'h6a09_e667 ^ (32'(seed) * 32'h9e37_79b9);
  end

  always #(core_period / 2) core_clk = ~core_clk;

  initial begin
    realtime phase = 2.3;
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
    bit           done;
  endclass

  frame    stream[$];
  frame    current;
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

  // Data frames end their sequence unless told otherwise, so that their
  // writes leave at once
  function automatic frame data_frame(bit [15:0] id, int length, bit [31:0] offset, bit end_sequence = 1);
    byte unsigned f[$];
    header(f, 8'h01, id, offset, end_sequence);
    for (int i = 0; i < length; i++) f.push_back(byte'(rand32()));
    return make_frame(f);
  endfunction

  function automatic frame config_frame(byte unsigned r_ctl, longint unsigned beat0, longint unsigned beat1 = 0,
                                        int beats = 1);
    byte unsigned f[$];
    header(f, r_ctl, 16'(rand32()), rand32(), 0);
    for (int i = 0; i < 8 * beats; i++) begin
      if (i < 8) f.push_back(beat0[8*i +: 8]);
      else f.push_back(beat1[8*i - 64 +: 8]);
    end
    return make_frame(f);
  endfunction

  always @(posedge core_clk) begin : fc_source
    if (fc_rx_valid && fc_rx_ready && core_rst_n) begin
      if (beat == 0) begin
        current.first_cycle = core_cycle;
        current.rsp = model.take_frame(current.bytes);
        if (current.rsp != null) rsp_expected.push_back(current.rsp);
      end
      beat++;
      if (beat == current.data.size()) begin
        current.last_cycle = core_cycle;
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

  task automatic wait_taken(frame f, string phase, int limit = 20000);
    int waited = 0;
    while (!f.done && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!f.done) fail($sformatf("%s: frames not taken within %0d cycles", phase, limit));
  endtask

  task automatic write_context(bit [15:0] id, longint unsigned list);
    send_and_wait(config_frame(8'hf2, {32'd0, 15'd0, 1'b1, id}, list, 2));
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

  always @(posedge pcie_clk) begin : host_reads
    if (!pcie_rst_n) begin
      cpl_queue.delete();
      cpl_active = 0;
      pcie_cpl_valid <= 0;
    end else begin
      if (pcie_rd_valid && pcie_rd_ready) begin
        completion_t c;
        if (pcie_rd_addr[5:0] != 0 || !model.allowed_line.exists(pcie_rd_addr)) begin
          fail($sformatf("line read 0x%0h is no line of a configured SGL", pcie_rd_addr));
        end
        reads_seen++;
        c.address = pcie_rd_addr;
        c.tag = pcie_rd_tag;
        c.due = pcie_cycle + 20;
        cpl_queue.push_back(c);
      end
      if (pcie_cpl_valid && pcie_cpl_ready) begin
        cpl_beat++;
        if (pcie_cpl_last) cpl_active = 0;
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

  // pcie_wr_ready is high in ready_high of every ready_period pcie cycles, and
  // low throughout while ready_hold is set. While ready_random is set, it is
  // also low in runs of 1 to 40 cycles between runs of 1 to 40 cycles when it
  // may be high. It is driven on the falling edge, away from the edge where
  // the block and the write monitor sample it.
  int ready_high = 1;
  int ready_period = 1;
  bit ready_hold = 0;
  int ready_count = 0;
  bit ready_random = 0;
  bit random_level = 1;
  int random_run = 0;

  always @(negedge pcie_clk) begin : write_ready
    if (ready_random && random_run == 0) begin
      random_level = !random_level;
      random_run = 1 + rand32() % 40;
    end
    if (random_run > 0) random_run--;
    pcie_wr_ready <= !ready_hold && (ready_count % ready_period) < ready_high && (!ready_random || random_level);
    ready_count++;
  end

  // A write beat that waits must stay offered and unchanged until it is taken
  bit          wr_waiting = 0;
  logic [76:0] wr_waiting_beat;

  always @(posedge pcie_clk) begin : write_handshake
    logic [76:0] offered;
    offered = {pcie_wr_data, pcie_wr_sop, pcie_wr_eop, pcie_wr_len, pcie_wr_first_be, pcie_wr_last_be};
    if (pcie_rst_n) begin
      if (wr_waiting && !pcie_wr_valid) fail("pcie_wr_valid fell before its beat was taken");
      else if (wr_waiting && offered != wr_waiting_beat) fail("a waiting pcie_wr beat changed before it was taken");
      wr_waiting = pcie_wr_valid && !pcie_wr_ready;
      wr_waiting_beat = offered;
    end else begin
      wr_waiting = 0;
    end
  end

  // Host writes. A byte written from before the latest core reset must not
  // follow a byte written after it.
  bit              wr_in_request = 0;
  int              wr_beats_left = 0;
  longint unsigned wr_address = 0;
  int              wr_length = 0;
  bit [3:0]        wr_first_be = 0;
  bit [3:0]        wr_last_be = 0;
  bit [31:0]       wr_dwords[$];
  int              writes_seen = 0;
  longint unsigned write_address[$];
  longint unsigned write_first[$];
  longint unsigned write_last[$];
  longint          write_end_cycle[$];
  int              fresh_bytes = 0;
  int              stale_bytes = 0;

  function automatic void write_apply();
    int bad = 0;
    for (int k = 0; k < wr_length; k++) begin
      bit [3:0] be = (k == 0) ? wr_first_be : (k == wr_length - 1) ? wr_last_be : 4'hf;
      for (int i = 0; i < 4; i++) begin
        if (be[i]) begin
          string why;
          why = model.host_write(wr_address + 4 * k + i, wr_dwords[k][8*i +: 8]);
          if (why != "") begin
            if (bad < 2) fail(why);
            bad++;
          end else if (model.stale_hit) begin
            stale_bytes++;
            if (fresh_bytes > 0) fail($sformatf("byte 0x%0h from before the core reset written after a later write", wr_address + 4 * k + i));
          end else begin
            fresh_bytes++;
          end
        end
      end
    end
    if (bad > 0) fail($sformatf("write of %0d dwords to 0x%0h has %0d bytes that were not expected there", wr_length, wr_address, bad));
    writes_seen++;
    write_address.push_back(wr_address);
    begin
      bit [3:0] last_be = (wr_length == 1) ? wr_first_be : wr_last_be;
      int low = 0;
      int high = 3;
      while (low < 3 && !wr_first_be[low]) low++;
      while (high > 0 && !last_be[high]) high--;
      write_first.push_back(wr_address + low);
      write_last.push_back(wr_address + 4 * (wr_length - 1) + high);
    end
    write_end_cycle.push_back(core_cycle);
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
        if (pcie_wr_sop) fail("header beat inside a write request");
        wr_dwords.push_back(pcie_wr_data[31:0]);
        wr_dwords.push_back(pcie_wr_data[63:32]);
        wr_beats_left--;
        if (pcie_wr_eop != (wr_beats_left == 0)) fail("write eop on the wrong beat");
        if (wr_beats_left == 0) write_apply();
      end
    end
  end

  // Bytes that must be written are waited for, then everything still
  // expected is dropped, so that a late or repeated write fails as unexpected
  task automatic settle(string phase, int limit = 20000);
    int waited = 0;
    while (model.must_pending > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(200);
    if (model.must_pending > 0) begin
      longint unsigned address;
      string first = "";
      if (model.pending.first(address)) begin
        do begin
          foreach (model.pending[address][i]) begin
            if (!model.pending[address][i].optional && first == "") first = $sformatf("0x%0h", address);
          end
        end while (model.pending.next(address));
      end
      fail($sformatf("%s: %0d host bytes never written, the first at %s", phase, model.must_pending, first));
    end
    model.pending.delete();
    model.must_pending = 0;
    foreach (model.errors[i]) fail($sformatf("%s: %s", phase, model.errors[i]));
    model.errors.delete();
  endtask

  // Idle and counters
  task automatic wait_idle(string phase, int limit = 20000);
    bit [31:0] status;
    longint started = core_cycle;
    forever begin
      read_register(16'h010, status);
      if (status[0] && !status[1]) return;
      if (core_cycle - started > limit) begin
        fail($sformatf("%s: STATUS.IDLE not set within %0d cycles (STATUS 0x%08x)", phase, limit, status));
        return;
      end
      wait_core(20);
    end
  endtask

  string counter_names[COUNTERS] = '{"DATA_FRAMES", "CONFIG_FRAMES", "DROP_FORMAT", "DROP_EXCHANGE",
    "DROP_OFFSET", "DROP_SGL_END", "DROP_LONG", "DROP_FETCH", "DROP_CANCEL", "DROP_RESET", "MISSES",
    "LINE_READS", "HOST_WRITES", "FETCH_ERRORS"};

  // Every counter once idle. LINE_READS and HOST_WRITES are given by the
  // caller from the reads and writes seen at the ports.
  task automatic check_counters(string phase, int line_reads, int host_writes);
    wait_idle(phase);
    for (int i = 0; i < COUNTERS; i++) begin
      frame f;
      bit [31:0] value;
      longint low;
      longint high;
      f = config_frame(8'hf1, {32'(rand32()), 16'(rand32()), 16'h020 + 16'(4 * i)});
      send_and_wait(f);
      if (f.rsp == null || f.rsp.got.size() < 2) begin
        fail($sformatf("%s: no value read for %s, the counters after it not read", phase, counter_names[i]));
        return;
      end
      value = f.rsp.got[1];
      low = f.rsp.counter_low;
      high = f.rsp.counter_high;
      if (i == LINE_READS) begin
        low = line_reads;
        high = line_reads;
      end else if (i == HOST_WRITES) begin
        low = host_writes;
        high = host_writes;
      end else if (i == FETCH_ERRORS) begin
        low = 0;
        high = 0;
      end
      if (value < low || value > high) begin
        if (low == high) fail($sformatf("%s: %s is %0d, expected %0d", phase, counter_names[i], value, low));
        else fail($sformatf("%s: %s is %0d, expected %0d to %0d", phase, counter_names[i], value, low, high));
      end
    end
  endtask

  // Resets
  task automatic wait_ready(string when, int limit = 6000);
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

  task automatic core_reset(int cycles = 6);
    #(core_period * 0.29);
    core_rst_n = 0;
    model.mark_stale();
    model.reset_core();
    fresh_bytes = 0;
    stale_bytes = 0;
    wait_core(cycles);
    #(core_period * 0.41);
    core_rst_n = 1;
  endtask

  // Host addresses
  // A write's header carries the high part (address bits 63:40) and the low
  // part (address bits 39:16) of its window beside window bits 8:0.
  localparam longint unsigned SGL_BASE = 64'h0000_3b70_2400_0000;
  localparam bit [15:0] EXCHANGE_X = 16'h4c21;

  function automatic longint unsigned host_address(int high, int low, int rest);
    return (64'(high) << 40) | (64'(low) << 16) | 64'(rest);
  endfunction

  localparam int GROUPS = 6;

  int list_count = 0;

  function automatic longint unsigned new_list();
    list_count++;
    return SGL_BASE + 64'(list_count) * 64'h1000;
  endfunction

  // One 8-byte write before a core reset alone and one after it, each from a
  // new context. The write after the reset has a part of value 0 that the
  // write before it did not have, so only a header that was sent both parts
  // again is right.
  task automatic test_reset_parts();
    longint unsigned earlier[$] = '{host_address(0, 1, 16'h0000), host_address(1, 0, 16'h4000),
                                   host_address(1, 1, 16'h0080), host_address(24'h00_0300, 5, 16'h0000),
                                   host_address(24'hab_cdef, 24'h12_3456, 16'h7f80)};
    longint unsigned later[$] = '{host_address(0, 0, 16'h2000), host_address(0, 0, 16'h6000),
                                  host_address(0, 0, 16'h0100), host_address(24'h00_0300, 5, 16'h0200),
                                  host_address(0, 24'h12_3456, 16'h0040)};
    foreach (earlier[i]) begin
      string phase = $sformatf("write to 0x%0h, core reset, write to 0x%0h", earlier[i], later[i]);
      longint unsigned list = new_list();
      model.put_entry(list, 0, earlier[i], 8, 1);
      write_context(EXCHANGE_X, list);
      send_and_wait(data_frame(EXCHANGE_X, 8, 0));
      settle({phase, ", before the reset"});

      core_reset();
      wait_ready({phase, ", after the core reset"});
      list = new_list();
      model.put_entry(list, 0, later[i], 8, 1);
      write_context(EXCHANGE_X, list);
      send_and_wait(data_frame(EXCHANGE_X, 8, 0));
      settle({phase, ", after the reset"});
      note($sformatf("%s: %0d writes so far", phase, writes_seen));
    end
  endtask

  // Groups of a 128-byte write and two 8-byte writes, every write in a window
  // with other high and low parts than the write before it, while the link
  // takes a beat in ready_high of every ready_period cycles. The short
  // writes' headers wait behind the long write while the next entries are
  // taken.
  task automatic test_early_issue();
    int patterns[7][2] = '{'{1, 1}, '{1, 2}, '{1, 3}, '{2, 3}, '{1, 4}, '{3, 4}, '{1, 6}};
    foreach (patterns[p]) begin
      string phase = $sformatf("pcie_wr_ready high %0d of %0d cycles", patterns[p][0], patterns[p][1]);
      longint unsigned list = new_list();
      frame run[$];
      int entry = 0;
      int offset = 0;
      int writes_before = writes_seen;
      for (int g = 0; g < GROUPS; g++) begin
        int salt = 16 * p + g;
        model.put_entry(list, entry++, host_address(16'h20 + salt, 16'h100 + salt, 16'h3000 + 128 * g), 128, 0);
        model.put_entry(list, entry++, host_address(16'h60 + salt, 16'h300 + salt, 16'h5048 + 128 * g), 8, 0);
        model.put_entry(list, entry++, host_address(16'ha0 + salt, 16'h500 + salt, 16'h7010 + 128 * g), 8,
                        g == GROUPS - 1);
      end
      write_context(EXCHANGE_X, list);
      ready_high = patterns[p][0];
      ready_period = patterns[p][1];
      for (int g = 0; g < GROUPS; g++) begin
        run.push_back(data_frame(EXCHANGE_X, 128, offset));
        run.push_back(data_frame(EXCHANGE_X, 8, offset + 128));
        run.push_back(data_frame(EXCHANGE_X, 8, offset + 136));
        offset += 144;
      end
      foreach (run[i]) stream.push_back(run[i]);
      wait_taken(run[run.size() - 1], phase);
      settle(phase);
      if (writes_seen - writes_before != 3 * GROUPS) begin
        fail($sformatf("%s: %0d write requests, expected %0d", phase, writes_seen - writes_before, 3 * GROUPS));
      end
      note($sformatf("%s: %0d write requests checked", phase, writes_seen - writes_before));
      ready_high = 1;
      ready_period = 1;
    end
  endtask

  // Two 8-byte writes, each behind a high and a low address entry, leave back
  // to back, and core_rst_n is asserted `delay` core cycles after the first
  // one's last beat. Writes after the reset wait for the link, so that halves
  // handed back too early are written again before their bytes have left.
  // Before the reset, a write may be dropped whole but not cut or repeated.
  task automatic test_reset_retire();
    for (int delay = 0; delay < 24; delay++) begin
      string phase = $sformatf("core reset %0d core cycles after the first write", delay);
      longint unsigned list = new_list();
      frame run[$];
      int writes_before;
      int at_reset;
      int waited = 0;

      model.put_entry(list, 0, host_address(16'h11 + delay, 16'h2200 + delay, 16'h1008), 8, 0);
      model.put_entry(list, 1, host_address(16'h33 + delay, 16'h4400 + delay, 16'h6010), 8, 1);
      write_context(EXCHANGE_X, list);
      ready_hold = 1;
      run.push_back(data_frame(EXCHANGE_X, 8, 0));
      run.push_back(data_frame(EXCHANGE_X, 8, 8));
      foreach (run[i]) stream.push_back(run[i]);
      wait_taken(run[1], phase);
      wait_core(300);
      writes_before = writes_seen;
      ready_hold = 0;
      while (writes_seen == writes_before && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (writes_seen == writes_before) fail({phase, ": the first write never left"});
      wait_core(delay);
      at_reset = writes_seen - writes_before;
      core_reset();
      wait_ready({phase, ", after the core reset"});
      ready_hold = 1;
      note($sformatf("%s: %0d writes had left when core_rst_n fell, %0d when fc_rx_ready rose", phase, at_reset,
                     writes_seen - writes_before));

      list = new_list();
      run.delete();
      for (int j = 0; j < 10; j++) begin
        int length = (j % 4 == 3) ? 64 : 8;
        model.put_entry(list, j, host_address(16'h50 + 16 * delay + j, 16'h7700 + j, 16'h2000 + 16'h100 * j), length,
                        j == 9);
      end
      write_context(EXCHANGE_X, list);
      begin
        int offset = 0;
        for (int j = 0; j < 10; j++) begin
          int length = (j % 4 == 3) ? 64 : 8;
          run.push_back(data_frame(EXCHANGE_X, length, offset));
          offset += length;
        end
      end
      writes_before = writes_seen;
      foreach (run[i]) stream.push_back(run[i]);
      wait_taken(run[run.size() - 1], phase);
      wait_core(300);
      ready_high = 1;
      ready_period = 2;
      ready_hold = 0;
      settle(phase);
      if (writes_seen - writes_before != 10) begin
        fail($sformatf("%s: %0d write requests after the reset, expected 10", phase, writes_seen - writes_before));
      end
      ready_period = 1;
    end
  endtask

  // Exchanges A, B and C each have their own list, on its own line, and one
  // buffer entry of 1 MB.
  localparam bit [15:0] EXCHANGE_A = 16'h5d0a;
  localparam bit [15:0] EXCHANGE_B = 16'h5d0b;
  localparam bit [15:0] EXCHANGE_C = 16'h5d0c;
  localparam int HELD_ROUNDS = 4;
  localparam int LATER_FRAMES = 48;

  // With pcie_wr_ready low, a short write of A waits on pcie_wr and one of B
  // queues behind it when core_rst_n is asserted. The link stays stalled for
  // a while after the reset and then takes beats at once or, with
  // random_ready, in random runs. A's write must leave whole and B's never,
  // and 48 frames of A, B and C after the reset must all be written, with
  // every counter exact. The first round resets at the earliest point and
  // for the shortest time, the second at the latest and for the longest.
  task automatic test_held_write_reset(bit random_ready);
    bit [15:0] ids[3] = '{EXCHANGE_A, EXCHANGE_B, EXCHANGE_C};
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      string           phase;
      longint unsigned list = new_list();
      longint unsigned buffer[3];
      int              held_length[2];
      int              reset_delay;
      int              reset_cycles;
      int              stall_cycles;
      int              offset[3] = '{0, 0, 0};
      int              errors_before = errors;
      int              writes_at_reset;
      int              reads_at_reset;
      int              held;
      int              waited;
      bit              ready_rose;
      frame            held_frames[2];
      frame            run[$];

      reset_delay = (round == 0) ? 20 : (round == 1) ? 60 : 20 + int'(rand32() % 41);
      reset_cycles = (round == 0) ? 3 : (round == 1) ? 12 : 3 + int'(rand32() % 10);
      stall_cycles = 400 + int'(rand32() % 401);
      foreach (held_length[i]) held_length[i] = 4 + int'(rand32() % 29);
      phase = $sformatf("round %0d, core reset %0d cycles after the header for %0d cycles, link stalled %0d more",
                        round, reset_delay, reset_cycles, stall_cycles);

      // Set-up and a first write of C
      for (int k = 0; k < 3; k++) begin
        buffer[k] = host_address(24'h00_0040 + round, 24'h00_1000 + 24'(16 * k), 16'h0000);
        model.put_entry(list + 64 * k, 0, buffer[k], 1 << 20, 1);
      end
      write_register(16'h008, 16);
      for (int k = 0; k < 3; k++) write_context(ids[k], list + 64 * k);
      send_and_wait(data_frame(EXCHANGE_C, 8, 0));
      settle({phase, ", the write of C"});

      // Writes of A and B on a stalled link
      ready_hold = 1;
      wait_core(4);
      foreach (held_frames[i]) begin
        held_frames[i] = data_frame(ids[i], held_length[i], 256);
        stream.push_back(held_frames[i]);
      end
      waited = 0;
      while (!pcie_wr_valid && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!pcie_wr_valid) begin
        fail({phase, ": no write request offered on the stalled link"});
        break;
      end
      held = (pcie_wr_data == buffer[0] + 256) ? 0 : (pcie_wr_data == buffer[1] + 256) ? 1 : -1;
      if (!pcie_wr_sop || held < 0) begin
        fail($sformatf("%s: the offered beat (sop %0d, 0x%0h) is no header of A or B", phase, pcie_wr_sop,
                       pcie_wr_data));
        break;
      end

      // Core reset
      wait_core(reset_delay);
      if (!held_frames[1].done) fail({phase, ": the frame of B was not taken before the reset"});
      writes_at_reset = writes_seen;
      reads_at_reset = reads_seen;
      core_reset(reset_cycles);

      // fc_rx_ready must stay low while the request that the reset let
      // through has not left
      ready_rose = 0;
      for (int c = 0; c < stall_cycles; c++) begin
        @(posedge core_clk);
        if (fc_rx_ready && !ready_rose) begin
          fail($sformatf("%s: fc_rx_ready rose %0d cycles after the reset with the write of %s still waiting",
                         phase, c, held == 0 ? "A" : "B"));
          ready_rose = 1;
        end
      end

      // The waiting write leaves, and nothing else from before the reset
      ready_random = random_ready;
      ready_hold = 0;
      waited = 0;
      while (stale_bytes < held_length[held] && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      wait_ready({phase, ", after the waiting write"});
      wait_core(100);
      if (writes_seen - writes_at_reset != 1 || stale_bytes != held_length[held] || fresh_bytes != 0) begin
        fail($sformatf("%s: %0d writes and %0d bytes from before the reset, expected the %0d bytes of %s alone",
                       phase, writes_seen - writes_at_reset, stale_bytes, held_length[held], held == 0 ? "A" : "B"));
      end else if (write_address[writes_at_reset] != buffer[held] + 256) begin
        fail($sformatf("%s: the write after the reset went to 0x%0h, expected 0x%0h", phase,
                       write_address[writes_at_reset], buffer[held] + 256));
      end
      model.pending.delete();
      model.must_pending = 0;

      // The first frame of each exchange parks for its line, and the rest
      // hit. The first frames go one at a time, because a frame whose line
      // arrives before its turn in the translator does not park.
      for (int k = 0; k < 3; k++) write_context(ids[k], list + 64 * k);
      for (int n = 0; n < LATER_FRAMES; n++) begin
        int k = n % 3;
        int length = 1 + int'(rand32() % 200);
        run.push_back(data_frame(ids[k], length, offset[k]));
        offset[k] += length;
      end
      model.frame_parks = 1;
      for (int n = 0; n < 3; n++) begin
        stream.push_back(run[n]);
        wait_taken(run[n], phase);
        waited = 0;
        while (model.must_pending > 0 && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (model.must_pending > 0) fail($sformatf("%s: frame %0d not written within %0d cycles", phase, n, waited));
      end
      model.frame_parks = 0;
      for (int n = 3; n < LATER_FRAMES; n++) stream.push_back(run[n]);
      wait_taken(run[LATER_FRAMES - 1], phase);
      settle(phase);
      model.frame_parks = -1;
      check_counters(phase, reads_seen - reads_at_reset, writes_seen - writes_at_reset - 1);
      ready_random = 0;
      note($sformatf("%s: %s waited, %0d and %0d bytes, %0d writes after the reset", phase,
                     held == 0 ? "A" : "B", held_length[0], held_length[1], writes_seen - writes_at_reset));
      if (errors > errors_before) break;
    end
  endtask

  // With the link held, 8-byte writes that each end on byte 127 of their own
  // window fill the descriptor FIFO, and the last few wait in their slots. A
  // 64-byte entry then fills bytes 64 to 127 of window W, so its slot also
  // waits with byte 127, and the next entry starts at byte 0 of the same
  // window. That word follows byte 127 only modulo the window and must start
  // a write of its own once the link runs again. The link is held for 1,500
  // cycles, long enough for the walk to read every line of the list.
  task automatic test_full_window_wait();
    int short_writes[3] = '{30, 33, 36};
    foreach (short_writes[c]) begin
      string phase = $sformatf("%0d writes ahead while the link is held", short_writes[c]);
      longint unsigned list = new_list();
      longint unsigned window = host_address(16'h5a, 16'h0c00 + c, 16'h8000);
      frame f;
      int writes_before = writes_seen;
      int entry = 0;
      int length = 0;

      for (int j = 0; j < short_writes[c]; j++) begin
        model.put_entry(list, entry++, host_address(16'h5a, 16'h0c00 + c, 16'h0100 * j + 16'h0078), 8, 0);
        length += 8;
      end
      model.put_entry(list, entry++, window + 64, 64, 0);
      model.put_entry(list, entry++, window, 64, 0);
      model.put_entry(list, entry++, window + 16'h2000, 8, 1);
      length += 136;
      write_context(EXCHANGE_X, list);

      ready_hold = 1;
      f = data_frame(EXCHANGE_X, length, 0);
      stream.push_back(f);
      wait_core(1500);
      ready_hold = 0;
      wait_taken(f, phase);
      settle(phase);
      if (writes_seen - writes_before != short_writes[c] + 3) begin
        fail($sformatf("%s: %0d write requests, expected %0d", phase, writes_seen - writes_before, short_writes[c] + 3));
      end
      note($sformatf("%s: %0d write requests checked", phase, writes_seen - writes_before));
    end
  endtask

  // Write buffer regions. Each case has a 64 KB region of host memory of its
  // own, and each of its exchanges an 8 KB buffer there behind an 8-byte
  // first entry. A first frame fills that entry, so that the list line is
  // cached and the region's address parts have been sent. The later frames
  // then hit in order, and no later write needs an address entry, which the
  // count of free places below relies on.
  localparam bit [15:0] EXCHANGE_PAD = 16'h7101;
  localparam bit [15:0] EXCHANGE_SLOT = 16'h7102;
  localparam bit [15:0] EXCHANGE_FULL = 16'h7103;
  localparam bit [15:0] EXCHANGE_NEXT = 16'h7104;
  localparam int REGION_BUFFER = 'h1f80;
  localparam int FILL_WRITES = 31;
  localparam int IDLE_CLOSE_MAX = 'hffff;

  longint unsigned region;
  longint unsigned region_list;
  bit [15:0]       region_ids[$];
  int              region_count = 0;
  int              pad_next = 0;

  function automatic int region_index(bit [15:0] id);
    foreach (region_ids[k]) begin
      if (region_ids[k] == id) return k;
    end
    return 0;
  endfunction

  // Byte x of an exchange's buffer, and a frame that starts there
  function automatic longint unsigned buffer_at(bit [15:0] id, int x);
    return region + 64'h2000 * region_index(id) + 64'(x);
  endfunction

  function automatic frame region_frame(bit [15:0] id, int x, int length, bit end_sequence);
    return data_frame(id, length, 8 + x, end_sequence);
  endfunction

  // Pad writes of 8 bytes, each in a window of its own
  function automatic frame pad_frame(bit end_sequence = 1);
    frame f = region_frame(EXCHANGE_PAD, 128 * pad_next, 8, end_sequence);
    pad_next++;
    return f;
  endfunction

  task automatic region_start(bit [15:0] ids[$]);
    region_count++;
    region = host_address(24'h00_006e, 24'h00_0b00 + region_count, 0);
    region_list = new_list();
    region_ids = ids;
    pad_next = 0;
    foreach (ids[k]) begin
      model.put_entry(region_list + 64 * k, 0, region + 64'h2000 * k + 64'h1ff0, 8, 0);
      model.put_entry(region_list + 64 * k, 1, region + 64'h2000 * k, REGION_BUFFER, 1);
    end
  endtask

  task automatic region_warm(string phase);
    foreach (region_ids[k]) write_context(region_ids[k], region_list + 64 * k);
    foreach (region_ids[k]) send_and_wait(data_frame(region_ids[k], 8, 0));
    settle({phase, ", first frames"});
  endtask

  // A context write must be answered once every open write has left, and
  // then nothing may be left unwritten and the block must go idle.
  task automatic region_finish(string phase);
    write_context(EXCHANGE_PAD, region_list);
    settle(phase, 2000);
    check_counters(phase, reads_seen, writes_seen);
  endtask

  // With the link held, 31 closed writes leave one free place of the 32, and
  // a close needs two, so no slot closes again until the link runs.
  task automatic fill_places(string phase);
    frame run[$];
    for (int j = 0; j < FILL_WRITES; j++) run.push_back(pad_frame());
    foreach (run[i]) stream.push_back(run[i]);
    wait_taken(run[run.size() - 1], phase);
    wait_core(100);
  endtask

  function automatic int find_write(longint unsigned address, int first);
    for (int i = first; i < write_address.size(); i++) begin
      if (write_address[i] == address) return i;
    end
    return -1;
  endfunction

  // Core cycles until a write request to the address has been taken, or -1
  task automatic wait_write(longint unsigned address, int first, int limit, output int cycles);
    cycles = 0;
    while (find_write(address, first) < 0) begin
      if (cycles == limit) begin
        cycles = -1;
        return;
      end
      @(posedge core_clk);
      cycles++;
    end
  endtask

  // On a held link 15 full windows take quarters 0 to 59 and pad writes the
  // next ones, so that a slot opens on the last quarter (or the last two)
  // and its word for offset row 4 (or row 8) finds no region. IDLE_CLOSE is
  // 4, so the slot expires while that word waits. The word must neither lose
  // its byte nor keep a region that no write hands back.
  task automatic test_region_wait(bit half);
    string phase = half ? "a merge into offset row 8 waits for a half" : "a merge into offset row 4 waits for a quarter";
    frame  run[$];

    region_start('{EXCHANGE_PAD, EXCHANGE_FULL, EXCHANGE_SLOT});
    region_warm(phase);
    write_register(16'h008, 4);
    ready_hold = 1;
    wait_core(4);

    run.push_back(region_frame(EXCHANGE_FULL, 0, 1920, 1));
    repeat (half ? 2 : 3) run.push_back(pad_frame());
    run.push_back(region_frame(EXCHANGE_SLOT, 0, half ? 72 : 40, 0));
    run.push_back(pad_frame());
    foreach (run[i]) stream.push_back(run[i]);
    wait_core(800);
    ready_hold = 0;
    wait_taken(run[run.size() - 1], phase);
    region_finish(phase);
  endtask

  // A frame ends four bytes into offset row 4 or 8 of an open write, and the
  // next frame of the exchange goes on from there at once. The write has
  // its second quarter or half already, so the rejoin must use it. Windows
  // start at byte 0, 20, 0 and 12. Each window makes one write.
  task automatic test_row_rejoin();
    string phase = "frames that rejoin offset row 4 or 8";
    int    first[4] = '{0, 20, 0, 12};
    int    rejoin[4] = '{36, 52, 68, 76};
    int    stop[4] = '{96, 82, 128, 121};
    int    writes_before;
    frame  run[$];

    region_start('{EXCHANGE_PAD, EXCHANGE_SLOT});
    region_warm(phase);
    writes_before = writes_seen;
    foreach (first[w]) begin
      run.push_back(region_frame(EXCHANGE_SLOT, 256 * w + first[w], rejoin[w] - first[w], 0));
      run.push_back(region_frame(EXCHANGE_SLOT, 256 * w + rejoin[w], stop[w] - rejoin[w], 1));
    end
    foreach (run[i]) stream.push_back(run[i]);
    wait_taken(run[run.size() - 1], phase);
    region_finish(phase);
    if (writes_seen - writes_before != 4) begin
      fail($sformatf("%s: %0d write requests, expected one for each of 4 windows", phase, writes_seen - writes_before));
    end
  endtask

  // With COALESCE_SLOTS at 12 and the link held, slot k opens on a quarter,
  // a pad write takes the next, the slot reaches offset row 4 and another
  // pad write follows. Eight of the slots then reach offset row 8 and take
  // the last eight halves, and a ninth waits for a half. Once the link runs
  // the pad writes leave and 24 quarters are free, every other one. A pad
  // write queued behind the waiting word must leave within
  // STALL_BOUND core cycles of the link running again, with IDLE_CLOSE at
  // 0xFFFF. Everything written before that is at most 2 KB of regions in at
  // most 64 writes, 320 pcie cycles of beats (about 340 core cycles), and a
  // write's round trip is about 25 pcie cycles, so the drain ends well
  // inside the bound, while a wait for IDLE_CLOSE takes 65,535 cycles.
  localparam int STALL_BOUND = 1000;

  task automatic test_region_stall();
    string           phase = "a merge into offset row 8 with 24 quarters free";
    longint unsigned marker;
    int              first;
    int              cycles;
    frame            run[$];

    region_start('{EXCHANGE_PAD, EXCHANGE_SLOT});
    region_warm(phase);
    write_register(16'h008, IDLE_CLOSE_MAX);
    ready_hold = 1;
    wait_core(4);

    for (int k = 0; k < 12; k++) begin
      run.push_back(region_frame(EXCHANGE_SLOT, 256 * k, 8, 0));
      run.push_back(pad_frame());
      run.push_back(region_frame(EXCHANGE_SLOT, 256 * k + 8, 32, 0));
      run.push_back(pad_frame());
    end
    for (int k = 0; k < 9; k++) run.push_back(region_frame(EXCHANGE_SLOT, 256 * k + 40, 32, 0));
    marker = buffer_at(EXCHANGE_PAD, 128 * pad_next);
    run.push_back(pad_frame());
    foreach (run[i]) stream.push_back(run[i]);
    wait_core(1500);

    first = writes_seen;
    ready_hold = 0;
    wait_write(marker, first, 80000, cycles);
    if (cycles < 0) begin
      fail($sformatf("%s: the write behind the waiting merge never left", phase));
    end else if (cycles > STALL_BOUND) begin
      fail($sformatf("%s: the write behind the waiting merge left %0d core cycles after the link ran again, bound %0d",
                     phase, cycles, STALL_BOUND));
    end
    note($sformatf("%s: the write behind the waiting merge left %0d core cycles after the link ran again", phase, cycles));
    $display("FIGURE region_stall_cycles %0d", cycles);
    wait_taken(run[run.size() - 1], phase);
    region_finish(phase);
  endtask

  // On a held link the descriptor FIFO is left without room for a close,
  // and eight more pad writes open every slot, expire and wait. A word whose
  // last byte is 127 then opens a new window. It needs a slot, and with no
  // room nothing can be evicted. A later frame writes the same bytes again,
  // so the two writes must leave in order. In the second round the last
  // waiting slot holds bytes 0 to 119 of an entry of 136 bytes whose next
  // entry is elsewhere. The next frame fills that window and then opens the
  // next one with the entry's last word, which has the end flag.
  task automatic test_full_slots();
    for (int round = 0; round < 2; round++) begin
      string phase = round == 0 ? "a word with byte 127 while every slot waits for room" :
                                  "a word with the end flag while every slot waits for room";
      frame  run[$];

      region_start('{EXCHANGE_PAD, EXCHANGE_SLOT});
      if (round == 1) begin
        model.put_entry(region_list + 64, 1, buffer_at(EXCHANGE_SLOT, 0), 136, 0);
        model.put_entry(region_list + 64, 2, buffer_at(EXCHANGE_SLOT, 1024), 256, 1);
      end
      region_warm(phase);
      write_register(16'h008, 4);
      ready_hold = 1;
      wait_core(4);
      fill_places(phase);

      if (round == 0) begin
        repeat (8) run.push_back(pad_frame(0));
        run.push_back(region_frame(EXCHANGE_SLOT, 120, 8, 0));
        run.push_back(region_frame(EXCHANGE_SLOT, 120, 8, 1));
      end else begin
        repeat (7) run.push_back(pad_frame(0));
        run.push_back(region_frame(EXCHANGE_SLOT, 0, 120, 0));
        run.push_back(region_frame(EXCHANGE_SLOT, 120, 24, 0));
        run.push_back(region_frame(EXCHANGE_SLOT, 144, 8, 1));
      end
      foreach (run[i]) stream.push_back(run[i]);
      wait_core(800);
      ready_hold = 0;
      wait_taken(run[run.size() - 1], phase);
      region_finish(phase);
    end
  endtask

  // An entry of 48 bytes ends inside a window and the next entry of its list
  // is elsewhere, so its last word closes the write. Another exchange's
  // buffer starts right after it, and its frame follows. The first round
  // runs on a free link, where the ended write has left and that byte must
  // start a new write. In the second the descriptor FIFO has no room, the
  // ended write still waits, and Host writes and their order leave the split
  // free, so only the bytes are checked.
  task automatic test_adjacent_end();
    for (int round = 0; round < 2; round++) begin
      string           phase = round == 0 ? "a buffer right after an ended write" :
                                            "a buffer right after an ended write that waits for room";
      longint unsigned boundary;
      int              writes_before;
      frame            f;

      region_start('{EXCHANGE_PAD, EXCHANGE_SLOT, EXCHANGE_NEXT});
      boundary = buffer_at(EXCHANGE_SLOT, 48);
      model.put_entry(region_list + 64, 1, buffer_at(EXCHANGE_SLOT, 0), 48, 0);
      model.put_entry(region_list + 64, 2, buffer_at(EXCHANGE_SLOT, 2048), 64, 1);
      model.put_entry(region_list + 128, 1, boundary, 256, 1);
      region_warm(phase);
      write_register(16'h008, IDLE_CLOSE_MAX);
      writes_before = writes_seen;
      if (round == 1) begin
        ready_hold = 1;
        wait_core(4);
        fill_places(phase);
      end

      f = region_frame(EXCHANGE_SLOT, 0, 56, 0);
      stream.push_back(f);
      wait_taken(f, phase);
      wait_core(100);
      f = region_frame(EXCHANGE_NEXT, 0, 8, 1);
      stream.push_back(f);
      wait_taken(f, phase);
      wait_core(300);
      ready_hold = 0;
      region_finish(phase);

      for (int i = writes_before; i < writes_seen && round == 0; i++) begin
        if (write_first[i] < boundary && write_last[i] >= boundary) begin
          fail($sformatf("%s: one write holds bytes 0x%0h to 0x%0h, across the end of the entry at 0x%0h", phase,
                         write_first[i], write_last[i], boundary));
        end
      end
    end
  endtask

  // Frames of 136 bytes with End_Sequence: a full window closes, and in the
  // next cycle the frame's last word comes with the close flag, when no
  // close may be made. Then frames whose last word also ends its window
  // (a full window, then 8 bytes at byte 120 of another window). IDLE_CLOSE
  // is 0xFFFF, so every write must have left soon after the last frame.
  localparam int CLOSE_BOUND = 1000;

  task automatic test_close_after_full();
    string phase = "End_Sequence in the cycle after a full window";
    frame  run[$];

    region_start('{EXCHANGE_PAD, EXCHANGE_SLOT, EXCHANGE_NEXT});
    for (int j = 0; j < 4; j++) begin
      model.put_entry(region_list + 128, 1 + 2 * j, buffer_at(EXCHANGE_NEXT, 512 * j), 128, 0);
      model.put_entry(region_list + 128, 2 + 2 * j, buffer_at(EXCHANGE_NEXT, 512 * j + 376), 8, j == 3);
    end
    region_warm(phase);
    write_register(16'h008, IDLE_CLOSE_MAX);

    for (int j = 0; j < 8; j++) run.push_back(region_frame(EXCHANGE_SLOT, 256 * j, 136, 1));
    for (int j = 0; j < 4; j++) run.push_back(region_frame(EXCHANGE_NEXT, 136 * j, 136, 1));
    foreach (run[i]) stream.push_back(run[i]);
    wait_taken(run[run.size() - 1], phase);
    settle(phase, CLOSE_BOUND);
    region_finish(phase);
  endtask

  // A slot of 120 bytes expires on a held link and cannot close. With
  // IDLE_CLOSE then at 0xFFFF, a word joins it with byte 127 while the FIFO
  // is still without room. The full window must leave once room returns,
  // not after IDLE_CLOSE. The bound is that of the stall case.
  task automatic test_expired_join();
    string phase = "byte 127 joins an expired write without room";
    int    first;
    int    cycles;
    frame  f;

    region_start('{EXCHANGE_PAD, EXCHANGE_SLOT});
    region_warm(phase);
    write_register(16'h008, 16);
    ready_hold = 1;
    wait_core(4);
    fill_places(phase);

    f = region_frame(EXCHANGE_SLOT, 0, 120, 0);
    stream.push_back(f);
    wait_taken(f, phase);
    wait_core(100);
    write_register(16'h008, IDLE_CLOSE_MAX);
    f = region_frame(EXCHANGE_SLOT, 120, 8, 0);
    stream.push_back(f);
    wait_taken(f, phase);
    wait_core(300);

    first = writes_seen;
    ready_hold = 0;
    wait_write(buffer_at(EXCHANGE_SLOT, 0), first, 80000, cycles);
    if (cycles < 0) begin
      fail($sformatf("%s: the full window never left", phase));
    end else if (cycles > STALL_BOUND) begin
      fail($sformatf("%s: the full window left %0d core cycles after the link ran again, bound %0d", phase, cycles,
                     STALL_BOUND));
    end
    $display("FIGURE expired_join_cycles %0d", cycles);
    region_finish(phase);
  endtask

  // An 8-byte write takes quarter 0, and a 60-byte write from byte 4 to
  // byte 63 of its window follows it with quarters 1 and 2. The 60-byte
  // write has 15 dwords on offset rows 0 to 7, so its last beat sends no
  // wr_ram0 dword, and its half field, which means nothing, is 0. An 8-byte
  // write of another window comes `delay` cycles behind and opens with
  // quarter 0 once the first write has retired, so over the delays its row 0
  // is written as the 60-byte write reads its last row.
  localparam int COLLISION_DELAYS = 24;

  task automatic test_last_row_collision();
    for (int delay = 0; delay < COLLISION_DELAYS; delay++) begin
      string phase = $sformatf("8-byte write %0d cycles behind the 60-byte write", delay);
      longint unsigned list = new_list();
      longint unsigned base = host_address(16'h77, 16'h0d00 + delay, 16'h1000);
      frame short_write;
      frame odd_write;
      frame behind;
      int writes_before = writes_seen;

      model.put_entry(list, 0, base, 8, 0);
      model.put_entry(list, 1, base + 16'h204, 60, 0);
      model.put_entry(list, 2, base + 16'h400, 8, 1);
      write_context(EXCHANGE_X, list);

      short_write = data_frame(EXCHANGE_X, 8, 0);
      odd_write = data_frame(EXCHANGE_X, 60, 8);
      behind = data_frame(EXCHANGE_X, 8, 68);
      stream.push_back(short_write);
      stream.push_back(odd_write);
      wait_taken(odd_write, phase);
      wait_core(delay);
      stream.push_back(behind);
      wait_taken(behind, phase);
      settle(phase);
      if (writes_seen - writes_before != 3) begin
        fail($sformatf("%s: %0d write requests, expected 3", phase, writes_seen - writes_before));
      end
    end
  endtask

  // Test
  initial begin : main
    string name = "";
    void'($value$plusargs("case=%s", name));
    if (!(name inside {"reset_parts", "early_issue", "reset_retire", "held_write_reset",
                       "held_write_reset_random", "full_window_wait", "quarter_wait", "half_wait",
                       "row_rejoin", "region_stall", "full_slots", "adjacent_end", "close_after_full",
                       "expired_join", "last_row_collision"})) begin
      $display("BENCH FAIL: no case named '%s'", name);
      $finish;
    end

    wait_core(8);
    #(core_period * 0.37);
    pcie_rst_n = 1;
    #(core_period * 1.71);
    core_rst_n = 1;
    wait_ready("after the first reset");

    case (name)
      "reset_parts": test_reset_parts();
      "early_issue": test_early_issue();
      "reset_retire": test_reset_retire();
      "held_write_reset": test_held_write_reset(0);
      "held_write_reset_random": test_held_write_reset(1);
      "full_window_wait": test_full_window_wait();
      "quarter_wait": test_region_wait(0);
      "half_wait": test_region_wait(1);
      "row_rejoin": test_row_rejoin();
      "region_stall": test_region_stall();
      "full_slots": test_full_slots();
      "adjacent_end": test_adjacent_end();
      "close_after_full": test_close_after_full();
      "expired_join": test_expired_join();
      "last_row_collision": test_last_row_collision();
      default: ;
    endcase

    model.check_all_written();
    foreach (model.errors[i]) fail(model.errors[i]);
    if (rsp_expected.size() != 0) fail($sformatf("%0d responses never arrived", rsp_expected.size()));
    note($sformatf("%0d write requests", writes_seen));
    $display("FIGURE %s_writes %0d", name, writes_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
  // verilator lint_on IMPURE

  initial begin : watchdog
    #(20_000_000);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
