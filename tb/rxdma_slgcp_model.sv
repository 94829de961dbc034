// Model of the kit's clock gate sg13g2_slgcp_1 for Verilator runs outside sign-off
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q = GATE | SCE;
  end

  assign GCLK = CLK & open_q;

endmodule
