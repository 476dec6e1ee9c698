--- a/design.json	2026-12-26 23:09:10.497219426 +0000
+++ b/design.json	2026-12-26 23:09:10.499705940 +0000
@@ -62,7 +62,8 @@
       "+test=normalization +seed=8",
       "+test=levels +seed=9",
       "+test=test_mode +seed=10",
-      "+test=closed_loop +seed=11"
+      "+test=closed_loop +seed=11",
+      "+test=clip +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
