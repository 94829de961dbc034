// Bank arbitration checks inside the SGL cache, bound into every instance of rxdma_sgl_cache
module rxdma_sgl_bank_check (
  input logic                clk,
  input logic                rst_n,
  input logic                flush,
  input logic                fill_request,
  input logic [1:0]          fill_bank,
  input logic                fill_grant,
  input logic                slot_reads_entry,
  input logic [1:0]          slot_index,
  input logic [5:0]          slot_set,
  input logic                c3_valid,
  input logic                inject_translator,
  input logic                inject_prefetch,
  input logic                lookup_stall,
  input logic [3:0]          bank_enable,
  input logic [3:0]          bank_write,
  input logic [3:0][7:0]     bank_address,
  input logic [63:0]         bank_write_data,
  input logic [3:0][63:0]    bank_read_data
);

  localparam int WAIT_BOUND = 24;
  // The core pipeline section bounds a run of entry reads of one pair at three
  localparam int IN_A_ROW = 3;

  int          refused_run = 0;
  int          refused_run_max = 0;
  int          runs_at_max = 0;
  int          waited = 0;
  int          pair_run = 0;
  int          pair_run_max = 0;
  logic        pair_last = 0;
  longint      beats = 0;
  longint      refused_cycles = 0;
  longint      reads_checked = 0;
  longint      cycle = 0;
  longint      next_summary = 512;
  logic [2:0]  stall_history = 0;
  logic        read_expected = 0;
  logic        read_expected_pair = 0;
  logic [6:0]  read_expected_row = 0;
  logic [3:0]  read_pending = 0;
  logic [63:0] read_value [4];
  logic        read_known [4];
  logic [63:0] shadow [4][256];
  bit          shadow_known [4][256];

  function automatic void fail(string why);
    $error("SGL bank check: %s (core cycle %0d)", why, cycle);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || flush) begin
      refused_run = 0;
      waited = 0;
      pair_run = 0;
      read_expected <= 0;
      stall_history <= 0;
    end else begin
      // refusals of one beat
      if (fill_request && !fill_grant) begin
        refused_run++;
        waited++;
        refused_cycles++;
        if (refused_run == IN_A_ROW + 1) begin
          fail($sformatf("fill beat to sgl_bank%0d refused %0d cycles in a row", fill_bank, refused_run));
        end
        if (waited == WAIT_BOUND + 1) begin
          fail($sformatf("fill beat to sgl_bank%0d not granted within %0d cycles of its request", fill_bank,
                         WAIT_BOUND));
        end
      end else begin
        if (refused_run > refused_run_max) begin
          refused_run_max = refused_run;
          runs_at_max = 0;
          $display("[SGL bank check] a fill beat was refused %0d cycles in a row (cycle %0d)", refused_run, cycle);
        end
        if (refused_run == refused_run_max && refused_run > 0) runs_at_max++;
        refused_run = 0;
        waited = 0;
      end
      if (fill_request && fill_grant) beats++;
      if (beats == next_summary) begin
        $display("[SGL bank check] %0d fill beats, %0d refused cycles, longest refusal run %0d (%0d times)", beats,
                 refused_cycles, refused_run_max, runs_at_max);
        $display("[SGL bank check] %0d bank reads compared with the last write", reads_checked);
        next_summary = 2 * next_summary;
      end

      // one pair read in at most three cycles in a row, the claim that keeps the wait counter below 20
      if (slot_reads_entry && (pair_run == 0 || slot_index[0] == pair_last)) pair_run++;
      else pair_run = slot_reads_entry ? 1 : 0;
      pair_last = slot_index[0];
      if (pair_run == IN_A_ROW + 1) fail($sformatf("pair %0d read in %0d cycles in a row", pair_last, pair_run));
      if (pair_run > pair_run_max) begin
        pair_run_max = pair_run;
        $display("[SGL bank check] one pair read in %0d cycles in a row (cycle %0d)", pair_run, cycle);
      end

      // pipeline's side of the rule: no start or probe while lookup_stall is set
      if (c3_valid && stall_history[2]) fail("cycle-3 slot of a lookup that started while lookup_stall was set");
      if ((inject_translator || inject_prefetch) && lookup_stall) fail("probe injected while lookup_stall was set");
      stall_history <= {stall_history[1:0], lookup_stall};

      // the read of a cycle-3 slot reaches both banks of its pair at the next edge, with no write
      if (read_expected) begin
        for (int half = 0; half < 2; half++) begin
          automatic int bank = 2 * read_expected_pair + half;
          if (!bank_enable[bank] || bank_write[bank]) begin
            fail($sformatf("entry read of pair %0d lost at sgl_bank%0d (enable %b, write %b)", read_expected_pair,
                           bank, bank_enable[bank], bank_write[bank]));
          end else if (bank_address[bank][6:0] != read_expected_row) begin
            fail($sformatf("entry read at sgl_bank%0d row 0x%02x, expected row 0x%02x", bank, bank_address[bank][6:0],
                           read_expected_row));
          end
        end
      end
      read_expected <= slot_reads_entry;
      read_expected_pair <= slot_index[0];
      read_expected_row <= {slot_set, slot_index[1]};

      // a bank is never written while the other bank of its pair is enabled
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_enable[bank] && bank_write[bank] && bank_enable[bank ^ 1]) begin
          fail($sformatf("sgl_bank%0d written while sgl_bank%0d is enabled (write %b)", bank, bank ^ 1,
                         bank_write[bank ^ 1]));
        end
      end
    end

    // read data against the last value written at that address, also through a flush, since a
    // write registered before it still lands
    for (int bank = 0; bank < 4; bank++) begin
      if (read_pending[bank] && read_known[bank] && bank_read_data[bank] !== read_value[bank]) begin
        fail($sformatf("sgl_bank%0d read 0x%016h, last written 0x%016h", bank, bank_read_data[bank], read_value[bank]));
      end
      if (read_pending[bank] && read_known[bank]) reads_checked++;
    end
    for (int bank = 0; bank < 4; bank++) begin
      read_pending[bank] <= bank_enable[bank] && !bank_write[bank];
      read_value[bank] <= shadow[bank][bank_address[bank]];
      read_known[bank] <= shadow_known[bank][bank_address[bank]];
      if (bank_enable[bank] && bank_write[bank]) begin
        shadow[bank][bank_address[bank]] = bank_write_data;
        shadow_known[bank][bank_address[bank]] = 1;
      end
    end
  end

endmodule

bind rxdma_sgl_cache rxdma_sgl_bank_check u_bank_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .flush             (flush),
  .fill_request      (fill_request),
  .fill_bank         (fill_bank),
  .fill_grant        (fill_grant),
  .slot_reads_entry  (slot_reads_entry),
  .slot_index        (slot_index),
  .slot_set          (slot_line[5:0]),
  .c3_valid          (c3_valid),
  .inject_translator (inject_translator),
  .inject_prefetch   (inject_prefetch),
  .lookup_stall      (lookup_stall),
  .bank_enable       (bank_enable),
  .bank_write        (bank_write),
  .bank_address      (bank_address),
  .bank_write_data   (bank_write_data),
  .bank_read_data    (bank_read_data)
);
