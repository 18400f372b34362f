--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=link_reset",
       "+test=axi",
       "+test=repair",
-      "+test=random +seed=7"
+      "+test=random +seed=7",
+      "+test=link_event"
     ]
   },
   "spec": "doc/specification.rst",
