diff --git a/design.json b/design.json
index bccfd15..3d125ff 100644
--- a/design.json
+++ b/design.json
@@ -37,6 +37,7 @@
       "+test=fill_hazards",
       "+test=config_frames",
       "+test=tile_frames",
+      "+test=fill_stall",
       "+test=stream_random +seed=1",
       "+test=stream_random +seed=2",
       "+test=reset +seed=1",
