`timescale 1ns/1ps
// Testbench of the SGL bank arbiter alone, with slot traffic and line fills driven at its inputs
module rxdma_sgl_arbiter_tb;

  realtime period = 7.518;
  logic clk = 0;
  logic rst_n = 0;

  logic       read_next = 0;
  logic       read_pair = 0;
  logic       fill_request = 0;
  logic [1:0] fill_bank = 0;
  logic       fill_grant;
  logic       tag_request = 0;
  logic       c1_valid = 0;
  logic       c2_valid = 0;
  logic       lookup_start = 0;
  logic       tag_grant;
  logic       lookup_stall;
  logic       lookup_stall_next;

  rxdma_sgl_arbiter dut (.*);

  string       test_name = "random";
  int unsigned seed = 1;
  int unsigned rng = 32'h1234_5678;
  int          errors = 0;
  longint      cycle = 0;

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
    $display("BENCH FAIL: %s (cycle %0d)", why, cycle);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("[cycle %0d] %s", cycle, what);
  endfunction

  initial begin
    real p;
    if ($value$plusargs("period_ns=%f", p)) period = p;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng == 0) rng = 1;
  end

  always #(period / 2) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Slot traffic on the pipeline's side of the rule. A start in cycle s reads at the end of cycle
  // s+4 through the slot of s+3, and a probe injected in cycle k-1 takes the slot of cycle k. Both
  // are allowed only while lookup_stall is clear in the cycle of the start or injection.
  int  start_percent = 100;
  int  inject_percent = 100;
  int  start_spacing = 1;
  int  probe_spacing = 1;
  int  same_pair_percent = 100;
  int  hole_slot = -1;
  int  quiet_from = -1;
  int  quiet_to = -1;

  logic [2:0] start_history = 0;
  logic [2:0] start_same_history = 0;
  logic       inject_last = 0;
  logic       inject_same = 0;
  int         since_start = 100;
  int         since_inject = 100;
  int         beat_age = -1;

  // Traffic is decided just after the falling edge, from the registered stall of the cycle, and a
  // read on the beat's own pair follows the bank of the beat that waits when the read is made
  always begin : slot_traffic
    bit start;
    bit inject;
    bit start_same;
    bit inject_same_next;
    int age;
    @(negedge clk);
    #(period * 0.05);
    start = 0;
    inject = 0;
    start_same = chance(same_pair_percent);
    inject_same_next = chance(same_pair_percent);
    age = (fill_request && beat_age >= 0) ? beat_age : -100;
    if (rst_n) begin
      start = !lookup_stall && since_start >= start_spacing && chance(start_percent);
      inject = !lookup_stall && !start_history[1] && since_inject >= probe_spacing && chance(inject_percent);
      if (hole_slot >= 0 && age == hole_slot - 3) start = 0;
      if (hole_slot >= 0 && age == hole_slot - 1) inject = 0;
      if (age >= quiet_from && age <= quiet_to) start = 0;
    end
    if (!rst_n) begin
      start_history = 0;
      inject_last = 0;
    end
    read_next = (start_history[2] || inject_last) && rst_n;
    read_pair = (start_history[2] ? start_same_history[2] : inject_same) ? fill_bank[1] : !fill_bank[1];
    lookup_start = start;
    c1_valid = start_history[0];
    c2_valid = start_history[1];
    start_history = {start_history[1:0], start};
    start_same_history = {start_same_history[1:0], start_same};
    inject_last = inject;
    inject_same = inject_same_next;
    since_start = start ? 1 : since_start + 1;
    since_inject = inject ? 1 : since_inject + 1;
  end

  // Reference of the stated rules, checked at every rising edge
  localparam int WAIT_BOUND = 24;

  int  counter = 0;
  bit  stall_expected = 0;
  bit  reset_seen = 1;
  int  beats = 0;
  int  beats_at_24 = 0;
  int  wait_max = 0;
  int  refused_run = 0;
  int  refused_run_max = 0;
  int  counter_stalls = 0;
  int  beat_stalls = 0;
  int  windows = 0;
  int  windows_early = 0;
  int  exact_wait = -1;
  longint beat_first_cycle = 0;
  longint window_first_cycle = -1;

  always @(posedge clk or negedge rst_n) begin : reference
    bit expected_grant;
    bit expected_next;
    bit expected_tag_grant;
    if (!rst_n) begin
      counter = 0;
      stall_expected = 0;
      reset_seen = 1;
      refused_run = 0;
      beat_stalls = 0;
    end else begin
      expected_grant = fill_request && !(read_next && read_pair == fill_bank[1]);
      expected_next = tag_request || counter == 20 || counter == 22;
      expected_tag_grant = tag_request && lookup_stall && !c1_valid && !c2_valid && !lookup_start;

      if (fill_grant !== expected_grant) begin
        fail($sformatf("fill_grant %b, expected %b (request %b, bank %0d, read %b on pair %0d)", fill_grant,
                       expected_grant, fill_request, fill_bank, read_next, read_pair));
      end
      if (lookup_stall_next !== expected_next) begin
        fail($sformatf("lookup_stall_next %b with the wait counter at %0d and tag_request %b, expected %b",
                       lookup_stall_next, counter, tag_request, expected_next));
      end
      if (lookup_stall !== stall_expected) begin
        fail($sformatf("lookup_stall %b, expected %b from the cycle before%s", lookup_stall, stall_expected,
                       reset_seen ? " (first cycle after reset)" : ""));
      end
      if (tag_grant !== expected_tag_grant) begin
        fail($sformatf("tag_grant %b, expected %b (request %b, stall %b, c1 %b, c2 %b, start %b)", tag_grant,
                       expected_tag_grant, tag_request, lookup_stall, c1_valid, c2_valid, lookup_start));
      end
      if (fill_request && tag_request) fail("bench drove a fill beat and a tag window at once");
      if ((lookup_start || inject_last) && lookup_stall) fail("bench started a lookup or a probe while stalled");

      // bounds of one beat
      if (fill_request && !fill_grant && counter == WAIT_BOUND) begin
        fail($sformatf("fill beat to bank %0d refused with the wait counter at %0d (asking since cycle %0d)",
                       fill_bank, counter, beat_first_cycle));
      end
      if (lookup_stall_next && !tag_request) counter_stalls++;
      if (fill_request && lookup_stall_next && !tag_request) beat_stalls++;
      if (beat_stalls > 2) fail($sformatf("one beat raised the lookup stall in %0d cycles", beat_stalls));
      if (fill_request && counter == 0) beat_first_cycle = cycle;
      if (fill_request && !fill_grant) begin
        refused_run++;
        if (refused_run > refused_run_max) refused_run_max = refused_run;
      end else begin
        refused_run = 0;
      end
      if (fill_request && fill_grant) begin
        beats++;
        if (counter == WAIT_BOUND) beats_at_24++;
        if (counter > wait_max) wait_max = counter;
        if (exact_wait >= 0 && counter != exact_wait) begin
          fail($sformatf("beat granted after %0d refused cycles, expected exactly %0d", counter, exact_wait));
        end
      end
      if (tag_request && tag_grant) begin
        windows++;
        if (cycle == window_first_cycle) windows_early++;
      end

      stall_expected = lookup_stall_next;
      counter = (fill_request && !fill_grant) ? counter + 1 : 0;
      if (!(fill_request && !fill_grant)) beat_stalls = 0;
      reset_seen = 0;
    end
  end

  // Fill engine: a tag window, the eight beats of a line as they come, and the tag write window
  int     beat_gap_percent = 0;
  int     window_delay = 4;
  int     lines_done = 0;
  int     flushes = 0;
  int     resets = 0;

  // With at_once set the window asks in the cycle right after the last beat's grant
  task automatic tag_window(bit at_once = 0, int limit = 200);
    int waited = 0;
    if (!at_once) @(negedge clk);
    tag_request = 1;
    window_first_cycle = cycle;
    forever begin
      @(posedge clk);
      if (!rst_n) break;
      if (tag_grant) break;
      waited++;
      if (waited == limit) begin
        fail("tag window never granted");
        break;
      end
    end
    @(negedge clk);
    tag_request = 0;
  endtask

  // One beat, held until granted, or dropped at the given age as a flush drops it
  task automatic fill_beat(int bank, int flush_at = -1, int give_up = 100);
    @(negedge clk);
    fill_bank = 2'(bank);
    fill_request = 1;
    beat_age = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) break;
      if (fill_grant) break;
      beat_age++;
      if (beat_age == flush_at) begin
        flushes++;
        break;
      end
      if (beat_age == give_up) break;
    end
    @(negedge clk);
    fill_request = 0;
    beat_age = -1;
  endtask

  task automatic fill_line(int flush_beat = -1, int flush_at = -1);
    tag_window();
    repeat (window_delay) @(posedge clk);
    for (int k = 0; k < 8; k++) begin
      while (chance(beat_gap_percent)) @(posedge clk);
      if (k == flush_beat) begin
        fill_beat(k % 4, flush_at);
        lines_done++;
        return;
      end
      fill_beat(k % 4);
    end
    tag_window(chance(50));
    lines_done++;
  endtask

  task automatic reset_pulse(int cycles);
    @(negedge clk);
    #(period * 0.13);
    rst_n = 0;
    resets++;
    fill_request = 0;
    tag_request = 0;
    repeat (cycles) @(posedge clk);
    #(period * 0.31);
    rst_n = 1;
  endtask

  // A reset pulse between two clock edges while the beat keeps asking, as the arbiter alone sees it
  task automatic reset_between_edges();
    @(negedge clk);
    #(period * 0.1);
    rst_n = 0;
    resets++;
    #(period * 0.2);
    rst_n = 1;
  endtask

  task automatic summary();
    note($sformatf("%0d beats over %0d lines, %0d granted at the counter's 24, longest wait %0d",
                   beats, lines_done, beats_at_24, wait_max));
    note($sformatf("longest refusal run %0d, %0d stall cycles raised by the counter", refused_run_max, counter_stalls));
    note($sformatf("%0d tag windows (%0d granted in their first cycle), %0d flushes, %0d resets", windows, windows_early,
                   flushes, resets));
  endtask

  // Tests

  // A read on the beat's pair in every allowed cycle: each beat waits exactly 24 cycles
  task automatic test_starve();
    start_percent = 100;
    inject_percent = 100;
    same_pair_percent = 100;
    exact_wait = 24;
    for (int n = 0; n < 4; n++) fill_line();
    exact_wait = -1;
    if (beats != 32 || beats_at_24 != 32) begin
      fail($sformatf("%0d of %0d beats granted at the counter's 24", beats_at_24, beats));
    end
  endtask

  // One free slot at a chosen wait, and the tag window right after a last beat granted at 20 or 22
  task automatic test_edges();
    int expected_stalls[int];
    start_percent = 100;
    inject_percent = 100;
    same_pair_percent = 100;
    expected_stalls[19] = 0;
    expected_stalls[20] = 1;
    expected_stalls[21] = 1;
    expected_stalls[22] = 2;
    expected_stalls[23] = 2;
    expected_stalls[24] = 2;
    for (int hole = 3; hole <= 24; hole++) begin
      int stalls_before = counter_stalls;
      repeat (6) @(posedge clk);
      hole_slot = hole;
      exact_wait = hole;
      fill_beat(pick(0, 3));
      repeat (3) @(posedge clk);
      if (expected_stalls.exists(hole) && counter_stalls - stalls_before != expected_stalls[hole]) begin
        fail($sformatf("beat granted at %0d raised %0d stall cycles, expected %0d", hole, counter_stalls - stalls_before,
                       expected_stalls[hole]));
      end
    end

    // A last beat granted at 20 or 22 leaves lookup_stall set for the tag write window
    for (int hole = 20; hole <= 22; hole += 2) begin
      int early_before = windows_early;
      repeat (6) @(posedge clk);
      hole_slot = hole;
      exact_wait = hole;
      quiet_from = hole - 2;
      quiet_to = hole;
      fill_beat(pick(0, 3));
      tag_window(1);
      if (windows_early != early_before + 1) begin
        fail($sformatf("tag window after a beat granted at %0d not granted in its first cycle", hole));
      end
    end
    hole_slot = -1;
    quiet_from = -1;
    quiet_to = -1;
    exact_wait = -1;
  endtask

  // A flush or a reset in the middle of a wait. The next beat asks at once, which after a reset is
  // the first cycle after it ends, or after the slots have filled again, and only then does it wait
  // exactly 24 cycles.
  task automatic test_flush();
    int points[8] = '{1, 5, 19, 20, 21, 22, 23, 24};
    start_percent = 100;
    inject_percent = 100;
    same_pair_percent = 100;
    for (int settle = 0; settle < 2; settle++) begin
      foreach (points[i]) begin
        fill_beat(pick(0, 3), points[i]);
        if (settle) begin
          repeat (6) @(posedge clk);
          exact_wait = 24;
        end
        fill_beat(pick(0, 3));
        exact_wait = -1;
      end
      foreach (points[i]) begin
        fork
          fill_beat(pick(0, 3));
          begin
            repeat (points[i]) @(posedge clk);
            reset_pulse(pick(1, 3));
          end
        join
        if (settle) begin
          repeat (6) @(posedge clk);
          exact_wait = 24;
        end
        fill_beat(pick(0, 3));
        exact_wait = -1;
      end
    end
    foreach (points[i]) begin
      repeat (6) @(posedge clk);
      fork
        fill_beat(pick(0, 3));
        begin
          repeat (points[i]) @(posedge clk);
          reset_between_edges();
        end
      join
    end
    // flush in the middle of a line, then the next line from its window
    for (int n = 0; n < 6; n++) begin
      fill_line(pick(0, 7), pick(1, 24));
      fill_line();
    end
  endtask

  // Random slot traffic and fills, with flushes and resets. In the "ports" variant the traffic
  // keeps to the pipeline's own spacing, under which a beat is never refused more than twice in a row.
  task automatic test_random(bit ports_like);
    for (int phase = 0; phase < 100; phase++) begin
      if (ports_like) begin
        start_spacing = 4;
        probe_spacing = 4;
        start_percent = pick(50, 100);
        inject_percent = pick(50, 100);
      end else begin
        start_spacing = pick(1, 4);
        probe_spacing = pick(1, 4);
        start_percent = pick(30, 100);
        inject_percent = pick(0, 100);
      end
      same_pair_percent = pick(50, 100);
      beat_gap_percent = pick(0, 50);
      window_delay = pick(1, 6);
      for (int n = 0; n < 6; n++) begin
        if (chance(10)) fill_line(pick(0, 7), pick(1, 30));
        else if (chance(5)) begin
          fork
            fill_line();
            begin
              repeat (pick(5, 150)) @(posedge clk);
              reset_pulse(pick(1, 4));
            end
          join
        end else fill_line();
        repeat (pick(0, 20)) @(posedge clk);
      end
    end
    if (ports_like && refused_run_max > 2) begin
      fail($sformatf("with the pipeline's spacing a beat was refused %0d cycles in a row", refused_run_max));
    end
    if (!ports_like && wait_max < 20) begin
      fail($sformatf("random traffic never held a beat past 19 cycles (longest %0d)", wait_max));
    end
  endtask

  initial begin : watchdog
    #(period * 400000);
    $display("BENCH FAIL: watchdog expired in test %s", test_name);
    $finish;
  end

  initial begin : main
    note($sformatf("test %s, seed %0d", test_name, seed));
    repeat (3) @(posedge clk);
    #(period * 0.3);
    rst_n = 1;
    repeat (5) @(posedge clk);
    case (test_name)
      "starve": test_starve();
      "edges":  test_edges();
      "flush":  test_flush();
      "random": test_random(0);
      "ports":  test_random(1);
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge clk);
    summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
