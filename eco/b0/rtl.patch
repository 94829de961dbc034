--- a/rtl/rxdma_sgl_arbiter.sv
+++ b/rtl/rxdma_sgl_arbiter.sv
@@ -1,4 +1,4 @@
-// SGL bank and tag port arbiter, revision A0: entry reads always win
+// SGL bank and tag port arbiter, revision B0: a fill refused for 24 cycles takes its bank
 module rxdma_sgl_arbiter (
   input  logic       clk,
   input  logic       rst_n,
@@ -22,17 +22,35 @@
   output logic       lookup_stall_next
 );
 
-  logic pair_busy;
+  logic       pair_busy;
+  logic [4:0] wait_count;
+  logic       wait_stall;
 
   assign pair_busy = read_next && (read_pair == fill_bank[1]);
   assign fill_grant = fill_request && !pair_busy;
 
+  // refused cycles of the waiting beat
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_count <= 5'd0;
+    end else if (fill_request && !fill_grant) begin
+      wait_count <= wait_count + 5'd1;
+    end else begin
+      wait_count <= 5'd0;
+    end
+  end
+
+  // The counts 20 and 22 stall the lookup start and the probe injection
+  // whose slot would read in the cycle of count 24. That slot is then empty,
+  // so the rule above grants the beat there without forcing it over a read.
+  assign wait_stall = (wait_count == 5'd20) || (wait_count == 5'd22);
+
   // A tag window needs the tag port for four edges with no lookup read in
   // between, so new lookups stall and the window waits for cycles 1 and 2 to
   // drain. A started lookup is at most in cycle 2 when the stall is seen. The
   // stall lasts one cycle past the grant, so that no replay starts then and
   // reads its tags at the edge of the victim's invalidation.
-  assign lookup_stall_next = tag_request;
+  assign lookup_stall_next = tag_request || wait_stall;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -44,4 +62,11 @@
 
   assign tag_grant = tag_request && lookup_stall && !c1_valid && !c2_valid && !lookup_start;
 
+  always @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(fill_request && !fill_grant && wait_count == 5'd24))
+      else $error("fill beat refused after 24 cycles of waiting");
+    end
+  end
+
 endmodule
