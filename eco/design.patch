The bench may have twelve runs and all twelve are taken, so the MISMATCH steps ride in the no_return run.
That run reads its case from mismatch_clear/no_return, which holds the six tiles of no_return and three more,
as the mixed run reads pass_ends/mixed. no_return is the run to extend because it already takes the block
through a core reset, a configuration reset and both resets and reads the ID after each, and its 8-channel
tiles keep it short.

--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=disable",
       "+test=seam",
       "+test=mixed +cases=tests/cases/pass_ends/",
-      "+test=no_return"
+      "+test=no_return +cases=tests/cases/mismatch_clear/"
     ]
   },
   "spec": "doc/spec.rst",
