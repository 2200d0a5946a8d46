diff -ruN a/model/bdm_model.py b/model/bdm_model.py
--- a/model/bdm_model.py
+++ b/model/bdm_model.py
@@ -33,6 +33,9 @@
 ACQ   = 0
 DEMOD = 1
 
+ACQ_THRESHOLD = 64                # pilot amplitude below which the acquisition is lost
+ACQ_LOST_LAG  = 0xF               # lag code reported for a lost acquisition
+
 MASK24 = (1 << 24) - 1
 MASK16 = (1 << 16) - 1
 
@@ -535,8 +538,16 @@
     samples = unpack_words(words)
     acq = acquire(desc, samples, n_lags, trace)
     llrs = demodulate_pass(desc, samples, settings, n_lags, acq, trace)
-    status = ((acq["amplitude"] & 0xFF) << 4) | (acq["lag"] & 0xF)
-    return status, llrs
+    return status_word(acq), llrs
+
+
+def status_word(acq):
+    # The demodulation keeps the chosen lag; only the reported lag field
+    # carries the marker of a lost acquisition.
+    lag = acq["lag"]
+    if acq["amplitude"] < ACQ_THRESHOLD:
+        lag = ACQ_LOST_LAG
+    return ((acq["amplitude"] & 0xFF) << 4) | (lag & 0xF)
 
 
 def acquisition(desc, words, n_lags=8):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -103,6 +103,37 @@
                               check_signs=check_signs))
         return len(self.sets) - 1
 
+    def threshold_set(self, desc_id, target, offset=None):
+        """Burst whose acquisition finds the pilot amplitude target at its own lag.
+
+        The signal amplitude is found by bisection for the burst's offset,
+        phase and noise. The pilot amplitude can step past the target between
+        two signal amplitudes, so a miss draws another noise seed.
+        """
+        desc = self.descs[desc_id]
+        if offset is None:
+            offset = self.rng.randrange(N_LAGS)
+        phase = self.rng.uniform(0.0, 2.0 * math.pi)
+        residual = self.rng.randrange(-300, 301)
+        for _ in range(8):
+            noise_seed = self.rng.randrange(1 << 30)
+            low, high = 4.0, 64.0
+            for _ in range(16):
+                amplitude = (low + high) / 2
+                words, bits = bdm_model.make_burst(desc, offset, phase, residual, amplitude,
+                                                   3.0, noise_seed, N_LAGS)
+                acq = bdm_model.acquisition(desc, words, N_LAGS)
+                if acq['amplitude'] == target and acq['lag'] == offset:
+                    self.sets.append(dict(desc=desc_id, words=words, bits=bits,
+                                          check_signs=True))
+                    return len(self.sets) - 1
+                if acq['amplitude'] < target:
+                    low = amplitude
+                else:
+                    high = amplitude
+        raise ValueError('%s: no pilot amplitude of %d for descriptor %d'
+                         % (self.name, target, desc_id))
+
     def seed_edge_set(self, sf_code, length, offset, low_bits):
         """Burst whose phase seed has bits 5:0 equal to low_bits.
 
@@ -193,6 +224,17 @@
         desc = case.descriptor(0, 768)
         sets.append(case.sample_set(desc, phase=0.0, check_signs=True, amplitude=150))
         case.write(0x10 + index, desc)
+
+    # Pilot amplitude just below, at and just above the acquisition
+    # threshold, at the smallest and the largest spreading factor. The
+    # bursts below it sit at lag 0, so every bit of the lag field turns.
+    for sf_code in (0, 4):
+        for margin in (-1, 0, 1):
+            index = len(sets)
+            desc = case.descriptor(sf_code, 768)
+            offset = 0 if margin < 0 else None
+            sets.append(case.threshold_set(desc, bdm_model.ACQ_THRESHOLD + margin, offset))
+            case.write(0x10 + index, desc)
     case.load()
     for index, set_id in enumerate(sets):
         case.burst(set_id, 0x10 + index)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -79,6 +79,23 @@
 # Bursts
 # ----------------------------------------------------------------------------
 
+# A burst below the acquisition threshold reports the lost-lag code
+def reported_lag(status, offset):
+    return bm.ACQ_LOST_LAG if status >> 4 < bm.ACQ_THRESHOLD else offset
+
+
+def test_marker():
+    desc = bm.Descriptor(77, 0, 768, 0x010000)
+    words, _ = bm.make_burst(desc, 2, 0.5, 0, 0, 1000.0, 5)
+    status, _ = bm.demodulate(desc, words)
+    check(status >> 4 < bm.ACQ_THRESHOLD, "noise-only burst amplitude %d" % (status >> 4))
+    check(status & 0xF == bm.ACQ_LOST_LAG, "noise-only burst lag %d" % (status & 0xF))
+    words, _ = bm.make_burst(desc, 2, 0.5, 0, 48, 3.0, 5)
+    status, _ = bm.demodulate(desc, words)
+    check(status & 0xF == 2, "test-level burst lag %d" % (status & 0xF))
+    print("acquisition marker: amplitude threshold %d" % bm.ACQ_THRESHOLD)
+
+
 def test_phases_and_lags():
     rng = np.random.default_rng(11)
     count = 0
@@ -98,7 +115,7 @@
                     check(len(llrs) == 2 * desc.n_symbols, tag + " LLR count")
                     check(not errors, tag + " sign errors at %s" % errors[:4])
                     check(zero_head, tag + " LLRs before the switch symbol are not zero")
-                    check(status & 0xF == offset, tag + " status lag %d" % (status & 0xF))
+                    check(status & 0xF == reported_lag(status, offset), tag + " status lag %d" % (status & 0xF))
                     check(status >> 4 > 0, tag + " amplitude zero")
                     count += 1
     print("phase and lag sweep: %d bursts" % count)
@@ -118,7 +135,7 @@
         status, llrs = bm.demodulate(desc, words, n_lags=n_lags)
         errors, _ = sign_errors(desc, bits, llrs)
         tag = "SF %d lags %d offset %d" % (desc.sf, n_lags, offset)
-        check(status & 0xF == offset, tag + " status lag %d" % (status & 0xF))
+        check(status & 0xF == reported_lag(status, offset), tag + " status lag %d" % (status & 0xF))
         check(not errors, tag + " sign errors %d" % len(errors))
 
 
@@ -128,7 +145,7 @@
     status, llrs = bm.demodulate(desc, words)
     errors, _ = sign_errors(desc, bits, llrs)
     rate = len(errors) / float(len(bits))
-    check(status & 0xF == 5, "noisy burst lag %d" % (status & 0xF))
+    check(status & 0xF == reported_lag(status, 5), "noisy burst lag %d" % (status & 0xF))
     check(rate < 0.02, "noisy burst bit error rate %.3f" % rate)
 
 
@@ -196,7 +213,7 @@
 
 
 def main():
-    for test in (test_gold, test_tables, test_cordic, test_phases_and_lags, test_other_sizes,
+    for test in (test_gold, test_tables, test_cordic, test_marker, test_phases_and_lags, test_other_sizes,
                  test_noise, test_dll_slip, test_loop_timing, test_settings, test_packing):
         test()
     if failures:
