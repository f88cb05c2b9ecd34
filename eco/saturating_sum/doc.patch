--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -83,8 +83,8 @@
 storage in units of 16 bytes. A new key takes ``max(1, ceil(L/16))`` units.
 A row resolves in exactly one of the ways below.
 
-- Hit: an existing group of the same key. SUM adds the value with 64-bit
-  two's complement wrap-around, and COUNT adds one (40 bits, wrapping).
+- Hit: an existing group of the same key. SUM adds the value, saturating at
+  2^63 - 1 and -2^63, and COUNT adds one (40 bits, wrapping).
 - Insert: a new group, taking the lowest free way of the bucket and the
   next units of key storage. Its SUM is the value and its COUNT is 1.
 - Spill for a full bucket: no way of the bucket holds the key and all eight
@@ -99,7 +99,7 @@
 =========== ========================================================
 63:0        SUM, signed
 103:64      COUNT
-104         saturation flag, always 0 in this revision
+104         saturation flag, clear at insert, set when SUM saturates
 127:105     spare, always 0
 =========== ========================================================
 
@@ -160,9 +160,9 @@
 Rows of one stream may be resolved in any order across buckets. Within one
 bucket of one slice, rows are resolved in ingress order: a row that must
 wait for an insertion is sent back and replayed, and every later row of that
-bucket is sent back behind it. The sums are therefore the same for every
-timing of the input, and any future saturating arithmetic sees the rows of a
-group in ingress order.
+bucket is sent back behind it. SUM and the saturation flag of a group are
+therefore those of its values added one at a time in ingress order. The flag
+stays set even when later rows bring SUM back from its bound.
 
 Where new keys of one bucket compete for its last free way, the older row
 in ingress order wins, by the rule above. The key storage is shared by all
