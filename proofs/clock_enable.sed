# Gated registers as clock-enabled registers, for the equivalence proofs
s/always_ff @(posedge entry_clk\[slot\])/always_ff @(posedge clk) if (entry_enable[slot] || scan_en)/
s/always_ff @(posedge pair_clk\[pair\])/always_ff @(posedge clk) if (pair_load[pair] || scan_en)/
s/always_ff @(posedge buffer_clk\[beat\])/always_ff @(posedge clk) if (buffer_load[beat] || scan_en)/
# A group's gated clock <group>_gclk opens on <group>_load
s/always_ff @(posedge \([a-z0-9_]*\)_gclk\(\[[a-z]*\]\)\{0,1\})/always_ff @(posedge clk) if (\1_load\2 || scan_en)/
/always_ff @(posedge [a-z0-9_]*_gclk\(\[[a-z]*\]\)\{0,1\} or negedge rst_n)/,/end else begin/{
  /always_ff/{
    h
    s/posedge [a-z0-9_]*_gclk\(\[[a-z]*\]\)\{0,1\}/posedge clk/
  }
  /end else begin/{
    G
    s/end else begin\n.*posedge \([a-z0-9_]*\)_gclk\(\[[a-z]*\]\)\{0,1\}.*/end else if (\1_load\2 || scan_en) begin/
  }
}
