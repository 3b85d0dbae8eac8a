ECO: the reference model never purges a maintenance packet (type 8, as the decoder corrects it),
for age or for a timestamp parity error, and keeps replaced times-to-live for marked heads

--- a/model/rlu_model.sv
+++ b/model/rlu_model.sv
@@ -264,6 +264,21 @@
       return 4 * port + priority_level;
     endfunction
 
+    // Link word read back corrected: one check bit flipped (1), or the type's column (3)
+    function bit corrected();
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
+    endfunction
+
     function string describe();
       return $sformatf("quad %0d seq %0d queue %0d id %04h desc %0d tag %02h", quad, serial,
                        queue_number(), destination, desc, tag);
@@ -276,6 +291,12 @@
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
@@ -293,6 +314,7 @@
     int free_count;
     longint recent_free[$];
     int ttl[4];
+    ttl_past_t ttl_past[4][$];
     int tolerance;
 
     int accepted_count;
@@ -301,6 +323,7 @@
     int purged_count;
     int corrected_count;
     int stamp_error_count;
+    int stamp_error_kept;
     int route_discard_count;
     int empty_count;
     int table_error_count;
@@ -327,8 +350,10 @@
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
@@ -338,6 +363,7 @@
       purged_count = 0;
       corrected_count = 0;
       stamp_error_count = 0;
+      stamp_error_kept = 0;
       route_discard_count = 0;
       empty_count = 0;
       table_error_count = 0;
@@ -437,13 +463,44 @@
       accepted_count++;
     endfunction
 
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
+          return 1;
+      return 0;
+    endfunction
+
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
@@ -486,10 +543,13 @@
       end
       if (status == 3) begin
         if (!stopped[q]) begin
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
@@ -533,14 +593,16 @@
       if (record.link_error == 2)
         model_error($sformatf("quad %0d queue %0d: uncorrectable entry dequeued with status %0d", index, q,
                               status));
-      if (status != (record.link_error == 1 ? 2 : 0))
+      if (status != (record.corrected() ? 2 : 0))
         model_error($sformatf("quad %0d queue %0d: status %0d for %s, expected %0d", index, q, status,
-                              record.describe(), record.link_error == 1 ? 2 : 0));
+                              record.describe(), record.corrected() ? 2 : 0));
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
@@ -619,16 +681,24 @@
         end
         REASON_AGED: begin
           if (record.stamp_bad || record.link_error == 2 || !expirable(record, tick))
-            model_error($sformatf("quad %0d: aged purge of %s at age %0d, time-to-live %0d", index,
-                                  record.describe(), tick - record.arrival, ttl[record.priority_level]));
+            model_error($sformatf("quad %0d: aged purge of %s at age %0d, time-to-live %0d, type %0h", index,
+                                  record.describe(), tick - record.arrival, ttl[record.priority_level],
+                                  record.read_kind()));
           purged_count++;
+          if (record.corrected())
+            corrected_count++;
         end
         REASON_STAMP: begin
           if (!record.stamp_bad)
             model_error($sformatf("quad %0d: timestamp parity purge of %s, which has a good stamp", index,
                                   record.describe()));
+          if (record.maintenance())
+            model_error($sformatf("quad %0d: timestamp parity purge of maintenance packet %s", index,
+                                  record.describe()));
           purged_count++;
           stamp_error_count++;
+          if (record.corrected())
+            corrected_count++;
         end
         default: model_error($sformatf("quad %0d: discard reason %0d", index, reason));
       endcase
