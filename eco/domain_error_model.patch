--- a/model/pcx_model.py
+++ b/model/pcx_model.py
@@ -34,6 +34,10 @@
 DWORD_MASK = 0xFFFFFFFF
 TAG_MODULUS = 1 << 16
 
+# slice ERRORS bits set at the acceptance of a patch
+TAG_ERROR = 1 << 0
+DOMAIN_ERROR = 1 << 3
+
 
 def bits_to_float(bits):
     return struct.unpack("<f", struct.pack("<I", bits & DWORD_MASK))[0]
@@ -192,6 +196,19 @@
     return 1 <= (tag - previous) % TAG_MODULUS <= 32767
 
 
+def acceptance_errors(beats, tag, previous_tag=None):
+    """Return the slice ERRORS bits that the acceptance of a patch sets.
+
+    previous_tag is the tag of the slice's last patch since the core reset, or None for its first patch.
+    """
+    errors = 0
+    if previous_tag is not None and not tag_rising(previous_tag, tag):
+        errors |= TAG_ERROR
+    if split_record(beats)[0] & 0x3 == RESERVED:
+        errors |= DOMAIN_ERROR
+    return errors
+
+
 def corner_values():
     named = [
         0x00000000, 0x80000000,
--- a/model/test_pcx_model.py
+++ b/model/test_pcx_model.py
@@ -190,6 +190,34 @@
         self.assertFalse(m.tag_rising(10, 10 + 32768))
 
 
+class AcceptanceErrorTest(unittest.TestCase):
+
+    def test_reserved_domain_sets_bit_3_in_every_mode(self):
+        for partitioning in m.LIMITS:
+            beats = patch(m.RESERVED, partitioning, [3.0] * 6)
+            self.assertEqual(m.acceptance_errors(beats, 7, 6), m.DOMAIN_ERROR)
+            self.assertEqual(m.process_record(beats), (None, True, 0))
+
+    def test_reserved_domain_with_zero_or_nan_factors(self):
+        for bits in (0x00000000, 0x80000000, 0x7FC00000, 0xFF800001):
+            beats = patch(m.RESERVED, m.FRACTIONAL_ODD, [bits] * 4 + [3.0, 3.0])
+            self.assertEqual(m.acceptance_errors(beats, 1), m.DOMAIN_ERROR)
+            self.assertEqual(m.process_record(beats), (None, True, 0))
+
+    def test_other_domains_never_set_bit_3(self):
+        for domain in (m.QUAD, m.TRI, m.ISOLINE):
+            for partitioning in m.LIMITS:
+                for factors in ([3.0] * 6, [0x00000000] * 4 + [3.0, 3.0], [0x7FC00000] * 6):
+                    beats = patch(domain, partitioning, factors, id0_high=0xFFFFFFF)
+                    self.assertEqual(m.acceptance_errors(beats, 5, 4), 0)
+
+    def test_tag_error_beside_domain_error(self):
+        beats = patch(m.RESERVED, m.INTEGER, [3.0] * 6)
+        self.assertEqual(m.acceptance_errors(beats, 4, 4), m.TAG_ERROR | m.DOMAIN_ERROR)
+        self.assertEqual(m.acceptance_errors(beats, 4), m.DOMAIN_ERROR)
+        self.assertEqual(m.acceptance_errors(patch(m.QUAD, m.INTEGER, [3.0] * 6), 3, 4), m.TAG_ERROR)
+
+
 class VectorFileTest(unittest.TestCase):
 
     def test_committed_file_matches_generator(self):
