// Reference model of the receive DMA block as seen at its ports
package rxdma_model_pkg;

  localparam int COUNTERS = 14;

  typedef enum int {
    DATA_FRAMES, CONFIG_FRAMES, DROP_FORMAT, DROP_EXCHANGE, DROP_OFFSET, DROP_SGL_END,
    DROP_LONG, DROP_FETCH, DROP_CANCEL, DROP_RESET, MISSES, LINE_READS, HOST_WRITES,
    FETCH_ERRORS
  } counter_e;

  localparam bit [31:0] BLOCK_ID = 32'h5258_4441;

  typedef enum int {LINE_GOOD, LINE_ERROR, LINE_SILENT} line_fate_e;

  // Expected write of one host byte
  typedef struct {
    byte unsigned value;
    int           exchange;
    int           group;
    bit           optional;
    bit           stale;
    longint       serial;
  } byte_write_t;

  // One response as it must appear on cfg_rsp
  class response;
    string     what;
    bit [31:0] expect_word[$];
    bit [31:0] expect_mask[$];
    bit [31:0] got[$];
    bit        done;
    int        counter = -1;
    longint    counter_low;
    longint    counter_high;
    longint    drain_serial = -1;
    function void add(bit [31:0] value, bit [31:0] mask);
      expect_word.push_back(value);
      expect_mask.push_back(mask);
    endfunction
  endclass

  typedef struct {
    bit          valid;
    bit          error;
    bit [15:0]   id;
    longint      base_line;
    int          entry;
    longint      entry_start;
    int          writes;
    bit          held;
    int          held_frames;
    bit          parked;
    bit          may_park;
    bit          cursor_unread;
  } context_t;

  // A frame that may still be parked: its exchange, the line of its first lookup and its bytes by serial
  typedef struct {
    int              exchange;
    longint unsigned line;
    longint          first;
    longint          last;
    bit              sticky;
  } behind_t;

  // A frame whose bytes are written whole or not at all
  typedef struct {
    longint unsigned addresses[$];
    int              counter_if_none;
    int              requires;
  } group_t;

  class rxdma_model;
    byte unsigned    memory[longint unsigned];
    line_fate_e      fate[longint unsigned];
    context_t        contexts[256];

    bit [31:0]       control = 1;
    bit [31:0]       idle_close = 64;
    bit [31:0]       cpl_timeout = 16384;

    longint          count_low[COUNTERS];
    longint          count_high[COUNTERS];

    byte_write_t     pending[longint unsigned][$];
    int              must_pending;
    bit              unwritten[longint];
    longint          byte_serial;
    bit              stale_hit;
    group_t          groups[$];
    int              frame_group = -1;
    int              frame_parks = -1;
    bit              frame_optional;
    bit              frame_stale;
    bit              prefetch_seen_on;
    bit              prefetch_seen_off;
    bit              frame_may_park;
    behind_t         parkable[$];
    behind_t         behind[$];

    bit              allowed_line[longint unsigned];
    bit              required_line[longint unsigned];
    bit              prefetch_line[longint unsigned];

    // Line state as seen at the PCIe ports, kept by the bench
    bit              resident[longint unsigned];
    bit              requested[longint unsigned];
    string           errors[$];

    function new();
      reset_core();
    endfunction

    // Core reset: registers, counters and contexts
    function void reset_core();
      control = 1;
      idle_close = 64;
      cpl_timeout = 16384;
      foreach (count_low[i]) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      reset_contexts();
    endfunction

    function void reset_contexts();
      foreach (contexts[i]) begin
        contexts[i] = '{default: 0};
      end
      required_line.delete();
      prefetch_line.delete();
      resident.delete();
      requested.delete();
      parkable.delete();
      behind.delete();
      prefetch_seen_on = control[0];
      prefetch_seen_off = !control[0];
    endfunction

    function void count(counter_e which, int low = 1, int high = -1);
      count_low[which] += low;
      count_high[which] += (high < 0) ? low : high;
    endfunction

    // Host memory
    function void put_byte(longint unsigned address, byte unsigned value);
      memory[address] = value;
    endfunction

    function void put_word(longint unsigned address, longint unsigned value, int bytes);
      for (int i = 0; i < bytes; i++) begin
        memory[address + i] = value[8*i +: 8];
      end
    endfunction

    function byte unsigned get_byte(longint unsigned address);
      if (memory.exists(address)) return memory[address];
      return byte'(address * 8'h9d + (address >> 8));
    endfunction

    function longint unsigned get_word(longint unsigned address, int bytes);
      longint unsigned value = 0;
      for (int i = 0; i < bytes; i++) begin
        value[8*i +: 8] = get_byte(address + i);
      end
      return value;
    endfunction

    function void put_entry(longint unsigned base, int index, longint unsigned address,
                            int unsigned length, bit last, bit [31:0] flags = 0);
      longint unsigned at = base + 16 * index;
      put_word(at, address, 8);
      put_word(at + 8, length, 4);
      put_word(at + 12, flags | last, 4);
    endfunction

    function line_fate_e line_fate(longint unsigned line_address);
      if (fate.exists(line_address)) return fate[line_address];
      return LINE_GOOD;
    endfunction

    // SGL walk helpers
    function longint unsigned entry_address(int x, int entry);
      return (contexts[x].base_line << 6) + 16 * entry;
    endfunction

    function void mark_line(longint unsigned line_address);
      allowed_line[line_address] = 1;
      required_line[line_address] = 1;
    endfunction

    function void mark_entry_reached(int x, int entry);
      longint unsigned at = entry_address(x, entry);
      byte unsigned flags = get_byte(at + 12);
      mark_line(at & ~64'h3f);
      if (entry % 4 == 3 && !flags[0]) begin
        if (prefetch_seen_on) begin
          allowed_line[(at & ~64'h3f) + 64] = 1;
          prefetch_line[(at & ~64'h3f) + 64] = 1;
        end
        if (control[0] && !prefetch_seen_off) required_line[(at & ~64'h3f) + 64] = 1;
      end
    endfunction

    // Whether a lookup parks depends on bank occupancy and fill timing that the ports do not show,
    // so only frames that the bench marks are counted exactly
    function int lines_in_set(longint unsigned line_address);
      int n = 0;
      longint unsigned a;
      if (allowed_line.first(a)) begin
        do begin
          if (a[11:6] == line_address[11:6]) n++;
        end while (allowed_line.next(a));
      end
      return n;
    endfunction

    // Whether a frame's bytes, by serial, are not all written yet
    function bit bytes_pending(longint first, longint last);
      longint serial = first;
      if (last >= 0 && first == last) return 1;
      if (unwritten.exists(serial)) return 1;
      if (!unwritten.next(serial)) return 0;
      return last < 0 || serial < last;
    endfunction

    // A frame parked behind an earlier frame of its exchange looks its first line up again at its
    // replay, and parks again if a line sweep or a fill into that set has removed the line meanwhile.
    // Such a frame is allowed the second park once the bench sees a context write of another exchange
    // or a read of another line of the set, until its bytes are written.
    function void allow_repark(int exchange, longint unsigned line_address, bit sweep);
      for (int i = behind.size() - 1; i >= 0; i--) begin
        bit removed;
        if (sweep) removed = behind[i].exchange != exchange;
        else removed = behind[i].line[11:6] == line_address[11:6] && behind[i].line != line_address;
        if (!bytes_pending(behind[i].first, behind[i].last)) begin
          behind.delete(i);
        end else if (removed) begin
          count(MISSES, 0, 1);
          behind.delete(i);
        end else if (sweep && behind[i].exchange == exchange) begin
          behind.delete(i);
        end
      end
    endfunction

    // Whether an earlier frame of the exchange may still be parked. A frame that could park stops
    // being a candidate once all its bytes are written. One without bytes, or one that marks its
    // exchange in error (its parked rest may hold no byte that the model expects), stays one until
    // the next context write of the exchange or the next idle check.
    function bit earlier_parked(int x);
      bit found = 0;
      for (int i = parkable.size() - 1; i >= 0; i--) begin
        if (parkable[i].exchange != x) continue;
        if (parkable[i].sticky || bytes_pending(parkable[i].first, parkable[i].last)) found = 1;
        else parkable.delete(i);
      end
      return found;
    endfunction

    function void forget_parked(int x);
      for (int i = parkable.size() - 1; i >= 0; i--) begin
        if (parkable[i].exchange == x) parkable.delete(i);
      end
    endfunction

    function void line_read(longint unsigned line_address);
      allow_repark(-1, line_address, 0);
    endfunction

    function void track_behind(int x, longint unsigned line_address);
      behind_t b;
      longint unsigned a;
      b.exchange = x;
      b.line = line_address;
      b.first = byte_serial;
      b.last = -1;
      if (requested.first(a)) begin
        do begin
          if (requested[a] && a[11:6] == line_address[11:6] && a != line_address) begin
            count(MISSES, 0, 1);
            return;
          end
        end while (requested.next(a));
      end
      behind.push_back(b);
    endfunction

    function void count_lookup(longint unsigned line_address);
      bit is_resident = resident.exists(line_address) && resident[line_address];
      bit is_requested = requested.exists(line_address) && requested[line_address];
      count(MISSES, 0, 1);
      frame_may_park = 1;
      if (!is_resident) requested[line_address] = 1;
    endfunction

    // Expected host bytes
    function void expect_byte(longint unsigned address, byte unsigned value, int x);
      byte_write_t w;
      w.value = value;
      w.exchange = x;
      w.group = frame_group;
      w.optional = frame_optional || frame_group >= 0;
      w.stale = frame_stale;
      w.serial = byte_serial;
      byte_serial++;
      pending[address].push_back(w);
      unwritten[w.serial] = 1;
      if (!w.optional) must_pending++;
      if (frame_group >= 0) groups[frame_group].addresses.push_back(address);
    endfunction

    // Returns an empty string when the write was allowed
    function string host_write(longint unsigned address, byte unsigned value);
      stale_hit = 0;
      if (!pending.exists(address) || pending[address].size() == 0) begin
        return $sformatf("unexpected write of 0x%02x to host byte 0x%0h", value, address);
      end
      for (int i = 0; i < pending[address].size(); i++) begin
        bit first_of_exchange = 1;
        for (int k = 0; k < i; k++) begin
          if (pending[address][k].exchange == pending[address][i].exchange) first_of_exchange = 0;
        end
        if (first_of_exchange && pending[address][i].value == value) begin
          if (!pending[address][i].optional) must_pending--;
          stale_hit = pending[address][i].stale;
          if (pending[address][i].group >= 0) groups[pending[address][i].group].addresses.push_back(~64'd0);
          unwritten.delete(pending[address][i].serial);
          pending[address].delete(i);
          return "";
        end
      end
      begin
        string waiting = "";
        foreach (pending[address][i]) begin
          waiting = {waiting, $sformatf(" 0x%02x (exchange %0d%s)", pending[address][i].value,
                                         pending[address][i].exchange, pending[address][i].optional ? ", optional" : "")};
        end
        return $sformatf("host byte 0x%0h written 0x%02x, expected one of%s", address, value, waiting);
      end
    endfunction

    // Bytes that may still arrive are dropped from the expectation
    function void forget_optional();
      longint unsigned address;
      if (pending.first(address)) begin
        do begin
          for (int i = pending[address].size() - 1; i >= 0; i--) begin
            if (pending[address][i].optional && pending[address][i].group < 0) begin
              unwritten.delete(pending[address][i].serial);
              pending[address].delete(i);
            end
          end
        end while (pending.next(address));
      end
    endfunction

    // Bytes pending at a reset: optional, and the bench decides whether a late write of one is allowed
    function void mark_stale();
      longint unsigned address;
      if (pending.first(address)) begin
        do begin
          foreach (pending[address][i]) begin
            if (!pending[address][i].optional) must_pending--;
            pending[address][i].optional = 1;
            pending[address][i].stale = 1;
          end
        end while (pending.next(address));
      end
    endfunction

    // Bytes expected before a given serial that are still unwritten; they are removed, so a later
    // write of one fails as unexpected
    function int take_unwritten_before(longint serial, ref string first);
      longint unsigned address;
      int n = 0;
      if (pending.first(address)) begin
        do begin
          for (int i = pending[address].size() - 1; i >= 0; i--) begin
            if (pending[address][i].serial < serial && !pending[address][i].optional) begin
              if (n == 0) first = $sformatf("0x%0h", address);
              n++;
              must_pending--;
              unwritten.delete(pending[address][i].serial);
              pending[address].delete(i);
            end
          end
        end while (pending.next(address));
      end
      return n;
    endfunction

    // Serials of the bytes that must still be written, in order
    function void unwritten_serials(ref longint serials[$]);
      longint unsigned address;
      serials.delete();
      if (pending.first(address)) begin
        do begin
          foreach (pending[address][i]) begin
            if (!pending[address][i].optional) serials.push_back(pending[address][i].serial);
          end
        end while (pending.next(address));
      end
      serials.sort();
    endfunction

    // Bytes of one frame, by serial, still expected. They are then made required, or else dropped.
    function int settle_bytes(longint first, longint last, bit required);
      longint unsigned address;
      int n = 0;
      if (pending.first(address)) begin
        do begin
          for (int i = pending[address].size() - 1; i >= 0; i--) begin
            if (pending[address][i].serial >= first && pending[address][i].serial < last) begin
              n++;
              if (required && pending[address][i].optional) begin
                pending[address][i].optional = 0;
                must_pending++;
              end
              if (!required) begin
                if (!pending[address][i].optional) must_pending--;
                unwritten.delete(pending[address][i].serial);
                pending[address].delete(i);
              end
            end
          end
        end while (pending.next(address));
      end
      return n;
    endfunction

    // Frames whose writes are all or nothing: settle the counters they imply
    function void settle_groups();
      int written_of[$];
      foreach (groups[g]) begin
        int written = 0;
        int total = 0;
        foreach (groups[g].addresses[i]) begin
          if (groups[g].addresses[i] == ~64'd0) written++;
          else total++;
        end
        written_of.push_back(written);
        if (written != 0 && written != total) begin
          errors.push_back($sformatf("frame group %0d partly written (%0d of %0d bytes)", g, written, total));
        end
        // A later frame of an exchange is never written when the frame before it was cancelled
        if (written != 0 && groups[g].requires >= 0 && written_of[groups[g].requires] == 0) begin
          errors.push_back($sformatf("frame group %0d written although the frame before it was cancelled", g));
        end
        if (written == 0) begin
          count_low[groups[g].counter_if_none] += 1;
          count_high[groups[g].counter_if_none] += 1;
        end
      end
      groups.delete();
      begin
        longint unsigned address;
        if (pending.first(address)) begin
          do begin
            for (int i = pending[address].size() - 1; i >= 0; i--) begin
              if (pending[address][i].group >= 0) begin
                unwritten.delete(pending[address][i].serial);
                pending[address].delete(i);
              end
            end
          end while (pending.next(address));
        end
      end
    endfunction

    function void check_all_written();
      longint unsigned address;
      int shown = 0;
      if (pending.first(address)) begin
        do begin
          foreach (pending[address][i]) begin
            if (!pending[address][i].optional && shown < 8) begin
              errors.push_back($sformatf("host byte 0x%0h never written (expected 0x%02x, exchange %0d)",
                                         address, pending[address][i].value, pending[address][i].exchange));
              shown++;
            end
          end
        end while (pending.next(address));
      end
    endfunction

    // Frame intake; payload holds every byte after the header
    function response take_frame(byte unsigned frame[$]);
      byte unsigned r_ctl;
      if (frame.size() < 24) begin
        count(DROP_FORMAT);
        return null;
      end
      r_ctl = frame[0];
      case (r_ctl)
        8'h01: begin
          if (frame[13] != 0) begin
            count(DROP_FORMAT);
          end else begin
            bit [15:0] id = frame[9][7] ? {frame[16], frame[17]} : {frame[18], frame[19]};
            int tracked = behind.size();
            behind_t candidate;
            bit was_error = contexts[id[7:0]].error;
            candidate.exchange = id[7:0];
            candidate.first = byte_serial;
            contexts[id[7:0]].may_park = earlier_parked(id[7:0]);
            frame_may_park = 0;
            data_frame(frame);
            candidate.last = byte_serial;
            candidate.sticky = candidate.first == candidate.last || (contexts[id[7:0]].error && !was_error);
            if (frame_may_park) parkable.push_back(candidate);
            if (behind.size() > tracked) behind[$].last = byte_serial;
          end
          return null;
        end
        8'hf0, 8'hf1, 8'hf2, 8'hf3: return config_frame(frame);
        default: begin
          count(DROP_FORMAT);
          return null;
        end
      endcase
    endfunction

    // The HBA's exchange ID is OX_ID when the responder sent the frame (F_CTL bit 23 set), else RX_ID
    function void data_frame(byte unsigned frame[$]);
      bit [15:0] id = frame[9][7] ? {frame[16], frame[17]} : {frame[18], frame[19]};
      int x = id[7:0];
      longint unsigned offset = {frame[20], frame[21], frame[22], frame[23]};
      int length = frame.size() - 24;
      int entry;
      longint entry_start;
      int last_entry;
      longint unsigned line_now;

      // An earlier frame may still be parked when this one is activated. The error mark that it sets
      // at its replay is then not yet seen, so this frame parks behind it and is dropped at its own replay.
      if (!contexts[x].valid || contexts[x].id != id || contexts[x].error) begin
        count(DROP_EXCHANGE);
        if (contexts[x].valid && contexts[x].id == id && contexts[x].may_park && length > 0 && frame_parks < 0) begin
          count(MISSES, 0, 1);
          frame_may_park = 1;
        end
        return;
      end
      count(DATA_FRAMES);
      if (length == 0) return;

      if (contexts[x].held) begin
        contexts[x].held_frames++;
        count(MISSES);
        frame_may_park = 1;
        return;
      end

      if (offset < contexts[x].entry_start) begin
        count(DROP_OFFSET);
        if (contexts[x].may_park && frame_parks < 0) begin
          count(MISSES, 0, 1);
          frame_may_park = 1;
        end
        return;
      end

      if (length > 2048) begin
        count(DROP_LONG);
        contexts[x].error = 1;
        length = 2048;
      end

      entry = contexts[x].entry;
      entry_start = contexts[x].entry_start;
      last_entry = entry;
      line_now = entry_address(x, entry) & ~64'h3f;
      // The bench knows when a frame must park or must wait without parking. A cursor that moved into
      // a new line alone leaves that line unread, so the replay of a frame parked behind misses on it.
      if (frame_parks < 0) begin
        count_lookup(line_now);
        if (contexts[x].may_park && contexts[x].cursor_unread) count(MISSES, 0, 1);
        else if (contexts[x].may_park) track_behind(x, line_now);
      end else if (frame_parks > 0) begin
        count(MISSES);
        frame_may_park = 1;
        requested[line_now] = 1;
      end
      if (line_fate(line_now) != LINE_GOOD) begin
        mark_line(line_now);
        count(DROP_FETCH);
        contexts[x].error = 1;
        return;
      end
      mark_entry_reached(x, entry);

      for (int b = 0; b < length; b++) begin
        longint unsigned at = offset + b;
        longint unsigned where = entry_address(x, entry);
        bit stop = 0;
        while (at >= entry_start + get_word(where + 8, 4)) begin
          byte unsigned flags = get_byte(where + 12);
          if (flags[0]) begin
            count(DROP_SGL_END);
            contexts[x].error = 1;
            stop = 1;
            break;
          end
          entry_start += get_word(where + 8, 4);
          entry++;
          where = entry_address(x, entry);
          if ((where & ~64'h3f) != line_now) begin
            line_now = where & ~64'h3f;
            count_lookup(line_now);
            if (line_fate(line_now) != LINE_GOOD) begin
              mark_line(line_now);
              count(DROP_FETCH);
              contexts[x].error = 1;
              stop = 1;
              break;
            end
          end
          mark_entry_reached(x, entry);
        end
        if (stop) break;
        expect_byte(get_word(where, 8) + at - entry_start, frame[24 + b], x);
        last_entry = entry;
        contexts[x].entry = entry;
        contexts[x].entry_start = entry_start;
        if (b == length - 1) advance_cursor(x, at);
      end
    endfunction

    // A frame whose last byte is the last one of an entry without LAST leaves the cursor on the next
    // entry. The walk may have read that entry ahead and stepped into it, and a step into entry 3 of a
    // line prefetches the line after, so those lines may be read but need not be.
    function void advance_cursor(int x, longint unsigned last_byte);
      longint unsigned where = entry_address(x, contexts[x].entry);
      longint length = get_word(where + 8, 4);
      byte unsigned flags = get_byte(where + 12);
      contexts[x].cursor_unread = 0;
      if (last_byte + 1 != contexts[x].entry_start + length || flags[0]) return;
      contexts[x].entry++;
      contexts[x].entry_start += length;
      where = entry_address(x, contexts[x].entry);
      flags = get_byte(where + 12);
      allowed_line[where & ~64'h3f] = 1;
      contexts[x].cursor_unread = contexts[x].entry % 4 == 0;
      if (contexts[x].entry % 4 == 3 && !flags[0] && prefetch_seen_on) begin
        allowed_line[(where & ~64'h3f) + 64] = 1;
        prefetch_line[(where & ~64'h3f) + 64] = 1;
      end
    endfunction

    function response config_frame(byte unsigned frame[$]);
      response r = new();
      byte unsigned r_ctl = frame[0];
      bit [15:0] ox_id = {frame[16], frame[17]};
      int beats = (frame.size() - 24 + 7) / 8;
      longint unsigned beat0 = 0;
      longint unsigned beat1 = 0;
      int needed = (r_ctl == 8'hf2) ? 2 : 1;
      for (int i = 0; i < 8; i++) begin
        if (24 + i < frame.size()) beat0[8*i +: 8] = frame[24 + i];
        if (32 + i < frame.size()) beat1[8*i +: 8] = frame[32 + i];
      end
      r.what = $sformatf("response to R_CTL 0x%02x OX_ID 0x%04x", r_ctl, ox_id);

      if (beats < needed) begin
        r.add({8'd2, r_ctl, ox_id}, '1);
      end else begin
        case (r_ctl)
          8'hf0: register_write(r, r_ctl, ox_id, beat0[15:0], beat0[63:32]);
          8'hf1: register_read(r, r_ctl, ox_id, beat0[15:0]);
          8'hf2: context_write(r, r_ctl, ox_id, beat0, beat1);
          default: context_read(r, r_ctl, ox_id, beat0[7:0]);
        endcase
      end
      count(CONFIG_FRAMES);
      return r;
    endfunction

    function void register_write(response r, byte unsigned r_ctl, bit [15:0] ox_id,
                                 bit [15:0] address, bit [31:0] value);
      bit known = 1;
      case (address)
        16'h004: begin
          control = value & 32'h1;
          if (control[0]) prefetch_seen_on = 1;
          else prefetch_seen_off = 1;
        end
        16'h008: idle_close = value & 32'hffff;
        16'h00c: cpl_timeout = value & 32'hfffff;
        default: known = 0;
      endcase
      r.add({known ? 8'd0 : 8'd1, r_ctl, ox_id}, '1);
    endfunction

    function bit register_known(bit [15:0] address);
      if (address inside {16'h000, 16'h004, 16'h008, 16'h00c, 16'h010}) return 1;
      return address >= 16'h020 && address <= 16'h054 && address[1:0] == 0;
    endfunction

    // Counters and STATUS are checked by the bench once idle; here only the fields
    function void register_read(response r, byte unsigned r_ctl, bit [15:0] ox_id, bit [15:0] address);
      if (!register_known(address)) begin
        r.add({8'd1, r_ctl, ox_id}, '1);
        return;
      end
      r.add({8'd0, r_ctl, ox_id}, '1);
      case (address)
        16'h000: r.add(BLOCK_ID, '1);
        16'h004: r.add(control, 32'h1);
        16'h008: r.add(idle_close, 32'hffff);
        16'h00c: r.add(cpl_timeout, 32'hfffff);
        default: r.add(0, 0);
      endcase
      if (address >= 16'h020) begin
        r.counter = (address - 16'h020) / 4;
        r.counter_low = count_low[r.counter];
        r.counter_high = count_high[r.counter];
      end
    endfunction

    function void context_write(response r, byte unsigned r_ctl, bit [15:0] ox_id,
                                longint unsigned beat0, longint unsigned beat1);
      int x = beat0[7:0];
      r.add({8'd0, r_ctl, ox_id}, '1);
      allow_repark(x, 0, 1);
      if (contexts[x].held) count(DROP_CANCEL, contexts[x].held_frames);
      contexts[x].held = 0;
      contexts[x].held_frames = 0;
      contexts[x].may_park = 0;
      contexts[x].cursor_unread = 0;
      forget_parked(x);
      contexts[x].valid = beat0[16];
      contexts[x].id = beat0[15:0];
      contexts[x].error = 0;
      contexts[x].base_line = beat1 >> 6;
      contexts[x].entry = 0;
      contexts[x].entry_start = beat0[63:32];
      contexts[x].writes++;
      allowed_line[beat1 & ~64'h3f] = 1;
    endfunction

    function void context_read(response r, byte unsigned r_ctl, bit [15:0] ox_id, int x);
      context_t c = contexts[x];
      longint unsigned entry_at = entry_address(x, c.entry);
      bit [3:0] generation = 4'(c.writes);
      r.add({8'd0, r_ctl, ox_id}, '1);
      if (c.writes == 0) begin
        repeat (4) r.add(0, '1);
        return;
      end
      if (c.error || c.held || c.parked) begin
        // A parked frame has not moved the cursor yet, so only the flags are known
        r.add({7'd0, c.held || c.parked, generation, 2'd0, c.error, c.valid, c.id}, 32'h01f3_ffff);
        repeat (3) r.add(0, 0);
        return;
      end
      r.add({7'd0, 1'b0, generation, 2'(c.entry % 4), 1'b0, c.valid, c.id}, '1);
      r.add(c.entry_start, '1);
      r.add(entry_at[31:0], '1);
      r.add(entry_at[63:32], '1);
    endfunction

    function string check_response(response r);
      int n = r.expect_word.size();
      if (r.got.size() != n) begin
        return $sformatf("%s: %0d words, expected %0d", r.what, r.got.size(), n);
      end
      for (int i = 0; i < n; i++) begin
        if (((r.got[i] ^ r.expect_word[i]) & r.expect_mask[i]) != 0) begin
          return $sformatf("%s: word %0d is 0x%08x, expected 0x%08x under mask 0x%08x", r.what, i,
                           r.got[i], r.expect_word[i], r.expect_mask[i]);
        end
      end
      return "";
    endfunction

  endclass

endpackage
