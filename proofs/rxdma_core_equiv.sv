// Core against its run 84 version, with the units cut in both copies
module rxdma_core_equiv (
  input  logic          clk,
  input  logic [4:0]    unit_rst_n,
  input  logic          scan_en,
  input  logic          fc_rx_valid,
  input  logic [63:0]   fc_rx_data,
  input  logic          fc_rx_sof,
  input  logic          fc_rx_eof,
  input  logic [7:0]    fc_rx_keep,
  input  logic          host_ready,
  input  logic          fetch_ready,
  input  logic          fill_valid,
  input  logic [2:0]    fill_tag,
  input  logic [63:0]   fill_data,
  input  logic          fill_last,
  input  logic          fill_error,
  input  logic          cfg_ready,
  input  logic          prefetch_enable,
  input  logic          pcie_in_reset,
  input  logic          pcie_busy,
  input  logic          writes_idle
);

  rxdma_core_frozen gold (
    .clk,
    .unit_rst_n,
    .scan_en,
    .fc_rx_valid,
    .fc_rx_data,
    .fc_rx_sof,
    .fc_rx_eof,
    .fc_rx_keep,
    .host_ready,
    .fetch_ready,
    .fill_valid,
    .fill_tag,
    .fill_data,
    .fill_last,
    .fill_error,
    .cfg_ready,
    .prefetch_enable,
    .pcie_in_reset,
    .pcie_busy,
    .writes_idle,
    .fc_rx_ready (),
    .host_valid (),
    .host_word (),
    .host_data (),
    .host_mask (),
    .host_close (),
    .fetch_valid (),
    .fetch_line (),
    .fetch_tag (),
    .fill_ready (),
    .cfg_valid (),
    .cfg_rctl (),
    .cfg_oxid (),
    .cfg_status (),
    .cfg_address (),
    .cfg_write_data (),
    .cfg_context (),
    .write_drain (),
    .parked_frames (),
    .reads_outstanding (),
    .sweep_active (),
    .core_idle (),
    .event_data_frame (),
    .event_config_frame (),
    .event_drop_format (),
    .event_drop_exchange (),
    .event_drop_offset (),
    .event_drop_sgl_end (),
    .event_drop_long (),
    .event_drop_fetch (),
    .event_drop_cancel (),
    .event_drop_reset (),
    .event_miss (),
    .event_line_read (),
    .event_fetch_error ()
  );

  rxdma_core gate (
    .clk,
    .unit_rst_n,
    .scan_en,
    .fc_rx_valid,
    .fc_rx_data,
    .fc_rx_sof,
    .fc_rx_eof,
    .fc_rx_keep,
    .host_ready,
    .fetch_ready,
    .fill_valid,
    .fill_tag,
    .fill_data,
    .fill_last,
    .fill_error,
    .cfg_ready,
    .prefetch_enable,
    .pcie_in_reset,
    .pcie_busy,
    .writes_idle,
    .fc_rx_ready (),
    .host_valid (),
    .host_word (),
    .host_data (),
    .host_mask (),
    .host_close (),
    .fetch_valid (),
    .fetch_line (),
    .fetch_tag (),
    .fill_ready (),
    .cfg_valid (),
    .cfg_rctl (),
    .cfg_oxid (),
    .cfg_status (),
    .cfg_address (),
    .cfg_write_data (),
    .cfg_context (),
    .write_drain (),
    .parked_frames (),
    .reads_outstanding (),
    .sweep_active (),
    .core_idle (),
    .event_data_frame (),
    .event_config_frame (),
    .event_drop_format (),
    .event_drop_exchange (),
    .event_drop_offset (),
    .event_drop_sgl_end (),
    .event_drop_long (),
    .event_drop_fetch (),
    .event_drop_cancel (),
    .event_drop_reset (),
    .event_miss (),
    .event_line_read (),
    .event_fetch_error ()
  );

  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // ports
  logic [34:0] same_output;

  assign same_output[0] = (gold.fc_rx_ready == gate.fc_rx_ready);
  assign same_output[1] = (gold.host_valid == gate.host_valid);
  assign same_output[2] = (gold.host_word == gate.host_word);
  assign same_output[3] = (gold.host_data == gate.host_data);
  assign same_output[4] = (gold.host_mask == gate.host_mask);
  assign same_output[5] = (gold.host_close == gate.host_close);
  assign same_output[6] = (gold.fetch_valid == gate.fetch_valid);
  assign same_output[7] = (gold.fetch_line == gate.fetch_line);
  assign same_output[8] = (gold.fetch_tag == gate.fetch_tag);
  assign same_output[9] = (gold.fill_ready == gate.fill_ready);
  assign same_output[10] = (gold.cfg_valid == gate.cfg_valid);
  assign same_output[11] = (gold.cfg_rctl == gate.cfg_rctl);
  assign same_output[12] = (gold.cfg_oxid == gate.cfg_oxid);
  assign same_output[13] = (gold.cfg_status == gate.cfg_status);
  assign same_output[14] = (gold.cfg_address == gate.cfg_address);
  assign same_output[15] = (gold.cfg_write_data == gate.cfg_write_data);
  assign same_output[16] = (gold.cfg_context == gate.cfg_context);
  assign same_output[17] = (gold.write_drain == gate.write_drain);
  assign same_output[18] = (gold.parked_frames == gate.parked_frames);
  assign same_output[19] = (gold.reads_outstanding == gate.reads_outstanding);
  assign same_output[20] = (gold.sweep_active == gate.sweep_active);
  assign same_output[21] = (gold.core_idle == gate.core_idle);
  assign same_output[22] = (gold.event_data_frame == gate.event_data_frame);
  assign same_output[23] = (gold.event_config_frame == gate.event_config_frame);
  assign same_output[24] = (gold.event_drop_format == gate.event_drop_format);
  assign same_output[25] = (gold.event_drop_exchange == gate.event_drop_exchange);
  assign same_output[26] = (gold.event_drop_offset == gate.event_drop_offset);
  assign same_output[27] = (gold.event_drop_sgl_end == gate.event_drop_sgl_end);
  assign same_output[28] = (gold.event_drop_long == gate.event_drop_long);
  assign same_output[29] = (gold.event_drop_fetch == gate.event_drop_fetch);
  assign same_output[30] = (gold.event_drop_cancel == gate.event_drop_cancel);
  assign same_output[31] = (gold.event_drop_reset == gate.event_drop_reset);
  assign same_output[32] = (gold.event_miss == gate.event_miss);
  assign same_output[33] = (gold.event_line_read == gate.event_line_read);
  assign same_output[34] = (gold.event_fetch_error == gate.event_fetch_error);

  // unit outputs, cut in both copies and equal by assumption. The context's
  // written_exchange is a slice of its input op_payload0 and is not cut, so
  // assuming it would hide a difference in that input.
  logic [187:0] same_unit_output;

  assign same_unit_output[0] = (gold.u_intake.fc_rx_ready == gate.u_intake.fc_rx_ready);
  assign same_unit_output[1] = (gold.u_intake.live_start == gate.u_intake.live_start);
  assign same_unit_output[2] = (gold.u_intake.live_token == gate.u_intake.live_token);
  assign same_unit_output[3] = (gold.u_intake.window_first == gate.u_intake.window_first);
  assign same_unit_output[4] = (gold.u_intake.window_second == gate.u_intake.window_second);
  assign same_unit_output[5] = (gold.u_intake.op_valid == gate.u_intake.op_valid);
  assign same_unit_output[6] = (gold.u_intake.op_rctl == gate.u_intake.op_rctl);
  assign same_unit_output[7] = (gold.u_intake.op_oxid == gate.u_intake.op_oxid);
  assign same_unit_output[8] = (gold.u_intake.op_status == gate.u_intake.op_status);
  assign same_unit_output[9] = (gold.u_intake.op_payload0 == gate.u_intake.op_payload0);
  assign same_unit_output[10] = (gold.u_intake.op_payload1 == gate.u_intake.op_payload1);
  assign same_unit_output[11] = (gold.u_intake.event_drop_format == gate.u_intake.event_drop_format);
  assign same_unit_output[12] = (gold.u_intake.frame_partial == gate.u_intake.frame_partial);
  assign same_unit_output[13] = (gold.u_intake.frame_starting == gate.u_intake.frame_starting);
  assign same_unit_output[14] = (gold.u_intake.header_cut == gate.u_intake.header_cut);
  assign same_unit_output[15] = (gold.u_intake.intake_idle == gate.u_intake.intake_idle);
  assign same_unit_output[16] = (gold.u_context.replay_start == gate.u_context.replay_start);
  assign same_unit_output[17] = (gold.u_context.start_open == gate.u_context.start_open);
  assign same_unit_output[18] = (gold.u_context.c1_valid == gate.u_context.c1_valid);
  assign same_unit_output[19] = (gold.u_context.c1_live == gate.u_context.c1_live);
  assign same_unit_output[20] = (gold.u_context.c2_live == gate.u_context.c2_live);
  assign same_unit_output[21] = (gold.u_context.c2_valid == gate.u_context.c2_valid);
  assign same_unit_output[22] = (gold.u_context.c3_valid == gate.u_context.c3_valid);
  assign same_unit_output[23] = (gold.u_context.c3_token == gate.u_context.c3_token);
  assign same_unit_output[24] = (gold.u_context.c3_cursor == gate.u_context.c3_cursor);
  assign same_unit_output[25] = (gold.u_context.lookup_context == gate.u_context.lookup_context);
  assign same_unit_output[26] = (gold.u_context.lookup_usable == gate.u_context.lookup_usable);
  assign same_unit_output[27] = (gold.u_context.lookup_stale == gate.u_context.lookup_stale);
  assign same_unit_output[28] = (gold.u_context.wb_accept == gate.u_context.wb_accept);
  assign same_unit_output[29] = (gold.u_context.wb_pending == gate.u_context.wb_pending);
  assign same_unit_output[30] = (gold.u_context.read_valid == gate.u_context.read_valid);
  assign same_unit_output[31] = (gold.u_context.read_context == gate.u_context.read_context);
  assign same_unit_output[32] = (gold.u_context.mark_apply == gate.u_context.mark_apply);
  assign same_unit_output[33] = (gold.u_context.op_ready == gate.u_context.op_ready);
  assign same_unit_output[34] = (gold.u_context.context_written == gate.u_context.context_written);
  assign same_unit_output[35] = (gold.u_context.query_exchange == gate.u_context.query_exchange);
  assign same_unit_output[36] = (gold.u_context.write_drain == gate.u_context.write_drain);
  assign same_unit_output[37] = (gold.u_context.clean_start == gate.u_context.clean_start);
  assign same_unit_output[38] = (gold.u_context.cfg_valid == gate.u_context.cfg_valid);
  assign same_unit_output[39] = (gold.u_context.cfg_rctl == gate.u_context.cfg_rctl);
  assign same_unit_output[40] = (gold.u_context.cfg_oxid == gate.u_context.cfg_oxid);
  assign same_unit_output[41] = (gold.u_context.cfg_status == gate.u_context.cfg_status);
  assign same_unit_output[42] = (gold.u_context.cfg_address == gate.u_context.cfg_address);
  assign same_unit_output[43] = (gold.u_context.cfg_write_data == gate.u_context.cfg_write_data);
  assign same_unit_output[44] = (gold.u_context.cfg_context == gate.u_context.cfg_context);
  assign same_unit_output[45] = (gold.u_context.event_config_frame == gate.u_context.event_config_frame);
  assign same_unit_output[46] = (gold.u_context.sweep_active == gate.u_context.sweep_active);
  assign same_unit_output[47] = (gold.u_context.sweep_busy == gate.u_context.sweep_busy);
  assign same_unit_output[48] = (gold.u_context.sweep_index == gate.u_context.sweep_index);
  assign same_unit_output[49] = (gold.u_context.ctx_enable == gate.u_context.ctx_enable);
  assign same_unit_output[50] = (gold.u_context.ctx_write == gate.u_context.ctx_write);
  assign same_unit_output[51] = (gold.u_context.ctx_address == gate.u_context.ctx_address);
  assign same_unit_output[52] = (gold.u_context.ctx_write_data == gate.u_context.ctx_write_data);
  assign same_unit_output[53] = (gold.u_context.ctx_write_mask == gate.u_context.ctx_write_mask);
  assign same_unit_output[54] = (gold.u_sgl_cache.lookup_stall == gate.u_sgl_cache.lookup_stall);
  assign same_unit_output[55] = (gold.u_sgl_cache.lookup_stall_next == gate.u_sgl_cache.lookup_stall_next);
  assign same_unit_output[56] = (gold.u_sgl_cache.stage_live == gate.u_sgl_cache.stage_live);
  assign same_unit_output[57] = (gold.u_sgl_cache.stage_lookup == gate.u_sgl_cache.stage_lookup);
  assign same_unit_output[58] = (gold.u_sgl_cache.probe_accept == gate.u_sgl_cache.probe_accept);
  assign same_unit_output[59] = (gold.u_sgl_cache.probe_result == gate.u_sgl_cache.probe_result);
  assign same_unit_output[60] = (gold.u_sgl_cache.probe_hit == gate.u_sgl_cache.probe_hit);
  assign same_unit_output[61] = (gold.u_sgl_cache.probe_result_way == gate.u_sgl_cache.probe_result_way);
  assign same_unit_output[62] = (gold.u_sgl_cache.c6_lookup == gate.u_sgl_cache.c6_lookup);
  assign same_unit_output[63] = (gold.u_sgl_cache.c6_hit == gate.u_sgl_cache.c6_hit);
  assign same_unit_output[64] = (gold.u_sgl_cache.c6_way == gate.u_sgl_cache.c6_way);
  assign same_unit_output[65] = (gold.u_sgl_cache.probe_entry == gate.u_sgl_cache.probe_entry);
  assign same_unit_output[66] = (gold.u_sgl_cache.lead_result == gate.u_sgl_cache.lead_result);
  assign same_unit_output[67] = (gold.u_sgl_cache.lead_flight == gate.u_sgl_cache.lead_flight);
  assign same_unit_output[68] = (gold.u_sgl_cache.park_fetch_accept == gate.u_sgl_cache.park_fetch_accept);
  assign same_unit_output[69] = (gold.u_sgl_cache.park_fetch_tag == gate.u_sgl_cache.park_fetch_tag);
  assign same_unit_output[70] = (gold.u_sgl_cache.fetch_valid == gate.u_sgl_cache.fetch_valid);
  assign same_unit_output[71] = (gold.u_sgl_cache.fetch_line == gate.u_sgl_cache.fetch_line);
  assign same_unit_output[72] = (gold.u_sgl_cache.fetch_tag == gate.u_sgl_cache.fetch_tag);
  assign same_unit_output[73] = (gold.u_sgl_cache.fill_ready == gate.u_sgl_cache.fill_ready);
  assign same_unit_output[74] = (gold.u_sgl_cache.done_valid == gate.u_sgl_cache.done_valid);
  assign same_unit_output[75] = (gold.u_sgl_cache.done_error == gate.u_sgl_cache.done_error);
  assign same_unit_output[76] = (gold.u_sgl_cache.done_tag == gate.u_sgl_cache.done_tag);
  assign same_unit_output[77] = (gold.u_sgl_cache.done_set == gate.u_sgl_cache.done_set);
  assign same_unit_output[78] = (gold.u_sgl_cache.done_way == gate.u_sgl_cache.done_way);
  assign same_unit_output[79] = (gold.u_sgl_cache.done_line == gate.u_sgl_cache.done_line);
  assign same_unit_output[80] = (gold.u_sgl_cache.clean_busy == gate.u_sgl_cache.clean_busy);
  assign same_unit_output[81] = (gold.u_sgl_cache.reads_outstanding == gate.u_sgl_cache.reads_outstanding);
  assign same_unit_output[82] = (gold.u_sgl_cache.cache_idle == gate.u_sgl_cache.cache_idle);
  assign same_unit_output[83] = (gold.u_sgl_cache.event_line_read == gate.u_sgl_cache.event_line_read);
  assign same_unit_output[84] = (gold.u_sgl_cache.event_fetch_error == gate.u_sgl_cache.event_fetch_error);
  assign same_unit_output[85] = (gold.u_sgl_cache.tag_enable == gate.u_sgl_cache.tag_enable);
  assign same_unit_output[86] = (gold.u_sgl_cache.tag_write == gate.u_sgl_cache.tag_write);
  assign same_unit_output[87] = (gold.u_sgl_cache.tag_address == gate.u_sgl_cache.tag_address);
  assign same_unit_output[88] = (gold.u_sgl_cache.tag_write_data == gate.u_sgl_cache.tag_write_data);
  assign same_unit_output[89] = (gold.u_sgl_cache.bank_enable == gate.u_sgl_cache.bank_enable);
  assign same_unit_output[90] = (gold.u_sgl_cache.bank_write == gate.u_sgl_cache.bank_write);
  assign same_unit_output[91] = (gold.u_sgl_cache.bank_address == gate.u_sgl_cache.bank_address);
  assign same_unit_output[92] = (gold.u_sgl_cache.bank_write_data == gate.u_sgl_cache.bank_write_data);
  assign same_unit_output[93] = (gold.u_translator.replay_slot_free == gate.u_translator.replay_slot_free);
  assign same_unit_output[94] = (gold.u_translator.queue_live == gate.u_translator.queue_live);
  assign same_unit_output[95] = (gold.u_translator.probe_request == gate.u_translator.probe_request);
  assign same_unit_output[96] = (gold.u_translator.probe_kind == gate.u_translator.probe_kind);
  assign same_unit_output[97] = (gold.u_translator.probe_line == gate.u_translator.probe_line);
  assign same_unit_output[98] = (gold.u_translator.probe_index == gate.u_translator.probe_index);
  assign same_unit_output[99] = (gold.u_translator.probe_way == gate.u_translator.probe_way);
  assign same_unit_output[100] = (gold.u_translator.probe_ahead == gate.u_translator.probe_ahead);
  assign same_unit_output[101] = (gold.u_translator.lead_wanted == gate.u_translator.lead_wanted);
  assign same_unit_output[102] = (gold.u_translator.prefetch_valid == gate.u_translator.prefetch_valid);
  assign same_unit_output[103] = (gold.u_translator.prefetch_line == gate.u_translator.prefetch_line);
  assign same_unit_output[104] = (gold.u_translator.fifo_pop == gate.u_translator.fifo_pop);
  assign same_unit_output[105] = (gold.u_translator.replay_pop == gate.u_translator.replay_pop);
  assign same_unit_output[106] = (gold.u_translator.query_exchange == gate.u_translator.query_exchange);
  assign same_unit_output[107] = (gold.u_translator.replay_record == gate.u_translator.replay_record);
  assign same_unit_output[108] = (gold.u_translator.replay_activate == gate.u_translator.replay_activate);
  assign same_unit_output[109] = (gold.u_translator.replay_finish == gate.u_translator.replay_finish);
  assign same_unit_output[110] = (gold.u_translator.park_open == gate.u_translator.park_open);
  assign same_unit_output[111] = (gold.u_translator.park_repark == gate.u_translator.park_repark);
  assign same_unit_output[112] = (gold.u_translator.park_ready_now == gate.u_translator.park_ready_now);
  assign same_unit_output[113] = (gold.u_translator.park_line_done == gate.u_translator.park_line_done);
  assign same_unit_output[114] = (gold.u_translator.park_token == gate.u_translator.park_token);
  assign same_unit_output[115] = (gold.u_translator.park_offset == gate.u_translator.park_offset);
  assign same_unit_output[116] = (gold.u_translator.park_skip == gate.u_translator.park_skip);
  assign same_unit_output[117] = (gold.u_translator.park_context == gate.u_translator.park_context);
  assign same_unit_output[118] = (gold.u_translator.park_beat == gate.u_translator.park_beat);
  assign same_unit_output[119] = (gold.u_translator.ctx_read_request == gate.u_translator.ctx_read_request);
  assign same_unit_output[120] = (gold.u_translator.ctx_read_exchange == gate.u_translator.ctx_read_exchange);
  assign same_unit_output[121] = (gold.u_translator.wb_request == gate.u_translator.wb_request);
  assign same_unit_output[122] = (gold.u_translator.wb_exchange == gate.u_translator.wb_exchange);
  assign same_unit_output[123] = (gold.u_translator.wb_context == gate.u_translator.wb_context);
  assign same_unit_output[124] = (gold.u_translator.last_valid == gate.u_translator.last_valid);
  assign same_unit_output[125] = (gold.u_translator.last_exchange == gate.u_translator.last_exchange);
  assign same_unit_output[126] = (gold.u_translator.last_context == gate.u_translator.last_context);
  assign same_unit_output[127] = (gold.u_translator.host_valid == gate.u_translator.host_valid);
  assign same_unit_output[128] = (gold.u_translator.host_word == gate.u_translator.host_word);
  assign same_unit_output[129] = (gold.u_translator.host_data == gate.u_translator.host_data);
  assign same_unit_output[130] = (gold.u_translator.host_mask == gate.u_translator.host_mask);
  assign same_unit_output[131] = (gold.u_translator.host_close == gate.u_translator.host_close);
  assign same_unit_output[132] = (gold.u_translator.host_busy == gate.u_translator.host_busy);
  assign same_unit_output[133] = (gold.u_translator.pin_valid == gate.u_translator.pin_valid);
  assign same_unit_output[134] = (gold.u_translator.pin_set == gate.u_translator.pin_set);
  assign same_unit_output[135] = (gold.u_translator.pin_way == gate.u_translator.pin_way);
  assign same_unit_output[136] = (gold.u_translator.frame_held == gate.u_translator.frame_held);
  assign same_unit_output[137] = (gold.u_translator.frame_uncounted == gate.u_translator.frame_uncounted);
  assign same_unit_output[138] = (gold.u_translator.translator_idle == gate.u_translator.translator_idle);
  assign same_unit_output[139] = (gold.u_translator.live_frames == gate.u_translator.live_frames);
  assign same_unit_output[140] = (gold.u_translator.event_data_frame == gate.u_translator.event_data_frame);
  assign same_unit_output[141] = (gold.u_translator.event_drop_exchange == gate.u_translator.event_drop_exchange);
  assign same_unit_output[142] = (gold.u_translator.event_drop_offset == gate.u_translator.event_drop_offset);
  assign same_unit_output[143] = (gold.u_translator.event_drop_sgl_end == gate.u_translator.event_drop_sgl_end);
  assign same_unit_output[144] = (gold.u_translator.event_drop_long == gate.u_translator.event_drop_long);
  assign same_unit_output[145] = (gold.u_translator.event_drop_cancel == gate.u_translator.event_drop_cancel);
  assign same_unit_output[146] = (gold.u_translator.event_drop_fetch == gate.u_translator.event_drop_fetch);
  assign same_unit_output[147] = (gold.u_translator.event_miss == gate.u_translator.event_miss);
  assign same_unit_output[148] = (gold.u_parking.park_free == gate.u_parking.park_free);
  assign same_unit_output[149] = (gold.u_parking.replay_request == gate.u_parking.replay_request);
  assign same_unit_output[150] = (gold.u_parking.replay_token == gate.u_parking.replay_token);
  assign same_unit_output[151] = (gold.u_parking.replay_skip == gate.u_parking.replay_skip);
  assign same_unit_output[152] = (gold.u_parking.replay_generation == gate.u_parking.replay_generation);
  assign same_unit_output[153] = (gold.u_parking.replay_behind == gate.u_parking.replay_behind);
  assign same_unit_output[154] = (gold.u_parking.replay_first == gate.u_parking.replay_first);
  assign same_unit_output[155] = (gold.u_parking.replay_second == gate.u_parking.replay_second);
  assign same_unit_output[156] = (gold.u_parking.query_parked == gate.u_parking.query_parked);
  assign same_unit_output[157] = (gold.u_parking.status_parked == gate.u_parking.status_parked);
  assign same_unit_output[158] = (gold.u_parking.fetch_request == gate.u_parking.fetch_request);
  assign same_unit_output[159] = (gold.u_parking.fetch_line == gate.u_parking.fetch_line);
  assign same_unit_output[160] = (gold.u_parking.wait_entries == gate.u_parking.wait_entries);
  assign same_unit_output[161] = (gold.u_parking.mark_request == gate.u_parking.mark_request);
  assign same_unit_output[162] = (gold.u_parking.mark_exchange == gate.u_parking.mark_exchange);
  assign same_unit_output[163] = (gold.u_parking.pin_valid == gate.u_parking.pin_valid);
  assign same_unit_output[164] = (gold.u_parking.pin_set == gate.u_parking.pin_set);
  assign same_unit_output[165] = (gold.u_parking.pin_way == gate.u_parking.pin_way);
  assign same_unit_output[166] = (gold.u_parking.parked_frames == gate.u_parking.parked_frames);
  assign same_unit_output[167] = (gold.u_parking.uncounted_frames == gate.u_parking.uncounted_frames);
  assign same_unit_output[168] = (gold.u_parking.record_freed == gate.u_parking.record_freed);
  assign same_unit_output[169] = (gold.u_parking.event_drop_fetch == gate.u_parking.event_drop_fetch);
  assign same_unit_output[170] = (gold.u_parking.event_drop_cancel == gate.u_parking.event_drop_cancel);
  assign same_unit_output[171] = (gold.u_parking.event_data_frame == gate.u_parking.event_data_frame);
  assign same_unit_output[172] = (gold.u_parking.bank_enable == gate.u_parking.bank_enable);
  assign same_unit_output[173] = (gold.u_parking.bank_write == gate.u_parking.bank_write);
  assign same_unit_output[174] = (gold.u_parking.bank_address == gate.u_parking.bank_address);
  assign same_unit_output[175] = (gold.u_parking.bank_write_data == gate.u_parking.bank_write_data);
  assign same_unit_output[176] = (gold.ctx_ram0.read_data == gate.ctx_ram0.read_data);
  assign same_unit_output[177] = (gold.ctx_ram1.read_data == gate.ctx_ram1.read_data);
  assign same_unit_output[178] = (gold.tag_ram0.read_data == gate.tag_ram0.read_data);
  assign same_unit_output[179] = (gold.tag_ram1.read_data == gate.tag_ram1.read_data);
  assign same_unit_output[180] = (gold.sgl_bank0.read_data == gate.sgl_bank0.read_data);
  assign same_unit_output[181] = (gold.sgl_bank1.read_data == gate.sgl_bank1.read_data);
  assign same_unit_output[182] = (gold.sgl_bank2.read_data == gate.sgl_bank2.read_data);
  assign same_unit_output[183] = (gold.sgl_bank3.read_data == gate.sgl_bank3.read_data);
  assign same_unit_output[184] = (gold.park_bank0.read_data == gate.park_bank0.read_data);
  assign same_unit_output[185] = (gold.park_bank1.read_data == gate.park_bank1.read_data);
  assign same_unit_output[186] = (gold.park_bank2.read_data == gate.park_bank2.read_data);
  assign same_unit_output[187] = (gold.park_bank3.read_data == gate.park_bank3.read_data);

  // unit inputs
  logic [213:0] same_unit_input;

  assign same_unit_input[0] = (gold.u_intake.rst_n == gate.u_intake.rst_n);
  assign same_unit_input[1] = (gold.u_intake.scan_en == gate.u_intake.scan_en);
  assign same_unit_input[2] = (gold.u_intake.flush == gate.u_intake.flush);
  assign same_unit_input[3] = (gold.u_intake.fc_rx_valid == gate.u_intake.fc_rx_valid);
  assign same_unit_input[4] = (gold.u_intake.fc_rx_data == gate.u_intake.fc_rx_data);
  assign same_unit_input[5] = (gold.u_intake.fc_rx_sof == gate.u_intake.fc_rx_sof);
  assign same_unit_input[6] = (gold.u_intake.fc_rx_eof == gate.u_intake.fc_rx_eof);
  assign same_unit_input[7] = (gold.u_intake.fc_rx_keep == gate.u_intake.fc_rx_keep);
  assign same_unit_input[8] = (gold.u_intake.start_open == gate.u_intake.start_open);
  assign same_unit_input[9] = (gold.u_intake.frame_room == gate.u_intake.frame_room);
  assign same_unit_input[10] = (gold.u_intake.replay_waiting == gate.u_intake.replay_waiting);
  assign same_unit_input[11] = (gold.u_intake.frame_held == gate.u_intake.frame_held);
  assign same_unit_input[12] = (gold.u_intake.hold_off == gate.u_intake.hold_off);
  assign same_unit_input[13] = (gold.u_intake.window_pop == gate.u_intake.window_pop);
  assign same_unit_input[14] = (gold.u_intake.op_ready == gate.u_intake.op_ready);
  assign same_unit_input[15] = (gold.u_context.rst_n == gate.u_context.rst_n);
  assign same_unit_input[16] = (gold.u_context.flush == gate.u_context.flush);
  assign same_unit_input[17] = (gold.u_context.live_start == gate.u_context.live_start);
  assign same_unit_input[18] = (gold.u_context.live_token == gate.u_context.live_token);
  assign same_unit_input[19] = (gold.u_context.replay_request == gate.u_context.replay_request);
  assign same_unit_input[20] = (gold.u_context.replay_token == gate.u_context.replay_token);
  assign same_unit_input[21] = (gold.u_context.replay_slot_free == gate.u_context.replay_slot_free);
  assign same_unit_input[22] = (gold.u_context.lookup_stall == gate.u_context.lookup_stall);
  assign same_unit_input[23] = (gold.u_context.lookup_stall_next == gate.u_context.lookup_stall_next);
  assign same_unit_input[24] = (gold.u_context.last_valid == gate.u_context.last_valid);
  assign same_unit_input[25] = (gold.u_context.last_exchange == gate.u_context.last_exchange);
  assign same_unit_input[26] = (gold.u_context.last_context == gate.u_context.last_context);
  assign same_unit_input[27] = (gold.u_context.wb_request == gate.u_context.wb_request);
  assign same_unit_input[28] = (gold.u_context.wb_exchange == gate.u_context.wb_exchange);
  assign same_unit_input[29] = (gold.u_context.wb_context == gate.u_context.wb_context);
  assign same_unit_input[30] = (gold.u_context.read_request == gate.u_context.read_request);
  assign same_unit_input[31] = (gold.u_context.read_exchange == gate.u_context.read_exchange);
  assign same_unit_input[32] = (gold.u_context.mark_request == gate.u_context.mark_request);
  assign same_unit_input[33] = (gold.u_context.mark_exchange == gate.u_context.mark_exchange);
  assign same_unit_input[34] = (gold.u_context.lookup_empty == gate.u_context.lookup_empty);
  assign same_unit_input[35] = (gold.u_context.op_valid == gate.u_context.op_valid);
  assign same_unit_input[36] = (gold.u_context.op_rctl == gate.u_context.op_rctl);
  assign same_unit_input[37] = (gold.u_context.op_oxid == gate.u_context.op_oxid);
  assign same_unit_input[38] = (gold.u_context.op_status == gate.u_context.op_status);
  assign same_unit_input[39] = (gold.u_context.op_payload0 == gate.u_context.op_payload0);
  assign same_unit_input[40] = (gold.u_context.op_payload1 == gate.u_context.op_payload1);
  assign same_unit_input[41] = (gold.u_context.pipeline_idle == gate.u_context.pipeline_idle);
  assign same_unit_input[42] = (gold.u_context.query_parked == gate.u_context.query_parked);
  assign same_unit_input[43] = (gold.u_context.writes_drained == gate.u_context.writes_drained);
  assign same_unit_input[44] = (gold.u_context.clean_busy == gate.u_context.clean_busy);
  assign same_unit_input[45] = (gold.u_context.cfg_ready == gate.u_context.cfg_ready);
  assign same_unit_input[46] = (gold.u_context.ctx_read_data == gate.u_context.ctx_read_data);
  assign same_unit_input[47] = (gold.u_sgl_cache.rst_n == gate.u_sgl_cache.rst_n);
  assign same_unit_input[48] = (gold.u_sgl_cache.scan_en == gate.u_sgl_cache.scan_en);
  assign same_unit_input[49] = (gold.u_sgl_cache.flush == gate.u_sgl_cache.flush);
  assign same_unit_input[50] = (gold.u_sgl_cache.c1_valid == gate.u_sgl_cache.c1_valid);
  assign same_unit_input[51] = (gold.u_sgl_cache.c2_valid == gate.u_sgl_cache.c2_valid);
  assign same_unit_input[52] = (gold.u_sgl_cache.c3_valid == gate.u_sgl_cache.c3_valid);
  assign same_unit_input[53] = (gold.u_sgl_cache.c3_replay == gate.u_sgl_cache.c3_replay);
  assign same_unit_input[54] = (gold.u_sgl_cache.c3_cursor == gate.u_sgl_cache.c3_cursor);
  assign same_unit_input[55] = (gold.u_sgl_cache.lookup_usable == gate.u_sgl_cache.lookup_usable);
  assign same_unit_input[56] = (gold.u_sgl_cache.lookup_start == gate.u_sgl_cache.lookup_start);
  assign same_unit_input[57] = (gold.u_sgl_cache.probe_request == gate.u_sgl_cache.probe_request);
  assign same_unit_input[58] = (gold.u_sgl_cache.probe_kind == gate.u_sgl_cache.probe_kind);
  assign same_unit_input[59] = (gold.u_sgl_cache.probe_line == gate.u_sgl_cache.probe_line);
  assign same_unit_input[60] = (gold.u_sgl_cache.probe_index == gate.u_sgl_cache.probe_index);
  assign same_unit_input[61] = (gold.u_sgl_cache.probe_way == gate.u_sgl_cache.probe_way);
  assign same_unit_input[62] = (gold.u_sgl_cache.probe_ahead == gate.u_sgl_cache.probe_ahead);
  assign same_unit_input[63] = (gold.u_sgl_cache.lead_wanted == gate.u_sgl_cache.lead_wanted);
  assign same_unit_input[64] = (gold.u_sgl_cache.prefetch_valid == gate.u_sgl_cache.prefetch_valid);
  assign same_unit_input[65] = (gold.u_sgl_cache.prefetch_line == gate.u_sgl_cache.prefetch_line);
  assign same_unit_input[66] = (gold.u_sgl_cache.park_fetch_request == gate.u_sgl_cache.park_fetch_request);
  assign same_unit_input[67] = (gold.u_sgl_cache.park_fetch_line == gate.u_sgl_cache.park_fetch_line);
  assign same_unit_input[68] = (gold.u_sgl_cache.fetch_ready == gate.u_sgl_cache.fetch_ready);
  assign same_unit_input[69] = (gold.u_sgl_cache.fill_valid == gate.u_sgl_cache.fill_valid);
  assign same_unit_input[70] = (gold.u_sgl_cache.fill_tag == gate.u_sgl_cache.fill_tag);
  assign same_unit_input[71] = (gold.u_sgl_cache.fill_data == gate.u_sgl_cache.fill_data);
  assign same_unit_input[72] = (gold.u_sgl_cache.fill_last == gate.u_sgl_cache.fill_last);
  assign same_unit_input[73] = (gold.u_sgl_cache.fill_error == gate.u_sgl_cache.fill_error);
  assign same_unit_input[74] = (gold.u_sgl_cache.pin_valid == gate.u_sgl_cache.pin_valid);
  assign same_unit_input[75] = (gold.u_sgl_cache.pin_set == gate.u_sgl_cache.pin_set);
  assign same_unit_input[76] = (gold.u_sgl_cache.pin_way == gate.u_sgl_cache.pin_way);
  assign same_unit_input[77] = (gold.u_sgl_cache.sweep_active == gate.u_sgl_cache.sweep_active);
  assign same_unit_input[78] = (gold.u_sgl_cache.sweep_index == gate.u_sgl_cache.sweep_index);
  assign same_unit_input[79] = (gold.u_sgl_cache.clean_start == gate.u_sgl_cache.clean_start);
  assign same_unit_input[80] = (gold.u_sgl_cache.wait_entries == gate.u_sgl_cache.wait_entries);
  assign same_unit_input[81] = (gold.u_sgl_cache.tag_read_data == gate.u_sgl_cache.tag_read_data);
  assign same_unit_input[82] = (gold.u_sgl_cache.bank_read_data == gate.u_sgl_cache.bank_read_data);
  assign same_unit_input[83] = (gold.u_translator.rst_n == gate.u_translator.rst_n);
  assign same_unit_input[84] = (gold.u_translator.flush == gate.u_translator.flush);
  assign same_unit_input[85] = (gold.u_translator.prefetch_enable == gate.u_translator.prefetch_enable);
  assign same_unit_input[86] = (gold.u_translator.c6_lookup == gate.u_translator.c6_lookup);
  assign same_unit_input[87] = (gold.u_translator.c6_hit == gate.u_translator.c6_hit);
  assign same_unit_input[88] = (gold.u_translator.c6_way == gate.u_translator.c6_way);
  assign same_unit_input[89] = (gold.u_translator.c6_token == gate.u_translator.c6_token);
  assign same_unit_input[90] = (gold.u_translator.c6_context == gate.u_translator.c6_context);
  assign same_unit_input[91] = (gold.u_translator.c6_stale == gate.u_translator.c6_stale);
  assign same_unit_input[92] = (gold.u_translator.probe_entry == gate.u_translator.probe_entry);
  assign same_unit_input[93] = (gold.u_translator.live_start == gate.u_translator.live_start);
  assign same_unit_input[94] = (gold.u_translator.replay_start == gate.u_translator.replay_start);
  assign same_unit_input[95] = (gold.u_translator.probe_accept == gate.u_translator.probe_accept);
  assign same_unit_input[96] = (gold.u_translator.probe_result == gate.u_translator.probe_result);
  assign same_unit_input[97] = (gold.u_translator.probe_hit == gate.u_translator.probe_hit);
  assign same_unit_input[98] = (gold.u_translator.probe_result_way == gate.u_translator.probe_result_way);
  assign same_unit_input[99] = (gold.u_translator.lead_result == gate.u_translator.lead_result);
  assign same_unit_input[100] = (gold.u_translator.lead_flight == gate.u_translator.lead_flight);
  assign same_unit_input[101] = (gold.u_translator.fifo_first == gate.u_translator.fifo_first);
  assign same_unit_input[102] = (gold.u_translator.fifo_second == gate.u_translator.fifo_second);
  assign same_unit_input[103] = (gold.u_translator.replay_first == gate.u_translator.replay_first);
  assign same_unit_input[104] = (gold.u_translator.replay_second == gate.u_translator.replay_second);
  assign same_unit_input[105] = (gold.u_translator.query_parked == gate.u_translator.query_parked);
  assign same_unit_input[106] = (gold.u_translator.park_free == gate.u_translator.park_free);
  assign same_unit_input[107] = (gold.u_translator.replay_skip == gate.u_translator.replay_skip);
  assign same_unit_input[108] = (gold.u_translator.replay_generation == gate.u_translator.replay_generation);
  assign same_unit_input[109] = (gold.u_translator.replay_behind == gate.u_translator.replay_behind);
  assign same_unit_input[110] = (gold.u_translator.retry_event == gate.u_translator.retry_event);
  assign same_unit_input[111] = (gold.u_translator.done_valid == gate.u_translator.done_valid);
  assign same_unit_input[112] = (gold.u_translator.done_error == gate.u_translator.done_error);
  assign same_unit_input[113] = (gold.u_translator.done_line == gate.u_translator.done_line);
  assign same_unit_input[114] = (gold.u_translator.done_set == gate.u_translator.done_set);
  assign same_unit_input[115] = (gold.u_translator.done_way == gate.u_translator.done_way);
  assign same_unit_input[116] = (gold.u_translator.ctx_read_valid == gate.u_translator.ctx_read_valid);
  assign same_unit_input[117] = (gold.u_translator.ctx_read_context == gate.u_translator.ctx_read_context);
  assign same_unit_input[118] = (gold.u_translator.wb_accept == gate.u_translator.wb_accept);
  assign same_unit_input[119] = (gold.u_translator.mark_apply == gate.u_translator.mark_apply);
  assign same_unit_input[120] = (gold.u_translator.mark_exchange == gate.u_translator.mark_exchange);
  assign same_unit_input[121] = (gold.u_translator.context_written == gate.u_translator.context_written);
  assign same_unit_input[122] = (gold.u_translator.written_exchange == gate.u_translator.written_exchange);
  assign same_unit_input[123] = (gold.u_translator.host_ready == gate.u_translator.host_ready);
  assign same_unit_input[124] = (gold.u_parking.rst_n == gate.u_parking.rst_n);
  assign same_unit_input[125] = (gold.u_parking.scan_en == gate.u_parking.scan_en);
  assign same_unit_input[126] = (gold.u_parking.flush == gate.u_parking.flush);
  assign same_unit_input[127] = (gold.u_parking.park_open == gate.u_parking.park_open);
  assign same_unit_input[128] = (gold.u_parking.park_ready_now == gate.u_parking.park_ready_now);
  assign same_unit_input[129] = (gold.u_parking.park_line_done == gate.u_parking.park_line_done);
  assign same_unit_input[130] = (gold.u_parking.park_token == gate.u_parking.park_token);
  assign same_unit_input[131] = (gold.u_parking.park_offset == gate.u_parking.park_offset);
  assign same_unit_input[132] = (gold.u_parking.park_skip == gate.u_parking.park_skip);
  assign same_unit_input[133] = (gold.u_parking.park_context == gate.u_parking.park_context);
  assign same_unit_input[134] = (gold.u_parking.park_beat == gate.u_parking.park_beat);
  assign same_unit_input[135] = (gold.u_parking.park_repark == gate.u_parking.park_repark);
  assign same_unit_input[136] = (gold.u_parking.replay_start == gate.u_parking.replay_start);
  assign same_unit_input[137] = (gold.u_parking.replay_activate == gate.u_parking.replay_activate);
  assign same_unit_input[138] = (gold.u_parking.replay_record == gate.u_parking.replay_record);
  assign same_unit_input[139] = (gold.u_parking.replay_finish == gate.u_parking.replay_finish);
  assign same_unit_input[140] = (gold.u_parking.replay_pop == gate.u_parking.replay_pop);
  assign same_unit_input[141] = (gold.u_parking.query_exchange == gate.u_parking.query_exchange);
  assign same_unit_input[142] = (gold.u_parking.status_exchange == gate.u_parking.status_exchange);
  assign same_unit_input[143] = (gold.u_parking.fetch_accept == gate.u_parking.fetch_accept);
  assign same_unit_input[144] = (gold.u_parking.fetch_tag == gate.u_parking.fetch_tag);
  assign same_unit_input[145] = (gold.u_parking.done_valid == gate.u_parking.done_valid);
  assign same_unit_input[146] = (gold.u_parking.done_error == gate.u_parking.done_error);
  assign same_unit_input[147] = (gold.u_parking.done_tag == gate.u_parking.done_tag);
  assign same_unit_input[148] = (gold.u_parking.done_set == gate.u_parking.done_set);
  assign same_unit_input[149] = (gold.u_parking.done_way == gate.u_parking.done_way);
  assign same_unit_input[150] = (gold.u_parking.cancel_valid == gate.u_parking.cancel_valid);
  assign same_unit_input[151] = (gold.u_parking.cancel_exchange == gate.u_parking.cancel_exchange);
  assign same_unit_input[152] = (gold.u_parking.mark_apply == gate.u_parking.mark_apply);
  assign same_unit_input[153] = (gold.u_parking.bank_read_data == gate.u_parking.bank_read_data);
  assign same_unit_input[154] = (gold.ctx_ram0.enable == gate.ctx_ram0.enable);
  assign same_unit_input[155] = (gold.ctx_ram0.write == gate.ctx_ram0.write);
  assign same_unit_input[156] = (gold.ctx_ram0.address == gate.ctx_ram0.address);
  assign same_unit_input[157] = (gold.ctx_ram0.write_data == gate.ctx_ram0.write_data);
  assign same_unit_input[158] = (gold.ctx_ram0.write_mask == gate.ctx_ram0.write_mask);
  assign same_unit_input[159] = (gold.ctx_ram1.enable == gate.ctx_ram1.enable);
  assign same_unit_input[160] = (gold.ctx_ram1.write == gate.ctx_ram1.write);
  assign same_unit_input[161] = (gold.ctx_ram1.address == gate.ctx_ram1.address);
  assign same_unit_input[162] = (gold.ctx_ram1.write_data == gate.ctx_ram1.write_data);
  assign same_unit_input[163] = (gold.ctx_ram1.write_mask == gate.ctx_ram1.write_mask);
  assign same_unit_input[164] = (gold.tag_ram0.enable == gate.tag_ram0.enable);
  assign same_unit_input[165] = (gold.tag_ram0.write == gate.tag_ram0.write);
  assign same_unit_input[166] = (gold.tag_ram0.address == gate.tag_ram0.address);
  assign same_unit_input[167] = (gold.tag_ram0.write_data == gate.tag_ram0.write_data);
  assign same_unit_input[168] = (gold.tag_ram0.write_mask == gate.tag_ram0.write_mask);
  assign same_unit_input[169] = (gold.tag_ram1.enable == gate.tag_ram1.enable);
  assign same_unit_input[170] = (gold.tag_ram1.write == gate.tag_ram1.write);
  assign same_unit_input[171] = (gold.tag_ram1.address == gate.tag_ram1.address);
  assign same_unit_input[172] = (gold.tag_ram1.write_data == gate.tag_ram1.write_data);
  assign same_unit_input[173] = (gold.tag_ram1.write_mask == gate.tag_ram1.write_mask);
  assign same_unit_input[174] = (gold.sgl_bank0.enable == gate.sgl_bank0.enable);
  assign same_unit_input[175] = (gold.sgl_bank0.write == gate.sgl_bank0.write);
  assign same_unit_input[176] = (gold.sgl_bank0.address == gate.sgl_bank0.address);
  assign same_unit_input[177] = (gold.sgl_bank0.write_data == gate.sgl_bank0.write_data);
  assign same_unit_input[178] = (gold.sgl_bank0.write_mask == gate.sgl_bank0.write_mask);
  assign same_unit_input[179] = (gold.sgl_bank1.enable == gate.sgl_bank1.enable);
  assign same_unit_input[180] = (gold.sgl_bank1.write == gate.sgl_bank1.write);
  assign same_unit_input[181] = (gold.sgl_bank1.address == gate.sgl_bank1.address);
  assign same_unit_input[182] = (gold.sgl_bank1.write_data == gate.sgl_bank1.write_data);
  assign same_unit_input[183] = (gold.sgl_bank1.write_mask == gate.sgl_bank1.write_mask);
  assign same_unit_input[184] = (gold.sgl_bank2.enable == gate.sgl_bank2.enable);
  assign same_unit_input[185] = (gold.sgl_bank2.write == gate.sgl_bank2.write);
  assign same_unit_input[186] = (gold.sgl_bank2.address == gate.sgl_bank2.address);
  assign same_unit_input[187] = (gold.sgl_bank2.write_data == gate.sgl_bank2.write_data);
  assign same_unit_input[188] = (gold.sgl_bank2.write_mask == gate.sgl_bank2.write_mask);
  assign same_unit_input[189] = (gold.sgl_bank3.enable == gate.sgl_bank3.enable);
  assign same_unit_input[190] = (gold.sgl_bank3.write == gate.sgl_bank3.write);
  assign same_unit_input[191] = (gold.sgl_bank3.address == gate.sgl_bank3.address);
  assign same_unit_input[192] = (gold.sgl_bank3.write_data == gate.sgl_bank3.write_data);
  assign same_unit_input[193] = (gold.sgl_bank3.write_mask == gate.sgl_bank3.write_mask);
  assign same_unit_input[194] = (gold.park_bank0.enable == gate.park_bank0.enable);
  assign same_unit_input[195] = (gold.park_bank0.write == gate.park_bank0.write);
  assign same_unit_input[196] = (gold.park_bank0.address == gate.park_bank0.address);
  assign same_unit_input[197] = (gold.park_bank0.write_data == gate.park_bank0.write_data);
  assign same_unit_input[198] = (gold.park_bank0.write_mask == gate.park_bank0.write_mask);
  assign same_unit_input[199] = (gold.park_bank1.enable == gate.park_bank1.enable);
  assign same_unit_input[200] = (gold.park_bank1.write == gate.park_bank1.write);
  assign same_unit_input[201] = (gold.park_bank1.address == gate.park_bank1.address);
  assign same_unit_input[202] = (gold.park_bank1.write_data == gate.park_bank1.write_data);
  assign same_unit_input[203] = (gold.park_bank1.write_mask == gate.park_bank1.write_mask);
  assign same_unit_input[204] = (gold.park_bank2.enable == gate.park_bank2.enable);
  assign same_unit_input[205] = (gold.park_bank2.write == gate.park_bank2.write);
  assign same_unit_input[206] = (gold.park_bank2.address == gate.park_bank2.address);
  assign same_unit_input[207] = (gold.park_bank2.write_data == gate.park_bank2.write_data);
  assign same_unit_input[208] = (gold.park_bank2.write_mask == gate.park_bank2.write_mask);
  assign same_unit_input[209] = (gold.park_bank3.enable == gate.park_bank3.enable);
  assign same_unit_input[210] = (gold.park_bank3.write == gate.park_bank3.write);
  assign same_unit_input[211] = (gold.park_bank3.address == gate.park_bank3.address);
  assign same_unit_input[212] = (gold.park_bank3.write_data == gate.park_bank3.write_data);
  assign same_unit_input[213] = (gold.park_bank3.write_mask == gate.park_bank3.write_mask);

  // core registers
  logic [11:0] same_register;

  assign same_register[0] = (gold.flush == gate.flush);
  assign same_register[1] = (gold.flush_intake == gate.flush_intake);
  assign same_register[2] = (gold.flush_context == gate.flush_context);
  assign same_register[3] = (gold.flush_cache == gate.flush_cache);
  assign same_register[4] = (gold.flush_translator == gate.flush_translator);
  assign same_register[5] = (gold.flush_parking == gate.flush_parking);
  assign same_register[6] = (gold.drain_wait == gate.drain_wait);
  assign same_register[7] = (gold.writes_drained == gate.writes_drained);
  assign same_register[8] = (gold.flush_seen == gate.flush_seen);
  assign same_register[9] = (gold.reset_counts == gate.reset_counts);
  assign same_register[10] = (gold.drop_fetch_waiting == gate.drop_fetch_waiting);
  assign same_register[11] = (gold.reset_drops == gate.drops_left);

  always @(*) begin
    if (!started) begin
      assume (unit_rst_n == 5'd0);
      assume (&same_register);
    end
    assume (&same_unit_output);
    for (int index = 0; index < 35; index++) begin
      assert (same_output[index]);
    end
    for (int index = 0; index < 214; index++) begin
      assert (same_unit_input[index]);
    end
    for (int index = 0; index < 12; index++) begin
      assert (same_register[index]);
    end
  end

endmodule
