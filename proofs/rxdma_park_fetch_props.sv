// Fetch table against park line requests, bound into rxdma_sgl_cache
module rxdma_park_fetch_props
  import rxdma_core_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             flush,
  input logic             park_fetch_request,
  input logic [57:0]      park_fetch_line,
  input logic             park_fetch_accept,
  input logic [2:0]       park_fetch_tag,
  input logic [7:0]       entry_valid,
  input logic [7:0]       entry_discard,
  input logic [7:0][57:0] entry_line,
  input logic             allocate,
  input logic [2:0]       free_tag,
  input logic             request_found,
  input logic             c5_valid,
  input logic [57:0]      c5_line,
  input logic [7:0]       c5_line_equal,
  input logic             park_request_q,
  input logic [57:0]      park_line_q,
  input logic [7:0]       park_line_equal_q
);

  // reset in the first cycle
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // functional mode, scan_en opens every clock gate
  always @(*) assume (!scan_en);

  // The parking unit reloads its request register only when no request is
  // offered or one is accepted, so a request that waited keeps its line.
  logic        offered = 1'b0;
  logic [57:0] offered_line;

  always @(posedge clk) begin
    offered <= rst_n && park_fetch_request && !park_fetch_accept && !flush;
    offered_line <= park_fetch_line;
  end

  always @(*) begin
    if (started && offered && park_fetch_request) assume (park_fetch_line == offered_line);
  end

  // the cache's own copies of the request and its line
  always @(*) begin
    if (started) assert (park_line_q == offered_line);
    if (started && rst_n) assert (park_request_q == offered);
  end

  // one entry per line among the entries that can merge
  logic [7:0] live;

  assign live = entry_valid & ~entry_discard;

  always @(*) begin
    if (started && rst_n) begin
      for (int first = 0; first < 8; first++) begin
        for (int second = first + 1; second < 8; second++) begin
          if (live[first] && live[second]) assert (entry_line[first] != entry_line[second]);
        end
      end
    end
  end

  // an accepted request merges with a live entry of its line or allocates
  // a free one, and never while a live entry holds its line
  always @(*) begin
    if (started && rst_n && park_fetch_accept) begin
      if (request_found) begin
        assert (live[park_fetch_tag]);
        assert (entry_line[park_fetch_tag] == park_fetch_line);
      end else begin
        assert (allocate && free_tag == park_fetch_tag && !entry_valid[park_fetch_tag]);
        assert (park_line_q == park_fetch_line);
        for (int index = 0; index < 8; index++) begin
          if (live[index]) assert (entry_line[index] != park_fetch_line);
        end
      end
    end
  end

  // the entry named by the tag holds the line in the cycle after the accept
  logic        accepted = 1'b0;
  logic [2:0]  accepted_tag;
  logic [57:0] accepted_line;

  always @(posedge clk) begin
    accepted <= rst_n && park_fetch_accept;
    accepted_tag <= park_fetch_tag;
    accepted_line <= park_fetch_line;
  end

  always @(*) begin
    if (started && rst_n && accepted) assert (entry_line[accepted_tag] == accepted_line);
  end

  // registered compares agree with the table wherever they are read
  always @(*) begin
    if (started && rst_n) begin
      for (int index = 0; index < 8; index++) begin
        if (c5_valid) assert (c5_line_equal[index] == (entry_line[index] == c5_line));
        if (park_request_q) assert (park_line_equal_q[index] == (entry_line[index] == park_line_q));
      end
    end
  end

endmodule

bind rxdma_sgl_cache rxdma_park_fetch_props u_park_fetch (.*);
