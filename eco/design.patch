--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=tags",
       "+test=disable",
       "+test=seam",
-      "+test=mixed"
+      "+test=mixed",
+      "+test=no_return"
     ]
   },
   "spec": "doc/spec.rst",
