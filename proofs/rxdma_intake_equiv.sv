// Payload intake against its frozen revision, both copies fed the same inputs
module rxdma_intake_equiv
  import rxdma_core_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,
  input logic            flush,
  input logic            fc_rx_valid,
  input logic [63:0]     fc_rx_data,
  input logic            fc_rx_sof,
  input logic            fc_rx_eof,
  input logic [7:0]      fc_rx_keep,
  input logic            start_open,
  input logic            frame_room,
  input logic            replay_waiting,
  input logic            frame_held,
  input logic            hold_off,
  input logic            window_pop,
  input logic            op_ready
);

  logic            new_fc_rx_ready, frozen_fc_rx_ready;
  logic            new_live_start, frozen_live_start;
  token_t          new_live_token, frozen_live_token;
  beat_t           new_window_first, frozen_window_first;
  beat_t           new_window_second, frozen_window_second;
  logic            new_op_valid, frozen_op_valid;
  logic [7:0]      new_op_rctl, frozen_op_rctl;
  logic [15:0]     new_op_oxid, frozen_op_oxid;
  logic [7:0]      new_op_status, frozen_op_status;
  logic [63:0]     new_op_payload0, frozen_op_payload0;
  logic [63:0]     new_op_payload1, frozen_op_payload1;
  logic            new_event_drop_format, frozen_event_drop_format;
  logic            new_frame_partial, frozen_frame_partial;
  logic            new_frame_starting, frozen_frame_starting;
  logic            new_intake_idle, frozen_intake_idle;

  rxdma_intake u_new (
    .clk,
    .rst_n,
    .scan_en,
    .flush,
    .fc_rx_valid,
    .fc_rx_ready (new_fc_rx_ready),
    .fc_rx_data,
    .fc_rx_sof,
    .fc_rx_eof,
    .fc_rx_keep,
    .start_open,
    .frame_room,
    .replay_waiting,
    .frame_held,
    .hold_off,
    .live_start (new_live_start),
    .live_token (new_live_token),
    .window_first (new_window_first),
    .window_second (new_window_second),
    .window_pop,
    .op_valid (new_op_valid),
    .op_ready,
    .op_rctl (new_op_rctl),
    .op_oxid (new_op_oxid),
    .op_status (new_op_status),
    .op_payload0 (new_op_payload0),
    .op_payload1 (new_op_payload1),
    .event_drop_format (new_event_drop_format),
    .frame_partial (new_frame_partial),
    .frame_starting (new_frame_starting),
    .intake_idle (new_intake_idle)
  );

  rxdma_intake_frozen u_frozen (
    .clk,
    .rst_n,
    .scan_en,
    .flush,
    .fc_rx_valid,
    .fc_rx_ready (frozen_fc_rx_ready),
    .fc_rx_data,
    .fc_rx_sof,
    .fc_rx_eof,
    .fc_rx_keep,
    .start_open,
    .frame_room,
    .replay_waiting,
    .frame_held,
    .hold_off,
    .live_start (frozen_live_start),
    .live_token (frozen_live_token),
    .window_first (frozen_window_first),
    .window_second (frozen_window_second),
    .window_pop,
    .op_valid (frozen_op_valid),
    .op_ready,
    .op_rctl (frozen_op_rctl),
    .op_oxid (frozen_op_oxid),
    .op_status (frozen_op_status),
    .op_payload0 (frozen_op_payload0),
    .op_payload1 (frozen_op_payload1),
    .event_drop_format (frozen_event_drop_format),
    .frame_partial (frozen_frame_partial),
    .frame_starting (frozen_frame_starting),
    .intake_idle (frozen_intake_idle)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // Registers without a reset start with the same unknown value in both
  // copies. After the first cycle every register must match.
  `define SAME(name) \
    if (!started) assume (u_new.name == u_frozen.name); \
    else assert (u_new.name == u_frozen.name);

  always @(*) begin
    if (!started) assume (!rst_n);

    // outputs
    assert (new_fc_rx_ready == frozen_fc_rx_ready);
    assert (new_live_start == frozen_live_start);
    assert (new_live_token == frozen_live_token);
    assert (new_op_valid == frozen_op_valid);
    assert (new_op_rctl == frozen_op_rctl);
    assert (new_op_oxid == frozen_op_oxid);
    assert (new_op_status == frozen_op_status);
    assert (new_op_payload0 == frozen_op_payload0);
    assert (new_op_payload1 == frozen_op_payload1);
    assert (new_event_drop_format == frozen_event_drop_format);
    assert (new_frame_partial == frozen_frame_partial);
    assert (new_frame_starting == frozen_frame_starting);
    assert (new_intake_idle == frozen_intake_idle);

    // The window registers of the new copy take push_beat while their entry
    // is empty, so the window's data and flags are compared only where the
    // entry is valid. The frozen copy underflows its count on a pop of an
    // empty FIFO, which the translator never asks for.
    assume (!window_pop || frozen_window_first.valid);

    assert (new_window_first.valid == frozen_window_first.valid);
    assert (new_window_second.valid == frozen_window_second.valid);
    if (frozen_window_first.valid) begin
      assert (new_window_first.data == frozen_window_first.data);
      assert (new_window_first.count == frozen_window_first.count);
      assert (new_window_first.last == frozen_window_first.last);
      assert (new_window_first.long_frame == frozen_window_first.long_frame);
    end
    if (frozen_window_second.valid) begin
      assert (new_window_second.data == frozen_window_second.data);
      assert (new_window_second.count == frozen_window_second.count);
      assert (new_window_second.last == frozen_window_second.last);
      assert (new_window_second.long_frame == frozen_window_second.long_frame);
    end

    // FIFO bookkeeping and the data registers of the new copy
    assert (u_new.fifo_count <= 4'd8);
    assert (u_new.write_pointer - u_new.read_pointer == u_new.fifo_count[2:0]);
    assert (!u_new.ready_q || u_new.fifo_count != 4'd8);
    if (u_new.fifo_count != 4'd0) begin
      assert (u_new.first_data == u_new.fifo[u_new.read_pointer].data);
    end
    if (u_new.fifo_count > 4'd1) begin
      assert (u_new.second_data == u_new.fifo[u_new.read_pointer + 3'd1].data);
    end

    // registers
    `SAME(state)
    `SAME(header_beats)
    `SAME(payload_beats)
    `SAME(rctl)
    `SAME(end_sequence)
    `SAME(responder_sent)
    `SAME(dfctl_zero)
    `SAME(config_beats)
    `SAME(drop_format_q)
    `SAME(op_oxid)
    `SAME(resume_header)
    `SAME(resume_rctl)
    `SAME(op_payload0)
    `SAME(op_payload1)
    `SAME(event_drop_format)
    `SAME(write_pointer)
    `SAME(read_pointer)
    `SAME(fifo_count)
    `SAME(ready_q)
    `SAME(g_fifo[0].stored)
    `SAME(g_fifo[1].stored)
    `SAME(g_fifo[2].stored)
    `SAME(g_fifo[3].stored)
    `SAME(g_fifo[4].stored)
    `SAME(g_fifo[5].stored)
    `SAME(g_fifo[6].stored)
    `SAME(g_fifo[7].stored)
  end

  `undef SAME

endmodule
