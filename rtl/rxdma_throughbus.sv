// Transmit through-bus: two core-clock register stages, no reset
module rxdma_throughbus (
  input  logic         clk,
  input  logic [143:0] bus_in,
  output logic [143:0] bus_out
);

  logic [143:0] north_stage;

  always_ff @(posedge clk) begin
    north_stage <= bus_in;
    bus_out <= north_stage;
  end

endmodule
