ECO: the reference model never purges a maintenance packet (type 8, as the decoder corrects it),
for age or for a timestamp parity error, and keeps replaced times-to-live for marked heads,
and lets no refused head hold off the purges of other queues

--- a/model/rlu_model.sv
+++ b/model/rlu_model.sv
@@ -283,9 +283,19 @@
       return 4 * port + priority_level;
     endfunction
 
-    // Link word read back corrected
+    // Link word read back corrected: one check bit flipped (1), or the type's column (3)
     function bit corrected();
-      return link_error == 1;
+      return link_error == 1 || link_error == 3;
+    endfunction
+
+    // Type as the decoder corrects it; a flip of the type's top column reads 0 as 8 and 8 as 0
+    function bit [3:0] read_kind();
+      return link_error == 3 ? kind ^ 4'h8 : kind;
+    endfunction
+
+    // Maintenance packets are never aged
+    function bit maintenance();
+      return read_kind() == 4'h8;
     endfunction
 
     function string describe();
@@ -300,6 +310,12 @@
   localparam int OWN_FLIGHT = 2;
   localparam int OWN_STOPPED = 3;
 
+  // A time-to-live that was replaced, and the tick at which its replacement took effect
+  typedef struct {
+    int value;
+    longint replaced;
+  } ttl_past_t;
+
   // One partition: queues, descriptors, counters
   class quad_model;
     int index;
@@ -317,6 +333,7 @@
     int free_count;
     longint recent_free[$];
     int ttl[4];
+    ttl_past_t ttl_past[4][$];
     int tolerance;
 
     int accepted_count;
@@ -325,6 +342,7 @@
     int purged_count;
     int corrected_count;
     int stamp_error_count;
+    int stamp_error_kept;
     int route_discard_count;
     int empty_count;
     int table_error_count;
@@ -355,8 +373,10 @@
         owner[d] = OWN_FREE;
         owner_record[d] = null;
       end
-      for (int p = 0; p < 4; p++)
+      for (int p = 0; p < 4; p++) begin
         ttl[p] = 14'h3fff;
+        ttl_past[p].delete();
+      end
       stopped_count = 0;
       free_stopped = 0;
       free_count = NUM_DESC;
@@ -366,6 +386,7 @@
       purged_count = 0;
       corrected_count = 0;
       stamp_error_count = 0;
+      stamp_error_kept = 0;
       route_discard_count = 0;
       empty_count = 0;
       table_error_count = 0;
@@ -561,33 +582,55 @@
 
     // A queued head that aging must purge: certainly expired, with an entry that permits the purge
     function bit purge_due(packet_record record, longint tick);
-      if (record.link_error == 2)
+      if (record.link_error == 2 || record.maintenance())
         return 0;
       return record.stamp_bad || certainly_aged(record, tick);
     endfunction
 
-    // A head with an uncorrectable entry that the scanner may have marked. It is inspected again on every
-    // visit, and the queues visited just after it may find that inspection in progress every time
+    // A refused head is inspected once and then passed over, so no head holds off the inspections of the
+    // queues after it
     function bit inspection_hog(longint tick, longint cycle);
-      packet_record head;
-      for (int q = 0; q < NUM_QUEUES; q++) begin
-        if (stopped[q])
-          continue;
-        head = design_head(q, cycle);
-        if (head != null && head.link_error == 2 &&
-            (head.stamp_bad || tick - head.arrival > ttl[head.priority_level] - tolerance))
+      return 0;
+    endfunction
+
+    // A head marked under a time-to-live stays marked after a write, so keep the values replaced
+    function void ttl_written(int priority_level, int value, longint tick);
+      ttl_past[priority_level].push_back('{value: ttl[priority_level], replaced: tick});
+      if (ttl_past[priority_level].size() > HISTORY)
+        void'(ttl_past[priority_level].pop_front());
+      ttl[priority_level] = value;
+    endfunction
+
+    // Age passed the time-to-live of its priority, now or while an earlier value held
+    function bit aged(packet_record record, longint tick);
+      int p;
+      p = record.priority_level;
+      if (tick - record.arrival > ttl[p] - tolerance)
+        return 1;
+      for (int i = 0; i < ttl_past[p].size(); i++)
+        if (ttl_past[p][i].replaced >= record.arrival &&
+            ttl_past[p][i].replaced - record.arrival > ttl_past[p][i].value - tolerance)
           return 1;
-      end
       return 0;
     endfunction
 
     // Purge is legal for a head whose age passed its time-to-live
     function bit expirable(packet_record record, longint tick);
+      if (record.maintenance())
+        return 0;
       if (record.stamp_bad)
         return 1;
       if (record.link_error == 2)
         return 0;
-      return tick - record.arrival > ttl[record.priority_level] - tolerance;
+      return aged(record, tick);
+    endfunction
+
+    // Packets at the front of a queue that aging may remove, up to the first head that can't be purged
+    function int purgeable_run(int q);
+      for (int i = 0; i < queue[q].size(); i++)
+        if (queue[q][i].maintenance() || queue[q][i].link_error == 2)
+          return i;
+      return queue[q].size();
     endfunction
 
     // Skip records ahead of the one a dequeue or purge took
@@ -632,10 +675,13 @@
         if (!stopped[q]) begin
           if (queue[q].size() > 0)
             settle_link_word(q, 0, cycle - REMOVAL_READ, status);
-          if (queue[q].size() > 0 && queue[q][0].link_error == 2)
+          if (queue[q].size() > 0 && queue[q][0].link_error == 2) begin
+            if (queue[q][0].stamp_bad)
+              stamp_error_kept++;
             stop_queue(q);
-          else
+          end else begin
             model_error($sformatf("quad %0d queue %0d: status 3 from a queue that is not stopped", index, q));
+          end
         end
         return;
       end
@@ -685,9 +731,11 @@
                               record.describe(), record.corrected() ? 2 : 0));
       if (status == 2)
         corrected_count++;
-      if (data[25:22] != record.kind || data[21:20] != record.priority_level || data[15:9] != record.length)
+      if (record.stamp_bad)
+        stamp_error_kept++;
+      if (data[25:22] != record.read_kind() || data[21:20] != record.priority_level || data[15:9] != record.length)
         model_error($sformatf("quad %0d queue %0d: response %07h, expected type %0h priority %0d length %0d",
-                              index, q, data, record.kind, record.priority_level, record.length));
+                              index, q, data, record.read_kind(), record.priority_level, record.length));
       if (!outcome.port_mask[data[19:16]])
         model_error($sformatf("quad %0d queue %0d: port %0d for %s accepted at %0d, allowed %s (%s)", index, q,
                               data[19:16], record.describe(), record.accepted, outcome.describe(),
@@ -767,8 +815,9 @@
         end
         REASON_AGED: begin
           if (record.stamp_bad || record.link_error == 2 || !expirable(record, tick))
-            model_error($sformatf("quad %0d: aged purge of %s at age %0d, time-to-live %0d", index,
-                                  record.describe(), tick - record.arrival, ttl[record.priority_level]));
+            model_error($sformatf("quad %0d: aged purge of %s at age %0d, time-to-live %0d, type %0h", index,
+                                  record.describe(), tick - record.arrival, ttl[record.priority_level],
+                                  record.read_kind()));
           purged_count++;
           if (record.corrected()) begin
             corrected_count++;
@@ -779,6 +828,9 @@
           if (!record.stamp_bad)
             model_error($sformatf("quad %0d: timestamp parity purge of %s, which has a good stamp", index,
                                   record.describe()));
+          if (record.maintenance())
+            model_error($sformatf("quad %0d: timestamp parity purge of maintenance packet %s", index,
+                                  record.describe()));
           purged_count++;
           stamp_error_count++;
           if (record.corrected())
