// SGL cache against its frozen revision, both copies fed the same inputs
module rxdma_sgl_cache_equiv
  import rxdma_core_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,
  input logic            flush,
  input logic            c1_valid,
  input logic            c2_valid,
  input logic            c3_valid,
  input logic            c3_replay,
  input context_t        c3_cursor,
  input logic            lookup_usable,
  input logic            lookup_start,
  input logic            probe_request,
  input probe_kind_t     probe_kind,
  input logic [57:0]     probe_line,
  input logic [1:0]      probe_index,
  input logic            probe_way,
  input logic            prefetch_valid,
  input logic [57:0]     prefetch_line,
  input logic            park_fetch_request,
  input logic [57:0]     park_fetch_line,
  input logic            fetch_ready,
  input logic            fill_valid,
  input logic [2:0]      fill_tag,
  input logic [63:0]     fill_data,
  input logic            fill_last,
  input logic            fill_error,
  input logic [8:0]      pin_valid,
  input logic [8:0][5:0] pin_set,
  input logic [8:0]      pin_way,
  input logic            sweep_active,
  input logic [7:0]      sweep_index,
  input logic            clean_start,
  input logic [7:0]      wait_entries,
  input logic [1:0][63:0] tag_read_data,
  input logic [3:0][63:0] bank_read_data
);

  logic            new_lookup_stall, frozen_lookup_stall;
  logic            new_lookup_stall_next, frozen_lookup_stall_next;
  logic [2:0]      new_stage_live, frozen_stage_live;
  logic [2:0]      new_stage_lookup, frozen_stage_lookup;
  logic            new_probe_accept, frozen_probe_accept;
  logic            new_probe_result, frozen_probe_result;
  logic            new_probe_hit, frozen_probe_hit;
  logic            new_probe_result_way, frozen_probe_result_way;
  logic            new_c6_lookup, frozen_c6_lookup;
  logic            new_c6_hit, frozen_c6_hit;
  logic            new_c6_way, frozen_c6_way;
  entry_t          new_probe_entry, frozen_probe_entry;
  logic            new_park_fetch_accept, frozen_park_fetch_accept;
  logic [2:0]      new_park_fetch_tag, frozen_park_fetch_tag;
  logic            new_fetch_valid, frozen_fetch_valid;
  logic [57:0]     new_fetch_line, frozen_fetch_line;
  logic [2:0]      new_fetch_tag, frozen_fetch_tag;
  logic            new_fill_ready, frozen_fill_ready;
  logic            new_done_valid, frozen_done_valid;
  logic            new_done_error, frozen_done_error;
  logic [2:0]      new_done_tag, frozen_done_tag;
  logic [5:0]      new_done_set, frozen_done_set;
  logic            new_done_way, frozen_done_way;
  logic [57:0]     new_done_line, frozen_done_line;
  logic            new_clean_busy, frozen_clean_busy;
  logic [3:0]      new_reads_outstanding, frozen_reads_outstanding;
  logic            new_cache_idle, frozen_cache_idle;
  logic            new_event_line_read, frozen_event_line_read;
  logic            new_event_fetch_error, frozen_event_fetch_error;
  logic [1:0]      new_tag_enable, frozen_tag_enable;
  logic [1:0]      new_tag_write, frozen_tag_write;
  logic [5:0]      new_tag_address, frozen_tag_address;
  logic [63:0]     new_tag_write_data, frozen_tag_write_data;
  logic [3:0]      new_bank_enable, frozen_bank_enable;
  logic [3:0]      new_bank_write, frozen_bank_write;
  logic [3:0][7:0] new_bank_address, frozen_bank_address;
  logic [63:0]     new_bank_write_data, frozen_bank_write_data;

  rxdma_sgl_cache u_new (
    .clk,
    .rst_n,
    .scan_en,
    .flush,
    .c1_valid,
    .c2_valid,
    .c3_valid,
    .c3_replay,
    .c3_cursor,
    .lookup_usable,
    .lookup_start,
    .lookup_stall (new_lookup_stall),
    .lookup_stall_next (new_lookup_stall_next),
    .stage_live (new_stage_live),
    .stage_lookup (new_stage_lookup),
    .probe_request,
    .probe_kind,
    .probe_line,
    .probe_index,
    .probe_way,
    .probe_accept (new_probe_accept),
    .probe_result (new_probe_result),
    .probe_hit (new_probe_hit),
    .probe_result_way (new_probe_result_way),
    .c6_lookup (new_c6_lookup),
    .c6_hit (new_c6_hit),
    .c6_way (new_c6_way),
    .probe_entry (new_probe_entry),
    .prefetch_valid,
    .prefetch_line,
    .park_fetch_request,
    .park_fetch_line,
    .park_fetch_accept (new_park_fetch_accept),
    .park_fetch_tag (new_park_fetch_tag),
    .fetch_valid (new_fetch_valid),
    .fetch_ready,
    .fetch_line (new_fetch_line),
    .fetch_tag (new_fetch_tag),
    .fill_valid,
    .fill_ready (new_fill_ready),
    .fill_tag,
    .fill_data,
    .fill_last,
    .fill_error,
    .done_valid (new_done_valid),
    .done_error (new_done_error),
    .done_tag (new_done_tag),
    .done_set (new_done_set),
    .done_way (new_done_way),
    .done_line (new_done_line),
    .pin_valid,
    .pin_set,
    .pin_way,
    .sweep_active,
    .sweep_index,
    .clean_start,
    .clean_busy (new_clean_busy),
    .wait_entries,
    .reads_outstanding (new_reads_outstanding),
    .cache_idle (new_cache_idle),
    .event_line_read (new_event_line_read),
    .event_fetch_error (new_event_fetch_error),
    .tag_enable (new_tag_enable),
    .tag_write (new_tag_write),
    .tag_address (new_tag_address),
    .tag_write_data (new_tag_write_data),
    .tag_read_data,
    .bank_enable (new_bank_enable),
    .bank_write (new_bank_write),
    .bank_address (new_bank_address),
    .bank_write_data (new_bank_write_data),
    .bank_read_data
  );

  rxdma_sgl_cache_frozen u_frozen (
    .clk,
    .rst_n,
    .scan_en,
    .flush,
    .c1_valid,
    .c2_valid,
    .c3_valid,
    .c3_replay,
    .c3_cursor,
    .lookup_usable,
    .lookup_start,
    .lookup_stall (frozen_lookup_stall),
    .lookup_stall_next (frozen_lookup_stall_next),
    .stage_live (frozen_stage_live),
    .stage_lookup (frozen_stage_lookup),
    .probe_request,
    .probe_kind,
    .probe_line,
    .probe_index,
    .probe_way,
    .probe_accept (frozen_probe_accept),
    .probe_result (frozen_probe_result),
    .probe_hit (frozen_probe_hit),
    .probe_result_way (frozen_probe_result_way),
    .c6_lookup (frozen_c6_lookup),
    .c6_hit (frozen_c6_hit),
    .c6_way (frozen_c6_way),
    .probe_entry (frozen_probe_entry),
    .prefetch_valid,
    .prefetch_line,
    .park_fetch_request,
    .park_fetch_line,
    .park_fetch_accept (frozen_park_fetch_accept),
    .park_fetch_tag (frozen_park_fetch_tag),
    .fetch_valid (frozen_fetch_valid),
    .fetch_ready,
    .fetch_line (frozen_fetch_line),
    .fetch_tag (frozen_fetch_tag),
    .fill_valid,
    .fill_ready (frozen_fill_ready),
    .fill_tag,
    .fill_data,
    .fill_last,
    .fill_error,
    .done_valid (frozen_done_valid),
    .done_error (frozen_done_error),
    .done_tag (frozen_done_tag),
    .done_set (frozen_done_set),
    .done_way (frozen_done_way),
    .done_line (frozen_done_line),
    .pin_valid,
    .pin_set,
    .pin_way,
    .sweep_active,
    .sweep_index,
    .clean_start,
    .clean_busy (frozen_clean_busy),
    .wait_entries,
    .reads_outstanding (frozen_reads_outstanding),
    .cache_idle (frozen_cache_idle),
    .event_line_read (frozen_event_line_read),
    .event_fetch_error (frozen_event_fetch_error),
    .tag_enable (frozen_tag_enable),
    .tag_write (frozen_tag_write),
    .tag_address (frozen_tag_address),
    .tag_write_data (frozen_tag_write_data),
    .tag_read_data,
    .bank_enable (frozen_bank_enable),
    .bank_write (frozen_bank_write),
    .bank_address (frozen_bank_address),
    .bank_write_data (frozen_bank_write_data),
    .bank_read_data
  );

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // Registers without a reset start with the same unknown value in both
  // copies. After the first cycle every register must match.
  `define SAME(name) \
    if (!started) assume (u_new.name == u_frozen.name); \
    else assert (u_new.name == u_frozen.name);

  logic [7:0] unsent;

  assign unsent = u_new.entry_valid & ~u_new.entry_sent;

  always @(*) begin
    if (!started) assume (!rst_n);

    // outputs
    assert (new_lookup_stall == frozen_lookup_stall);
    assert (new_lookup_stall_next == frozen_lookup_stall_next);
    assert (new_stage_live == frozen_stage_live);
    assert (new_stage_lookup == frozen_stage_lookup);
    assert (new_probe_accept == frozen_probe_accept);
    assert (new_probe_result == frozen_probe_result);
    assert (new_probe_hit == frozen_probe_hit);
    assert (new_probe_result_way == frozen_probe_result_way);
    assert (new_c6_lookup == frozen_c6_lookup);
    assert (new_c6_hit == frozen_c6_hit);
    assert (new_c6_way == frozen_c6_way);
    assert (new_probe_entry == frozen_probe_entry);
    assert (new_park_fetch_accept == frozen_park_fetch_accept);
    assert (new_park_fetch_tag == frozen_park_fetch_tag);
    assert (new_fetch_valid == frozen_fetch_valid);
    assert (new_fetch_line == frozen_fetch_line);
    assert (new_fetch_tag == frozen_fetch_tag);
    assert (new_fill_ready == frozen_fill_ready);
    assert (new_done_valid == frozen_done_valid);
    assert (new_done_error == frozen_done_error);
    assert (new_done_tag == frozen_done_tag);
    assert (new_done_set == frozen_done_set);
    assert (new_done_way == frozen_done_way);
    assert (new_done_line == frozen_done_line);
    assert (new_clean_busy == frozen_clean_busy);
    assert (new_reads_outstanding == frozen_reads_outstanding);
    assert (new_cache_idle == frozen_cache_idle);
    assert (new_event_line_read == frozen_event_line_read);
    assert (new_event_fetch_error == frozen_event_fetch_error);
    assert (new_tag_enable == frozen_tag_enable);
    assert (new_tag_write == frozen_tag_write);
    assert (new_tag_address == frozen_tag_address);
    assert (new_tag_write_data == frozen_tag_write_data);
    assert (new_bank_enable == frozen_bank_enable);
    assert (new_bank_write == frozen_bank_write);
    assert (new_bank_address == frozen_bank_address);
    assert (new_bank_write_data == frozen_bank_write_data);

    // read pick register of the new copy
    if (rst_n) begin
      assert (u_new.pick_onehot == (unsent & (~unsent + 8'd1)));
      assert (u_new.pick_any == (unsent != 8'd0));
    end

    // registers
    `SAME(backoff)
    `SAME(bank_address)
    `SAME(bank_enable)
    `SAME(bank_write)
    `SAME(bank_write_data)
    `SAME(buffer_entry)
    `SAME(buffer_valid)
    `SAME(buffer_wait)
    `SAME(c4_given_way)
    `SAME(c4_index)
    `SAME(c4_kind)
    `SAME(c4_line)
    `SAME(c4_live)
    `SAME(c4_valid)
    `SAME(c5_hit)
    `SAME(c5_kind)
    `SAME(c5_line)
    `SAME(c5_line_equal)
    `SAME(c5_live)
    `SAME(c5_pair)
    `SAME(c5_usable)
    `SAME(c5_valid)
    `SAME(c5_way)
    `SAME(c6_hit)
    `SAME(c6_kind)
    `SAME(c6_live)
    `SAME(c6_pair)
    `SAME(c6_set)
    `SAME(c6_valid)
    `SAME(c6_way)
    `SAME(clean_active)
    `SAME(clean_index)
    `SAME(clean_settle)
    `SAME(clean_wait)
    `SAME(done_error)
    `SAME(done_line)
    `SAME(done_set)
    `SAME(done_tag)
    `SAME(done_valid)
    `SAME(done_way)
    `SAME(done_way_now)
    `SAME(duplicate_way)
    `SAME(entry_discard)
    `SAME(entry_line)
    `SAME(entry_prefetch)
    `SAME(entry_sent)
    `SAME(entry_valid)
    `SAME(fetch_line)
    `SAME(fetch_tag)
    `SAME(fetch_valid)
    `SAME(fill_beat)
    `SAME(fill_discard)
    `SAME(fill_duplicate)
    `SAME(fill_entry)
    `SAME(fill_from_buffer)
    `SAME(fill_line)
    `SAME(fill_state)
    `SAME(g_buffer[0].stored)
    `SAME(g_buffer[1].stored)
    `SAME(g_buffer[2].stored)
    `SAME(g_buffer[3].stored)
    `SAME(g_buffer[4].stored)
    `SAME(g_buffer[5].stored)
    `SAME(g_buffer[6].stored)
    `SAME(g_buffer[7].stored)
    `SAME(g_pair[0].stored)
    `SAME(g_pair[1].stored)
    `SAME(inject_index)
    `SAME(inject_kind)
    `SAME(inject_line)
    `SAME(inject_valid)
    `SAME(inject_way)
    `SAME(lookup_stall)
    `SAME(prefetch_pending)
    `SAME(prefetch_pending_line)
    `SAME(probe_valid_q)
    `SAME(tag_address_q)
    `SAME(tag_enable)
    `SAME(tag_slot_q)
    `SAME(tag_write)
    `SAME(tag_write_data)
    `SAME(victim_toggle)
    `SAME(waited)
    `SAME(way_compare_q)
    `SAME(way_force_q)
  end

  `undef SAME

endmodule
