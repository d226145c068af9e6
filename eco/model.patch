diff -ruN a/model/nakara_model.py b/model/nakara_model.py
--- a/model/nakara_model.py
+++ b/model/nakara_model.py
@@ -228,6 +228,19 @@
     return results[0], results[1]
 
 
+def saturated(fold: FoldResult, cfg: Config) -> int:
+    """1 where the shift and saturation clamped the I or Q result of any of the sweep's lags."""
+    code = np.asarray(cfg.code, dtype=np.int64)
+    shift = cfg.result_shift & 7
+    half = (1 << shift) >> 1
+    for taps in (fold.taps_i, fold.taps_q):
+        lags = wrap(np.asarray(taps, dtype=np.int64)[_CORRELATOR_INDEX] @ code, 23)
+        scaled = (lags + half) >> shift
+        if np.any((scaled > 32767) | (scaled < -32768)):
+            return 1
+    return 0
+
+
 def peak(res_i, res_q) -> tuple[int, int, int, int]:
     magnitude = np.abs(np.asarray(res_i, dtype=np.int64)) + np.abs(np.asarray(res_q, dtype=np.int64))
 
@@ -249,7 +262,7 @@
 
 
 def status_word(*, peak=(0, 0, 0, 0), symbols_folded=0, frequency=0, config_valid=0,
-                dropped=0, load_refused=0, done=0) -> int:
+                dropped=0, load_refused=0, done=0, saturated=0) -> int:
     lag, magnitude, peak_i, peak_q = peak
     word = lag & 0x3FF
     word |= (magnitude & 0x1FFFF) << 32
@@ -261,6 +274,8 @@
     word |= (dropped & 1) << 161
     word |= (load_refused & 1) << 162
     word |= (done & 1) << 163
+    # results saturated reads 0 until the results are done, like the peak's fields
+    word |= (done & saturated & 1) << 164
     return word
 
 
@@ -297,6 +312,7 @@
     fold = fold_frame(beats, offset, cfg, found_beat)
     res_i, res_q = correlate(fold, cfg)
     best = peak(res_i, res_q)
+    clamped = saturated(fold, cfg)
     return {
         "fold": fold,
         "res_i": res_i,
@@ -305,8 +321,9 @@
         "words": [result_word(res_i, res_q, q) for q in range(WORDS)],
         "symbols_folded": fold.symbols_folded,
         "frequency": fold.frequency,
+        "saturated": clamped,
         "status_fields": {"peak": best, "symbols_folded": fold.symbols_folded,
-                          "frequency": fold.frequency},
+                          "frequency": fold.frequency, "saturated": clamped},
         "memory": memory_image(fold, res_i, res_q),
     }
 
