--- a/model/gbe_ref.py
+++ b/model/gbe_ref.py
@@ -16,6 +16,9 @@
 GROUP_WORD_BITS = 128
 MASK64 = (1 << 64) - 1
 MASK40 = (1 << 40) - 1
+SUM_MAX = (1 << 63) - 1
+SUM_MIN = -(1 << 63)
+SATURATED_BIT = 104
 
 # EGRESS KINDS
 KIND_GROUP = 0
@@ -231,6 +234,26 @@
     return value - (1 << 64) if value >> 63 else value
 
 
+def saturating_add(total, value):
+    """Signed 64-bit sum clamped to its range, and whether it was clamped."""
+    exact = to_signed64(total) + to_signed64(value)
+    if exact > SUM_MAX:
+        return SUM_MAX & MASK64, True
+    if exact < SUM_MIN:
+        return SUM_MIN & MASK64, True
+    return exact & MASK64, False
+
+
+def saturating_sum(values):
+    """SUM and the sticky flag of a group's values, taken in ingress order."""
+    total = 0
+    saturated = False
+    for value in values:
+        total, clamped = saturating_add(total, value)
+        saturated = saturated or clamped
+    return total, saturated
+
+
 class Row:
     __slots__ = ("beat", "last", "key", "length", "value", "slice", "bucket", "fp")
 
@@ -252,7 +275,7 @@
 
 # ENGINE
 class Group:
-    __slots__ = ("key", "length", "slice", "bucket", "way", "sum", "count")
+    __slots__ = ("key", "length", "slice", "bucket", "way", "sum", "count", "saturated")
 
     def __init__(self, row, way):
         self.key = row.key
@@ -262,9 +285,10 @@
         self.way = way
         self.sum = row.value
         self.count = 1
+        self.saturated = False
 
     def word(self):
-        return (self.sum & MASK64) | ((self.count & MASK40) << 64)
+        return (self.sum & MASK64) | ((self.count & MASK40) << 64) | (int(self.saturated) << SATURATED_BIT)
 
 
 class Slice:
@@ -283,6 +307,8 @@
 
     The arena of a slice is shared by its buckets, so where keys of different
     buckets compete for its last units this is one of the valid outcomes.
+    The rows of a group meet its saturating SUM in ingress order, which the
+    hazard rules keep in the engine too.
     """
 
     def __init__(self):
@@ -293,7 +319,8 @@
         bucket = self.slices[row.slice].buckets[row.bucket]
         for group in bucket:
             if group.length == row.length and group.key == row.key:
-                group.sum = (group.sum + row.value) & MASK64
+                group.sum, clamped = saturating_add(group.sum, row.value)
+                group.saturated = group.saturated or clamped
                 group.count = (group.count + 1) & MASK40
                 return KIND_GROUP
         if len(bucket) == WAYS:
@@ -384,8 +411,8 @@
     if beat.key >> (8 * beat.length):
         problems.append("key bytes set from byte %d on" % beat.length)
     if kind == KIND_GROUP:
-        if beat.payload >> 104:
-            problems.append("group word bits 127:104 not zero")
+        if beat.payload >> (SATURATED_BIT + 1):
+            problems.append("group word bits 127:105 not zero")
     else:
         if beat.payload >> 64:
             problems.append("spill payload bits 127:64 not zero")
@@ -461,13 +488,17 @@
         spills = spilled.get(ident, [])
         if ident in groups:
             word = groups[ident].payload
-            expect_sum = sum(rows[r].value for r in members) & MASK64
+            expect_sum, expect_saturated = saturating_sum(rows[r].value for r in members)
             expect_count = len(members) & MASK40
+            saturated = bool((word >> SATURATED_BIT) & 1)
             if spills:
                 problems.append("key with a group also spilled %d rows" % len(spills))
             if word & MASK64 != expect_sum or (word >> 64) & MASK40 != expect_count:
                 problems.append("group of length %d: sum 0x%x count %d, expected 0x%x count %d" % (
                     ident[0], word & MASK64, (word >> 64) & MASK40, expect_sum, expect_count))
+            if saturated != expect_saturated:
+                problems.append("group of length %d: saturation flag %d, expected %d" % (
+                    ident[0], saturated, expect_saturated))
             continue
         if len(spills) != len(members):
             problems.append("key of length %d: %d rows, %d spilled, no group" % (
@@ -572,6 +603,24 @@
             if a[0] != b[0] or a[1] != b[1] or a[2] != b[2]:
                 problems.append("alias of length %d differs in placement" % length)
 
+    # Saturating SUM: clamped at each row, the flag sticky after a return
+    # into range
+    top = SUM_MAX & MASK64
+    bottom = SUM_MIN & MASK64
+    minus = lambda v: -v & MASK64
+    for values, expect in (
+            ((top - 2, 1, 1), (top, False)),
+            ((top - 2, 1, 1, 1), (top, True)),
+            ((top - 2, 1, 1, 1, minus(10)), (top - 10, True)),
+            ((bottom, minus(1)), (bottom, True)),
+            ((bottom, minus(1), top), (minus(1), True)),
+            ((bottom, top), (minus(1), False)),
+            ((top, top, bottom), (minus(1), True)),
+            ((top, bottom, top), (top - 1, False))):
+        if saturating_sum(values) != expect:
+            problems.append("saturating sum of %s is %s, expected %s" % (
+                [hex(v) for v in values], saturating_sum(values), expect))
+
     # Key formation
     beat = 0
     for j in range(BEAT_BYTES):
@@ -597,9 +646,15 @@
     found = check_stream(rows, beats)
     if found:
         problems.append("checker rejects the model: %s" % found[0])
+    if not any(g.saturated for s in engine.slices for g in s.groups()):
+        problems.append("no group of the random stream saturates")
     beats[-1].data ^= 1 << KEY_BITS
     if not check_stream(rows, beats):
         problems.append("checker accepts a wrong sum")
+    beats[-1].data ^= 1 << KEY_BITS
+    beats[-1].data ^= 1 << (KEY_BITS + SATURATED_BIT)
+    if not check_stream(rows, beats):
+        problems.append("checker accepts a wrong saturation flag")
     return problems
 
 
