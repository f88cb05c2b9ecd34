--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -83,10 +83,14 @@
 storage in units of 16 bytes. A new key takes ``max(1, ceil(L/16))`` units.
 A row resolves in exactly one of the ways below.
 
-- Hit: an existing group of the same key. SUM adds the value with 64-bit
-  two's complement wrap-around, and COUNT adds one (40 bits, wrapping).
+- Hit: an existing group of the same key. SUM adds the value as a signed
+  64-bit integer, and COUNT adds one (40 bits, wrapping). A sum above
+  2^63 - 1 or below -2^63 is held at that bound and sets the group's
+  saturation flag. The flag stays set when later rows bring SUM back into
+  range, and SUM then continues from the bound.
 - Insert: a new group, taking the lowest free way of the bucket and the
-  next units of key storage. Its SUM is the value and its COUNT is 1.
+  next units of key storage. Its SUM is the value, its COUNT is 1 and its
+  saturation flag is clear.
 - Spill for a full bucket: no way of the bucket holds the key and all eight
   are taken. The row leaves on the egress unchanged.
 - Spill for a full arena: the bucket has a free way but the key storage
@@ -99,7 +103,7 @@
 =========== ========================================================
 63:0        SUM, signed
 103:64      COUNT
-104         saturation flag, always 0 in this revision
+104         saturation flag
 127:105     spare, always 0
 =========== ========================================================
 
@@ -147,8 +151,9 @@
 bucket of one slice, rows are resolved in ingress order: a row that must
 wait for an insertion is sent back and replayed, and every later row of that
 bucket is sent back behind it. The sums are therefore the same for every
-timing of the input, and any future saturating arithmetic sees the rows of a
-group in ingress order.
+timing of the input, and the saturating SUM sees the rows of a group in
+ingress order. SUM and the saturation flag of a group are those of its
+values added one at a time in ingress order.
 
 Where new keys of one bucket compete for its last free way, the older row
 in ingress order wins, by the rule above. The key storage is shared by all
