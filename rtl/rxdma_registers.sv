// Configuration registers, counters and the response buffer. Each
// configuration operation from the core is answered by one response, which
// is captured whole and then copied word by word into an eight-word queue
// whose head drives cfg_rsp.
module rxdma_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // operations from the core pipeline
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [7:0]   cfg_rctl,
  input  logic [15:0]  cfg_oxid,
  input  logic [7:0]   cfg_status,
  input  logic [15:0]  cfg_address,
  input  logic [31:0]  cfg_write_data,
  input  logic [127:0] cfg_context,

  // responses
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [31:0]  cfg_rsp_data,
  output logic         cfg_rsp_last,

  // counter events, in register address order from DATA_FRAMES
  input  logic [13:0]  events,

  // status
  input  logic [2:0]   parked_frames,
  input  logic [3:0]   reads_outstanding,
  input  logic [3:0]   retired_tags,
  input  logic         sweep_active,
  input  logic         core_idle,
  input  logic         coalescer_idle,
  input  logic         pcie_busy,

  // settings
  output logic         prefetch_enable,
  output logic [15:0]  idle_close,
  output logic [19:0]  cpl_timeout
);

  localparam logic [31:0] BLOCK_ID = 32'h5258_4441;
  localparam logic [7:0] REGISTER_WRITE = 8'hF0;
  localparam logic [7:0] REGISTER_READ = 8'hF1;
  localparam logic [7:0] CONTEXT_READ = 8'hF3;

  logic [31:0] counter [14];
  logic [31:0] status;
  logic [31:0] read_value;
  logic        known;
  logic        writable;
  logic        accept;
  logic [7:0]  response_status;
  logic [2:0]  response_length;
  logic        write_register;

  // capture and copy
  logic        running;
  logic        pending;
  logic [2:0]  copy_index;
  logic [2:0]  copy_length;
  logic [31:0] copy_word [5];
  logic        capture_clk;
  logic [31:0] push_word;
  logic        push_last;
  logic        push;

  // queue
  logic [32:0] queue [8];
  logic [3:0]  queue_count;
  logic        pop;
  logic [11:0] unused_write_data;

  assign unused_write_data = cfg_write_data[31:20];

  // status and read decode
  assign status = {16'd0, retired_tags, reads_outstanding, 1'b0, parked_frames, 2'b00, sweep_active, core_idle & coalescer_idle & ~pcie_busy};

  always_comb begin
    read_value = 32'd0;
    known = 1'b1;
    writable = 1'b0;
    case (cfg_address)
      16'h0000: read_value = BLOCK_ID;
      16'h0004: begin
        read_value = {31'd0, prefetch_enable};
        writable = 1'b1;
      end
      16'h0008: begin
        read_value = {16'd0, idle_close};
        writable = 1'b1;
      end
      16'h000C: begin
        read_value = {12'd0, cpl_timeout};
        writable = 1'b1;
      end
      16'h0010: read_value = status;
      16'h0020: read_value = counter[0];
      16'h0024: read_value = counter[1];
      16'h0028: read_value = counter[2];
      16'h002C: read_value = counter[3];
      16'h0030: read_value = counter[4];
      16'h0034: read_value = counter[5];
      16'h0038: read_value = counter[6];
      16'h003C: read_value = counter[7];
      16'h0040: read_value = counter[8];
      16'h0044: read_value = counter[9];
      16'h0048: read_value = counter[10];
      16'h004C: read_value = counter[11];
      16'h0050: read_value = counter[12];
      16'h0054: read_value = counter[13];
      default: known = 1'b0;
    endcase
  end

  // operation outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign cfg_ready = running & ~pending & (queue_count <= 4'd3);
  assign accept = cfg_valid & cfg_ready;

  always_comb begin
    response_status = cfg_status;
    if (cfg_status == 8'd0) begin
      if (cfg_rctl == REGISTER_WRITE && !writable) begin
        response_status = 8'd1;
      end
      if (cfg_rctl == REGISTER_READ && !known) begin
        response_status = 8'd1;
      end
    end
  end

  always_comb begin
    response_length = 3'd1;
    if (response_status == 8'd0 && cfg_rctl == REGISTER_READ) begin
      response_length = 3'd2;
    end
    if (response_status == 8'd0 && cfg_rctl == CONTEXT_READ) begin
      response_length = 3'd5;
    end
  end

  assign write_register = accept & (cfg_rctl == REGISTER_WRITE) & (response_status == 8'd0);

  // settings
  logic idle_close_load;
  logic idle_close_gclk;
  logic cpl_timeout_load;
  logic cpl_timeout_gclk;

  // Gates of flops with a reset open in reset as well. A reset that is low
  // from time zero gives no edge, so only a clock edge clears them in
  // simulation.
  assign idle_close_load = (write_register && cfg_address == 16'h0008) || !rst_n;
  assign cpl_timeout_load = (write_register && cfg_address == 16'h000C) || !rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_enable <= 1'b1;
    end else if (write_register && cfg_address == 16'h0004) begin
      prefetch_enable <= cfg_write_data[0];
    end
  end

  rxdma_clock_gate u_idle_close_gate (
    .clk         (clk),
    .enable      (idle_close_load),
    .test_enable (scan_en),
    .gated_clk   (idle_close_gclk)
  );

  always_ff @(posedge idle_close_gclk or negedge rst_n) begin
    if (!rst_n) begin
      idle_close <= 16'd64;
    end else begin
      idle_close <= cfg_write_data[15:0];
    end
  end

  rxdma_clock_gate u_cpl_timeout_gate (
    .clk         (clk),
    .enable      (cpl_timeout_load),
    .test_enable (scan_en),
    .gated_clk   (cpl_timeout_gclk)
  );

  always_ff @(posedge cpl_timeout_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_timeout <= 20'd16384;
    end else begin
      cpl_timeout <= cfg_write_data[19:0];
    end
  end

  // capture the whole response
  rxdma_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    copy_word[0] <= {response_status, cfg_rctl, cfg_oxid};
    copy_word[1] <= (cfg_rctl == REGISTER_READ) ? read_value : cfg_context[31:0];
    copy_word[2] <= cfg_context[63:32];
    copy_word[3] <= cfg_context[95:64];
    copy_word[4] <= cfg_context[127:96];
    copy_length <= response_length;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      copy_index <= 3'd0;
    end else if (accept) begin
      pending <= 1'b1;
      copy_index <= 3'd0;
    end else if (push) begin
      pending <= ~push_last;
      copy_index <= copy_index + 3'd1;
    end
  end

  assign push = pending;
  assign push_word = copy_word[copy_index];
  assign push_last = (copy_index == copy_length - 3'd1);

  // response queue, head in entry 0
  assign pop = cfg_rsp_valid & cfg_rsp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
      cfg_rsp_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
      cfg_rsp_valid <= (queue_count + {3'd0, push} - {3'd0, pop}) != 4'd0;
    end
  end

  // Each entry loads behind its own gate on a push or a pop. cfg_rsp_ready
  // only selects between two count compares and opens the gate, so the
  // enable meets the gate's setup inside the west port budget.
  logic [7:0] queue_load;
  logic [7:0] queue_gclk;

  for (genvar entry = 0; entry < 8; entry++) begin : g_queue
    logic [32:0] next_entry;
    logic        from_push;

    if (entry < 7) begin : g_shift
      assign next_entry = queue[entry+1];
    end else begin : g_last
      assign next_entry = 33'd0;
    end

    assign from_push = push & (pop ? (queue_count == 4'(entry + 1)) : (queue_count == 4'(entry)));
    assign queue_load[entry] = from_push || pop || !rst_n;

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (queue_gclk[entry])
    );

    always_ff @(posedge queue_gclk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        queue[entry] <= 33'd0;
      end else begin
        queue[entry] <= from_push ? {push_last, push_word} : next_entry;
      end
    end
  end

  assign cfg_rsp_data = queue[0][31:0];
  assign cfg_rsp_last = queue[0][32];

  // counters
  for (genvar index = 0; index < 14; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    rxdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (events[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

endmodule
