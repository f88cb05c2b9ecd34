--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -214,20 +214,20 @@
 0x0A    ``ROWS_HI``      read   0x0000    rows accepted, bits 31:16
 0x0B    ``GROUPS``       read   0x0000    group beats sent
 0x0C    ``SPILL_BUCKET`` read   0x0000    spill beats for a full bucket
-0x0D    ``SPILL_ARENA``  read   0x0000    reserved for the count of spills
-                                          for a full arena; reads 0
+0x0D    ``SPILL_ARENA``  read   0x0000    spill beats for a full arena
 0x0E    ``STREAMS``      read   0x0000    streams completed
 ======= ================ ====== ========= =====================================
 
 ``STATUS`` bit 0 is set from the opening of a stream until its last row has
 reached the top, and bit 1 from then until the stream's last beat is handed to
 the egress. ``ROWS`` counts rows taken from the ingress. ``GROUPS``,
-``SPILL_BUCKET`` and ``STREAMS`` count beats that have left the egress (a
-stream when its beat with ``out_tlast`` leaves).
+``SPILL_BUCKET``, ``SPILL_ARENA`` and ``STREAMS`` count beats that have left
+the egress (a stream when its beat with ``out_tlast`` leaves).
 
 Other addresses read 0, and writes to them or to read-only registers are
-ignored. Register bits not listed read 0. The counters wrap and are cleared by
-a core reset. A ring reset clears the ring side's copy until the next
+ignored. Register bits not listed read 0. The counters wrap to 0 after their
+largest value (0xFFFF for the 16-bit counters) and never saturate. A core
+reset clears them. A ring reset clears the ring side's copy until the next
 snapshot arrives. The read-only registers are a snapshot of the core, copied
 continuously across the clock crossing, so a read returns values at most a
 few hundred core cycles old. All of them come from one core cycle, but two
