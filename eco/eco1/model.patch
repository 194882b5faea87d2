--- a/model/sfc_model.py
+++ b/model/sfc_model.py
@@ -225,7 +225,7 @@
 SETTINGS_MASK = {
     0x010: 0xFFFFFF,
     0x014: 0xFFFF,
-    0x018: 0xFFFFFF,
+    0x018: 0xFFFFFFF,
     0x01C: 0x0F0F0F0F,
     0x020: 0xFFFFFF,
     0x024: 0xFFFFFF,
@@ -244,6 +244,7 @@
         self.frame_time = registers[0x010]
         self.line_time = registers[0x014]
         self.thresholds = [(registers[0x018] >> (8 * i)) & 0xFF for i in range(3)]
+        self.hysteresis = (registers[0x018] >> 24) & 0xF
         self.counts = [(registers[0x01C] >> (8 * page)) & 0xF for page in range(4)]
         self.sustain = [registers[0x020 + 4 * band] for band in range(4)]
         self.centres = []
@@ -282,9 +283,16 @@
 
 # FRAME BUDGET
 
-def frame_budget(level_sum, lines, settings):
+def thresholds_counted(apl, settings, counted):
+    """Thresholds that count at this decision, given those that counted at the last."""
+    return [apl >= threshold or (previous and apl + settings.hysteresis >= threshold)
+            for threshold, previous in zip(settings.thresholds, counted)]
+
+
+def frame_budget(level_sum, lines, settings, counted=(False, False, False)):
     apl = (level_sum >> 10) // (3 * lines)
-    band = sum(1 for threshold in settings.thresholds if apl >= threshold)
+    counted = thresholds_counted(apl, settings, counted)
+    band = sum(counted)
     counts = settings.counts
     fitting = [page for page in range(4)
                if counts[page] * lines * settings.line_time + settings.sustain[band]
@@ -295,7 +303,7 @@
     else:
         best = min(counts[page] for page in candidates)
     page = min(page for page in candidates if counts[page] == best)
-    return apl, band, page
+    return apl, band, page, counted
 
 
 def cfg_word(count, page, band, apl, lines, frame_number):
@@ -327,8 +335,13 @@
         self.cfg = cfg
 
 
-def run(setup_writes, pixel_words, vector_words, midstream_writes=(), window_columns=13):
-    """Model one run from reset; midstream_writes holds (frame, address, data)."""
+def run(setup_writes, pixel_words, vector_words, midstream_writes=(), window_columns=13,
+        pixel_resets=()):
+    """Model one run from reset; midstream_writes holds (frame, address, data).
+
+    pixel_resets lists the frames ahead of which the pixel domain is reset
+    (rst_px_n or an MBIST test) with the bus domain running.
+    """
     if window_columns % 2 == 0 or not 13 <= window_columns <= 25:
         raise ValueError("WINDOW_COLUMNS %d" % window_columns)
 
@@ -350,9 +363,20 @@
     if bus.commit_pending:
         snapshot = bus.take_commit()
     page = 0
+    counted = [False] * 3
+    frame_number = 0
 
     results = []
     for number, lines in enumerate(frames):
+        # A pixel-domain reset keeps the snapshot and takes a pending commit
+        # when the next frame is admitted
+        if number in pixel_resets:
+            if bus.commit_pending:
+                snapshot = bus.take_commit()
+            page = 0
+            counted = [False] * 3
+            frame_number = 0
+
         centres = snapshot.centres[page]
         count = snapshot.counts[page]
 
@@ -368,10 +392,11 @@
         # Frame end
         if bus.commit_pending:
             snapshot = bus.take_commit()
-        apl, band, next_page = frame_budget(frame_level_sum(lines), len(lines), snapshot)
-        cfg = cfg_word(snapshot.counts[next_page], next_page, band, apl, len(lines), number)
+        apl, band, next_page, counted = frame_budget(frame_level_sum(lines), len(lines), snapshot, counted)
+        cfg = cfg_word(snapshot.counts[next_page], next_page, band, apl, len(lines), frame_number)
         results.append(FrameResult(len(lines), page, count, apl, words, cfg))
         page = next_page
+        frame_number += 1
     return results
 
 
@@ -492,10 +517,33 @@
     registers[0x024] = 15000
     settings = Settings(registers)
     exact_sum = 64 * 3 * 5 * 1024
-    expect("budget at apl 64", frame_budget(exact_sum, 5, settings), (64, 1, 2))
-    expect("budget at apl 63", frame_budget(exact_sum - 1, 5, settings), (63, 0, 0))
+    expect("budget at apl 64", frame_budget(exact_sum, 5, settings), (64, 1, 2, [True, False, False]))
+    expect("budget at apl 63", frame_budget(exact_sum - 1, 5, settings), (63, 0, 0, [False, False, False]))
     registers[0x020] = 30000
-    expect("budget with no fit", frame_budget(0, 5, Settings(registers)), (0, 0, 2))
+    expect("budget with no fit", frame_budget(0, 5, Settings(registers)), (0, 0, 2, [False, False, False]))
+
+    # Hysteresis: T1 = 0x40 with H = 10 holds down to apl 54 once it counted
+    registers = dict(SETTINGS_RESET)
+    registers[0x018] = 0x0AC08040
+    settings = Settings(registers)
+    expect("hysteresis field", settings.hysteresis, 10)
+    expect("hysteresis held", thresholds_counted(54, settings, [True, False, False]), [True, False, False])
+    expect("hysteresis left", thresholds_counted(53, settings, [True, False, False]), [False, False, False])
+    expect("hysteresis not counted before", thresholds_counted(60, settings, [False, False, False]),
+           [False, False, False])
+
+    # Out of order thresholds (T1 > T3), and the 9-bit sum near 255
+    registers[0x018] = 0x0F20FFF8
+    settings = Settings(registers)
+    expect("hysteresis out of order", thresholds_counted(240, settings, [True, True, True]),
+           [True, True, True])
+    expect("hysteresis out of order, T1 and T2 dropped", thresholds_counted(232, settings, [True, True, True]),
+           [False, False, True])
+    expect("apl 250 under T 255", thresholds_counted(250, settings, [False, False, False]),
+           [True, False, True])
+    expect("apl 250 held at T 255", thresholds_counted(250, settings, [False, True, False]),
+           [True, True, True])
+    expect("write mask of THRESHOLDS", SETTINGS_MASK[0x018], 0x0FFFFFFF)
     expect("cfg word", cfg_word(10, 2, 1, 64, 5, 65), 0x0405406A)
 
     for failure in failures:
