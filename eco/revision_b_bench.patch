============================================================================
revision_b_bench.patch : the benches of revision B, with their define
============================================================================

--- a/designs/stack_vpu.json
+++ b/designs/stack_vpu.json
@@ -14,6 +14,7 @@
     "top": "tb_stack_vpu",
     "files": ["tb/*.sv"],
     "inc": ["tests/cases/fp_vectors"],
+    "defines": ["REVISION_B"],
     "data": [],
     "seconds": 40,
     "plusargs": [
--- a/designs/lane_group.json
+++ b/designs/lane_group.json
@@ -19,6 +19,7 @@
     "top": "tb_lane_group",
     "files": ["tb/ref_model.sv", "tests/unit/lane/tb_lane_group.sv"],
     "inc": ["tests/cases/fp_vectors"],
+    "defines": ["REVISION_B"],
     "data": [],
     "seconds": 40,
     "plusargs": [
