ECO: maintenance-type packets are never aged. The aging scanner's purge term
refuses a head of transaction type 8, and a refused head is passed over until
it leaves its queue

--- a/rtl/quad/rlu_quad_aging.v
+++ b/rtl/quad/rlu_quad_aging.v
@@ -73,10 +73,11 @@
   reg  [3:0] visit;
   reg        inspect_valid;
   reg        slot_valid;
+  reg [15:0] exempt;
 
   wire active       = scan_nonempty & ~scan_stopped;
   wire want_stamp   = active & ~scan_expired;
-  wire want_inspect = active & scan_expired & ~inspect_valid & ~slot_valid & credit_available;
+  wire want_inspect = active & scan_expired & ~exempt[visit] & ~inspect_valid & ~slot_valid & credit_available;
   wire stamp_grant;
   wire advance      = ~want_stamp | stamp_grant;
 
@@ -217,11 +218,23 @@
   end
 
   // Decide the purge from this term alone, which sees every decoded field
-  /* verilator lint_off UNUSEDSIGNAL */
   wire [3:0] inspected_type = inspected_entry[25:22];
-  /* verilator lint_on UNUSEDSIGNAL */
 
-  wire purge_allowed = ~inspected_uncorrectable;
+  // Maintenance packets are never aged
+  localparam TYPE_MAINTENANCE = 4'd8;
+  wire maintenance   = (inspected_type == TYPE_MAINTENANCE);
+  wire purge_allowed = ~inspected_uncorrectable & ~maintenance;
+
+  // Pass over a refused head until it leaves. Inspected on every visit, it
+  // would keep the next queues from ever starting an inspection
+  wire refuse = inspect_stage3 & ~purge_allowed & ~inspect_stale & ~head_change[inspect_queue];
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      exempt <= 16'd0;
+    else
+      exempt <= (exempt & ~head_change) | ({15'd0, refuse} << inspect_queue);
+  end
 
   wire decide = inspect_stage3 & purge_allowed & ~inspect_stale & ~head_change[inspect_queue]
               & credit_available & ~slot_valid;
