diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -457,6 +457,86 @@
     return blocks
 
 
+def first_band_change(source, amount):
+    # a pixel of row 0, so the cost is complete before the last band
+    pred = [row[:] for row in source]
+    x = next(x for x in range(len(source)) if source[0][x] + amount <= model.PIXEL_MAX)
+    pred[0][x] += amount
+    return pred
+
+
+def ceiling_set():
+    rng = random.Random(0xCE11)
+    tags = TagSource(rng)
+    blocks = []
+
+    # cost 0, then SATD 64 on a term of 0xFFFFFFBE, one below the ceiling
+    block = quiet_block(rng, tags, 1, 0xFFFFFFBE)
+    source = source_plane(rng, 16)
+    block.candidates = [
+        Candidate(10, 0, [row[:] for row in source], source),
+        Candidate(11, 256, first_band_change(source, 1), source),
+    ]
+    blocks.append(block)
+
+    # SATD 64 on a term of 0xFFFFFFBF gives exactly 2^32 - 1
+    block = quiet_block(rng, tags, 1, 0xFFFFFFBF)
+    source = source_plane(rng, 16)
+    block.candidates = [Candidate(12, 256, first_band_change(source, 1), source)]
+    blocks.append(block)
+
+    # term 0xFFFE0000, then the clamp of 2^32 with SATD 0
+    block = quiet_block(rng, tags, 0, 0x02000000)
+    source = source_plane(rng, 8)
+    block.candidates = [
+        Candidate(13, 0x7FFF, [row[:] for row in source], source),
+        Candidate(14, 0x8000, [row[:] for row in source], source),
+    ]
+    blocks.append(block)
+
+    # clamped term with SATD above 0
+    block = quiet_block(rng, tags, 1, 0xFFFFFFFF)
+    source = source_plane(rng, 16)
+    block.candidates = [Candidate(15, 0xFFFF, noisy_copy(rng, source, 32), source)]
+    blocks.append(block)
+
+    # term 0xFFFF0000 and a first band that crosses the ceiling
+    block = quiet_block(rng, tags, 2, 0xFFFF0000)
+    source = source_plane(rng, 32)
+    block.candidates = [
+        Candidate(16, 0, noisy_copy(rng, source, 16), source),
+        Candidate(17, 256, noisy_copy(rng, source, None), source),
+    ]
+    blocks.append(block)
+
+    # 32x32 traffic whose edge walks take their fourth step, then two
+    # clamped costs
+    block = random_block(rng, tags, 2, 2, 0x100, (1, 1))
+    block.above_entries = edge(rng, (2, 0, INTER), (2, 0, INTRA), (2, 0, INTER), (2, 0, INTER))
+    block.left_entries = edge(rng, (2, 0, INTRA), (2, 0, INTER), (2, 0, INTER), (2, 0, INTER))
+    blocks.append(block)
+    block = random_block(rng, tags, 2, 2, 0x02000000, (1, 1))
+    for candidate in block.candidates:
+        candidate.rate = 0x8000
+    blocks.append(block)
+
+    # the ceiling with one bit cleared, for bits 1 to 31
+    for bit in range(1, 32):
+        block = quiet_block(rng, tags, 0, model.WORD_MAX ^ (1 << bit))
+        source = source_plane(rng, 8)
+        block.candidates = [Candidate(bit, 256, [row[:] for row in source], source)]
+        blocks.append(block)
+
+    # an ordinary cost, then a clamped one, and a last ordinary block
+    block = random_block(rng, tags, 1, 2, 0x02000000, (1, 1))
+    block.candidates[0].rate = 0
+    block.candidates[1].rate = 0x8000
+    blocks.append(block)
+    blocks.append(random_block(rng, tags, 0, 4, 0x100, (1, 1)))
+
+    return blocks
+
+
 def sustained_set():
     rng = random.Random(0x5057)
     tags = TagSource(rng)
@@ -491,6 +571,7 @@
     "sustained": sustained_set,
     "widths": widths_set,
     "errors": errors_set,
+    "ceiling": ceiling_set,
 }
 
 
