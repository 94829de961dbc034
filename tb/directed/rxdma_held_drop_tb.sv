`timescale 1ns/1ps
// Held frame whose line read fails in the cycle it resumes, and the next held frame
module rxdma_held_drop_tb;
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
  int unsigned rng = 32'h2545_f491;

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

  // The model takes a frame when its first beat is accepted
  always @(posedge core_clk) begin : fc_source
    if (fc_rx_valid && fc_rx_ready && core_rst_n) begin
      if (beat == 0) begin
        current.rsp = model.take_frame(current.bytes);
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

  // Line reads, answered in the order the test releases them

  typedef struct {
    longint unsigned address;
    int              tag;
    longint          due;
    bit              error;
  } completion_t;

  completion_t     cpl_queue[$];
  completion_t     cpl_now;
  completion_t     withheld[$];
  bit              cpl_active = 0;
  int              cpl_beat = 0;
  bit              auto_line[longint unsigned];
  longint unsigned tag_address[8];
  bit              tag_busy[8];
  int              reads_seen = 0;
  int              reads_of[longint unsigned];
  int              fetch_failures = 0;

  function automatic void take_read(longint unsigned address, int tag);
    completion_t c;
    reads_seen++;
    reads_of[address] = reads_of.exists(address) ? reads_of[address] + 1 : 1;
    if (tag_busy[tag]) fail($sformatf("line read 0x%0h reuses outstanding tag %0d", address, tag));
    tag_busy[tag] = 1;
    tag_address[tag] = address;
    c.address = address;
    c.tag = tag;
    c.due = pcie_cycle + 20;
    c.error = (model.line_fate(address) != LINE_GOOD);
    if (auto_line.exists(address)) begin
      note($sformatf("line read 0x%0h, tag %0d", address, tag));
      cpl_queue.push_back(c);
    end else begin
      note($sformatf("line read 0x%0h, tag %0d, withheld", address, tag));
      withheld.push_back(c);
    end
  endfunction

  // Queued together, the completions reach the fill engine back to back
  function automatic void release_line(longint unsigned address, bit error);
    foreach (withheld[i]) begin
      if (withheld[i].address == address) begin
        completion_t c;
        c = withheld[i];
        c.error = error;
        c.due = pcie_cycle;
        cpl_queue.push_back(c);
        withheld.delete(i);
        return;
      end
    end
    fail($sformatf("no withheld read of line 0x%0h to release", address));
  endfunction

  always @(posedge pcie_clk) begin : host_reads
    if (pcie_rst_n) begin
      if (pcie_rd_valid && pcie_rd_ready) take_read(pcie_rd_addr, pcie_rd_tag);
      if (pcie_cpl_valid && pcie_cpl_ready) begin
        cpl_beat++;
        if (pcie_cpl_last) begin
          cpl_active = 0;
          tag_busy[cpl_now.tag] = 0;
          if (cpl_now.error) fetch_failures++;
          else model.resident[cpl_now.address] = 1;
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
          pcie_cpl_status <= cpl_now.error ? 3'd1 : 3'd0;
          pcie_cpl_data <= cpl_now.error ? {rand32(), rand32()} : model.get_word(cpl_now.address + 8 * cpl_beat, 8);
          pcie_cpl_last <= cpl_now.error || cpl_beat == 7;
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

  // Translator watch
  // Observation only. It finds the cycle in which a held frame resumes while
  // the failure of its own line read is reported, and the frames held after it.
  // It names translator internals, so it is built only with HELD_DROP_PROBES
  // (make -f tb/directed.mk bench-held-drop); the sign-off's builds of this
  // bench flatten the design and judge it at the ports alone.
  int     meetings = 0;
  longint meeting_cycle = -1;
  bit [7:0] meeting_exchange;
  bit     held_drop_at_hold[$];
  bit [7:0] held_exchange_at_hold[$];

`ifdef HELD_DROP_PROBES
  always @(posedge core_clk) begin : translator_watch
    if (core_rst_n) begin
      if (dut.u_core.u_translator.select_held && dut.u_core.u_translator.held_failing) begin
        meetings++;
        meeting_cycle = core_cycle;
        meeting_exchange = dut.u_core.u_translator.held_token.oxid[7:0];
        note($sformatf("held frame of exchange %0d resumes while its line 0x%0h fails (select_held, done_valid, done_error, held_drop %b)",
                       meeting_exchange, {dut.u_core.u_translator.done_line, 6'd0}, dut.u_core.u_translator.held_drop));
      end
      if (dut.u_core.u_translator.hold_now) begin
        note($sformatf("frame of exchange %0d held, held_drop %b", dut.u_core.u_translator.active_token.oxid[7:0],
                       dut.u_core.u_translator.held_drop));
        if (meetings > 0) begin
          held_drop_at_hold.push_back(dut.u_core.u_translator.held_drop);
          held_exchange_at_hold.push_back(dut.u_core.u_translator.active_token.oxid[7:0]);
        end
      end
      if (dut.u_core.u_translator.done_valid) begin
        if (dut.u_core.u_translator.done_error) note($sformatf("line 0x%0h failed", {dut.u_core.u_translator.done_line, 6'd0}));
        else note($sformatf("line 0x%0h installed", {dut.u_core.u_translator.done_line, 6'd0}));
      end
      // state 7 is DISCARD
      if (dut.u_core.u_translator.state == 4'd7 && dut.u_core.u_translator.first.valid
          && dut.u_core.u_translator.first.last) begin
        note($sformatf("frame of exchange %0d discarded, error end %b", dut.u_core.u_translator.active_token.oxid[7:0],
                       dut.u_core.u_translator.active_error_end));
      end
      if (dut.u_core.u_translator.select_held) begin
        note($sformatf("held frame of exchange %0d resumes, held_drop %b, held_failing %b", dut.u_core.u_translator.held_token.oxid[7:0],
                       dut.u_core.u_translator.held_drop, dut.u_core.u_translator.held_failing));
      end
    end
  end
`endif

  // Exchanges
  localparam longint unsigned SGL_BASE = 64'h0000_4a3c_2100_0000;
  localparam longint unsigned BUFFER_BASE = 64'h0000_0710_0000_0000;

  function automatic bit [15:0] exchange_id(int x);
    return {8'h5a, 8'(x)};
  endfunction

  function automatic longint unsigned sgl_line(int x);
    return SGL_BASE + 64 * x;
  endfunction

  // One entry of 4,096 bytes with the LAST flag, in a line and set of its own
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

  task automatic wait_idle(int limit = 100000);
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

  // Counters once idle, against the model's count at each read and the reads and writes seen at the ports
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
        low = fetch_failures;
        high = fetch_failures;
      end
      if (value < low || value > high) begin
        if (low == high) fail($sformatf("%s is %0d, expected %0d", counter_names[i], value, low));
        else fail($sformatf("%s is %0d, expected %0d to %0d", counter_names[i], value, low, high));
      end
      note($sformatf("%s = %0d", counter_names[i], value));
    end
  endtask

  // The frame must be held at some cycle of the wait. The wait is the same in
  // every build, so that the completions are released in the same cycle. A
  // build without probes sees the hold only through its effect at the ports.
  task automatic expect_held(int x, string what, int cycles = 300);
`ifdef HELD_DROP_PROBES
    bit seen = 0;
    for (int k = 0; k < cycles; k++) begin
      @(posedge core_clk);
      if (dut.u_core.u_translator.held_valid && dut.u_core.u_translator.held_token.oxid[7:0] == 8'(x)) seen = 1;
    end
    if (!seen) fail($sformatf("%s: the frame of exchange %0d was not held within %0d cycles", what, x, cycles));
`else
    wait_core(cycles);
`endif
  endtask

  // Test
  // Exchanges 1 to 4 park and take every record, and exchange 5 is held. The
  // completions of line 1 (good), line 5 (error) and line 2 (error) are queued
  // back to back, so the fill engine reports them in consecutive cycles. Line
  // 1's install marks the held frame for a retry, and it resumes in the next
  // cycle, which is the one that reports line 5's failure. Line 2's failure
  // frees a record, so the resumed frame can park rather than wait again.
  // Records are then filled until exchange 6, whose line is good, must be
  // held. Exchange 6 must be written, and exchange 5 dropped once.
  localparam int FILLERS = 4;

  initial begin : main
    bit [31:0] status;
    int parked;

    wait_core(8);
    #(core_period * 0.37);
    pcie_rst_n = 1;
    #(core_period * 1.71);
    core_rst_n = 1;
    wait_core(200);

    // Lines that fail, and the one that answers on its own
    model.fate[sgl_line(2)] = LINE_ERROR;
    model.fate[sgl_line(5)] = LINE_ERROR;
    auto_line[sgl_line(6)] = 1;

    // no prefetch, so that every read belongs to a frame
    write_register(16'h004, 32'h0);
    for (int x = 1; x <= 6 + FILLERS; x++) open_exchange(x);

    // every record taken
    for (int x = 1; x <= 4; x++) begin
      send_and_wait(data_frame(exchange_id(x), 64));
      wait_reads(x, $sformatf("miss of exchange %0d", x));
      wait_core(100);
    end
    read_register(16'h010, status);
    if (status[6:4] != 3'd4) fail($sformatf("STATUS 0x%08x: %0d frames parked, expected 4", status, status[6:4]));

    send_and_wait(data_frame(exchange_id(5), 64));
    wait_reads(5, "miss of exchange 5");
    expect_held(5, "all records taken");
    wait_core(100);

    release_line(sgl_line(1), 0);
    release_line(sgl_line(5), 1);
    release_line(sgl_line(2), 1);
    wait_core(600);
`ifdef HELD_DROP_PROBES
    if (meetings == 0) fail("the held frame never resumed in the cycle its line read failed");
    else note($sformatf("resume and failure met in core cycle %0d", meeting_cycle));
`else
    note("the meeting of resume and failure is not observed in a build without probes");
`endif

    // Records taken again, so that exchange 6 must be held
    for (int k = 0; k < FILLERS; k++) begin
      read_register(16'h010, status);
      parked = status[6:4];
      if (parked >= 4) break;
      send_and_wait(data_frame(exchange_id(7 + k), 64));
      wait_core(300);
    end
    read_register(16'h010, status);
    if (status[6:4] != 3'd4) fail($sformatf("STATUS 0x%08x: %0d frames parked before exchange 6, expected 4", status, status[6:4]));

    send_and_wait(data_frame(exchange_id(6), 64));
    expect_held(6, "records taken again");
    wait_core(1000);
    foreach (held_exchange_at_hold[i]) begin
      note($sformatf("hold %0d after the meeting: exchange %0d, held_drop %b", i, held_exchange_at_hold[i], held_drop_at_hold[i]));
    end

    // Every read still withheld is answered as its line's fate says
    while (withheld.size() > 0) begin
      release_line(withheld[0].address, model.line_fate(withheld[0].address) != LINE_GOOD);
      wait_core(200);
    end
    check_counters();
    model.check_all_written();
    foreach (model.errors[i]) fail(model.errors[i]);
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
