// Memory write requests. A write entry gives the low window bits, the
// regions that hold its rows and the first and last byte, and address
// entries ahead of it give the upper window bits. The writer reads the
// regions on port B of wr_ram0/1, swapping the two dwords when the request
// starts on an odd dword, and sends one header beat and the data beats. Reads
// run ahead into a small beat buffer, so a full window leaves in 17
// back-to-back beats. Entries are retired in order, a write entry once its
// last beat has been taken.
module rxdma_pcie_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  // descriptor entries
  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  logic [40:0] descriptor,
  output logic        retire,

  // port B of wr_ram0 and wr_ram1
  output logic        ram_read,
  output logic [7:0]  ram_address_low,
  output logic [7:0]  ram_address_high,
  input  logic [31:0] ram_data_low,
  input  logic [31:0] ram_data_high,

  // memory write requests
  output logic        pcie_wr_valid,
  input  logic        pcie_wr_ready,
  output logic [63:0] pcie_wr_data,
  output logic        pcie_wr_sop,
  output logic        pcie_wr_eop,
  output logic [5:0]  pcie_wr_len,
  output logic [3:0]  pcie_wr_first_be,
  output logic [3:0]  pcie_wr_last_be,

  output logic        busy
);

  // entry fields
  logic        address_entry;
  logic        absorb;
  logic [23:0] upper_high;
  logic [23:0] upper_low;
  logic [8:0]  window_low;
  logic [5:0]  first_quarter;
  logic [5:0]  second_quarter;
  logic [4:0]  high_half;
  logic [6:0]  first_byte;
  logic [6:0]  last_byte;
  logic [5:0]  length;
  logic [4:0]  beats;
  logic [3:0]  start_enables;
  logic [3:0]  end_enables;
  logic        single;
  logic        issue_load;
  logic        header_load;
  logic        upper_high_clk;
  logic        upper_low_clk;

  // issue stage
  logic        issue_valid;
  logic [5:0]  issue_first_quarter;
  logic [5:0]  issue_second_quarter;
  logic [4:0]  issue_high_half;
  logic [3:0]  issue_row_low;
  logic [3:0]  issue_row_high;
  logic [3:0]  read_row_low;
  logic        issue_swap;
  logic        issue_spare;
  logic [4:0]  issue_beats;
  logic        issue_orphan;
  logic        abort;
  logic        credit;
  logic        issue;
  logic        issue_load_clk;
  logic        issue_step_clk;
  logic        read_clk;

  // header waiting for the output
  logic        header_valid;
  logic [61:0] header_address;
  logic [5:0]  header_length;
  logic [3:0]  header_first_be;
  logic [3:0]  header_last_be;
  logic        header_clk;

  // read pipeline
  logic        read_valid;
  logic        read_swap;
  logic        read_eop;
  logic        read_release;
  logic        data_valid;
  logic        data_swap;
  logic        data_eop;
  logic        data_release;
  logic [65:0] beat_in;

  // beat buffer
  logic [65:0] beat_storage [4];
  logic [1:0]  beat_write;
  logic [1:0]  beat_read;
  logic [2:0]  beat_count;
  logic [65:0] beat_head;
  logic        out_release;
  logic        beat_pop;

  // retirement
  logic        write_done;
  logic [1:0]  leading;
  logic [1:0]  group_leading [4];
  logic [1:0]  group_write;
  logic [1:0]  group_read;
  logic [2:0]  owed;

  // output
  logic        in_write;
  logic        discard;
  logic        out_free;
  logic        take_header;
  logic        take_beat;
  logic        drop_beat;

  // descriptor stage
  // The descriptor is taken into a register before its fields are decoded,
  // so that the crossing's read pointer and head mux do not reach the header
  // registers in the same cycle (run 11, -1.07 ns).
  logic        staged_valid;
  logic        staged_issued;
  logic [40:0] staged;
  logic        staged_clk;

  assign descriptor_ready = (!staged_valid || header_load || absorb) && !discard && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (flush) begin
      staged_valid <= 1'b0;
    end else if (descriptor_ready) begin
      staged_valid <= descriptor_valid;
    end
  end

  rxdma_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (descriptor_ready & descriptor_valid),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= descriptor;
  end

  assign address_entry = staged[40];
  assign window_low = staged[39:31];
  assign first_quarter = staged[30:25];
  assign second_quarter = staged[24:19];
  assign high_half = staged[18:14];
  assign first_byte = staged[13:7];
  assign last_byte = staged[6:0];
  assign length = {1'b0, last_byte[6:2]} - {1'b0, first_byte[6:2]} + 6'd1;
  assign beats = 5'((length + 6'd1) >> 1);
  assign start_enables = 4'b1111 << first_byte[1:0];
  assign end_enables = 4'b1111 >> (2'd3 - last_byte[1:0]);
  assign single = (length == 6'd1);

  // An address entry sets window bits 56:33 or 32:9 for the writes behind it
  // and leaves the stage at once.
  assign absorb = staged_valid & address_entry & ~flush;

  rxdma_clock_gate u_upper_high_gate (
    .clk         (clk),
    .enable      (absorb & staged[39]),
    .test_enable (scan_en),
    .gated_clk   (upper_high_clk)
  );

  always_ff @(posedge upper_high_clk) begin
    upper_high <= staged[23:0];
  end

  rxdma_clock_gate u_upper_low_gate (
    .clk         (clk),
    .enable      (absorb & ~staged[39]),
    .test_enable (scan_en),
    .gated_clk   (upper_low_clk)
  );

  always_ff @(posedge upper_low_clk) begin
    upper_low <= staged[23:0];
  end

  // Descriptor load. The issue stage takes a write as soon as the write ahead
  // has issued its last read, and the stage keeps it until the header
  // register is free as well. A short write thus waits for its header behind
  // a long one while the next write's reads are already under way, and the
  // link sees no gap after it.
  assign issue_load = staged_valid & ~address_entry & ~staged_issued & ~issue_valid & ~discard & ~flush;
  assign header_load = staged_valid & ~address_entry & (staged_issued | issue_load) & ~header_valid & ~discard & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_issued <= 1'b0;
    end else if (flush || header_load) begin
      staged_issued <= 1'b0;
    end else if (issue_load) begin
      staged_issued <= 1'b1;
    end
  end

  // header register
  rxdma_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_address <= {upper_high, upper_low, window_low, first_byte[6:2]};
    header_length <= length;
    header_first_be <= single ? (start_enables & end_enables) : start_enables;
    header_last_be <= single ? 4'b0000 : end_enables;
  end

  // On a core reset, a request whose header has not reached the output is
  // dropped, and one whose header has gone out is finished.
  assign abort = flush & header_valid;
  assign credit = ({1'b0, beat_count} + {3'b000, read_valid} + {3'b000, data_valid}) < 4'd4;
  assign issue = issue_valid & credit & ~abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_orphan <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      if (issue_load) begin
        issue_valid <= 1'b1;
      end else if (abort || (issue && issue_beats == 5'd1)) begin
        issue_valid <= 1'b0;
      end

      if (issue_load) begin
        issue_orphan <= 1'b0;
      end else if (flush && issue_valid) begin
        issue_orphan <= 1'b1;
      end

      if (header_load) begin
        header_valid <= 1'b1;
      end else if (abort || take_header) begin
        header_valid <= 1'b0;
      end
    end
  end

  // issue stage
  rxdma_clock_gate u_issue_load_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_load_clk)
  );

  always_ff @(posedge issue_load_clk) begin
    issue_first_quarter <= first_quarter;
    issue_second_quarter <= second_quarter;
    issue_high_half <= high_half;
    issue_swap <= first_byte[2];
    issue_spare <= first_byte[2] & length[0];
  end

  rxdma_clock_gate u_issue_step_gate (
    .clk         (clk),
    .enable      (issue_load | issue),
    .test_enable (scan_en),
    .gated_clk   (issue_step_clk)
  );

  always_ff @(posedge issue_step_clk) begin
    if (issue_load) begin
      issue_row_high <= 4'd0;
      issue_row_low <= {3'b000, first_byte[2]};
      issue_beats <= beats;
    end else begin
      issue_row_high <= issue_row_high + 4'd1;
      issue_row_low <= issue_row_low + 4'd1;
      issue_beats <= issue_beats - 5'd1;
    end
  end

  // Port B read, then data registered after the dword swap. The rows count
  // from the write's first row. Rows 0 to 3 are in the first quarter, 4 to 7
  // in the second and 8 to 15 in the half. The last beat of a request that
  // starts on an odd dword and has an odd length sends no wr_ram0 dword, and
  // its wr_ram0 read stays on the last row, because the row after it may
  // belong to another write.
  assign read_row_low = (issue_spare && issue_beats == 5'd1) ? issue_row_high : issue_row_low;

  function automatic logic [7:0] region_row(logic [3:0] row, logic [5:0] first, logic [5:0] second, logic [4:0] half);
    if (row[3]) begin
      return {half, row[2:0]};
    end else if (row[2]) begin
      return {second, row[1:0]};
    end else begin
      return {first, row[1:0]};
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      ram_read <= issue;
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  rxdma_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ram_address_low <= region_row(read_row_low, issue_first_quarter, issue_second_quarter, issue_high_half);
    ram_address_high <= region_row(issue_row_high, issue_first_quarter, issue_second_quarter, issue_high_half);
    read_swap <= issue_swap;
    read_eop <= (issue_beats == 5'd1);
    read_release <= (issue_beats == 5'd1) & ~issue_orphan & ~flush;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_swap <= read_swap;
      data_eop <= read_eop;
      data_release <= read_release;
    end
  end

  assign beat_in = data_swap ? {data_release, data_eop, ram_data_low, ram_data_high} : {data_release, data_eop, ram_data_high, ram_data_low};

  // Retirement. A write entry is retired once the request's last beat has
  // been taken, so that regions back in the coalescer mean their bytes have
  // left the block, and the address entries just ahead of it go with it.
  // Each write keeps their number in a small queue from its issue load to its
  // last beat, which at most three writes share, and the entries owed are
  // retired one per cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= pcie_wr_valid & pcie_wr_ready & pcie_wr_eop & out_release & ~flush;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leading <= 2'd0;
    end else if (flush || issue_load) begin
      leading <= 2'd0;
    end else if (absorb) begin
      leading <= leading + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      group_leading[group_write] <= leading;
    end
  end

  assign retire = (owed != 3'd0) & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_write <= 2'd0;
      group_read <= 2'd0;
      owed <= 3'd0;
    end else if (flush) begin
      group_write <= 2'd0;
      group_read <= 2'd0;
      owed <= 3'd0;
    end else begin
      group_write <= group_write + {1'b0, issue_load};
      group_read <= group_read + {1'b0, write_done};
      owed <= owed + (write_done ? {1'b0, group_leading[group_read]} + 3'd1 : 3'd0) - {2'b00, retire};
    end
  end

  // beat buffer
  for (genvar entry = 0; entry < 4; entry++) begin : g_beat
    logic        entry_clk;
    logic [65:0] word;

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid && beat_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= beat_in;
    end

    assign beat_storage[entry] = word;
  end

  assign beat_head = beat_storage[beat_read];
  assign beat_pop = take_beat | drop_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write <= 2'd0;
      beat_read <= 2'd0;
      beat_count <= 3'd0;
    end else begin
      beat_write <= beat_write + {1'b0, data_valid};
      beat_read <= beat_read + {1'b0, beat_pop};
      beat_count <= beat_count + {2'b00, data_valid} - {2'b00, beat_pop};
    end
  end

  // output register
  assign out_free = ~pcie_wr_valid | pcie_wr_ready;
  assign take_header = out_free & ~in_write & header_valid & ~discard & ~flush;
  assign take_beat = out_free & in_write & (beat_count != 3'd0);
  assign drop_beat = discard & ~in_write & (beat_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcie_wr_valid <= 1'b0;
      in_write <= 1'b0;
    end else begin
      if (take_header || take_beat) begin
        pcie_wr_valid <= 1'b1;
      end else if (out_free) begin
        pcie_wr_valid <= 1'b0;
      end

      if (take_header) begin
        in_write <= 1'b1;
      end else if (take_beat && beat_head[64]) begin
        in_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcie_wr_sop <= 1'b0;
      pcie_wr_eop <= 1'b0;
    end else if (take_header) begin
      pcie_wr_sop <= 1'b1;
      pcie_wr_eop <= 1'b0;
    end else if (take_beat) begin
      pcie_wr_sop <= 1'b0;
      pcie_wr_eop <= beat_head[64];
    end
  end

  // output header fields
  logic out_header_clk;

  rxdma_clock_gate u_out_header_gate (
    .clk         (clk),
    .enable      (take_header || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_header_clk)
  );

  always_ff @(posedge out_header_clk or negedge rst_n) begin
    if (!rst_n) begin
      pcie_wr_len <= 6'd0;
      pcie_wr_first_be <= 4'd0;
      pcie_wr_last_be <= 4'd0;
    end else begin
      pcie_wr_len <= header_length;
      pcie_wr_first_be <= header_first_be;
      pcie_wr_last_be <= header_last_be;
    end
  end

  // The data register loads whenever the output is free, and what it loads
  // is chosen by in_write alone, so pcie_wr_ready reaches the enable through
  // one gate (run 11 had -0.84 ns into 64 enables). The data only count
  // while pcie_wr_valid is high, which take_header and take_beat still
  // decide.
  logic out_data_clk;

  rxdma_clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    pcie_wr_data <= in_write ? beat_head[63:0] : {header_address, 2'b00};
  end

  // A core reset empties the retirement queue, so the request that it lets
  // finish must not retire anything. Its last beat can leave long after the
  // flush, and always while discard is still set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_release <= 1'b0;
    end else if (flush || take_header) begin
      out_release <= 1'b0;
    end else if (take_beat) begin
      out_release <= beat_head[65] & ~discard;
    end
  end

  // After a core reset every beat behind the finished request is thrown away
  // until the pipeline is empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (flush) begin
      discard <= 1'b1;
    end else if (!in_write && !issue_valid && !read_valid && !data_valid && beat_count == 3'd0) begin
      discard <= 1'b0;
    end
  end

  assign busy = staged_valid | issue_valid | header_valid | read_valid | data_valid | (beat_count != 3'd0) | pcie_wr_valid | in_write | discard;

`ifndef SYNTHESIS
  // The queue holds every write from its issue load to its last beat, and a
  // write has at most two address entries ahead of it.
  always @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!issue_load || 2'(group_write - group_read) != 2'd3)
      else $error("more than three writes between issue load and last beat");
      assert (!absorb || leading != 2'd2)
      else $error("a third address entry ahead of one write");
      assert (!write_done || group_write != group_read)
      else $error("a write completed that was never loaded");
      assert (owed <= 3'd4)
      else $error("retirement fell behind");
    end
  end
`endif

endmodule
