diff -ru a/model/band_model.py b/model/band_model.py
--- a/model/band_model.py
+++ b/model/band_model.py
@@ -38,6 +38,8 @@
 BAND_IN_PLANE   = 1 << 19
 BAND_FLAGS      = (CONFIG_IN_PLANE | ROW_SHORT | ROW_LONG | CONFIG_ERROR
                    | BAND_IN_PLANE)
+INPUT_HELD      = 1 << 20
+IDCODE          = 0x2B4C1001
 
 TOKEN_KINDS = ("literal", "copy", "white", "black", "end")
 
@@ -54,6 +56,33 @@
 
 
 # -----------------------------------------------------------------------------
+# Input hold flag
+# -----------------------------------------------------------------------------
+
+class InputHeld:
+    """STATUS bit 20, stepped once a core clock cycle.
+
+    The word-level model has no cycles, so the bit is kept apart from it. A
+    step takes the port in that cycle and whether the input stage takes a
+    plane-opening band-start word out of its input buffer in it.
+    """
+
+    def __init__(self):
+        self.value = False
+
+    def reset(self):
+        self.value = False
+
+    def step(self, valid, config, ready, band_take=False):
+        held = valid and not config and not ready
+        self.value = (self.value and not band_take) or held
+        return self.value
+
+    def status(self):
+        return INPUT_HELD if self.value else 0
+
+
+# -----------------------------------------------------------------------------
 # Word functions
 # -----------------------------------------------------------------------------
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -620,6 +620,39 @@
                                      if token.plane == 8 and token.kind == "copy")
         self.assertEqual(copies, {(6, 1, 64): 8, (5, 1, 0): 16, (6, 1, 32): 8})
 
+class InputHeldFlag(unittest.TestCase):
+
+    def steps(self, cycles):
+        flag = band_model.InputHeld()
+        return [flag.step(*cycle) for cycle in cycles]
+
+    def test_hold_sets(self):
+        self.assertEqual(self.steps([(1, 0, 1), (1, 0, 0), (0, 0, 0)]), [False, True, True])
+
+    def test_held_configuration_word_sets_nothing(self):
+        self.assertEqual(self.steps([(1, 1, 0), (0, 0, 0)]), [False, False])
+
+    def test_idle_port_sets_nothing(self):
+        self.assertEqual(self.steps([(0, 0, 0), (0, 1, 0), (0, 0, 1)]), [False, False, False])
+
+    def test_take_clears_earlier_holds(self):
+        self.assertEqual(self.steps([(1, 0, 0), (1, 0, 1), (0, 0, 1, True)]), [True, True, False])
+
+    def test_hold_in_take_cycle_is_kept(self):
+        self.assertEqual(self.steps([(1, 0, 0), (1, 0, 0, True), (0, 0, 1)]), [True, True, True])
+
+    def test_reset_clears(self):
+        flag = band_model.InputHeld()
+        flag.step(1, 0, 0)
+        flag.reset()
+        self.assertEqual(flag.status(), 0)
+        flag.step(1, 0, 0)
+        self.assertEqual(flag.status(), band_model.INPUT_HELD)
+
+    def test_status_bit_and_version(self):
+        self.assertEqual(band_model.INPUT_HELD, 1 << 20)
+        self.assertEqual(band_model.IDCODE >> 28, 2)
+
 
 if __name__ == "__main__":
     unittest.main()
