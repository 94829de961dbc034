// Behind flag of the translator in context read and activation, bound into rxdma_translator
module rxdma_active_behind_props (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [3:0] state,
  input logic       active_behind
);

  // codes of translator_state_t
  localparam logic [3:0] CTX_READ = 4'd1;
  localparam logic [3:0] ACTIVATE = 4'd2;

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // functional mode, scan_en opens every clock gate
  always @(*) assume (!scan_en);

  // Activation holds active_behind when it discards a frame, and a copy that
  // clears it there differs from the RTL only if the flag can be set in
  // activation. Every frame selection clears it, and only activation sets
  // it, on its way to parking.
  always @(*) begin
    if (started && (state == CTX_READ || state == ACTIVATE)) assert (!active_behind);
  end

endmodule

bind rxdma_translator rxdma_active_behind_props u_active_behind (.*, .state(4'(state)));
