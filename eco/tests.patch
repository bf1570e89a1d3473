--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -9,7 +9,13 @@
     python3 tests/cases/generate.py
 
 The generator prints the number of beats and records of each case. Edit the
-generator and run it again rather than editing a ``.hex`` file.
+generator and run it again rather than editing a ``.hex`` file. The first line
+of every file is a comment that says so.
+
+The expected records are those of stepping B. Its suppression keeps the earlier
+of two equal neighbouring scores, so four cases hold more records than under
+stepping A: ``workload`` (16 more), ``weak_corner`` (16), ``random`` (9) and
+``settings``, whose generator now takes a different seed.
 
 Running a case
 --------------
@@ -32,9 +38,9 @@
 Files
 -----
 
-Each file has one value a line in hexadecimal, read with ``$readmemh``. The
-frames of a case follow each other in the order of ``frames.hex`` in every
-file.
+Each file has one value a line in hexadecimal, after the comment line, read
+with ``$readmemh``. The frames of a case follow each other in the order of
+``frames.hex`` in every file.
 
 .. list-table:: ``frames.hex``, one 16-digit line a frame
    :header-rows: 1
@@ -113,7 +119,7 @@
      - content
    * - ``workload``
      - 4096
-     - 295
+     - 311
      - One 2,048 x 16 frame of squares of several sizes and contrasts, single
        dots and light noise, with keypoints in rows 7 and 8 along the whole row.
        It is the sustained run for throughput, latency and activity.
@@ -126,14 +132,14 @@
        and columns must read scores of the same frame.
    * - ``weak_corner``
      - 512
-     - 14
+     - 30
      - Nine-pixel arcs 1 or 2 levels past a threshold of 20 on a flat 100, with
        excess 9 to 19, bright and dark, one wrapping from p15 to p0, beside an
        eight-pixel arc and a broken nine-pixel arc that give no record. The
        arc with excess 9 gives score 1.
    * - ``settings``
      - 768
-     - 18
+     - 50
      - One 128 x 24 image twice, first at ``THRESHOLD`` 20 and ``HARRIS_K`` 10,
        then at 40 and 20, with the second frame's settings written in the middle
        of the first frame. Some centres that are kept at one threshold are
@@ -166,12 +172,30 @@
        and a 64 x 24 frame.
    * - ``random``
      - 1548
-     - 92
+     - 101
      - Three frames of random size, ``THRESHOLD`` and ``HARRIS_K`` on smooth
        images with noise, rectangles and dots; the third has ``HARRIS_K`` 255
        and rectangles of 0 and 255. A fourth frame, 64 x 24, is a bar that meets
        the edge of a square at ``HARRIS_K`` 255, so that one record has
        ``SATURATED`` set. A fifth frame, 64 x 24, holds two keypoints whose
        right-hand neighbour position clips while they do not.
+   * - ``ties``
+     - 384
+     - 16
+     - One 128 x 24 frame of pixels of 200 on a flat 80, each scoring 100 with
+       neighbours of 0, so touching pixels tie. It holds pairs in the four
+       directions (each neighbour position seen from both sides), a run of
+       three along a row and along a column, a bent run, a 2 x 2 block, a tie
+       beside a higher score, and ties with neighbours in rows 6 and H-7 and
+       columns 6 and W-7, including 2 x 2 blocks in two corners. The generator
+       checks the kept positions under both steppings. Stepping A gives one
+       record, the higher score.
+   * - ``overflow``
+     - 1536
+     - 302
+     - One 256 x 48 frame of single keypoints on a 4-pixel grid. The first 257
+       fill the output register and the list when the output is held, and
+       each of the 45 after them is completed by a beat of its own in lane 7,
+       so that it is dropped at a time that the testbench can place.
 
-All cases together take 10,062 beats, about 80,500 cycles at one pixel a cycle.
+All cases together take 11,982 beats, about 95,900 cycles at one pixel a cycle.
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -7,7 +7,7 @@
 ROOT = CASES.parents[1]
 sys.path.insert(0, str(ROOT / "model"))
 
-from vfe_model import CIRCLE, Frame, fast_score, image_beats, is_keypoint, pack_beat, stream  # noqa: E402
+from vfe_model import CIRCLE, LIST_SIZE, Frame, fast_score, image_beats, is_keypoint, pack_beat, stream  # noqa: E402
 
 
 # images
@@ -272,6 +272,68 @@
     return frames
 
 
+def _kept(image, threshold, stepping):
+    return {
+        (y, x)
+        for y in range(7, len(image) - 7)
+        for x in range(7, len(image[0]) - 7)
+        if is_keypoint(image, y, x, threshold, stepping=stepping)
+    }
+
+
+def ties():
+    # a dot of 200 on a flat 80 scores 100 and its neighbours score 0, so touching dots tie
+    image = canvas(128, 24, 80)
+    groups = (
+        ([(11, 12), (11, 13)], [(11, 12)]),
+        ([(11, 18), (12, 18)], [(11, 18)]),
+        ([(11, 26), (12, 27)], [(11, 26)]),
+        ([(11, 35), (12, 34)], [(11, 35)]),
+        ([(11, 42), (11, 43), (11, 44)], [(11, 42)]),
+        ([(11, 52), (11, 53), (12, 52), (12, 53)], [(11, 52)]),
+        ([(11, 60), (12, 61), (11, 62)], [(11, 60), (11, 62)]),
+        ([(11, 70), (12, 70), (13, 70)], [(11, 70)]),
+        ([(6, 6), (6, 7), (7, 6), (7, 7)], []),
+        ([(6, 96), (7, 96)], []),
+        ([(7, 104), (7, 105)], [(7, 104)]),
+        ([(7, 120), (7, 121)], [(7, 120)]),
+        ([(12, 6), (12, 7)], []),
+        ([(12, 120), (11, 121)], []),
+        ([(16, 7), (17, 6)], [(16, 7)]),
+        ([(16, 30), (17, 30)], [(16, 30)]),
+        ([(16, 40), (17, 41)], [(16, 40)]),
+        ([(16, 120), (16, 121), (17, 120), (17, 121)], [(16, 120)]),
+    )
+    for dots, _ in groups:
+        for y, x in dots:
+            image[y][x] = 200
+    for dots, _ in groups:
+        assert all(fast_score(image, y, x, 20) == 100 for y, x in dots)
+
+    # two equal scores beside a higher one give only the higher
+    image[11][78] = 200
+    image[11][79] = 200
+    image[12][78] = 230
+
+    expected = {position for _, kept in groups for position in kept} | {(12, 78)}
+    assert _kept(image, 20, "B") == expected
+    assert _kept(image, 20, "A") == {(12, 78)}
+    return [frame(image)]
+
+
+def overflow():
+    # 257 keypoints fill the output register and the list, then each later keypoint, alone in its beat, is dropped
+    rng = random.Random(0x5646_0600)
+    image = canvas(256, 48, 80)
+    filling = [(y, x) for y in (8, 12, 16, 20, 24) for x in range(8, 249, 4)][:LIST_SIZE + 1]
+    dropped = [(y, x) for y in (32, 36, 40) for x in range(8, 233, 16)]
+    for y, x in filling + dropped:
+        image[y][x] = rng.randint(140, 250)
+    frames = [frame(image)]
+    assert [(record.y, record.x) for record in stream(frames).records] == filling + dropped
+    return frames
+
+
 CASE_LIST = (
     ("workload", workload),
     ("squares", squares),
@@ -282,11 +344,20 @@
     ("burst", burst),
     ("errors", errors),
     ("random", random_frames),
+    ("ties", ties),
+    ("overflow", overflow),
 )
 
 
 # case files
 
+HEADER = "// generated by tests/cases/generate.py, edit the generator instead"
+
+
+def write_lines(path, lines):
+    path.write_text("\n".join([HEADER] + lines) + "\n")
+
+
 def write_case(name, frames):
     folder = CASES / name
     folder.mkdir(exist_ok=True)
@@ -295,16 +366,16 @@
     lines = []
     for item in frames:
         lines.append(f"{len(item.beats):04x}{item.width:03x}{item.height:03x}{item.threshold:02x}{item.harris_k:02x}00")
-    (folder / "frames.hex").write_text("\n".join(lines) + "\n")
+    write_lines(folder / "frames.hex", lines)
 
     lines = [f"{tuser << 65 | tlast << 64 | data:017x}" for item in frames for tuser, tlast, data in item.beats]
-    (folder / "pixels.hex").write_text("\n".join(lines) + "\n")
+    write_lines(folder / "pixels.hex", lines)
 
     lines = [f"{record.word:080x}" for record in result.records]
-    (folder / "records.hex").write_text("\n".join(lines) + "\n")
+    write_lines(folder / "records.hex", lines)
 
     lines = [f"{item.records << 32 | item.row_length_errors << 16 | item.frame_errors:016x}" for item in result.frames]
-    (folder / "counts.hex").write_text("\n".join(lines) + "\n")
+    write_lines(folder / "counts.hex", lines)
 
     return sum(len(item.beats) for item in frames), len(result.records)
 
