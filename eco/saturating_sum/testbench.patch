--- a/tb/chives_gbe_tb.sv
+++ b/tb/chives_gbe_tb.sv
@@ -867,12 +867,25 @@
   // PER KEY STATE
   int exp_count [MAX_KEYS];
   logic [63:0] exp_sum [MAX_KEYS];
+  bit exp_saturated [MAX_KEYS];
   int group_seen [MAX_KEYS];
   logic [63:0] group_sum [MAX_KEYS];
+  bit group_saturated [MAX_KEYS];
   logic [39:0] group_count [MAX_KEYS];
   int spill_bucket [MAX_KEYS];
   int spill_arena [MAX_KEYS];
 
+  // SUM saturates at each row, in ingress order, and the flag is sticky.
+  function automatic void add_saturating(int k, logic [63:0] value);
+    logic [63:0] total;
+    total = exp_sum[k] + value;
+    if (exp_sum[k][63] == value[63] && total[63] != value[63]) begin
+      total = value[63] ? 64'h8000_0000_0000_0000 : 64'h7FFF_FFFF_FFFF_FFFF;
+      exp_saturated[k] = 1'b1;
+    end
+    exp_sum[k] = total;
+  endfunction
+
   function automatic string spill_name(int k, logic [63:0] value);
     return $sformatf("%0d:%016h", k, value);
   endfunction
@@ -882,7 +895,7 @@
     string name;
     k = row_key(i);
     exp_count[k]++;
-    exp_sum[k] += row_value(i);
+    add_saturating(k, row_value(i));
     accept_cycle[i] = cycle;
     name = spill_name(k, row_value(i));
     if (spill_avail.exists(name))
@@ -1069,6 +1082,9 @@
         if (group_count[k] != 40'(exp_count[k]) || group_sum[k] != exp_sum[k])
           fail($sformatf("stream %0d key %0d: SUM %016h COUNT %0d, expected %016h COUNT %0d",
                          s, k, group_sum[k], group_count[k], exp_sum[k], exp_count[k]));
+        if (group_saturated[k] != exp_saturated[k])
+          fail($sformatf("stream %0d key %0d: saturation flag %0d, expected %0d",
+                         s, k, group_saturated[k], exp_saturated[k]));
         if (key_expect(k) != 15 && key_expect(k) != 0)
           fail($sformatf("stream %0d key %0d: a group where the rows of its bucket in order spill", s, k));
         continue;
@@ -1113,8 +1129,8 @@
         fail($sformatf("egress key length %0d", length));
       else if (length < 48 && (key >> (8 * length)) != '0)
         fail($sformatf("egress key of length %0d has bytes set past its length", length));
-      if (kind == 0 && payload[127:104] != '0)
-        fail("group word bits 127:104 not zero");
+      if (kind == 0 && payload[127:105] != '0)
+        fail("group word bits 127:105 not zero");
       if (kind != 0 && payload[127:64] != '0)
         fail("spill payload bits 127:64 not zero");
       if (kind != 0 && last)
@@ -1136,6 +1152,7 @@
           group_seen[k]++;
           group_sum[k] = payload[63:0];
           group_count[k] = payload[103:64];
+          group_saturated[k] = payload[104];
           groups_total++;
         end else begin
           name = spill_name(k, payload[63:0]);
@@ -1532,8 +1549,10 @@
     for (int k = 0; k < MAX_KEYS; k++) begin
       exp_count[k] = 0;
       exp_sum[k] = '0;
+      exp_saturated[k] = 1'b0;
       group_seen[k] = 0;
       group_sum[k] = '0;
+      group_saturated[k] = 1'b0;
       group_count[k] = '0;
       spill_bucket[k] = 0;
       spill_arena[k] = 0;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -772,6 +772,65 @@
             case.row(s, first, 48)
         case.row(s, second, 48)
 
+    # The saturating SUM's streams close this run, so that the sign-off
+    # bench keeps its twelve runs.
+    sum_saturation(case)
+
+
+def sum_saturation(case):
+    top = ref.SUM_MAX & ref.MASK64
+    bottom = ref.SUM_MIN & ref.MASK64
+
+    def minus(v):
+        return -v & ref.MASK64
+
+    config = ref.Config.build(fixed=16)
+    s = case.stream(config)
+    used = set()
+
+    def new_key(sl):
+        key = case.key_at(16, sl, avoid=used)
+        used.add((16, key))
+        return key
+
+    # Rows of one group back to back take the forwarded sum: up to the
+    # largest value, past it, back into range and past it again.
+    forward = new_key(0)
+    for v in (top - 2, 1, 1, 1, minus(10), 20, bottom, 5):
+        case.row(s, forward, 16, value=v)
+
+    # Two groups of one slice in turn read their word back from the
+    # accumulator SRAM at every row, so the clamped sum and the flag go
+    # through the write-back.
+    low, cancel = new_key(1), new_key(1)
+    for a, b in ((bottom + 1, top), (minus(1), bottom), (minus(1), top), (5, bottom), (minus(7), top)):
+        case.row(s, low, 16, value=a)
+        case.row(s, cancel, 16, value=b)
+
+    # An overflow in the last row before the group changes, then a return
+    # to the group that reads the flag back and forwards it.
+    evicted, other = new_key(2), new_key(2)
+    for key, v in ((evicted, top), (evicted, 1), (other, 3), (evicted, minus(1)),
+                   (evicted, minus(1)), (other, bottom), (other, minus(4)), (evicted, 2)):
+        case.row(s, key, 16, value=v)
+
+    # Random walks near the bounds in every slice, forwarded and read back
+    walkers = [new_key(sl) for sl in range(ref.SLICES) for _ in range(3)]
+    for _ in range(250):
+        key = case.rng.choice(walkers)
+        v = case.rng.getrandbits(62) + (1 << 61)
+        if case.rng.getrandbits(1):
+            v = minus(v)
+        run = case.rng.choice([1, 1, 2, 4])
+        for _ in range(run):
+            case.row(s, key, 16, value=v, gap=case.rng.choice([0, 0, 0, 2]))
+
+    rows = [ref.Row(beat, config) for beat, _, _, _ in s.items]
+    engine, _ = ref.run_stream(rows)
+    flags = [g.saturated for sl in engine.slices for g in sl.groups()]
+    if all(flags) or not any(flags):
+        raise ValueError("sum_saturation: every group or none saturates")
+
 
 def core_reset(case):
     s = spill_storm(case, rows=500, hot_pairs=2)
