--- a/tb/mts_model.sv
+++ b/tb/mts_model.sv
@@ -259,6 +259,52 @@
     bit        has_header;
     bit [31:0] seq;
     bit [31:0] gap;
+    bit        numbering_possible;
+    bit        numbering_certain;
+  endclass
+
+  // changes of CTRL[0] in each slice as seen at the ports. possible_ps is the ring edge on which
+  // the node takes the write and certain_ps is 40 ns later. a key accepted after certain_ps follows
+  // the change, and a copy whose header was first presented before possible_ps does not. the
+  // bench passes the acceptance time as earliest_ps and, as latest_ps, the header's first cycle,
+  // or for a drop marker that of the next copy of its session from the same pipe
+  class drop_numbering_history;
+    bit     value[4][$];
+    longint possible_ps[4][$];
+    longint certain_ps[4][$];
+
+    function void clear();
+      for (int s = 0; s < 4; s++) begin
+        value[s].delete();
+        possible_ps[s].delete();
+        certain_ps[s].delete();
+      end
+    endfunction
+
+    function void change(int slice, bit bit_value, longint possible, longint certain);
+      value[slice].push_back(bit_value);
+      possible_ps[slice].push_back(possible);
+      certain_ps[slice].push_back(certain);
+    endfunction
+
+    function void classify(int slice, longint earliest_ps, longint latest_ps,
+                           output bit possible, output bit certain);
+      bit settled;
+      settled = 0;
+      for (int i = 0; i < value[slice].size(); i++) begin
+        if (certain_ps[slice][i] <= earliest_ps) begin
+          settled = value[slice][i];
+        end
+      end
+      possible = settled;
+      certain = settled;
+      for (int i = 0; i < value[slice].size(); i++) begin
+        if (certain_ps[slice][i] > earliest_ps && possible_ps[slice][i] <= latest_ps) begin
+          possible = possible || value[slice][i];
+          certain = certain && value[slice][i];
+        end
+      end
+    endfunction
   endclass
 
   // the numbers in the headers must come from one order of each session's keys that keeps every
@@ -354,8 +400,10 @@
       key_record r;
       r = records[index];
       if (r.drop) begin
-        return $sformatf("  drop pipe %0d cycle %0d key %08h%s", r.pipe, r.cycle, r.key,
-                         r.key_known ? "" : "?");
+        return $sformatf("  drop pipe %0d cycle %0d key %08h%s%s", r.pipe, r.cycle, r.key,
+                         r.key_known ? "" : "?",
+                         r.numbering_certain ? " numbered" :
+                         r.numbering_possible ? " numbered or not" : "");
       end
       if (!r.has_header) begin
         return $sformatf("  copy pipe %0d cycle %0d key %08h%s no header", r.pipe, r.cycle,
@@ -383,22 +431,37 @@
       int list[$];
       int copies[$];
       int drops[$];
+      int undecided[$];
       int position[int];
+      int slot[int];
+      int skip[int];
       int by_seq[int];
       int prefix;
+      int prefix_seq;
+      int step;
       int total;
+      int numberable;
+      bit missing;
       int lower[int];
       int upper[int];
-      bit placed[int];
+      bit numbered[int];
       bit changed;
-      int need;
-      int best;
+      string problem;
+      string first_problem;
       key_record r;
 
       list = by_session[session];
+      numberable = 0;
       foreach (list[i]) begin
-        if (records[list[i]].drop) begin
+        r = records[list[i]];
+        if (r.drop) begin
           drops.push_back(list[i]);
+          if (r.numbering_possible) begin
+            numberable++;
+          end
+          if (r.numbering_possible && !r.numbering_certain) begin
+            undecided.push_back(list[i]);
+          end
         end else begin
           copies.push_back(list[i]);
         end
@@ -406,7 +469,8 @@
       total = copies.size();
       checked_sessions++;
 
-      // numbers are distinct and within the copies of the epoch
+      // numbers are distinct and within the keys that can take one
+      missing = 0;
       foreach (copies[i]) begin
         r = records[copies[i]];
         if (!r.has_header) begin
@@ -414,10 +478,11 @@
             report(session, "a copy has no header");
             return;
           end
+          missing = 1;
           continue;
         end
-        if (r.seq == 0 || r.seq > total) begin
-          report(session, $sformatf("seq %0d outside 1 to %0d", r.seq, total));
+        if (r.seq == 0 || r.seq > total + numberable) begin
+          report(session, $sformatf("seq %0d outside 1 to %0d", r.seq, total + numberable));
           return;
         end
         if (by_seq.exists(int'(r.seq))) begin
@@ -448,21 +513,36 @@
         end
       end
 
-      // the exactly known part: numbers 1 to prefix all seen
+      // the exactly known part: copies in number order, each number explained by the drop
+      // markers before it. a missing header could hide behind any skipped number, so then
+      // the part ends at the first skip
       prefix = 0;
-      while (by_seq.exists(prefix + 1)) begin
+      prefix_seq = 0;
+      foreach (by_seq[seq]) begin
+        step = seq - prefix_seq - 1;
+        if (step != 0 && (missing || numberable == 0 || step > int'(records[by_seq[seq]].gap))) begin
+          break;
+        end
         prefix++;
+        slot[by_seq[seq]] = prefix;
+        skip[prefix] = step;
+        prefix_seq = seq;
       end
       if (complete && prefix != total) begin
-        report(session, $sformatf("numbers not consecutive: %0d of %0d", prefix, total));
+        if (numberable == 0) begin
+          report(session, $sformatf("numbers not consecutive: %0d of %0d", prefix, total));
+        end else begin
+          report(session, $sformatf("copy %0d of %0d skips more numbers than its gap", prefix + 1,
+                                    total));
+        end
         return;
       end
       foreach (copies[i]) begin
-        if (position.exists(copies[i]) && position[copies[i]] <= prefix) begin
+        if (position.exists(copies[i]) && position[copies[i]] <= prefix_seq) begin
           continue;
         end
         foreach (copies[j]) begin
-          if (position.exists(copies[j]) && position[copies[j]] <= prefix &&
+          if (position.exists(copies[j]) && position[copies[j]] <= prefix_seq &&
               must_precede(copies[i], copies[j])) begin
             report(session, "a copy numbered ahead of one that must precede it");
             if (errors <= 40) begin
@@ -480,18 +560,17 @@
         lower[drops[i]] = 1;
         upper[drops[i]] = prefix + 1;
         foreach (copies[j]) begin
-          if (position.exists(copies[j]) && position[copies[j]] <= prefix) begin
-            if (must_precede(copies[j], drops[i]) && position[copies[j]] + 1 > lower[drops[i]]) begin
-              lower[drops[i]] = position[copies[j]] + 1;
+          if (slot.exists(copies[j])) begin
+            if (must_precede(copies[j], drops[i]) && slot[copies[j]] + 1 > lower[drops[i]]) begin
+              lower[drops[i]] = slot[copies[j]] + 1;
             end
-            if (must_precede(drops[i], copies[j]) && position[copies[j]] < upper[drops[i]]) begin
-              upper[drops[i]] = position[copies[j]];
+            if (must_precede(drops[i], copies[j]) && slot[copies[j]] < upper[drops[i]]) begin
+              upper[drops[i]] = slot[copies[j]];
             end
           end else if (must_precede(copies[j], drops[i])) begin
             lower[drops[i]] = prefix + 1;
           end
         end
-        placed[drops[i]] = 0;
       end
       changed = 1;
       while (changed) begin
@@ -517,33 +596,84 @@
           return;
         end
       end
+
+      // drop markers near a change of CTRL[0] may follow either rule, so every choice is tried
+      if (undecided.size() > 10) begin
+        report(session, $sformatf("%0d drop markers of undecided rule, too many to try",
+                                  undecided.size()));
+        return;
+      end
+      foreach (drops[i]) begin
+        numbered[drops[i]] = records[drops[i]].numbering_certain;
+      end
+      first_problem = "";
+      for (int choice = 0; choice < (1 << undecided.size()); choice++) begin
+        foreach (undecided[u]) begin
+          numbered[undecided[u]] = choice[u];
+        end
+        problem = place_drops(drops, by_seq, skip, prefix, lower, upper, numbered);
+        if (problem == "") begin
+          return;
+        end
+        if (choice == 0) begin
+          first_problem = problem;
+        end
+      end
+      report(session, first_problem);
+    endfunction
+
+    // fill each gap of the prefix with its drop markers, the numbered ones taking the skipped
+    // numbers, the one that must be placed soonest first
+    function string place_drops(int drops[$], int by_seq[int], int skip[int], int prefix,
+                                int lower[int], int upper[int], bit numbered[int]);
+      bit placed[int];
+      int need;
+      int best;
+      int seq;
+      bit kind;
+      foreach (drops[i]) begin
+        placed[drops[i]] = 0;
+      end
+      seq = 0;
       for (int slot = 1; slot <= prefix; slot++) begin
-        need = int'(records[by_seq[slot]].gap);
-        for (int k = 0; k < need; k++) begin
-          best = -1;
-          foreach (drops[i]) begin
-            if (placed[drops[i]] || lower[drops[i]] > slot) begin
-              continue;
+        seq = seq + skip[slot] + 1;
+        for (int pass = 0; pass < 2; pass++) begin
+          kind = pass == 0;
+          if (kind) begin
+            need = skip[slot];
+          end else begin
+            need = int'(records[by_seq[seq]].gap) - skip[slot];
+          end
+          for (int k = 0; k < need; k++) begin
+            best = -1;
+            foreach (drops[i]) begin
+              if (placed[drops[i]] || numbered[drops[i]] != kind || lower[drops[i]] > slot) begin
+                continue;
+              end
+              if (best < 0 || upper[drops[i]] < upper[best] ||
+                  (upper[drops[i]] == upper[best] && must_precede(drops[i], best))) begin
+                best = drops[i];
+              end
             end
-            if (best < 0 || upper[drops[i]] < upper[best] ||
-                (upper[drops[i]] == upper[best] && must_precede(drops[i], best))) begin
-              best = drops[i];
+            if (best < 0) begin
+              if (kind) begin
+                return $sformatf("seq %0d skips %0d numbers, more than the numbered drop markers before it",
+                                 seq, skip[slot]);
+              end
+              return $sformatf("gap %0d of seq %0d exceeds the drop markers before it",
+                               records[by_seq[seq]].gap, seq);
             end
+            placed[best] = 1;
           end
-          if (best < 0) begin
-            report(session, $sformatf("gap %0d of seq %0d exceeds the drop markers before it",
-                                      need, slot));
-            return;
-          end
-          placed[best] = 1;
         end
         foreach (drops[i]) begin
           if (!placed[drops[i]] && upper[drops[i]] <= slot) begin
-            report(session, $sformatf("gap %0d of seq %0d misses a drop marker", need, slot));
-            return;
+            return $sformatf("gap %0d of seq %0d misses a drop marker", records[by_seq[seq]].gap,
+                             seq);
           end
         end
       end
+      return "";
     endfunction
 
     function void check_all(bit complete);
