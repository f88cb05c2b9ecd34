--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -245,8 +245,7 @@
 0x0A    ``ROWS_HI``      read   0x0000    rows taken into the top, bits 31:16
 0x0B    ``GROUPS``       read   0x0000    group beats sent
 0x0C    ``SPILL_BUCKET`` read   0x0000    spill beats for a full bucket
-0x0D    ``SPILL_ARENA``  read   0x0000    reserved for the count of spills
-                                          for a full arena; reads 0
+0x0D    ``SPILL_ARENA``  read   0x0000    spill beats for a full arena
 0x0E    ``STREAMS``      read   0x0000    streams completed
 ======= ================ ====== ========= =====================================
 
@@ -255,12 +254,14 @@
 the egress register, where it can still wait for ``out_tready``. ``ROWS``
 counts rows that have passed the hash partition into the top. Rows taken from
 the ingress and still in the hash partition, up to seven, are not yet
-counted. ``GROUPS``, ``SPILL_BUCKET`` and ``STREAMS`` count beats that have
-left the egress (a stream when its beat with ``out_tlast`` leaves).
+counted. ``GROUPS``, ``SPILL_BUCKET``, ``SPILL_ARENA`` and ``STREAMS`` count
+beats that have left the egress (a stream when its beat with ``out_tlast``
+leaves).
 
 Other addresses read 0, and writes to them or to read-only registers are
-ignored. Register bits not listed read 0. The counters wrap and are cleared by
-a core reset. The read-only registers are a snapshot of the core, copied
+ignored. Register bits not listed read 0. The counters wrap to 0 after their
+largest value (0xFFFF for the 16-bit counters) and never saturate. A core
+reset clears them. The read-only registers are a snapshot of the core, copied
 continuously across the clock crossing, so a read returns values at most 50
 core cycles old at the rated clocks. After a ring reset a read returns 0
 until the next snapshot arrives. During and after a core reset a read returns
