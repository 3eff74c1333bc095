diff -ruN a/model/machias_model_pkg.sv b/model/machias_model_pkg.sv
--- a/model/machias_model_pkg.sv
+++ b/model/machias_model_pkg.sv
@@ -130,6 +130,9 @@
     longint consumed_cycle;
     bit drained;
     bit corrupt;
+    bit overwritten;
+    int leaf = -1;
+    int slot = -1;
   endclass
 
   // one possible result of a key
@@ -181,6 +184,25 @@
 
     string last_error;
 
+    // engines whose copies differ after an upset: entries that an engine cannot match, because
+    // its header hides them or its word is uncorrectable, and removed entries that it still matches
+    int unseen[PIPES][$];
+    bit unseen_by_header[PIPES][$];
+    int stale[PIPES][$];
+    int stored_id[PIPES][int];
+    int uncorrectable_reads[PIPES];
+    bit split_node[16];
+
+    // grants of a whole cycle by the rule for unequal copies
+    bit exact_grants;
+    longint decided_cycle = -1;
+    bit decided_hit[PIPES];
+    int decided_id[PIPES];
+    int decided_action[PIPES];
+    bit decided_engine_hit[PIPES];
+    bit decided_withdrawn[PIPES];
+    int withdrawn_grants;
+
     function new();
       reset();
     endfunction
@@ -213,7 +235,15 @@
         lookups[p] = 0;
         hits[p] = 0;
         counting[p] = 1;
-      end
+        unseen[p].delete();
+        unseen_by_header[p].delete();
+        stale[p].delete();
+        stored_id[p].delete();
+        uncorrectable_reads[p] = 0;
+      end
+      split_node = '{default: 0};
+      decided_cycle = -1;
+      withdrawn_grants = 0;
     endfunction
 
     function void clear_top_counters();
@@ -283,13 +313,13 @@
         for (int i = 0; i < fs_bucket[bucket].size(); i++) begin
           int index = fs_bucket[bucket][i];
           expectation e = entries[index];
-          if (e.key == key && e.id == id && !e.corrupt && (for_insert ? standing(e) : live(e))) return index;
+          if (e.key == key && e.id == id && !e.corrupt && !e.overwritten && (for_insert ? standing(e) : live(e))) return index;
         end
       end else begin
         foreach (wc_list[i]) begin
           int index = wc_list[i];
           expectation e = entries[index];
-          if (e.key == key && e.id == id && !e.corrupt && (for_insert ? standing(e) : live(e))) return index;
+          if (e.key == key && e.id == id && !e.corrupt && !e.overwritten && (for_insert ? standing(e) : live(e))) return index;
         end
       end
       return -1;
@@ -310,6 +340,42 @@
       return node;
     endfunction
 
+    // the leaf of a node that has not split, or -1
+    function int fs_leaf(logic [103:0] key);
+      int node = fs_node(key);
+      if (split_node[node]) return -1;
+      return 16 * node + 2 * int'(key[73]) + int'(key[72]);
+    endfunction
+
+    // an entry holds its slot until it is deleted or its consume delete has run
+    function bit holds_slot(expectation e);
+      return e.delete_command < 0 && !(e.consumed && e.drained);
+    endfunction
+
+    // lowest free slot of a leaf, or -1 when a consumed slot below it may or may not be free yet.
+    // a fully specified slot is free when engine 0's header shows it empty, since the update
+    // engine reads the header back from engine 0 alone
+    function int free_slot(bit fully_specified, int leaf);
+      bit held[4] = '{0, 0, 0, 0};
+      bit waiting[4] = '{0, 0, 0, 0};
+      if (leaf < 0) return -1;
+      foreach (entries[i]) begin
+        expectation e = entries[i];
+        if (e.fully_specified != fully_specified || e.leaf != leaf || e.slot < 0 || !holds_slot(e)) continue;
+        if (fully_specified && header_hides(0, i)) continue;
+        held[e.slot] = 1;
+        if (e.consumed) waiting[e.slot] = 1;
+      end
+      if (fully_specified)
+        for (int i = 0; i < stale[0].size(); i++)
+          if (entries[stale[0][i]].leaf == leaf && entries[stale[0][i]].slot >= 0) held[entries[stale[0][i]].slot] = 1;
+      for (int s = 0; s < 4; s++) begin
+        if (waiting[s]) return -1;
+        if (!held[s]) return s;
+      end
+      return -1;
+    endfunction
+
     // standing entries of a wildcarded leaf, uncorrectable ones included
     function int wc_leaf_count(int leaf);
       int count = 0;
@@ -405,6 +471,7 @@
           // a granted entry is found only while it waits for its consume delete
           if (found >= 0) begin
             entries[found].delete_command = index;
+            removed(found);
             deletes_max++;
             if (!entries[found].consumed || expected == OUTCOME_ADD) deletes_min++;
           end else if (expected == OUTCOME_ADD) begin
@@ -480,6 +547,23 @@
       e.once = once;
       e.fully_specified = is_fully_specified(key);
       e.add_command = command_index;
+      if (e.fully_specified) begin
+        int group;
+        int same_key;
+        int node_total;
+        fs_group_count(key, group, same_key, node_total);
+        if (group >= 4) begin
+          split_node[fs_node(key)] = 1;
+          foreach (entries[i]) if (entries[i].fully_specified && fs_node(entries[i].key) == fs_node(key)) entries[i].leaf = -1;
+        end
+        e.leaf = fs_leaf(key);
+        e.slot = free_slot(1, e.leaf);
+        overwrite(e.leaf, e.slot);
+        header_written(e.leaf);
+      end else begin
+        e.leaf = wc_leaf(key);
+        e.slot = free_slot(0, e.leaf);
+      end
       entries.push_back(e);
       if (e.fully_specified) fs_bucket[key_hash(key)].push_back(entries.size() - 1);
       else wc_list.push_back(entries.size() - 1);
@@ -502,7 +586,114 @@
 
     // every consume delete has been written once enough windows have passed
     function void drain_consumes();
-      foreach (entries[i]) if (entries[i].consumed) entries[i].drained = 1;
+      foreach (entries[i]) begin
+        if (!entries[i].consumed || entries[i].drained) continue;
+        entries[i].drained = 1;
+        removed(i);
+      end
+    endfunction
+
+    function bit header_hides(int engine, int index);
+      for (int i = 0; i < unseen[engine].size(); i++) if (unseen[engine][i] == index && unseen_by_header[engine][i]) return 1;
+      return 0;
+    endfunction
+
+    // a header write merged from engine 0's read-back gives every engine engine 0's header of the leaf
+    function void header_written(int leaf);
+      int hidden[$];
+      int shown[$];
+      if (leaf < 0) return;
+      for (int i = 0; i < unseen[0].size(); i++)
+        if (unseen_by_header[0][i] && entries[unseen[0][i]].fully_specified && entries[unseen[0][i]].leaf == leaf)
+          hidden.push_back(unseen[0][i]);
+      for (int i = 0; i < stale[0].size(); i++)
+        if (entries[stale[0][i]].fully_specified && entries[stale[0][i]].leaf == leaf) shown.push_back(stale[0][i]);
+      for (int p = 0; p < PIPES; p++) begin
+        for (int i = unseen[p].size() - 1; i >= 0; i--)
+          if (unseen_by_header[p][i] && entries[unseen[p][i]].fully_specified && entries[unseen[p][i]].leaf == leaf) begin
+            unseen[p].delete(i);
+            unseen_by_header[p].delete(i);
+          end
+        for (int i = stale[p].size() - 1; i >= 0; i--)
+          if (entries[stale[p][i]].fully_specified && entries[stale[p][i]].leaf == leaf) stale[p].delete(i);
+        foreach (hidden[i]) begin
+          unseen[p].push_back(hidden[i]);
+          unseen_by_header[p].push_back(1);
+        end
+        foreach (shown[i]) stale[p].push_back(shown[i]);
+      end
+    endfunction
+
+    // an insert into a slot that engine 0's header shows empty replaces a stored entry in every copy,
+    // which still counts in ENTRIES_FS
+    function void overwrite(int leaf, int slot);
+      if (leaf < 0 || slot < 0) return;
+      foreach (entries[i]) begin
+        if (!entries[i].fully_specified || entries[i].leaf != leaf || entries[i].slot != slot || !holds_slot(entries[i])) continue;
+        entries[i].overwritten = 1;
+        entries[i].slot = -1;
+        for (int p = 0; p < PIPES; p++)
+          for (int u = unseen[p].size() - 1; u >= 0; u--)
+            if (unseen[p][u] == i) begin
+              unseen[p].delete(u);
+              unseen_by_header[p].delete(u);
+            end
+      end
+    endfunction
+
+    // a delete or consume delete clears the slot in every copy
+    function void removed(int index);
+      if (entries[index].fully_specified) header_written(entries[index].leaf);
+      for (int p = 0; p < PIPES; p++)
+        for (int i = unseen[p].size() - 1; i >= 0; i--)
+          if (unseen[p][i] == index) begin
+            unseen[p].delete(i);
+            unseen_by_header[p].delete(i);
+          end
+    endfunction
+
+    function int find_index(logic [103:0] key, int id);
+      for (int i = entries.size() - 1; i >= 0; i--) if (entries[i].key == key && entries[i].id == id) return i;
+      return -1;
+    endfunction
+
+    // upsets in one engine's copy
+    function void hide(int engine, logic [103:0] key, int id, bit by_header);
+      unseen[engine].push_back(find_index(key, id));
+      unseen_by_header[engine].push_back(by_header);
+    endfunction
+
+    function void show_removed(int engine, logic [103:0] key, int id);
+      stale[engine].push_back(find_index(key, id));
+    endfunction
+
+    // an uncorrectable wildcarded word whose id bits were flipped ranks by the id as stored
+    function void rank_as(int engine, logic [103:0] key, int id, int stored);
+      stored_id[engine][find_index(key, id)] = stored;
+    endfunction
+
+    function int slot_of(logic [103:0] key, int id);
+      int index = find_index(key, id);
+      return index < 0 ? -1 : entries[index].slot;
+    endfunction
+
+    function int leaf_of(logic [103:0] key, int id);
+      int index = find_index(key, id);
+      return index < 0 ? -1 : entries[index].leaf;
+    endfunction
+
+    // uncorrectable words that a key reads in its engine's copy: a fully specified bank only behind
+    // a valid header slot with the key's signature, every slot of the wildcarded leaf
+    function void count_uncorrectable(int pipe, logic [103:0] key);
+      for (int i = 0; i < unseen[pipe].size(); i++) begin
+        expectation e = entries[unseen[pipe][i]];
+        if (unseen_by_header[pipe][i]) continue;
+        if (e.fully_specified) begin
+          if (e.leaf >= 0 && fs_leaf(key) == e.leaf && key[27:24] == e.key[27:24]) uncorrectable_reads[pipe]++;
+        end else if (wc_leaf(key) == e.leaf) begin
+          uncorrectable_reads[pipe]++;
+        end
+      end
     endfunction
 
     function int pending_consumes();
@@ -532,13 +723,19 @@
       end
     endfunction
 
+    // fully specified first, then the lower id, then the lower slot
+    function int rank_key(int index);
+      expectation e = entries[index];
+      return (e.fully_specified ? 0 : 1 << 16) + 8 * e.id + (e.slot < 0 ? 4 : e.slot);
+    endfunction
+
     function void matching(logic [103:0] key, ref int list[$]);
       list.delete();
       if (is_fully_specified(key)) begin
         int bucket = key_hash(key);
         for (int i = 0; i < fs_bucket[bucket].size(); i++) begin
           int index = fs_bucket[bucket][i];
-          if (entries[index].key == key && !entries[index].corrupt) list.push_back(index);
+          if (entries[index].key == key && !entries[index].corrupt && !entries[index].overwritten) list.push_back(index);
         end
       end
       foreach (wc_list[i])
@@ -554,8 +751,7 @@
       result.delete();
       matching(key, candidates);
 
-      // fully specified first, then lowest id
-      candidates.sort() with (entries[item].fully_specified ? entries[item].id : 4096 + entries[item].id);
+      candidates.sort() with (rank_key(item));
       foreach (candidates[i]) begin
         int p = presence(entries[candidates[i]], c);
         if (p == ABSENT) continue;
@@ -612,6 +808,164 @@
       end
     endfunction
 
+    // a consume delete needs two windows after the mark, so a slot granted up to 32 cycles
+    // before a key's acceptance still holds its entry for that key
+    function int exact_presence(expectation e, longint c);
+      if (e.consumed && e.consumed_cycle < c && !e.drained && c - e.consumed_cycle <= 32) return PRESENT;
+      return presence(e, c);
+    endfunction
+
+    // matches in one engine's copy
+    function bit engine_view(int pipe, logic [103:0] key, longint c, ref int list[$]);
+      int candidates[$];
+      matching(key, candidates);
+      for (int i = 0; i < stale[pipe].size(); i++)
+        if (key_matches(entries[stale[pipe][i]].key, key) && !(stale[pipe][i] inside {candidates}))
+          candidates.push_back(stale[pipe][i]);
+      list.delete();
+      foreach (candidates[i]) begin
+        int index = candidates[i];
+        int state = exact_presence(entries[index], c);
+        // a delete clears the slot's signature with its valid bit, so a removed entry comes back only
+        // when its own signature bits are 0
+        if (index inside {stale[pipe]} && entries[index].key[27:24] == 0) state = PRESENT;
+        else if (index inside {unseen[pipe]}) continue;
+        if (state == MAYBE) begin
+          last_error = $sformatf("id %0d may or may not be stored in cycle %0d", entries[index].id, c);
+          return 0;
+        end
+        if (state == ABSENT) continue;
+        if (entries[index].slot < 0) begin
+          last_error = $sformatf("slot of id %0d unknown", entries[index].id);
+          return 0;
+        end
+        list.push_back(index);
+      end
+      list.sort() with (rank_key(item));
+      return 1;
+    endfunction
+
+    // place of a wildcarded slot among the four of its leaf in one engine's copy, by id and then slot;
+    // an uncorrectable word ranks by its id bits as stored, and an empty slot holds id 2047
+    function int wc_rank(int pipe, int index, longint c);
+      int ids[4] = '{2047, 2047, 2047, 2047};
+      int rank = 0;
+      expectation target = entries[index];
+      foreach (wc_list[i]) begin
+        expectation e = entries[wc_list[i]];
+        if (e.leaf != target.leaf || e.slot < 0 || e.corrupt) continue;
+        if (exact_presence(e, c) == PRESENT) ids[e.slot] = stored_id[pipe].exists(wc_list[i]) ? stored_id[pipe][wc_list[i]] : e.id;
+      end
+      for (int s = 0; s < 4; s++)
+        if (ids[s] < ids[target.slot] || (ids[s] == ids[target.slot] && s < target.slot)) rank++;
+      return rank;
+    endfunction
+
+    // the simulator may evaluate both sides of a condition, so a missing offer is checked here too
+    function bit slot_free(int index, longint c);
+      if (index < 0) return 0;
+      return !(entries[index].consumed && entries[index].consumed_cycle < c);
+    endfunction
+
+    // grants of one cycle with unequal copies
+    function bit decide(bit [7:0] mask, logic [103:0] keys [PIPES], longint c);
+      int list[PIPES][$];
+      int fs_offers[PIPES][$];
+      int wc_by_rank[PIPES][4];
+      int best[PIPES];
+      int grant[PIPES];
+      bit offered[PIPES];
+      last_error = "";
+      decided_cycle = c;
+      foreach (entries[i])
+        if (entries[i].consumed && !entries[i].drained && c - entries[i].consumed_cycle > 32) begin
+          last_error = $sformatf("cycle %0d: consume delete of id %0d may have run", c, entries[i].id);
+          return 0;
+        end
+
+      // offers of each pipe
+      for (int p = 0; p < PIPES; p++) begin
+        best[p] = -1;
+        grant[p] = -1;
+        offered[p] = 0;
+        wc_by_rank[p] = '{-1, -1, -1, -1};
+        if (!mask[p]) continue;
+        if (!engine_view(p, keys[p], c, list[p])) return 0;
+        for (int i = 0; i < list[p].size(); i++) begin
+          expectation e = entries[list[p][i]];
+          if (!e.once) begin
+            best[p] = list[p][i];
+            break;
+          end
+          offered[p] = 1;
+          if (e.fully_specified) fs_offers[p].push_back(list[p][i]);
+          else wc_by_rank[p][wc_rank(p, list[p][i], c)] = list[p][i];
+        end
+      end
+
+      // fully specified offers
+      for (int p = 0; p < PIPES; p++) begin
+        int n = 0;
+        int free_offers[$];
+        if (!mask[p] || fs_offers[p].size() == 0) continue;
+        for (int q = 0; q < p; q++) begin
+          bit shared = 0;
+          if (!mask[q]) continue;
+          for (int i = 0; i < fs_offers[q].size(); i++) if (fs_offers[q][i] inside {fs_offers[p]}) shared = 1;
+          n += int'(shared);
+        end
+        for (int i = 0; i < fs_offers[p].size(); i++) if (slot_free(fs_offers[p][i], c)) free_offers.push_back(fs_offers[p][i]);
+        if (n < free_offers.size()) grant[p] = free_offers[n];
+      end
+
+      // wildcarded offers, rank by rank
+      for (int k = 0; k < 4; k++) begin
+        int held[PIPES] = grant;
+        for (int p = 0; p < PIPES; p++) begin
+          bit blocked = 0;
+          if (!mask[p] || held[p] >= 0 || wc_by_rank[p][k] < 0 || !slot_free(wc_by_rank[p][k], c)) continue;
+          for (int q = 0; q < p; q++)
+            if (mask[q] && held[q] < 0 && wc_leaf(keys[q]) == wc_leaf(keys[p]) && wc_by_rank[q][k] >= 0
+                && slot_free(wc_by_rank[q][k], c)) blocked = 1;
+          if (!blocked) grant[p] = wc_by_rank[p][k];
+        end
+      end
+
+      // doubled grants, results and counts
+      for (int p = 0; p < PIPES; p++) begin
+        decided_withdrawn[p] = 0;
+        decided_hit[p] = 0;
+        decided_id[p] = 0;
+        decided_action[p] = 0;
+        decided_engine_hit[p] = 0;
+        if (!mask[p]) continue;
+        for (int q = 0; q < p; q++) if (mask[q] && grant[q] >= 0 && grant[q] == grant[p]) decided_withdrawn[p] = 1;
+        if (grant[p] >= 0 || best[p] >= 0) begin
+          expectation e = entries[grant[p] >= 0 ? grant[p] : best[p]];
+          decided_engine_hit[p] = 1;
+          decided_hit[p] = !decided_withdrawn[p];
+          decided_id[p] = decided_withdrawn[p] ? 0 : e.id;
+          decided_action[p] = decided_withdrawn[p] ? 0 : e.action;
+        end
+        if (decided_withdrawn[p]) begin
+          error_flags |= 8;
+          withdrawn_grants++;
+        end
+        if (grant[p] >= 0 && !decided_withdrawn[p]) begin
+          if (top_counting) granted_consumes++;
+        end else if (offered[p] && top_counting) begin
+          refused_consumes_min++;
+          refused_consumes_max++;
+        end
+      end
+      for (int p = 0; p < PIPES; p++)
+        if (mask[p] && grant[p] >= 0 && !decided_withdrawn[p]) begin
+          entries[grant[p]].consumed = 1;
+          entries[grant[p]].consumed_cycle = c;
+        end
+      return 1;
+    endfunction
+
     // check one result in acceptance order; returns 0 on a mismatch
     function bit check_result(int pipe, logic [103:0] key, longint c, bit hit, int id, int action);
       outcome_t options[$];
@@ -624,6 +978,23 @@
       int granted = -1;
       int command_index;
       last_error = "";
+      count_uncorrectable(pipe, key);
+      if (exact_grants) begin
+        if (decided_cycle != c) begin
+          last_error = $sformatf("pipe %0d key %h accepted in cycle %0d: grants of the cycle not decided", pipe, key, c);
+          return 0;
+        end
+        if (counting[pipe]) begin
+          lookups[pipe]++;
+          if (decided_engine_hit[pipe]) hits[pipe]++;
+        end
+        if (hit == decided_hit[pipe] && id == decided_id[pipe] && action == decided_action[pipe]) return 1;
+        last_error = $sformatf("pipe %0d key %h accepted in cycle %0d: got %s id %0d action %0d, expected %s id %0d action %0d%s",
+                               pipe, key, c, hit ? "hit" : "miss", id, action, decided_hit[pipe] ? "hit" : "miss",
+                               decided_id[pipe], decided_action[pipe],
+                               decided_withdrawn[pipe] ? ", its grant withdrawn as a double grant" : "");
+        return 0;
+      end
       outcomes(key, c, options);
       foreach (options[i]) begin
         if (options[i].hit != hit || options[i].id != (hit ? id : 0) || options[i].action != (hit ? action : 0))
diff -ruN a/sim/macros/fakeram7_256x32.v b/sim/macros/fakeram7_256x32.v
--- a/sim/macros/fakeram7_256x32.v
+++ b/sim/macros/fakeram7_256x32.v
@@ -55,12 +55,19 @@
 
     reg [31:0] mem [0:255];
 
+    integer upset_row;
+    reg [255:0] upset_mask;
+
     integer access_index;
 
     initial access_index = memory_access::add_memory($sformatf("%m"));
 
     // a write replaces the row, and a read in the same cycle returns the old row
     always @(posedge clk) begin
+        // upsets that the bench requests
+        if ((memory_upsets::waiting() != 0) && memory_upsets::take($sformatf("%m"), upset_row, upset_mask)) begin
+            mem[upset_row] <= mem[upset_row] ^ upset_mask[31:0];
+        end
         if (ce_in && we_in) begin
             memory_access::note_write(access_index, addr_in);
         end else if (ce_in) begin
diff -ruN a/sim/macros/fakeram7_64x256.v b/sim/macros/fakeram7_64x256.v
--- a/sim/macros/fakeram7_64x256.v
+++ b/sim/macros/fakeram7_64x256.v
@@ -55,12 +55,19 @@
 
     reg [255:0] mem [0:63];
 
+    integer upset_row;
+    reg [255:0] upset_mask;
+
     integer access_index;
 
     initial access_index = memory_access::add_memory($sformatf("%m"));
 
     // a write replaces the row, and a read in the same cycle returns the old row
     always @(posedge clk) begin
+        // upsets that the bench requests
+        if ((memory_upsets::waiting() != 0) && memory_upsets::take($sformatf("%m"), upset_row, upset_mask)) begin
+            mem[upset_row] <= mem[upset_row] ^ upset_mask[255:0];
+        end
         if (ce_in && we_in) begin
             memory_access::note_write(access_index, addr_in);
         end else if (ce_in) begin
diff -ruN a/sim/macros/fakeram_256x128.v b/sim/macros/fakeram_256x128.v
--- a/sim/macros/fakeram_256x128.v
+++ b/sim/macros/fakeram_256x128.v
@@ -55,12 +55,19 @@
 
     reg [127:0] mem [0:255];
 
+    integer upset_row;
+    reg [255:0] upset_mask;
+
     integer access_index;
 
     initial access_index = memory_access::add_memory($sformatf("%m"));
 
     // a write replaces the row, and a read in the same cycle returns the old row
     always @(posedge clk) begin
+        // upsets that the bench requests
+        if ((memory_upsets::waiting() != 0) && memory_upsets::take($sformatf("%m"), upset_row, upset_mask)) begin
+            mem[upset_row] <= mem[upset_row] ^ upset_mask[127:0];
+        end
         if (ce_in && we_in) begin
             memory_access::note_write(access_index, addr_in);
         end else if (ce_in) begin
diff -ruN a/sim/macros/fakeregfile_32x46.v b/sim/macros/fakeregfile_32x46.v
--- a/sim/macros/fakeregfile_32x46.v
+++ b/sim/macros/fakeregfile_32x46.v
@@ -61,12 +61,19 @@
 
     reg [45:0] mem [0:31];
 
+    integer upset_row;
+    reg [255:0] upset_mask;
+
     integer access_index;
 
     initial access_index = memory_access::add_memory($sformatf("%m"));
 
     // masked bits are replaced, and a read in the same cycle returns the old row
     always @(posedge wclk) begin
+        // upsets that the bench requests
+        if ((memory_upsets::waiting() != 0) && memory_upsets::take($sformatf("%m"), upset_row, upset_mask)) begin
+            mem[upset_row] <= mem[upset_row] ^ upset_mask[45:0];
+        end
         if (wen_in) begin
             memory_access::note_write(access_index, waddr_in);
             mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
diff -ruN a/sim/memory_upsets.sv b/sim/memory_upsets.sv
--- a/sim/memory_upsets.sv
+++ b/sim/memory_upsets.sv
@@ -0,0 +1,61 @@
+package memory_upsets;
+
+  // requested bit flips, each taken by the first memory whose instance path holds every part of its text
+  string request_path [$];
+  int request_row [$];
+  int request_bit [$];
+
+  // parts are separated by '*', so one request serves the netlist's escaped names too
+  function automatic bit path_matches(string path, string pattern);
+    int from = 0;
+    int part_start = 0;
+    for (int i = 0; i <= pattern.len(); i++) begin
+      if (i == pattern.len() || pattern[i] == "*") begin
+        string part = pattern.substr(part_start, i - 1);
+        bit found = 0;
+        for (int j = from; j + part.len() <= path.len(); j++) begin
+          if (path.substr(j, j + part.len() - 1) == part) begin
+            from = j + part.len();
+            found = 1;
+            break;
+          end
+        end
+        if (!found) return 0;
+        part_start = i + 1;
+      end
+    end
+    return 1;
+  endfunction
+
+  function automatic void request(string path, int row, int position);
+    request_path.push_back(path);
+    request_row.push_back(row);
+    request_bit.push_back(position);
+  endfunction
+
+  function automatic int waiting();
+    return request_path.size();
+  endfunction
+
+  // every flip requested for the first matching row of this memory, as a mask; 0 when none
+  function automatic bit take(string path, output int row, output logic [255:0] mask);
+    int i = 0;
+    bit found = 0;
+    mask = 0;
+    row = 0;
+    while (i < request_path.size()) begin
+      if (path_matches(path, request_path[i]) && (!found || request_row[i] == row)) begin
+        row = request_row[i];
+        mask[request_bit[i]] = 1'b1;
+        found = 1;
+        request_path.delete(i);
+        request_row.delete(i);
+        request_bit.delete(i);
+      end else begin
+        i++;
+      end
+    end
+    return found;
+  endfunction
+
+endpackage
diff -ruN a/tb/machias_tb.sv b/tb/machias_tb.sv
--- a/tb/machias_tb.sv
+++ b/tb/machias_tb.sv
@@ -2,6 +2,7 @@
 
 module machias_tb;
   import machias_model_pkg::*;
+  import memory_upsets::*;
 
   localparam int RESULT_LATENCY = 9;
   localparam int WINDOW_PERIOD = 32;
@@ -246,6 +247,12 @@
   // last result seen on each pipe
   bit last_hit [8];
   int last_id [8];
+  int last_action [8];
+
+  // first hit of each consume-once expectation
+  bit track_once = 0;
+  int once_pipe [int];
+  longint once_cycle [int];
 
   bit free_hit;
   int free_id;
@@ -364,8 +371,42 @@
     end
   endfunction
 
+  // a consume-once expectation matches exactly one key chip-wide
+  function automatic void check_once(int p);
+    int name = (int'(rsp_id[p]) << 10) | int'(rsp_action[p]);
+    if (!rsp_hit[p] || !once_pipe.exists(name)) return;
+    if (once_pipe[name] >= 0) begin
+      fail($sformatf("double grant: consume-once id %0d action %0d hit on pipe %0d (key accepted in cycle %0d) and pipe %0d (cycle %0d)",
+                     rsp_id[p], rsp_action[p], once_pipe[name], once_cycle[name], p, board_accept[p][0]));
+      return;
+    end
+    once_pipe[name] = p;
+    once_cycle[name] = board_accept[p][0];
+  endfunction
+
+  // grants of the cycle, decided together
+  function automatic void decide_grants();
+    bit [7:0] mask = 0;
+    logic [103:0] keys [8];
+    longint accepted = -1;
+    for (int p = 0; p < 8; p++) begin
+      keys[p] = 0;
+      for (int i = 0; i < board_accept[p].size(); i++) begin
+        if (board_accept[p][i] + RESULT_LATENCY < cycle) continue;
+        if (board_accept[p][i] + RESULT_LATENCY == cycle && board_flags[p][i] == 0) begin
+          mask[p] = 1;
+          keys[p] = board_key[p][i];
+          accepted = board_accept[p][i];
+        end
+        break;
+      end
+    end
+    if (mask != 0 && !model.decide(mask, keys, accepted)) fail(model.last_error);
+  endfunction
+
   // results leave exactly RESULT_LATENCY cycles after acceptance, pipe by pipe in pipe order
   function automatic void check_results();
+    if (model.exact_grants) decide_grants();
     for (int p = 0; p < 8; p++) begin
       bit expected;
       while (board_accept[p].size() > 0 && board_accept[p][0] + RESULT_LATENCY < cycle) begin
@@ -424,6 +465,8 @@
       fail($sformatf("pipe %0d: tag %0d, expected %0d", p, rsp_tag[p], board_tag[p][0]));
     last_hit[p] = rsp_hit[p];
     last_id[p] = rsp_id[p];
+    last_action[p] = rsp_action[p];
+    if (track_once) check_once(p);
     if (!rsp_hit[p] && (rsp_id[p] != 0 || rsp_action[p] != 0))
       fail($sformatf("pipe %0d: miss with id %0d action %0d", p, rsp_id[p], rsp_action[p]));
     if (board_flags[p][0] & FLAG_OPTIONAL) return;
@@ -911,6 +954,7 @@
   function automatic void insert(logic [103:0] key, int id, int action, bit once = 0,
                                  int expected = OUTCOME_AUTO, int limit = 512, longint at = 0);
     push_command(command_word(OP_INSERT, once, id, action, key), expected, limit, at);
+    if (once && track_once) once_pipe[(id << 10) | action] = -1;
   endfunction
 
   // with OUTCOME_ADD the test's layout makes the delete find the entry
@@ -2349,7 +2393,7 @@
   // random ties: four keys with up to three fully specified consume-once matches each, three
   // wildcarded consume-once matches that several of them share, and persistent matches that rank
   // between them, on random pipes in back-to-back cycles. the model grants in pipe order.
-  task automatic tie_rounds(int rounds);
+  task automatic tie_rounds(int rounds, bit with_upsets = 0);
     logic [103:0] pool [4];
     logic [103:0] wild_key [4];
     logic [103:0] keys [8];
@@ -2376,6 +2420,26 @@
       end
       wait_commands();
 
+      // two engines lose one stored entry each, behind the header or as an uncorrectable word
+      if (with_upsets) begin
+        int first_engine = 1 + random_below(7);
+        for (int u = 0; u < 2; u++) begin
+          int engine = u == 0 ? first_engine : 1 + (first_engine + random_below(6)) % 7;
+          int kind = random_below(3);
+          if (kind == 2) begin
+            int w = random_below(4);
+            upset_uncorrectable(engine, wild_key[w], wild_id[w]);
+          end else begin
+            int k = random_below(4);
+            int id = base + 8 * k + 1 + 2 * random_below(3);
+            if (model.find_entry(pool[k], id, 0) < 0) id = base + 8 * k + 1;
+            if (kind == 0) upset_header(engine, pool[k], id);
+            else upset_uncorrectable(engine, pool[k], id);
+          end
+        end
+        wait_upsets();
+      end
+
       for (int c = 0; c < 10; c++) begin
         for (int p = 0; p < 8; p++) keys[p] = random_below(6) == 0 ? miss_key() : pool[random_below(4)];
         push_vector(random_below(256), keys);
@@ -2640,6 +2704,389 @@
     review_delete_during_consume(2, 2);
   endtask
 
+  // upsets in one engine's copy of the table, taken by the memory models
+  function automatic void upset_bit(int engine, string memory, int row, int position);
+    request($sformatf("u_engine%0d.*%s", engine, memory), row, position);
+  endfunction
+
+  // header valid bit cleared
+  function automatic void upset_header(int engine, logic [103:0] key, int id);
+    upset_bit(engine, "header_memory", model.leaf_of(key, id), 5 * model.slot_of(key, id) + 4);
+    model.hide(engine, key, id, 1);
+  endfunction
+
+  // header valid bit set over a deleted entry
+  function automatic void upset_removed(int engine, logic [103:0] key, int id);
+    upset_bit(engine, "header_memory", model.leaf_of(key, id), 5 * model.slot_of(key, id) + 4);
+    model.show_removed(engine, key, id);
+  endfunction
+
+  // two flipped bits of a stored word
+  function automatic void upset_word(int engine, logic [103:0] key, int id, int first, int second);
+    int slot = model.slot_of(key, id);
+    int row = model.leaf_of(key, id);
+    if (is_fully_specified(key)) begin
+      upset_bit(engine, $sformatf("fs_bank[%0d]", slot), row, first);
+      upset_bit(engine, $sformatf("fs_bank[%0d]", slot), row, second);
+    end else begin
+      upset_bit(engine, $sformatf("wc_bank[%0d]", slot / 2), row, 128 * (slot % 2) + first);
+      upset_bit(engine, $sformatf("wc_bank[%0d]", slot / 2), row, 128 * (slot % 2) + second);
+    end
+    model.hide(engine, key, id, 0);
+  endfunction
+
+  // two flipped key bits, which leave the id that the word ranks by
+  function automatic void upset_uncorrectable(int engine, logic [103:0] key, int id);
+    upset_word(engine, key, id, 5, 60);
+  endfunction
+
+  // two flipped id bits, so the word ranks by another id
+  function automatic void upset_id(int engine, logic [103:0] key, int id, int first, int second);
+    upset_word(engine, key, id, 108 + first, 108 + second);
+    model.rank_as(engine, key, id, id ^ (1 << first) ^ (1 << second));
+  endfunction
+
+  task automatic wait_upsets();
+    wait_cycles(4);
+    if (waiting() != 0) fail($sformatf("%0d upsets found no memory", waiting()));
+  endtask
+
+  // expected results, 0 for a miss
+  function automatic void expect_results(string name, bit [7:0] mask, int ids [8], int actions [8]);
+    for (int p = 0; p < 8; p++) begin
+      if (!mask[p]) continue;
+      if (last_hit[p] != (ids[p] != 0) || last_id[p] != ids[p] || last_action[p] != actions[p])
+        fail($sformatf("%s: pipe %0d got %s id %0d action %0d, expected id %0d action %0d", name, p,
+                       last_hit[p] ? "hit" : "miss", last_id[p], last_action[p], ids[p], actions[p]));
+    end
+  endfunction
+
+  task automatic expect_top_flags(int flags);
+    int value;
+    expect_register(0, 'h0B, flags, "ERROR_FLAGS");
+    ring_write(0, 'h0B, 'hF, value);
+    model.error_flags = 0;
+  endtask
+
+  // two wildcarded expectations of equal id in one leaf rank by slot. the delete of a filler frees
+  // slot 0, so the consume-once entry inserted last ranks above the persistent one and is offered
+  task automatic copies_equal_ids();
+    logic [103:0] filler;
+    logic [103:0] persistent [2];
+    logic [103:0] once [2];
+    logic [103:0] key [2];
+    logic [103:0] keys [8];
+    int value;
+    for (int leaf = 0; leaf < 2; leaf++) begin
+      persistent[leaf] = make_key(0, 0, 0, 16'h1C2A + 16'(leaf), 8'd17);
+      once[leaf] = make_key(32'hC000_0900, 0, 0, 16'h1C2A + 16'(leaf), 8'd17);
+      key[leaf] = make_key(32'hC000_0900, 32'h0A00_0901, 16'h8123, 16'h1C2A + 16'(leaf), 8'd17);
+    end
+    filler = make_key(0, 32'h0A00_0900, 0, 16'h1C2A, 8'd17);
+    insert(filler, 565, 'h165);
+    insert(persistent[0], 560, 'h160);
+    insert(persistent[1], 561, 'h161);
+    insert(once[1], 561, 'h163, 1);
+    delete_entry(filler, 565);
+    insert(once[0], 560, 'h162, 1);
+    wait_commands();
+    if (model.slot_of(once[0], 560) != 0 || model.slot_of(persistent[0], 560) != 1)
+      fail("equal ids: the model placed the entries in other slots");
+
+    for (int p = 0; p < 8; p++) keys[p] = key[p / 4];
+    push_vector(8'h33, keys);
+    push_same(8'h04, key[0]);
+    wait_keys();
+    expect_results("equal ids, once in the lower slot", 8'h07, '{560, 560, 560, 0, 0, 0, 0, 0},
+                   '{'h162, 'h160, 'h160, 0, 0, 0, 0, 0});
+    expect_results("equal ids, persistent in the lower slot", 8'h30, '{0, 0, 0, 0, 561, 561, 0, 0},
+                   '{0, 0, 0, 0, 'h161, 'h161, 0, 0});
+    drain_consumes();
+    check_top_counters(0, 0);
+    expect_register(0, 'h07, 2, "REFUSED_CONSUMES after equal ids");
+    expect_register(0, 'h08, 1, "GRANTED_CONSUMES after equal ids");
+
+    // the counts above are fixed, so the model's counts start again from zero with the top's
+    ring_write(0, 'h02, 3, value);
+    model.clear_top_counters();
+  endtask
+
+  // a header slot of engine 2 cleared: pipe 2 offers Y alone and pipe 5 offers X and Y, so both take Y
+  task automatic copies_header_cleared();
+    logic [103:0] key = fs_key(5, 1, 'h5100);
+    logic [103:0] keys [8];
+    insert(key, 501, 'h101, 1);
+    insert(key, 502, 'h102, 1);
+    insert(key, 510, 'h110);
+    wait_commands();
+    upset_header(2, key, 501);
+    wait_upsets();
+    for (int p = 0; p < 8; p++) keys[p] = key;
+    push_vector(8'h64, keys);
+    push_same(8'h08, key);
+    wait_keys();
+    expect_results("header cleared", 8'h6C, '{0, 0, 502, 501, 0, 0, 510, 0}, '{0, 0, 'h102, 'h101, 0, 0, 'h110, 0});
+    expect_top_flags(8);
+    drain_consumes();
+  endtask
+
+  // an uncorrectable word of engine 1's bank 0: the same as a cleared header, and counted at each read
+  task automatic copies_fs_uncorrectable();
+    logic [103:0] key = fs_key(6, 1, 'h6100);
+    logic [103:0] keys [8];
+    insert(key, 521, 'h121, 1);
+    insert(key, 522, 'h122, 1);
+    wait_commands();
+    upset_uncorrectable(1, key, 521);
+    wait_upsets();
+    for (int p = 0; p < 8; p++) keys[p] = key;
+    push_vector(8'h12, keys);
+    wait_keys();
+    expect_results("fully specified word uncorrectable", 8'h12, '{0, 522, 0, 0, 0, 0, 0, 0}, '{0, 'h122, 0, 0, 0, 0, 0, 0});
+    push_same(8'h02, key);
+    push_same(8'h80, key);
+    wait_keys();
+    expect_results("fully specified word uncorrectable, later", 8'h82, '{0, 0, 0, 0, 0, 0, 0, 521},
+                   '{0, 0, 0, 0, 0, 0, 0, 'h121});
+    expect_top_flags(8);
+    drain_consumes();
+  endtask
+
+  // an uncorrectable word in slot 0 of engine 3's wildcarded leaf keeps its rank, so the grants
+  // are those of the decision pipe by pipe and none is doubled
+  task automatic copies_wc_uncorrectable();
+    logic [103:0] first = make_key(0, 32'h0A00_0531, 0, 16'h1C35, 8'd17);
+    logic [103:0] second = make_key(32'hC000_0532, 32'h0A00_0531, 0, 16'h1C35, 8'd17);
+    logic [103:0] key = make_key(32'hC000_0532, 32'h0A00_0531, 16'h8531, 16'h1C35, 8'd17);
+    logic [103:0] keys [8];
+    insert(first, 531, 'h131, 1);
+    insert(second, 532, 'h132, 1);
+    wait_commands();
+    upset_uncorrectable(3, first, 531);
+    wait_upsets();
+    for (int p = 0; p < 8; p++) keys[p] = key;
+    push_vector(8'hC8, keys);
+    push_same(8'h08, key);
+    wait_keys();
+    expect_results("wildcarded word uncorrectable", 8'hC8, '{0, 0, 0, 0, 0, 0, 531, 0}, '{0, 0, 0, 0, 0, 0, 'h131, 0});
+    expect_top_flags(0);
+    drain_consumes();
+  endtask
+
+  // a header slot of engine 6 set again after a delete: engine 6 sees the deleted entry S as stored,
+  // ranks it above Y and takes Y as the second of its offers, as pipe 4 does. S is granted next.
+  task automatic copies_header_set();
+    logic [103:0] key = fs_key(7, 1, 'h7100);
+    logic [103:0] keys [8];
+    insert(key, 541, 'h141, 1);
+    insert(key, 542, 'h142, 1);
+    delete_entry(key, 541, OUTCOME_ADD);
+    wait_commands();
+    upset_removed(6, key, 541);
+    wait_upsets();
+    for (int p = 0; p < 8; p++) keys[p] = key;
+    push_vector(8'h50, keys);
+    wait_keys();
+    expect_results("header set over a deleted entry", 8'h50, '{0, 0, 0, 0, 542, 0, 0, 0}, '{0, 0, 0, 0, 'h142, 0, 0, 0});
+    push_same(8'h40, key);
+    wait_keys();
+    expect_results("deleted entry granted", 8'h40, '{0, 0, 0, 0, 0, 0, 541, 0}, '{0, 0, 0, 0, 0, 0, 'h141, 0});
+    expect_top_flags(8);
+    drain_consumes();
+  endtask
+
+  task automatic expect_counter(int node, int address, int previous, int step, string name);
+    expect_register(node, address, (previous + step) & 'hFFFF, name);
+  endtask
+
+  // engine 0's header loses the valid bit of slot 0, which holds a persistent entry. the next insert
+  // takes slot 0 from engine 0's read-back and overwrites that entry in every copy, and ENTRIES_FS
+  // stays one above the entries stored
+  task automatic copies_engine0_cleared();
+    logic [103:0] persistent = fs_key(11, 1, 'hB101);
+    logic [103:0] once = fs_key(11, 1, 'hB102);
+    logic [103:0] added = fs_key(11, 1, 'hB103);
+    int entries;
+    int inserts;
+    insert(persistent, 5, 'h105);
+    insert(once, 6, 'h106, 1);
+    wait_commands();
+    if (model.slot_of(persistent, 5) != 0 || model.slot_of(once, 6) != 1)
+      fail("engine 0 cleared: the model placed the entries in other slots");
+    ring_read(0, 'h09, entries);
+    ring_read(0, 'h04, inserts);
+    upset_header(0, persistent, 5);
+    wait_upsets();
+    push_same(8'hFF, persistent);
+    wait_keys();
+    expect_results("engine 0 cleared, before the insert", 8'hFF, '{0, 5, 5, 5, 5, 5, 5, 5},
+                   '{0, 'h105, 'h105, 'h105, 'h105, 'h105, 'h105, 'h105});
+
+    insert(added, 12, 'h10C);
+    wait_commands();
+    if (model.slot_of(added, 12) != 0) fail($sformatf("engine 0 cleared: the model placed id 12 in slot %0d", model.slot_of(added, 12)));
+    push_same(8'hFF, persistent);
+    wait_keys();
+    expect_results("engine 0 cleared, overwritten entry", 8'hFF, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0});
+    push_same(8'hFF, added);
+    wait_keys();
+    expect_results("engine 0 cleared, inserted entry", 8'hFF, '{12, 12, 12, 12, 12, 12, 12, 12},
+                   '{'h10C, 'h10C, 'h10C, 'h10C, 'h10C, 'h10C, 'h10C, 'h10C});
+    push_same(8'hFF, once);
+    wait_keys();
+    expect_results("engine 0 cleared, other slot", 8'hFF, '{6, 0, 0, 0, 0, 0, 0, 0}, '{'h106, 0, 0, 0, 0, 0, 0, 0});
+    expect_counter(0, 'h09, entries, 1, "ENTRIES_FS after an overwrite");
+    expect_counter(0, 'h04, inserts, 1, "INSERTS after an overwrite");
+    expect_top_flags(0);
+    drain_consumes();
+  endtask
+
+  // engine 0's header sets the valid bit of slot 0 over a deleted entry. the insert into slot 2
+  // writes engine 0's header to every copy. the delete cleared the slot's signature, so the entry
+  // matches again on every pipe only when its own signature, the low four bits of the serial, is 0
+  task automatic copies_engine0_set(int leaf_bits, int serial);
+    logic [103:0] removed = fs_key(12, leaf_bits, serial);
+    logic [103:0] kept = fs_key(12, leaf_bits, serial + 1);
+    logic [103:0] added = fs_key(12, leaf_bits, serial + 2);
+    string name = $sformatf("engine 0 set, signature %0d", serial & 'hF);
+    int back = removed[27:24] == 0 ? 7 : 0;
+    int entries;
+    insert(removed, 7, 'h107);
+    insert(kept, 8, 'h108);
+    delete_entry(removed, 7, OUTCOME_ADD);
+    wait_commands();
+    ring_read(0, 'h09, entries);
+    upset_removed(0, removed, 7);
+    wait_upsets();
+    push_same(8'hFF, removed);
+    wait_keys();
+    expect_results({name, ", before the insert"}, 8'hFF, '{back, 0, 0, 0, 0, 0, 0, 0},
+                   '{back != 0 ? 'h107 : 0, 0, 0, 0, 0, 0, 0, 0});
+
+    insert(added, 9, 'h109);
+    wait_commands();
+    if (model.slot_of(added, 9) != 2) fail($sformatf("%s: the model placed id 9 in slot %0d", name, model.slot_of(added, 9)));
+    push_same(8'hFF, removed);
+    wait_keys();
+    expect_results({name, ", deleted entry"}, 8'hFF, '{back, back, back, back, back, back, back, back},
+                   '{8{back != 0 ? 'h107 : 0}});
+    push_same(8'hFF, added);
+    wait_keys();
+    expect_results({name, ", inserted entry"}, 8'hFF, '{9, 9, 9, 9, 9, 9, 9, 9},
+                   '{'h109, 'h109, 'h109, 'h109, 'h109, 'h109, 'h109, 'h109});
+    push_same(8'hFF, kept);
+    wait_keys();
+    expect_results({name, ", other slot"}, 8'hFF, '{8, 8, 8, 8, 8, 8, 8, 8},
+                   '{'h108, 'h108, 'h108, 'h108, 'h108, 'h108, 'h108, 'h108});
+    expect_counter(0, 'h09, entries, 1, "ENTRIES_FS after a deleted entry returns");
+    expect_top_flags(0);
+  endtask
+
+  // engine 2's header hides slot 0. pipe 2 offers slot 1 alone and pipe 3 offers slots 0 and 1,
+  // so pipe 3 takes the second of its offers, slot 1, and is withdrawn although id 9 matches it
+  task automatic copies_withdrawn_persistent();
+    logic [103:0] key = fs_key(13, 1, 'hD101);
+    int refused;
+    int granted;
+    int hits [8];
+    insert(key, 5, 'h205, 1);
+    insert(key, 6, 'h206, 1);
+    insert(key, 9, 'h209);
+    wait_commands();
+    if (model.slot_of(key, 5) != 0 || model.slot_of(key, 6) != 1 || model.slot_of(key, 9) != 2)
+      fail("withdrawn persistent: the model placed the entries in other slots");
+    upset_header(2, key, 5);
+    wait_upsets();
+    ring_read(0, 'h07, refused);
+    ring_read(0, 'h08, granted);
+    for (int e = 2; e < 4; e++) ring_read(1 + e, 'h06, hits[e]);
+    push_same(8'h0C, key, next_phase(12));
+    wait_keys();
+    expect_results("withdrawn persistent", 8'h0C, '{0, 0, 6, 0, 0, 0, 0, 0}, '{0, 0, 'h206, 0, 0, 0, 0, 0});
+    expect_counter(0, 'h07, refused, 1, "REFUSED_CONSUMES after a withdrawal");
+    expect_counter(0, 'h08, granted, 1, "GRANTED_CONSUMES after a withdrawal");
+    expect_top_flags(8);
+    for (int e = 2; e < 4; e++) expect_counter(1 + e, 'h06, hits[e], 1, "HITS_LO after a withdrawal");
+    drain_consumes();
+  endtask
+
+  // wildcarded leaf: slot 0 id 30 and slot 2 id 20 match the key, slot 1 id 10 does not, slot 3
+  // is empty. engine 1's slot 1 is uncorrectable and ranks by its stored id
+  task automatic copies_wc_rank(int port, int action, bit id_bits, int ids [8], int flags);
+    logic [103:0] first = make_key(0, 32'h0A00_0A00 | port, 0, 16'h1C00 | 16'(port), 8'd17);
+    logic [103:0] other = make_key(0, 32'h0A00_0B00 | port, 0, 16'h1C00 | 16'(port), 8'd17);
+    logic [103:0] second = make_key(32'hC000_0A00 | port, 0, 0, 16'h1C00 | 16'(port), 8'd17);
+    logic [103:0] key = make_key(32'hC000_0A00 | port, 32'h0A00_0A00 | port, 16'h8A00 | 16'(port),
+                                 16'h1C00 | 16'(port), 8'd17);
+    string name = id_bits ? "wildcarded rank, id bits flipped" : "wildcarded rank, key bits flipped";
+    int actions [8];
+    int refused;
+    int granted;
+    insert(first, 30, action + 30, 1);
+    insert(other, 10, action + 10, 1);
+    insert(second, 20, action + 20, 1);
+    wait_commands();
+    if (model.slot_of(first, 30) != 0 || model.slot_of(other, 10) != 1 || model.slot_of(second, 20) != 2)
+      fail($sformatf("%s: the model placed the entries in other slots", name));
+    if (id_bits) upset_id(1, other, 10, 0, 4);
+    else upset_uncorrectable(1, other, 10);
+    wait_upsets();
+    ring_read(0, 'h07, refused);
+    ring_read(0, 'h08, granted);
+    push_same(8'h03, key);
+    wait_keys();
+    foreach (ids[p]) actions[p] = ids[p] != 0 ? action + ids[p] : 0;
+    expect_results(name, 8'h03, ids, actions);
+    expect_counter(0, 'h07, refused, flags != 0, {"REFUSED_CONSUMES, ", name});
+    expect_counter(0, 'h08, granted, flags != 0 ? 1 : 2, {"GRANTED_CONSUMES, ", name});
+    expect_top_flags(flags);
+    drain_consumes();
+  endtask
+
+  task automatic check_ecc_counts();
+    for (int e = 0; e < 8; e++) begin
+      int reads = model.uncorrectable_reads[e] > 'hFFFF ? 'hFFFF : model.uncorrectable_reads[e];
+      expect_register(1 + e, 'h08, 0, "ECC_CORRECTED");
+      expect_register(1 + e, 'h09, reads, "ECC_UNCORRECTABLE");
+      expect_register(1 + e, 'h0A, reads > 0 ? 2 : 0, "engine ERROR_FLAGS");
+    end
+  endtask
+
+  // copies of the table that differ after upsets in single engines, with keys on several pipes
+  // that reach the affected consume-once expectations in one cycle
+  task automatic test_copies();
+    watchdog_cycles = 60000;
+    track_once = 1;
+    start();
+    copies_equal_ids();
+
+    model.exact_grants = 1;
+    copies_header_cleared();
+    copies_fs_uncorrectable();
+    copies_wc_uncorrectable();
+    copies_header_set();
+    copies_engine0_cleared();
+    copies_engine0_set(2, 'hC200);
+    copies_engine0_set(1, 'hC105);
+    copies_withdrawn_persistent();
+
+    // stored id 10 ranks slot 1 first as in engine 0, so pipe 0 takes slot 2 at rank 1 and pipe 1
+    // slot 0 at rank 2. stored id 27 ranks it after slot 2, so pipe 1 takes slot 2 at rank 0, pipe 0
+    // takes it at rank 1, and pipe 1 is withdrawn
+    copies_wc_rank('h3A, 'h240, 0, '{20, 30, 0, 0, 0, 0, 0, 0}, 0);
+    copies_wc_rank('h3B, 'h280, 1, '{20, 0, 0, 0, 0, 0, 0, 0}, 8);
+    check_top_counters(0, 0);
+    check_ecc_counts();
+
+    tie_rounds(6, 1);
+    $display("NOTE %0d grants withdrawn, uncorrectable reads by engine: %p", model.withdrawn_grants,
+             model.uncorrectable_reads);
+    check_top_counters(0, 0);
+    expect_top_flags(model.error_flags);
+    check_ecc_counts();
+    check_engine_counters();
+  endtask
+
   // watchdog
   always @(posedge clk) begin
     if (cycle > watchdog_cycles) begin
@@ -2656,7 +3103,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     $display("NOTE test %s, clk period %0.3f ns", test_name, period_ns);
     if (!(test_name inside {"workload", "consume", "splits", "fill", "resets", "ring", "ecc", "latency", "xcheck",
-                            "review", "tie"})) begin
+                            "review", "tie", "copies"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2768,5 +3215,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    #1;
+    if (test_name == "copies") begin
+      test_copies();
+      finish_run();
+    end
+  end
 
 endmodule
