Arithmetic unit bench for the release 1.1 composition.

The expected poses follow the composition of eco/rtl.patch (runs/rotation_drift.rst). A tracking
scenario of 8 updates of a few degrees and centimetres keeps E, N and u inside their range, where
the other scenarios mostly saturate them. Apply with patch -p1 from the root of a copy of the
tree, after eco/rtl.patch.

diff --git a/tb/unit/arith/Makefile b/tb/unit/arith/Makefile
index 67533ac..145a6c7 100644
--- a/tb/unit/arith/Makefile
+++ b/tb/unit/arith/Makefile
@@ -7,7 +7,7 @@ VECTORS = $(UNIT_BUILD)/vectors
 MODEL = model/trk_model.py model/scene.py $(UNIT_DIR)/make_vectors.py
 
 # bench and vector file of each run
-SCENARIOS = scene extreme small degenerate
+SCENARIOS = scene extreme small degenerate tracking
 RUNS = float inversion $(SCENARIOS)
 
 float_BENCH = tb_solver_float
diff --git a/tb/unit/arith/make_vectors.py b/tb/unit/arith/make_vectors.py
index 48a99d0..35d249f 100644
--- a/tb/unit/arith/make_vectors.py
+++ b/tb/unit/arith/make_vectors.py
@@ -12,6 +12,9 @@ from model import trk_model as tm  # noqa: E402
 
 SEED = 0x7A11
 
+# the patched arithmetic composes as release 1.1 does
+tm.RELEASE = "1.1"
+
 OPERATIONS = {"convert": 0, "mul": 1, "add": 2, "recip": 3}
 
 
@@ -219,6 +222,18 @@ def scenario(kind, seed):
         gradients = [[[(1 << 41) - 1 if (p + k) % 2 else -(1 << 41) for k in range(6)]
                       for p in range(4)],
                      random_gradients(generator), random_gradients(generator)]
+    elif kind == "tracking":
+        # steps of a few degrees and centimetres, so that N and u stay inside their range
+        cameras = [scene.camera(index) for index in range(4)]
+        records = []
+        for index in range(4):
+            maps = scene.render(index, view)
+            records += [(index, record)
+                        for record in scene.select_records(index, view, maps, 48, seed + index)]
+        header = scene.header_pose(scene.pose(yaw=1.5, pitch=-0.7, roll=0.4,
+                                              translation=(0.02, -0.01, 0.03)))
+        gradients = [[[generator.randrange(-(1 << 24), 1 << 24) >> generator.randrange(0, 4)
+                       for _ in range(6)] for _ in range(4)] for _ in range(8)]
     else:
         cameras = [scene.camera(index) for index in range(4)]
         config.update(damping=0, pivot_floor=1 << 20)
@@ -279,7 +294,7 @@ def write(path, lines):
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("bench", choices=["float", "inversion", "scene", "extreme", "small",
-                                          "degenerate"])
+                                          "degenerate", "tracking"])
     parser.add_argument("--seed", type=int, default=SEED)
     parser.add_argument("out")
     parser.add_argument("--count", type=int, default=4000)
