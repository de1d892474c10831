# ----------------------------------------------------------------------------
# design.patch    Bench runs and define of the scrub revision
# ----------------------------------------------------------------------------

--- a/design.json
+++ b/design.json
@@ -34,7 +34,8 @@
     "seconds": 2,
     "plusargs": ["+test=workload", "+test=latency", "+test=collisions", "+test=egress_stall",
                  "+test=refill_order", "+test=errors", "+test=resets", "+test=queues_full", "+test=age_order",
-                 "+test=collisions +seed=2", "+test=refill_order +seed=3"]
+                 "+test=collisions +seed=2", "+test=refill_order +seed=3", "+test=scrub"],
+    "defines": {"SCRUB_ON_CORRECTION": "1"}
   },
   "spec": "doc/specification.rst",
   "model": "tb/reference_model.sv",
