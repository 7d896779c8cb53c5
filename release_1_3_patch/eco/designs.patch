--- a/designs/latency_monitor.json
+++ b/designs/latency_monitor.json
@@ -59,7 +59,8 @@
       "+test=backpressure +seed=3",
       "+test=reset +seed=4",
       "+test=random +seed=5",
-      "+test=random_ageing +seed=6"
+      "+test=random_ageing +seed=6",
+      "+test=reserved +seed=7"
     ],
     "timescale": "1ns/1ps"
   },
