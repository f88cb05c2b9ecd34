--- a/designs/gbe_slice.json
+++ b/designs/gbe_slice.json
@@ -46,7 +46,9 @@
       "+test=replays",
       "+test=back_to_back",
       "+test=reset_in_traffic",
-      "+test=workload"
+      "+test=workload",
+      "+test=held_results +second_cycle",
+      "+test=aliases +second_cycle"
     ]
   },
   "spec": "doc/specification.rst",
