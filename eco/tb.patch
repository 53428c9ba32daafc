diff --git a/tb/cattail_ifd_tb.sv b/tb/cattail_ifd_tb.sv
index 5f6f2e2..a984bbe 100644
--- a/tb/cattail_ifd_tb.sv
+++ b/tb/cattail_ifd_tb.sv
@@ -124,6 +124,14 @@ module cattail_ifd_tb;
   int ties_seen;
   int ties_against_order;
   int multi_version_units;
+  int bit_set_units;
+  int bit_changed_units;
+  int bit_toggled_units;
+  int candidate_ties [8];
+  int margin_units;
+  int mixed_ties;
+  int discarded_set_units;
+  int last_decided;
   longint first_decision_cycle;
   longint last_decision_cycle;
   longint stalled_cycles;
@@ -165,7 +173,7 @@ module cattail_ifd_tb;
   logic [23:0] case_memory [0:8191];
   logic [63:0] known_word [int];
 
-  task automatic load_cases(string file_name);
+  task automatic load_cases(string file_name, bit with_bit = 0);
     int count;
     int n;
     rate_table_t rates;
@@ -188,6 +196,12 @@ module cattail_ifd_tb;
       unit.step = case_memory[n + 3];
       unit.tag = case_memory[n + 4];
       n += 5;
+      if (with_bit) begin
+        unit.same_filter = case_memory[n][0];
+        if (case_memory[n] > 1)
+          fail($sformatf("%s: unit %0d has same_filter %h", file_name, k, case_memory[n]));
+        n++;
+      end
       for (int y = 0; y < 15; y++)
         for (int x = 0; x < 16; x++)
           unit.ref_pixel[y][x] = case_memory[n++];
@@ -276,6 +290,7 @@ module cattail_ifd_tb;
             ties_seen++;
           if (tie_against_order(result))
             ties_against_order++;
+          note_same_filter(index, result);
         end else begin
           report = {report, $sformatf("\n  expected (table %0d): %s", k, fields(result.word))};
         end
@@ -286,9 +301,10 @@ module cattail_ifd_tb;
       fail($sformatf("unit %0d: %s, hand value %s", index, fields(word),
                      fields(known_word[index])));
     if (!matched)
-      fail($sformatf("unit %0d (phases %0d/%0d lambda %0d step %0d, tables %0d to %0d) decision %h\n  actual: %s%s",
+      fail($sformatf("unit %0d (phases %0d/%0d lambda %0d step %0d same_filter %0d, tables %0d to %0d) decision %h\n  actual: %s%s",
                      index, units[index].hphase, units[index].vphase, units[index].lambda,
-                     units[index].step, lowest, highest, word, fields(word), report));
+                     units[index].step, units[index].same_filter, lowest, highest, word,
+                     fields(word), report));
     decided++;
     entry_cycle.delete(index);
     if (first_decision_cycle < 0) begin
@@ -301,6 +317,28 @@ module cattail_ifd_tb;
     last_progress_cycle = cycle;
   endtask
 
+  // the bit's share of the decisions, and the changes from the unit decided before
+  function automatic void note_same_filter(int index, ifd_result result);
+    bit changed;
+    changed = lowest_pair(result, 0) != lowest_pair(result, 1);
+    bit_set_units += int'(result.same_filter);
+    bit_changed_units += int'(changed);
+    if (changed && last_decided == index - 1 && index > 0
+        && units[index - 1].same_filter != result.same_filter)
+      bit_toggled_units++;
+    if (result.same_filter && tied_pairs(result) > 1) begin
+      int mask;
+      mask = 0;
+      for (int k = 0; k < 3; k++)
+        if (result.cost[4 * k] == result.cost[result.pair])
+          mask |= 1 << k;
+      candidate_ties[mask]++;
+    end
+    if (same_filter_margin(result) == 1)
+      margin_units++;
+    last_decided = index;
+  endfunction
+
   task automatic note_unit_complete();
     int complete;
     complete = desc_next;
@@ -338,8 +376,10 @@ module cattail_ifd_tb;
   task automatic discard_units();
     int restart;
     discarded += expected.size();
-    foreach (expected[i])
+    foreach (expected[i]) begin
       entry_cycle.delete(expected[i]);
+      discarded_set_units += int'(units[expected[i]].same_filter);
+    end
     expected.delete();
     restart = sent_upto();
     desc_next = restart;
@@ -534,7 +574,7 @@ module cattail_ifd_tb;
       end else if (desc_next < units_total && offer(0, forced)) begin
         ensure_unit(desc_next);
         desc_valid <= 1;
-        desc_data <= units[desc_next].descriptor() | {24'(core_random.below(1 << 24)), 40'h0};
+        desc_data <= units[desc_next].descriptor() | {23'(core_random.below(1 << 23)), 41'h0};
         if (forced) begin
           first_offer_pending[0] = 1;
           first_offer_cycle = cycle;
@@ -1046,6 +1086,16 @@ module cattail_ifd_tb;
       fail("fewer than 40 units decided");
     if (per_unit > limit)
       fail($sformatf("%0d cycles per unit, more than %0d", per_unit, limit));
+    check_random_bits();
+  endtask
+
+  // the workload's bits are drawn unit by unit, so both values and changes must occur
+  task automatic check_random_bits();
+    if (bit_set_units < 10 || decided - bit_set_units < 10)
+      fail($sformatf("same_filter set in %0d of %0d decisions", bit_set_units, decided));
+    if (bit_toggled_units < 5)
+      fail($sformatf("only %0d decisions depend on a bit that differs from the unit before",
+                     bit_toggled_units));
   endtask
 
   // the workload's units with every stream offered and dec_ready in random bursts
@@ -1076,6 +1126,7 @@ module cattail_ifd_tb;
     if (net_per_unit > real'(360 / columns) + 0.5)
       fail($sformatf("%.2f cycles per unit net of stalls, more than %0d", net_per_unit,
                      360 / columns));
+    check_random_bits();
   endtask
 
   // one stream offered alone fills the block's buffering for it and then stops
@@ -1150,10 +1201,89 @@ module cattail_ifd_tb;
   endtask
 
   task automatic run_stalls();
-    units_total = 70;
+    int columns;
+    int decided_before;
+    int toggled_before;
+    longint first_cycle;
+    longint first_stalled;
+    longint window;
+    longint stalled;
+    real net_per_unit;
+    units_total = STALL_UNITS;
     random_ready = 1;
     vary_offers = 1;
     wait_drained(units_total * 1200);
+
+    // back-to-back units, each with a pair that depends on its bit, and the bit
+    // alternating from unit to unit
+    read_columns(columns);
+    vary_offers = 0;
+    offer_percent = '{100, 100, 100};
+    decided_before = decided;
+    toggled_before = bit_toggled_units;
+    units_total = STALL_UNITS + TOGGLE_UNITS;
+    while (decided == decided_before)
+      @(negedge clk);
+    first_cycle = last_decision_cycle;
+    first_stalled = last_decision_stalled;
+    wait_drained(TOGGLE_UNITS * 1200);
+    window = last_decision_cycle - first_cycle;
+    stalled = last_decision_stalled - first_stalled;
+    net_per_unit = real'(window - stalled) / real'(TOGGLE_UNITS - 1);
+    $display("stalls: %0d alternating units in %0d cycles, stall register low in %0d, %.2f cycles per unit net of stalls",
+             TOGGLE_UNITS, window, stalled, net_per_unit);
+    if (bit_toggled_units - toggled_before < TOGGLE_UNITS - 1)
+      fail($sformatf("%0d of %0d alternating units changed the pair with the bit",
+                     bit_toggled_units - toggled_before, TOGGLE_UNITS));
+    if (net_per_unit > real'(360 / columns) + 0.5)
+      fail($sformatf("alternating units not back to back: %.2f cycles per unit net of stalls",
+                     net_per_unit));
+    if (stalled * 10 < window)
+      fail("dec_ready low in less than a tenth of the alternating units' cycles");
+  endtask
+
+  function automatic void set_sensitive(int index, bit same_filter);
+    ensure_unit(index);
+    units[index] = maker.make_sensitive(index, same_filter, axi_table);
+  endfunction
+
+  // units with the bit set are decided before a core reset and in flight through it,
+  // and those after it alternate from first_bit; the bit changes the pair of each
+  task automatic same_filter_reset(bit first_bit);
+    int start;
+    int restart;
+    int discarded_before;
+    int waited;
+    start = sent_upto() + 1;
+    for (int n = start; n < start + 12; n++)
+      set_sensitive(n, 1);
+    while (next_decision < start + 2)
+      @(negedge clk);
+    if (expected.size() == 0 || !units[expected[0]].same_filter)
+      fail("no unit with same_filter set in flight before the reset");
+    discarded_before = discarded_set_units;
+    check_first_transfer = 1;
+    reset_request = 3;
+    while (!core_reset_q)
+      @(negedge clk);
+    restart = desc_next;
+    for (int n = restart; n < restart + 6; n++)
+      set_sensitive(n, first_bit ^ ((n - restart) % 2 == 1));
+    while (reset_left > 0)
+      @(negedge clk);
+    core_wait(8);
+    check_first_transfer = 0;
+    waited = 0;
+    while (next_decision < restart + 6) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 6000)
+        fail("units after the same_filter reset not decided");
+    end
+    $display("core_reset: units %0d to %0d set, %0d of them discarded, units from %0d alternate from %0d",
+             start, restart - 1, discarded_set_units - discarded_before, restart, first_bit);
+    if (discarded_set_units == discarded_before)
+      fail("the reset discarded no unit with same_filter set");
   endtask
 
   task automatic run_core_reset();
@@ -1166,6 +1296,12 @@ module cattail_ifd_tb;
     units_total = 200;
     offer_percent = '{90, 90, 90};
 
+    // same_filter around a reset, the first unit after it set and then clear
+    core_wait(600);
+    same_filter_reset(1);
+    core_wait(200);
+    same_filter_reset(0);
+
     // dec_ready low through the reset and for a while after it
     core_wait(1200);
     hold_ready_low = 1;
@@ -1561,8 +1697,43 @@ module cattail_ifd_tb;
     wait_drained(units_total * 600);
   endtask
 
+  // the model's view of a directed unit: a mixed pair wins with the bit clear and a
+  // candidate with it set, either at the margin asked for or with pair 2 tying pair 4,
+  // or else the candidates tie as asked
+  task automatic check_directed(int index);
+    ifd_result result;
+    rate_table_t rates;
+    int clear_pair;
+    int set_pair;
+    int mask;
+    reset_table(rates);
+    result = evaluate(units[index], rates);
+    clear_pair = lowest_pair(result, 0);
+    set_pair = lowest_pair(result, 1);
+    if (maker.purpose[index] == PURPOSE_MARGIN) begin
+      if (candidate(clear_pair, 1) || set_pair == clear_pair
+          || same_filter_margin(result) != maker.margin_wanted[index])
+        fail($sformatf("unit %0d: pair %0d with the bit clear, %0d with it set, margin %0d, wanted %0d",
+                       index, clear_pair, set_pair, same_filter_margin(result),
+                       maker.margin_wanted[index]));
+    end else if (maker.purpose[index] == PURPOSE_MIXED_TIE) begin
+      if (candidate(clear_pair, 1) || set_pair != 4 || result.cost[2] != result.cost[4])
+        fail($sformatf("unit %0d: pair %0d with the bit clear, %0d with it set, pair 2 costs %0d and pair 4 %0d",
+                       index, clear_pair, set_pair, result.cost[2], result.cost[4]));
+      mixed_ties++;
+    end else begin
+      mask = 0;
+      for (int k = 0; k < 3; k++)
+        if (result.cost[4 * k] == result.cost[set_pair])
+          mask |= 1 << k;
+      if (mask != maker.tie_wanted[index] || !units[index].same_filter)
+        fail($sformatf("unit %0d: candidates %b tie, wanted %b", index, 3'(mask),
+                       3'(maker.tie_wanted[index])));
+    end
+  endtask
+
   task automatic run_extremes();
-    units_total = 288;
+    units_total = EXTREME_UNITS;
     wait_drained(units_total * 400);
     $display("extremes: sharp intermediate from %0d to %0d, %0d ties, %0d against the completion order",
              mid_lowest, mid_highest, ties_seen, ties_against_order);
@@ -1577,12 +1748,30 @@ module cattail_ifd_tb;
         fail($sformatf("phase pair %0d/%0d not covered", i % 16, i / 16));
     if (ties_against_order < 4)
       fail("too few ties against the completion order");
+    for (int n = SWEEP_UNITS; n < EXTREME_UNITS; n++)
+      check_directed(n);
+    $display("extremes: %0d decisions where a mixed pair beats pairs 0, 4 and 8 by one, %0d where pair 2 ties pair 4",
+             margin_units, mixed_ties);
+    $display("extremes: ties with the bit set %0d of 0/4, %0d of 0/8, %0d of 4/8, %0d of 0/4/8",
+             candidate_ties[3'b011], candidate_ties[3'b101], candidate_ties[3'b110],
+             candidate_ties[3'b111]);
+    if (margin_units < 2 * MARGIN_PAIRS)
+      fail("too few units with a margin of one");
+    if (mixed_ties < 2 * MIXED_TIE_PAIRS)
+      fail("too few units in which pair 2 ties pair 4");
+    foreach (TIE_MASKS[k])
+      if (candidate_ties[TIE_MASKS[k]] < TIE_UNITS / 3)
+        fail($sformatf("too few ties of candidates %b", 3'(TIE_MASKS[k])));
+    if (candidate_ties[3'b111] < FLAT_TIE_UNITS)
+      fail("too few ties of all three candidates");
   endtask
 
   task automatic run_cases();
     load_cases("tests/cases/flat.hex");
     load_cases("tests/cases/fullpel.hex");
     load_cases("tests/cases/edges.hex");
+    load_cases("tests/cases/same_filter/margin.hex", 1);
+    load_cases("tests/cases/same_filter/ties.hex", 1);
     units_total = units.size();
     wait_drained(units_total * 600);
   endtask
@@ -1617,6 +1806,14 @@ module cattail_ifd_tb;
     ties_seen = 0;
     ties_against_order = 0;
     multi_version_units = 0;
+    bit_set_units = 0;
+    bit_changed_units = 0;
+    bit_toggled_units = 0;
+    candidate_ties = '{default: 0};
+    margin_units = 0;
+    mixed_ties = 0;
+    discarded_set_units = 0;
+    last_decided = -1;
     foreach (phase_seen[i])
       phase_seen[i] = 0;
     first_decision_cycle = -1;
@@ -1710,6 +1907,8 @@ module cattail_ifd_tb;
              test_name, decided, discarded, ties_seen, cycle);
     $display("%s: first transfers after a core reset waited at most %0d cycles, COMMIT read 1 %0d times",
              test_name, first_transfer_wait, commit_ones_seen);
+    $display("%s: same_filter set in %0d decisions, the bit changes the pair of %0d, %0d of them after a unit with the other bit",
+             test_name, bit_set_units, bit_changed_units, bit_toggled_units);
     $display("BENCH PASS");
     $finish;
   end
diff --git a/tb/ifd_bench_pkg.sv b/tb/ifd_bench_pkg.sv
index 814a225..27cf2e4 100644
--- a/tb/ifd_bench_pkg.sv
+++ b/tb/ifd_bench_pkg.sv
@@ -9,6 +9,26 @@ package ifd_bench_pkg;
   localparam int KIND_FULLPEL = 5;
   localparam int KIND_SYMMETRIC = 6;
 
+  // directed units of the extremes run, after the 288 units of the phase sweep
+  localparam int SWEEP_UNITS = 288;
+  localparam int MARGIN_PAIRS = 12;
+  localparam int MIXED_TIE_PAIRS = 4;
+  localparam int TIE_UNITS = 12;
+  localparam int FLAT_TIE_UNITS = 4;
+  localparam int EXTREME_UNITS = SWEEP_UNITS + 2 * MARGIN_PAIRS + 2 * MIXED_TIE_PAIRS
+                                 + TIE_UNITS + FLAT_TIE_UNITS;
+
+  // units of the stalls run before the back-to-back units whose bit alternates
+  localparam int STALL_UNITS = 70;
+  localparam int TOGGLE_UNITS = 30;
+
+  localparam int PURPOSE_MARGIN = 1;
+  localparam int PURPOSE_MIXED_TIE = 2;
+  localparam int PURPOSE_TIE = 3;
+
+  // candidates of a tie among pairs 0, 4 and 8, one bit each
+  localparam int TIE_MASKS [3] = '{3'b011, 3'b101, 3'b110};
+
   // xorshift, so that a seed gives the same run in every simulator
   class bench_random;
     int unsigned state;
@@ -39,11 +59,21 @@ package ifd_bench_pkg;
 
   class unit_maker;
     bench_random random;
+    bench_random extra;
     string test_name;
+    rate_table_t reset_rates;
+    ifd_unit last_unit;
+    int purpose [int];
+    int margin_wanted [int];
+    int tie_wanted [int];
 
+    // same_filter and the directed units draw from their own stream, so that every
+    // other unit keeps the pixels and fields that it had before the bit existed
     function new(string name, int unsigned seed);
       test_name = name;
       random = new(seed);
+      extra = new(seed ^ 32'h5bd1_e995);
+      reset_table(reset_rates);
     endfunction
 
     function int clip10(int value);
@@ -194,10 +224,216 @@ package ifd_bench_pkg;
       endcase
     endfunction
 
+    function int cost_at(ifd_result result, int pair, int lambda);
+      return result.satd[pair] + ((lambda * result.rate[pair]) >> 4);
+    endfunction
+
+    // a natural, noise or flat unit drawn from the extra stream
+    function ifd_unit draw_extra(int n, bit flat = 0);
+      ifd_unit unit;
+      bench_random saved;
+      saved = random;
+      random = extra;
+      unit = new();
+      unit.tag = n % 256;
+      unit.hphase = random.below(16);
+      unit.vphase = random.below(16);
+      unit.lambda = random.below(4096);
+      unit.step = random.between(4, 400);
+      if (flat)
+        fill_flat(unit);
+      else if (random.below(4) == 0)
+        fill_noise(unit);
+      else
+        fill_natural(unit);
+      random = saved;
+      return unit;
+    endfunction
+
+    // a unit whose pair changes with the bit
+    function ifd_unit make_sensitive(int n, bit same_filter, rate_table_t rates);
+      ifd_unit unit;
+      ifd_result result;
+      for (int attempt = 0; attempt < 100; attempt++) begin
+        unit = draw_extra(n);
+        result = evaluate(unit, rates);
+        if (lowest_pair(result, 0) != lowest_pair(result, 1))
+          break;
+      end
+      unit.same_filter = same_filter;
+      return unit;
+    endfunction
+
+    // lambda chosen so that the best of pairs 0, 4 and 8 costs exactly margin more than
+    // the best other pair
+    function ifd_unit make_margin(int n, int margin);
+      ifd_unit unit;
+      ifd_result result;
+      int found [$];
+      for (int attempt = 0; attempt < 200 && found.size() == 0; attempt++) begin
+        unit = draw_extra(n);
+        result = evaluate(unit, reset_rates);
+        for (int lambda = 0; lambda < 4096; lambda++) begin
+          int same;
+          int mixed;
+          same = 0;
+          mixed = 1;
+          for (int pair = 1; pair < 9; pair++) begin
+            if (candidate(pair, 1)) begin
+              if (cost_at(result, pair, lambda) < cost_at(result, same, lambda))
+                same = pair;
+            end else if (cost_at(result, pair, lambda) < cost_at(result, mixed, lambda)) begin
+              mixed = pair;
+            end
+          end
+          if (cost_at(result, same, lambda) - cost_at(result, mixed, lambda) == margin)
+            found.push_back(lambda);
+        end
+      end
+      if (found.size() > 0)
+        unit.lambda = found[extra.below(found.size())];
+      unit.same_filter = 1;
+      purpose[n] = PURPOSE_MARGIN;
+      margin_wanted[n] = margin;
+      return unit;
+    endfunction
+
+    // a window with one vertical and one horizontal step edge, whose predictions differ
+    // between filter types only near the edges
+    function ifd_unit draw_edges(int n);
+      ifd_unit unit;
+      int base;
+      int rise_x;
+      int rise_y;
+      int edge_x;
+      int edge_y;
+      unit = new();
+      unit.tag = n % 256;
+      unit.hphase = extra.between(1, 15);
+      unit.vphase = extra.between(1, 15);
+      unit.step = extra.between(4, 400);
+      rise_x = 64 * extra.between(1, 4) * (extra.below(2) ? 1 : -1);
+      rise_y = 64 * extra.between(1, 4) * (extra.below(2) ? 1 : -1);
+      base = extra.between(((rise_x < 0) ? -rise_x : 0) + ((rise_y < 0) ? -rise_y : 0),
+                           1023 - ((rise_x > 0) ? rise_x : 0) - ((rise_y > 0) ? rise_y : 0));
+      edge_x = extra.between(4, 14);
+      edge_y = extra.between(4, 14);
+      for (int y = 0; y < 15; y++)
+        for (int x = 0; x < 16; x++)
+          unit.ref_pixel[y][x] = base + ((x >= edge_x) ? rise_x : 0) + ((y >= edge_y) ? rise_y : 0);
+      return unit;
+    endfunction
+
+    // pair 2 ties pair 4, the best candidate: pair 4 completes first, so a tie rule that
+    // ignored the bit would then take pair 2 for its lower index; the source lies halfway
+    // between their predictions and lambda evens out the rest
+    function ifd_unit make_mixed_tie(int n);
+      ifd_unit unit;
+      ifd_result result;
+      int found [$];
+      for (int attempt = 0; attempt < 1000 && found.size() == 0; attempt++) begin
+        int pred_mixed [8][8];
+        int pred_same [8][8];
+        unit = draw_edges(n);
+        predict(unit, 2, pred_mixed);
+        predict(unit, 4, pred_same);
+        for (int y = 0; y < 8; y++)
+          for (int x = 0; x < 8; x++)
+            unit.src_pixel[y][x] = (pred_mixed[y][x] + pred_same[y][x] + extra.below(2)) >> 1;
+        result = evaluate(unit, reset_rates);
+        for (int lambda = 0; lambda < 4096; lambda++) begin
+          int tied;
+          tied = cost_at(result, 4, lambda);
+          if (cost_at(result, 2, lambda) == tied && cost_at(result, 0, lambda) > tied
+              && cost_at(result, 8, lambda) > tied)
+            found.push_back(lambda);
+        end
+      end
+      if (found.size() > 0)
+        unit.lambda = found[extra.below(found.size())];
+      unit.same_filter = 1;
+      purpose[n] = PURPOSE_MIXED_TIE;
+      return unit;
+    endfunction
+
+    // lambda chosen so that the candidates in mask tie at the lowest cost of pairs 0, 4
+    // and 8, and the third candidate costs more
+    function ifd_unit make_tie(int n, int mask);
+      ifd_unit unit;
+      ifd_result result;
+      int found [$];
+      for (int attempt = 0; attempt < 200 && found.size() == 0; attempt++) begin
+        unit = draw_extra(n);
+        result = evaluate(unit, reset_rates);
+        for (int lambda = 0; lambda < 4096; lambda++) begin
+          int cost [3];
+          int lowest;
+          bit match;
+          for (int k = 0; k < 3; k++)
+            cost[k] = cost_at(result, 4 * k, lambda);
+          lowest = cost[0];
+          for (int k = 1; k < 3; k++)
+            if (cost[k] < lowest)
+              lowest = cost[k];
+          match = 1;
+          for (int k = 0; k < 3; k++)
+            if ((cost[k] == lowest) != mask[k])
+              match = 0;
+          if (match)
+            found.push_back(lambda);
+        end
+      end
+      if (found.size() > 0)
+        unit.lambda = found[extra.below(found.size())];
+      unit.same_filter = 1;
+      purpose[n] = PURPOSE_TIE;
+      tie_wanted[n] = mask;
+      return unit;
+    endfunction
+
+    // margin and mixed tie units in pairs, the second a copy with the bit clear; then
+    // ties of two candidates, and flat windows on which all nine pairs tie
+    function ifd_unit make_directed(int n);
+      ifd_unit unit;
+      int k;
+      k = n - SWEEP_UNITS;
+      if (k < 2 * (MARGIN_PAIRS + MIXED_TIE_PAIRS) && k % 2 == 1) begin
+        unit = new last_unit;
+        unit.tag = n % 256;
+        unit.same_filter = 0;
+        purpose[n] = purpose[n - 1];
+        if (margin_wanted.exists(n - 1))
+          margin_wanted[n] = margin_wanted[n - 1];
+        return unit;
+      end
+      if (k < 2 * MARGIN_PAIRS)
+        return make_margin(n, 1);
+      if (k < 2 * (MARGIN_PAIRS + MIXED_TIE_PAIRS))
+        return make_mixed_tie(n);
+      k -= 2 * (MARGIN_PAIRS + MIXED_TIE_PAIRS);
+      if (k < TIE_UNITS)
+        return make_tie(n, TIE_MASKS[k % 3]);
+      unit = draw_extra(n, 1);
+      unit.same_filter = 1;
+      purpose[n] = PURPOSE_TIE;
+      tie_wanted[n] = 3'b111;
+      return unit;
+    endfunction
+
     // unit n of the run, by test
     function ifd_unit make_unit(int n);
       ifd_unit unit;
       int kind;
+      bit same_filter;
+
+      same_filter = extra.below(2);
+      if (test_name == "extremes" && n >= SWEEP_UNITS) begin
+        last_unit = make_directed(n);
+        return last_unit;
+      end
+      if (test_name == "stalls" && n >= STALL_UNITS)
+        return make_sensitive(n, n % 2, reset_rates);
+
       unit = new();
       unit.tag = n % 256;
       unit.hphase = random.below(16);
@@ -231,6 +467,10 @@ package ifd_bench_pkg;
         KIND_SYMMETRIC: fill_symmetric(unit);
         default: fill_natural(unit);
       endcase
+
+      // the phase sweep keeps every pair a candidate
+      if (!(test_name == "extremes" && n < SWEEP_UNITS))
+        unit.same_filter = same_filter;
       return unit;
     endfunction
   endclass
diff --git a/tb/ifd_model_pkg.sv b/tb/ifd_model_pkg.sv
index cd803e8..8b81688 100644
--- a/tb/ifd_model_pkg.sv
+++ b/tb/ifd_model_pkg.sv
@@ -80,6 +80,7 @@ package ifd_model_pkg;
     int lambda;
     int step;
     int tag;
+    bit same_filter;
     int ref_pixel [15][16];
     int src_pixel [8][8];
 
@@ -91,6 +92,7 @@ package ifd_model_pkg;
       word[19:8] = lambda[11:0];
       word[31:20] = step[11:0];
       word[39:32] = tag[7:0];
+      word[40] = same_filter;
       return word;
     endfunction
 
@@ -113,6 +115,7 @@ package ifd_model_pkg;
     int satd [9];
     int rate [9];
     int cost [9];
+    bit same_filter;
     int pair;
     logic [63:0] word;
   endclass
@@ -272,6 +275,21 @@ package ifd_model_pkg;
         end
     endfunction
 
+    // with same_filter set only the pairs of equal types compete: 0, 4 and 8
+    static function bit candidate(int pair, bit same_filter);
+      return !same_filter || pair % 3 == pair / 3;
+    endfunction
+
+    // lowest cost among the candidates, the lowest index on a tie
+    static function int lowest_pair(ifd_result result, bit same_filter);
+      int best;
+      best = 0;
+      for (int pair = 1; pair < 9; pair++)
+        if (candidate(pair, same_filter) && result.cost[pair] < result.cost[best])
+          best = pair;
+      return best;
+    endfunction
+
     static function ifd_result evaluate(ifd_unit unit, rate_table_t rates);
       ifd_result result;
       int mid [3][15][8];
@@ -280,7 +298,6 @@ package ifd_model_pkg;
       for (int h = 0; h < 3; h++)
         horizontal_pass(unit, h, mid[h]);
 
-      result.pair = 0;
       for (int pair = 0; pair < 9; pair++) begin
         int pred [8][8];
         int residual [8][8];
@@ -290,21 +307,21 @@ package ifd_model_pkg;
             residual[y][x] = unit.src_pixel[y][x] - pred[y][x];
         measure(residual, unit.step, rates, result.satd[pair], result.rate[pair]);
         result.cost[pair] = result.satd[pair] + ((unit.lambda * result.rate[pair]) >> 4);
-        if (result.cost[pair] < result.cost[result.pair])
-          result.pair = pair;
       end
 
+      result.same_filter = unit.same_filter;
+      result.pair = lowest_pair(result, unit.same_filter);
       result.word = decision_word(unit.tag, result.pair, result.cost[result.pair],
                                   result.satd[result.pair], result.rate[result.pair]);
       return result;
     endfunction
 
-    // pairs that share the lowest cost
+    // candidates that share the lowest cost
     static function int tied_pairs(ifd_result result);
       int count;
       count = 0;
       for (int pair = 0; pair < 9; pair++)
-        if (result.cost[pair] == result.cost[result.pair])
+        if (candidate(pair, result.same_filter) && result.cost[pair] == result.cost[result.pair])
           count++;
       return count;
     endfunction
@@ -314,12 +331,22 @@ package ifd_model_pkg;
       for (int n = 0; n < 9; n++) begin
         int pair;
         pair = COMPLETION_ORDER[n];
-        if (result.cost[pair] == result.cost[result.pair])
+        if (candidate(pair, result.same_filter) && result.cost[pair] == result.cost[result.pair])
           return pair != result.pair;
       end
       return 0;
     endfunction
 
+    // lowest cost of pairs 0, 4 and 8 less the lowest cost of the other six
+    static function int same_filter_margin(ifd_result result);
+      int mixed;
+      mixed = -1;
+      for (int pair = 0; pair < 9; pair++)
+        if (!candidate(pair, 1) && (mixed < 0 || result.cost[pair] < result.cost[mixed]))
+          mixed = pair;
+      return result.cost[lowest_pair(result, 1)] - result.cost[mixed];
+    endfunction
+
     // every row of taps sums to 128
     static function bit taps_sum_to_128();
       for (int t = 0; t < 3; t++)
@@ -365,6 +392,18 @@ package ifd_model_pkg;
     return ifd_model::evaluate(unit, rates);
   endfunction
 
+  function automatic bit candidate(int pair, bit same_filter);
+    return ifd_model::candidate(pair, same_filter);
+  endfunction
+
+  function automatic int lowest_pair(ifd_result result, bit same_filter);
+    return ifd_model::lowest_pair(result, same_filter);
+  endfunction
+
+  function automatic int same_filter_margin(ifd_result result);
+    return ifd_model::same_filter_margin(result);
+  endfunction
+
   function automatic int tied_pairs(ifd_result result);
     return ifd_model::tied_pairs(result);
   endfunction
