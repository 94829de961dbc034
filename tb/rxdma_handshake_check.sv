// Valid/ready rule on one output link: a beat once offered is held unchanged until taken
module rxdma_handshake_check #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             exempt,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               violations,
  output int               transfers
);

  logic             offered = 0;
  logic [WIDTH-1:0] held = '0;
  logic             was_exempt = 1;

  initial begin
    violations = 0;
    transfers = 0;
  end

  always @(posedge clk) begin
    if (!exempt && !was_exempt && offered) begin
      if (!valid || payload != held) violations <= violations + 1;
    end
    if (valid && ready) transfers <= transfers + 1;
    offered <= valid && !ready;
    held <= payload;
    was_exempt <= exempt;
  end

endmodule
