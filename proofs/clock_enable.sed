# Gated registers as clock-enabled registers, for the equivalence proofs
s/always_ff @(posedge entry_clk\[slot\])/always_ff @(posedge clk) if (entry_enable[slot] || scan_en)/
s/always_ff @(posedge pair_clk\[pair\])/always_ff @(posedge clk) if (pair_load[pair] || scan_en)/
s/always_ff @(posedge buffer_clk\[beat\])/always_ff @(posedge clk) if (buffer_load[beat] || scan_en)/
