diff -ruN -x __pycache__ base/model/gen_cases.py new/model/gen_cases.py
--- base/model/gen_cases.py
+++ new/model/gen_cases.py
@@ -211,10 +211,17 @@
         self.segments.append(beats)
         return len(self.segments) - 1
 
-    def load(self, weights, site_table, registers=None):
-        # A search write may land up to 64 core cycles after the OKAY
+    # Once STATUS has shown valley_busy 0, no write of the search lands in the site table.
+    def stop_search(self):
         self.write(scl.REG_CTRL, 0)
-        self.wait(48)
+        self.poll(scl.REG_STATUS, 0, scl.STATUS_VALLEY_BUSY)
+
+    def start_search(self):
+        self.write(scl.REG_CTRL, 1)
+        self.read(scl.REG_STATUS, scl.STATUS_VALLEY_BUSY)
+
+    def load(self, weights, site_table, registers=None):
+        self.stop_search()
         for index, word in enumerate(weights):
             self.write(scl.WEIGHT_BASE + 4 * index, word)
         for site, word in enumerate(site_table):
@@ -222,7 +229,7 @@
         for address, value in (registers or {}).items():
             self.write(address, value)
         self.write(scl.REG_HIST_CLEAR, 0)
-        self.poll(scl.REG_STATUS, 0, 0x1)
+        self.poll(scl.REG_STATUS, 0, scl.STATUS_HIST_BUSY)
         for address in scl.COUNTERS:
             self.write(address, 0)
         self.wait(64)
@@ -259,7 +266,7 @@
                 self.read(scl.HIST_BASE_ADDR + 16 * site + 4 * k)
         for address in scl.COUNTERS:
             self.read(address)
-        self.read(scl.REG_STATUS, 0x3)
+        self.read(scl.REG_STATUS)
         # LAST_TOTALS cannot be written, so only a case that completes an image knows its value.
         if any(not result.closed for result in self.results):
             self.read(scl.REG_LAST_TOTALS)
@@ -442,7 +449,7 @@
     for address in scl.COUNTERS:
         case.write(address, 0xFFFFFFFF)
         case.read(address)
-    case.read(scl.REG_STATUS, 0x1)
+    case.read(scl.REG_STATUS, ~scl.STATUS_FIRST_VALID)
     case.finish()
     return case
 
@@ -636,7 +643,7 @@
     halves = [scl.fixed_halves_threshold(model.hist[s], before[s] & 0xFFFFFF, model.hist_base,
                                          model.hist_shift, model.valley_min)
               for s in range(scl.SITES)]
-    case.write(scl.REG_CTRL, 1)
+    case.start_search()
     changed = model.valley_pass()
     if model.valley_pass():
         raise AssertionError("valley_drift: thresholds move on the second pass")
@@ -647,8 +654,7 @@
         case.poll(scl.SITE_TABLE_BASE + 4 * site, model.site_table[site], 0xFFFFFFFF)
     for site in range(scl.SITES):
         case.read(scl.SITE_TABLE_BASE + 4 * site)
-    case.write(scl.REG_CTRL, 0)
-    case.wait(48)
+    case.stop_search()
     case.note += " (%d thresholds move, %d of them not as a fixed-halves search would)" % case.drift_counts
     case.final_checks()
     return case
@@ -712,7 +718,7 @@
     model = case.model
     pattern = [0, 1, 1, 1, 1, 2] + [0] * 10
     assert all(model.hist[s] == pattern for s in range(scl.SITES)), "valley_peaks: bins off"
-    case.write(scl.REG_CTRL, 1)
+    case.start_search()
     changed = model.valley_pass()
     assert sorted(changed) == [s for s in range(scl.SITES) if s not in special]
     assert not model.valley_pass()
@@ -721,8 +727,7 @@
         case.poll(scl.SITE_TABLE_BASE + 4 * site, model.site_table[site], 0xFFFFFFFF)
     for site in range(scl.SITES):
         case.read(scl.SITE_TABLE_BASE + 4 * site)
-    case.write(scl.REG_CTRL, 0)
-    case.wait(48)
+    case.stop_search()
     case.final_checks()
     return case
 
@@ -832,7 +837,8 @@
 def case_totals_range(rng, weights):
     case = Case("totals_range",
                 "grid 0/0, 68x65: LAST_TOTALS read after each image, from all sites occupied "
-                "to none, a closed image, and a second without first that sets every erasure bit")
+                "to none, a closed image, a second without first that sets every erasure bit, and "
+                "IMAGE_COUNT cleared before image 4")
     table = make_site_table(rng, weights, WORKLOAD_OPTICS, DARK, SHIFT)
     case.load(weights, table, registers(0, 0, DARK, SHIFT, 8192, 15, 8))
     bright = Optics(dim_fraction=0.0)
@@ -849,8 +855,11 @@
         case.segment(scl.image_beats(rows, image, gap=20))
 
     # one image at a time, each followed by a read of the totals
+    # IMAGE_COUNT is cleared before image 4, and the totals must go on following the images.
     case.begin_stream()
     for number in range(len(plan)):
+        if number == 4:
+            case.write(scl.REG_IMAGE_COUNT, 0)
         case.send(number)
         case.run_stream()
         case.wait(TOTALS_WAIT)
@@ -865,6 +874,7 @@
     assert totals[3] == 0x01000100 and totals[4] == 0, totals
     assert 0 < occupied[5] < 256 and 0 < erasure[5] < 256, totals
     assert case.model.last_totals == totals[5]
+    assert case.model.counters[scl.REG_IMAGE_COUNT] == 2
     case.final_checks()
     return case
 
diff -ruN -x __pycache__ base/model/scl_model.py new/model/scl_model.py
--- base/model/scl_model.py
+++ new/model/scl_model.py
@@ -31,7 +31,12 @@
 SITE_TABLE_BASE = 0x4000
 HIST_BASE_ADDR = 0x8000
 
-ID_VALUE = 0x53434C01
+# block code 0x53434C, major revision 1, minor revision 2
+ID_VALUE = 0x53434C12
+
+STATUS_HIST_BUSY = 1 << 0
+STATUS_FIRST_VALID = 1 << 1
+STATUS_VALLEY_BUSY = 1 << 2
 COUNTER_MAX = 0xFFFF
 COUNTERS = (REG_IMAGE_COUNT, REG_CLOSED_COUNT, REG_NOFIRST_COUNT, REG_DROP_COUNT)
 
@@ -315,6 +320,15 @@
             return False
         return True
 
+    # The model has no time, so valley_busy simply follows valley_enable, and hist_busy reads 0.
+    # After a clear the block may still show valley_busy for up to 5,000 clk_core cycles while its
+    # search stops, so a script never reads it once after a clear but polls it until it reads 0.
+    def status(self):
+        value = STATUS_FIRST_VALID if self.first_valid else 0
+        if self.valley_enable:
+            value |= STATUS_VALLEY_BUSY
+        return value
+
     def ahb_read(self, address):
         """Returns (okay, data)."""
         if address & 3:
@@ -334,7 +348,7 @@
             REG_HIST_BASE: self.hist_base,
             REG_HIST_SHIFT: self.hist_shift,
             REG_VALLEY_MIN: self.valley_min,
-            REG_STATUS: int(self.first_valid) << 1,
+            REG_STATUS: self.status(),
             REG_LAST_TOTALS: self.last_totals,
         }
         if address in registers:
diff -ruN -x __pycache__ base/model/test_model.py new/model/test_model.py
--- base/model/test_model.py
+++ new/model/test_model.py
@@ -251,7 +251,78 @@
     assert model.ahb_read(0x0038) == (False, 0)
     assert not model.ahb_write(0x003C, 0)
     assert model.ahb_read(0x4002) == (False, 0)
-    assert model.ahb_read(scl.REG_ID) == (True, 0x53434C01)
+    assert model.ahb_read(scl.REG_ID) == (True, 0x53434C12)
+
+
+# Release 1.2 registers
+
+def test_revision_id():
+    okay, value = scl.SiteClassifier().ahb_read(scl.REG_ID)
+    assert okay and value == 0x53434C12
+    assert value >> 8 == 0x53434C
+    assert (value >> 4) & 0xF == 1 and value & 0xF == 2
+
+
+def test_status_valley_busy():
+    model = scl.SiteClassifier()
+    assert model.ahb_read(scl.REG_STATUS) == (True, 0)
+    assert model.ahb_write(scl.REG_CTRL, 1)
+    assert model.ahb_read(scl.REG_STATUS) == (True, scl.STATUS_VALLEY_BUSY)
+    assert model.ahb_write(scl.REG_CTRL, 0xFFFFFFFE)
+    assert model.ahb_read(scl.REG_STATUS) == (True, 0)
+
+    # a clear holds the search, which stays busy
+    assert model.ahb_write(scl.REG_CTRL, 0xFFFFFFFF)
+    assert model.ahb_write(scl.REG_HIST_CLEAR, 0)
+    assert model.ahb_read(scl.REG_STATUS) == (True, scl.STATUS_VALLEY_BUSY)
+
+    # beside first_valid, and cleared by a core reset
+    model = loaded_model(0, 0)
+    model.run(scl.image_beats(picture(30, 65, 68, 0, 0), 0))
+    assert model.ahb_write(scl.REG_CTRL, 1)
+    assert model.ahb_read(scl.REG_STATUS) == (True, scl.STATUS_VALLEY_BUSY | scl.STATUS_FIRST_VALID)
+    model.core_reset()
+    assert model.ahb_read(scl.REG_STATUS) == (True, 0)
+    assert not model.ahb_write(scl.REG_STATUS, scl.STATUS_VALLEY_BUSY)
+
+
+def test_scripts_stop_search():
+    # A script that starts the search reads valley_busy 1, and one that stops it polls for 0.
+    weights = gen.make_weights(random.Random(2))
+    for case in (gen.case_tables(random.Random(3), weights),
+                 gen.case_valley_peaks(random.Random(4), weights)):
+        assert case.script[:2] == [(gen.OP_WRITE, scl.REG_CTRL, 0, 0),
+                                   (gen.OP_POLL, scl.REG_STATUS, 0, scl.STATUS_VALLEY_BUSY)]
+        searching = False
+        for index, (op, address, data, _) in enumerate(case.script):
+            if op != gen.OP_WRITE or address != scl.REG_CTRL:
+                continue
+            follow_op, follow_address, follow_data, follow_mask = case.script[index + 1]
+            assert follow_address == scl.REG_STATUS or not (searching or data & 1), (case.name, index)
+            if data & 1:
+                assert follow_op == gen.OP_READ and follow_data & follow_mask & scl.STATUS_VALLEY_BUSY
+            elif searching:
+                assert follow_op == gen.OP_POLL and follow_mask == scl.STATUS_VALLEY_BUSY
+                assert follow_data & follow_mask == 0
+            searching = bool(data & 1)
+        assert not searching, case.name
+
+
+def test_totals_with_count_written():
+    # LAST_TOTALS follows every completed image, whether IMAGE_COUNT was cleared or has stopped.
+    model = loaded_model(0, 0)
+    first = model.run(scl.image_beats(picture(31, 65, 68, 0, 0), 0))
+    assert model.ahb_write(scl.REG_IMAGE_COUNT, 0x1234)
+    assert model.ahb_read(scl.REG_IMAGE_COUNT) == (True, 0)
+    assert model.last_totals == totals_of(first)
+    second = model.run(scl.image_beats(picture(32, 65, 68, 0, 0, [False] * 256), 1))
+    assert model.ahb_read(scl.REG_IMAGE_COUNT) == (True, 1)
+    assert model.last_totals == totals_of(second) != totals_of(first)
+
+    model.counters[scl.REG_IMAGE_COUNT] = scl.COUNTER_MAX
+    third = model.run(scl.image_beats(picture(33, 65, 68, 0, 0, [True] * 256), 0))
+    assert model.ahb_read(scl.REG_IMAGE_COUNT) == (True, scl.COUNTER_MAX)
+    assert model.last_totals == totals_of(third) != totals_of(second)
 
 
 # Images
diff -ruN base/tests/cases/FORMAT.txt new/tests/cases/FORMAT.txt
--- base/tests/cases/FORMAT.txt
+++ new/tests/cases/FORMAT.txt
@@ -99,7 +99,7 @@
 
 Every case script has this shape:
 
-  WRITE CTRL 0, WAIT 48 (a valley-search write in flight may still land)
+  WRITE CTRL 0, POLL STATUS until valley_busy = 0 (no search write lands after)
   WRITE weights (2048 words) and site table (256 words)
   WRITE GRID, PIXEL, HIST_BASE, HIST_SHIFT, VALLEY_MIN
   WRITE HIST_CLEAR 0, POLL STATUS until hist_busy = 0
@@ -108,12 +108,14 @@
   MARK 1
   STREAM ..., WAIT_FLAGS ...
   WAIT 1000 (the histogram queue and any halving drain before reads)
-  (valley_drift only: WRITE CTRL 1, POLL every site whose threshold moves,
-   READ all 256 site-table words, WRITE CTRL 0, WAIT 48)
+  (valley_drift and valley_peaks: WRITE CTRL 1, READ STATUS (mask 0x4:
+   valley_busy 1), POLL every site whose threshold moves, READ all 256
+   site-table words, WRITE CTRL 0, POLL STATUS until valley_busy = 0)
   MARK 2
   READ every histogram word of all 256 sites (0x8000 + 16s + 4k)
   READ IMAGE_COUNT, CLOSED_COUNT, NOFIRST_COUNT, DROP_COUNT (expected 0)
-  READ STATUS (mask 0x3: hist_busy 0, first_valid as the model says)
+  READ STATUS (hist_busy 0, first_valid as the model says, valley_busy 0,
+  bits 31:3 zero)
   READ LAST_TOTALS (only in a case that completes an image)
   END
 
@@ -150,12 +152,12 @@
   back_to_back       4  7296    64   3354    116.7     4     0      0
   closed_hist        6  5802    96   3354     93.1     4     2      1
   saturate         257  2210  4112   3355   4543.8   257     0      0
-  valley_drift       8  8840   128   3770    141.4     8     0      0
-  valley_peaks       6  6630    96   3862    106.1     6     0      0
+  valley_drift       8  8840   128   3771    141.4     8     0      0
+  valley_peaks       6  6630    96   3863    106.1     6     0      0
   threshold_edge     4  2210    64   4384     70.7     4     0      0
   closed_count     140    16  2240   3353     35.8     0   140      0
   nofirst_closed     6  2377    96   3358     39.6     2     4      3
-  totals_range       6  5541    96   3382     90.6     5     1      1
+  totals_range       6  5541    96   3383     90.6     2     1      1
 
 workload: four 96x96 images (first, second, first, second), no gaps,
 grid_x 28, grid_y 31, so every image's last beat carries the grid's last
@@ -274,6 +276,8 @@
 not reach the register, image 3 a second without a valid first with every
 site occupied (0x01000100, both fields at 256), image 4 a first with none
 occupied (0 again), and image 5 a second at the workload's occupancy.
+IMAGE_COUNT is written before image 4, so it reads 1 and 2 after images 4
+and 5 while LAST_TOTALS goes on taking every image.
 
 Regenerate with `python3 model/gen_cases.py` (`--list` prints the table
 without writing). The model's self-tests run with
diff -ruN base/tests/cases/back_to_back/script.hex new/tests/cases/back_to_back/script.hex
--- base/tests/cases/back_to_back/script.hex
+++ new/tests/cases/back_to_back/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3350,6 +3350,6 @@
 03_0028_00000000_ffffffff
 03_002c_00000000_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_00020066_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/closed_count/script.hex new/tests/cases/closed_count/script.hex
--- base/tests/cases/closed_count/script.hex
+++ new/tests/cases/closed_count/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3350,5 +3350,5 @@
 03_0028_0000008c_ffffffff
 03_002c_00000000_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000000_00000003
+03_0020_00000000_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/closed_hist/script.hex new/tests/cases/closed_hist/script.hex
--- base/tests/cases/closed_hist/script.hex
+++ new/tests/cases/closed_hist/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3350,6 +3350,6 @@
 03_0028_00000002_ffffffff
 03_002c_00000001_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_0004006d_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/narrow_image/script.hex new/tests/cases/narrow_image/script.hex
--- base/tests/cases/narrow_image/script.hex
+++ new/tests/cases/narrow_image/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3350,6 +3350,6 @@
 03_0028_00000002_ffffffff
 03_002c_00000002_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000000_00000003
+03_0020_00000000_ffffffff
 03_0034_0100006c_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/no_first/script.hex new/tests/cases/no_first/script.hex
--- base/tests/cases/no_first/script.hex
+++ new/tests/cases/no_first/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3351,6 +3351,6 @@
 03_0028_00000001_ffffffff
 03_002c_00000002_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_00070052_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/nofirst_closed/script.hex new/tests/cases/nofirst_closed/script.hex
--- base/tests/cases/nofirst_closed/script.hex
+++ new/tests/cases/nofirst_closed/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3354,6 +3354,6 @@
 03_0028_00000004_ffffffff
 03_002c_00000003_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000000_00000003
+03_0020_00000000_ffffffff
 03_0034_0100006b_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/reset_values/script.hex new/tests/cases/reset_values/script.hex
--- base/tests/cases/reset_values/script.hex
+++ new/tests/cases/reset_values/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3345,6 +3345,6 @@
 03_0028_00000000_ffffffff
 03_002c_00000000_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_0002006c_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/saturate/script.hex new/tests/cases/saturate/script.hex
--- base/tests/cases/saturate/script.hex
+++ new/tests/cases/saturate/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3351,6 +3351,6 @@
 03_0028_00000000_ffffffff
 03_002c_00000000_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_00060079_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/short_image/script.hex new/tests/cases/short_image/script.hex
--- base/tests/cases/short_image/script.hex
+++ new/tests/cases/short_image/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3350,6 +3350,6 @@
 03_0028_00000002_ffffffff
 03_002c_00000002_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000000_00000003
+03_0020_00000000_ffffffff
 03_0034_0100005f_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/tables/script.hex new/tests/cases/tables/script.hex
--- base/tests/cases/tables/script.hex
+++ new/tests/cases/tables/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -4622,7 +4622,7 @@
 03_43f4_a801f892_ffffffff
 03_43f8_8b01cfd9_ffffffff
 03_43fc_f6021165_ffffffff
-03_0000_53434c01_ffffffff
+03_0000_53434c12_ffffffff
 03_0004_00000000_ffffffff
 03_0008_0000070c_ffffffff
 03_000c_00040320_ffffffff
@@ -4688,5 +4688,5 @@
 03_002c_00000000_ffffffff
 01_0030_ffffffff_00000000
 03_0030_00000000_ffffffff
-03_0020_00000000_00000001
+03_0020_00000000_fffffffd
 00_0000_00000000_00000000
diff -ruN base/tests/cases/threshold_edge/script.hex new/tests/cases/threshold_edge/script.hex
--- base/tests/cases/threshold_edge/script.hex
+++ new/tests/cases/threshold_edge/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -4380,6 +4380,6 @@
 03_0028_00000000_ffffffff
 03_002c_00000000_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_01000080_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/totals_range/meta.hex new/tests/cases/totals_range/meta.hex
--- base/tests/cases/totals_range/meta.hex
+++ new/tests/cases/totals_range/meta.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 000015a5
 00000060
-00000d36
+00000d37
 00000006
 00000006
diff -ruN base/tests/cases/totals_range/script.hex new/tests/cases/totals_range/script.hex
--- base/tests/cases/totals_range/script.hex
+++ new/tests/cases/totals_range/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -2338,16 +2338,17 @@
 06_0000_00000020_00000000
 03_0034_01000100_ffffffff
 03_0024_00000003_ffffffff
+01_0024_00000000_00000000
 07_0004_00010001_00000000
 08_0000_00000050_00000000
 06_0000_00000020_00000000
 03_0034_00000000_ffffffff
-03_0024_00000004_ffffffff
+03_0024_00000001_ffffffff
 07_0005_00010001_00000000
 08_0000_00000060_00000000
 06_0000_00000020_00000000
 03_0034_00040070_ffffffff
-03_0024_00000005_ffffffff
+03_0024_00000002_ffffffff
 06_0000_000003e8_00000000
 0a_0000_00000002_00000000
 03_8000_00000003_ffffffff
@@ -3374,10 +3375,10 @@
 03_8ff4_01000000_ffffffff
 03_8ff8_00000001_ffffffff
 03_8ffc_00000000_ffffffff
-03_0024_00000005_ffffffff
+03_0024_00000002_ffffffff
 03_0028_00000001_ffffffff
 03_002c_00000001_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_00040070_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/valley_drift/meta.hex new/tests/cases/valley_drift/meta.hex
--- base/tests/cases/valley_drift/meta.hex
+++ new/tests/cases/valley_drift/meta.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 00002288
 00000080
-00000eba
+00000ebb
 00000008
 00000008
diff -ruN base/tests/cases/valley_drift/script.hex new/tests/cases/valley_drift/script.hex
--- base/tests/cases/valley_drift/script.hex
+++ new/tests/cases/valley_drift/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -2322,6 +2322,7 @@
 08_0000_00000080_00000000
 06_0000_000003e8_00000000
 01_0004_00000001_00000000
+03_0020_00000006_00000004
 05_4000_99004000_ffffffff
 05_4004_95004000_ffffffff
 05_400c_91004000_ffffffff
@@ -2735,7 +2736,7 @@
 03_43f8_9301fe35_ffffffff
 03_43fc_a5021092_ffffffff
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 06_0000_000003e8_00000000
 0a_0000_00000002_00000000
 03_8000_00010005_ffffffff
@@ -3766,6 +3767,6 @@
 03_0028_00000000_ffffffff
 03_002c_00000000_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_000c006d_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/valley_peaks/meta.hex new/tests/cases/valley_peaks/meta.hex
--- base/tests/cases/valley_peaks/meta.hex
+++ new/tests/cases/valley_peaks/meta.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 000019e6
 00000060
-00000f16
+00000f17
 00000006
 00000006
diff -ruN base/tests/cases/valley_peaks/script.hex new/tests/cases/valley_peaks/script.hex
--- base/tests/cases/valley_peaks/script.hex
+++ new/tests/cases/valley_peaks/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -2322,6 +2322,7 @@
 08_0000_00000060_00000000
 06_0000_000003e8_00000000
 01_0004_00000001_00000000
+03_0020_00000006_00000004
 05_4000_95011000_ffffffff
 05_4004_8f011000_ffffffff
 05_4008_8d011000_ffffffff
@@ -2827,7 +2828,7 @@
 03_43f8_99011000_ffffffff
 03_43fc_a0011000_ffffffff
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 06_0000_000003e8_00000000
 0a_0000_00000002_00000000
 03_8000_01010100_ffffffff
@@ -3858,6 +3859,6 @@
 03_0028_00000000_ffffffff
 03_002c_00000000_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_000000fc_ffffffff
 00_0000_00000000_00000000
diff -ruN base/tests/cases/workload/script.hex new/tests/cases/workload/script.hex
--- base/tests/cases/workload/script.hex
+++ new/tests/cases/workload/script.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py, do not edit
 01_0004_00000000_00000000
-06_0000_00000030_00000000
+05_0020_00000000_00000004
 01_2000_394f3917_00000000
 01_2004_b18f3817_00000000
 01_2008_b24f3a8b_00000000
@@ -3350,6 +3350,6 @@
 03_0028_00000000_ffffffff
 03_002c_00000000_ffffffff
 03_0030_00000000_ffffffff
-03_0020_00000002_00000003
+03_0020_00000002_ffffffff
 03_0034_00020068_ffffffff
 00_0000_00000000_00000000
