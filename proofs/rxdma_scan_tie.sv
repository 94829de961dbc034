// scan_out of the RTL, bound into rxdma
module rxdma_scan_tie (
  input logic [7:0] scan_out
);

  // Chains are stitched after synthesis, so the RTL ties every chain output
  // low in every mode.
  always @(*) assert (scan_out == 8'd0);

endmodule

bind rxdma rxdma_scan_tie u_scan_tie (.scan_out(scan_out));
