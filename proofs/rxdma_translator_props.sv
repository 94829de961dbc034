// Reset of the translator's error-end flag, bound into rxdma_translator
module rxdma_translator_props (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [3:0] state,
  input logic       select_replay,
  input logic       select_live,
  input logic       select_held,
  input logic       bypass_live
);

  // code of translator_state_t
  localparam logic [3:0] IDLE = 4'd0;

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // functional mode, scan_en opens every clock gate
  always @(*) assume (!scan_en);

  // A reset leaves active_error_end as it was only in a copy without its
  // reset. Every frame selection writes the flag, so the two copies agree
  // again after the first one. Until then the translator must stay idle,
  // where the flag is not read.
  logic unwritten = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      unwritten <= 1'b1;
    end else if (select_replay || select_live || select_held || bypass_live) begin
      unwritten <= 1'b0;
    end
  end

  always @(*) begin
    if (started && unwritten) assert (state == IDLE);
  end

endmodule

bind rxdma_translator rxdma_translator_props u_props (.*, .state(4'(state)));
