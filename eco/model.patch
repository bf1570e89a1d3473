--- a/model/README.rst
+++ b/model/README.rst
@@ -9,6 +9,12 @@
 ``tools/descriptor_pairs.py``, so the model and the RTL package share one
 table.
 
+The model is of stepping B (``STEPPING``). Stepping A's suppression, in which
+equal scores both lose, is kept behind the ``stepping`` argument of
+``is_keypoint`` so that the checks can compare the two. The keypoint list and
+the ``STATUS`` flags are modelled apart from the records, one event or clock
+edge at a time, because the records do not depend on back-pressure.
+
 Running
 -------
 
@@ -38,8 +44,10 @@
      - result
    * - ``fast_score(image, y, x, t)``
      - FAST score, 0 when the arc test fails or the circle leaves the frame
-   * - ``is_keypoint(image, y, x, t)``
-     - centre in the keypoint range with a score above all eight neighbours
+   * - ``is_keypoint(image, y, x, t, scores=None, stepping="B")``
+     - centre in the keypoint range that passes the suppression of the
+       stepping against all eight neighbours, with ``scores`` in place of the
+       FAST scores when given
    * - ``harris(image, y, x, k, size=5)``
      - ``(response, saturated)``, the clipped 24-bit response
    * - ``descriptor(image, y, x)``
@@ -51,6 +59,13 @@
      - records and per-frame counts for a list of ``Frame`` objects
    * - ``records(frames)``
      - the records alone
+   * - ``KeypointList``
+     - the list's level with its cap of 256: ``form()`` gives ``"bypassed"``,
+       ``"stored"`` or ``"dropped"``, and ``take()`` and ``flush()`` empty it
+   * - ``Status``
+     - the ``STATUS`` flags: ``cycle(events, write)`` is one clock edge, in
+       which an event wins over a written 1, and ``reset()`` clears them.
+       ``Status("A")`` has no ``OVERFLOW``
 
 An image is a list of rows of pixel values, row 0 first. A ``Frame`` holds the
 settings and the beats as ``(tuser, tlast, tdata)``, and ``image_beats(image)``
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import random
 import sys
 from pathlib import Path
 
@@ -5,9 +6,15 @@
 
 from vfe_model import (  # noqa: E402
     CIRCLE,
+    FRAME,
+    LIST_SIZE,
+    OVERFLOW,
     PAIR_TABLE,
+    ROW_LENGTH,
     Frame,
+    KeypointList,
     Record,
+    Status,
     descriptor,
     fast_score,
     harris,
@@ -107,6 +114,187 @@
     assert not is_keypoint(image, 8, 57, 20)
 
 
+# ties in suppression
+
+NEIGHBOURS = {
+    "NW": (-1, -1), "N": (-1, 0), "NE": (-1, 1), "W": (0, -1),
+    "E": (0, 1), "SW": (1, -1), "S": (1, 0), "SE": (1, 1),
+}
+LATER = {"E", "SW", "S", "SE"}
+
+
+# the score grid stands in for the image, which only sets the keypoint range here
+def kept(scores, stepping="B"):
+    return {
+        (y, x)
+        for y in range(len(scores))
+        for x in range(len(scores[0]))
+        if is_keypoint(scores, y, x, 20, scores, stepping)
+    }
+
+
+def score_grid(width, height, points):
+    scores = canvas(width, height, 0)
+    for (y, x), value in points.items():
+        scores[y][x] = value
+    return scores
+
+
+def test_tie_at_each_neighbour_position():
+    for name, (dy, dx) in NEIGHBOURS.items():
+        scores = score_grid(32, 24, {(10, 10): 5, (10 + dy, 10 + dx): 5})
+        centre_wins = name in LATER
+        assert is_keypoint(scores, 10, 10, 20, scores) == centre_wins, name
+        assert is_keypoint(scores, 10 + dy, 10 + dx, 20, scores) != centre_wins, name
+        assert kept(scores) == {min((10, 10), (10 + dy, 10 + dx))}, name
+        assert kept(scores, "A") == set(), name
+
+
+def test_tie_loses_to_a_higher_neighbour():
+    for dy, dx in NEIGHBOURS.values():
+        first_y, first_x = min((10, 10), (10 + dy, 10 + dx))
+        scores = score_grid(32, 24, {(10, 10): 5, (10 + dy, 10 + dx): 5, (first_y, first_x - 1): 6})
+        assert kept(scores) == {(first_y, first_x - 1)}
+
+
+def test_run_of_three_on_a_row():
+    scores = score_grid(32, 24, {(10, 10): 7, (10, 11): 7, (10, 12): 7})
+    assert kept(scores) == {(10, 10)}
+    assert kept(scores, "A") == set()
+
+
+def test_equal_scores_across_rows():
+    column = score_grid(32, 24, {(9, 10): 7, (10, 10): 7, (11, 10): 7})
+    assert kept(column) == {(9, 10)}
+    diagonal = score_grid(32, 24, {(9, 10): 7, (10, 9): 7, (11, 8): 7})
+    assert kept(diagonal) == {(9, 10)}
+    # a bent run keeps each position that no earlier equal one touches
+    bent = score_grid(32, 24, {(10, 10): 7, (11, 11): 7, (10, 12): 7})
+    assert kept(bent) == {(10, 10), (10, 12)}
+
+
+def test_two_by_two_block():
+    scores = score_grid(32, 24, {(10, 10): 3, (10, 11): 3, (11, 10): 3, (11, 11): 3})
+    assert kept(scores) == {(10, 10)}
+    assert kept(scores, "A") == set()
+
+
+def test_ties_at_the_edges():
+    # frame 32 x 24: keypoint rows 7 to 16 and columns 7 to 24
+    cases = [
+        ({(7, 12): 4, (6, 12): 4}, set()),
+        ({(7, 12): 4, (7, 13): 4}, {(7, 12)}),
+        ({(12, 7): 4, (12, 6): 4}, set()),
+        ({(12, 7): 4, (13, 6): 4}, {(12, 7)}),
+        ({(16, 12): 4, (17, 12): 4}, {(16, 12)}),
+        ({(12, 24): 4, (12, 25): 4}, {(12, 24)}),
+        ({(12, 24): 4, (11, 25): 4}, set()),
+        ({(16, 24): 4, (16, 25): 4, (17, 24): 4, (17, 25): 4}, {(16, 24)}),
+        ({(6, 6): 4, (6, 7): 4, (7, 6): 4, (7, 7): 4}, set()),
+    ]
+    for points, expected in cases:
+        assert kept(score_grid(32, 24, points)) == expected, points
+
+
+def test_no_two_neighbours_kept():
+    rng = random.Random(0x5646_0700)
+    for _ in range(50):
+        scores = [[rng.randint(0, 3) for _ in range(32)] for _ in range(24)]
+        found = kept(scores)
+        for y, x in found:
+            assert scores[y][x] > 0
+            for dy, dx in NEIGHBOURS.values():
+                assert (y + dy, x + dx) not in found
+                assert scores[y + dy][x + dx] <= scores[y][x]
+        assert kept(scores, "A") <= found
+
+
+def test_stepping_probe_frame():
+    image = canvas(64, 16, 80)
+    image[8][20] = 200
+    image[8][21] = 200
+    assert fast_score(image, 8, 20, 20) == fast_score(image, 8, 21, 20) == 100
+    result = stream([Frame(64, 16, 20, 10, image_beats(image))])
+    assert [(record.y, record.x, record.score) for record in result.records] == [(8, 20, 100)]
+    assert not any(is_keypoint(image, y, x, 20, stepping="A") for y in range(16) for x in range(64))
+
+
+# keypoint list and STATUS
+
+def full_list():
+    keypoints = KeypointList()
+    for _ in range(LIST_SIZE + 1):
+        assert keypoints.form() != "dropped"
+    return keypoints
+
+
+def test_full_list_without_a_drop_leaves_overflow_clear():
+    keypoints = full_list()
+    status = Status()
+    status.cycle()
+    assert keypoints.level == LIST_SIZE
+    assert keypoints.dropped == 0
+    keypoints.take()
+    assert keypoints.form() == "stored"
+    assert keypoints.dropped == 0
+    assert status.value == 0
+
+
+def test_overflow_set_by_one_drop_and_held():
+    keypoints = full_list()
+    status = Status()
+    assert keypoints.form() == "dropped"
+    status.cycle(OVERFLOW)
+    assert status.value == OVERFLOW
+    for _ in range(3):
+        assert keypoints.form() == "dropped"
+        status.cycle(OVERFLOW)
+        status.cycle()
+    assert keypoints.dropped == 4
+    assert status.value == OVERFLOW
+
+
+def test_overflow_cleared_by_a_write_of_one():
+    status = Status()
+    status.cycle(OVERFLOW)
+    status.cycle(write=ROW_LENGTH | FRAME | 0xFFFF_FFF8)
+    assert status.value == OVERFLOW
+    status.cycle(write=OVERFLOW)
+    assert status.value == 0
+
+
+def test_drop_and_clear_in_one_cycle():
+    status = Status()
+    status.cycle(OVERFLOW)
+    status.cycle(OVERFLOW, write=OVERFLOW)
+    assert status.value == OVERFLOW
+    status.cycle(ROW_LENGTH | FRAME, write=ROW_LENGTH | FRAME | OVERFLOW)
+    assert status.value == ROW_LENGTH | FRAME
+
+
+def test_overflow_cleared_by_reset():
+    status = Status()
+    status.cycle(OVERFLOW)
+    status.reset()
+    assert status.value == 0
+
+
+def test_flush_leaves_room_and_overflow():
+    keypoints = full_list()
+    status = Status()
+    keypoints.form()
+    status.cycle(OVERFLOW)
+    assert keypoints.flush() == LIST_SIZE
+    assert keypoints.form() == "stored"
+    assert status.value == OVERFLOW
+
+
+def test_stepping_a_has_no_overflow():
+    status = Status("A")
+    status.cycle(ROW_LENGTH | FRAME | OVERFLOW)
+    assert status.value == ROW_LENGTH | FRAME
+
+
 # harris
 
 def vertical_edge():
--- a/model/vfe_model.py
+++ b/model/vfe_model.py
@@ -20,6 +20,13 @@
 RESPONSE_MIN = -(1 << 23)
 RESPONSE_MAX = (1 << 23) - 1
 LANES = 8
+STEPPING = "B"
+LIST_SIZE = 256
+
+# STATUS bits
+ROW_LENGTH = 1
+FRAME = 2
+OVERFLOW = 4
 
 
 # pixel function
@@ -60,7 +67,7 @@
     return BORDER <= y <= height - 1 - BORDER and BORDER <= x <= width - 1 - BORDER
 
 
-def is_keypoint(image, y, x, t, scores=None):
+def is_keypoint(image, y, x, t, scores=None, stepping=STEPPING):
     if not in_keypoint_range(image, y, x):
         return False
     score = scores[y][x] if scores is not None else fast_score(image, y, x, t)
@@ -71,7 +78,9 @@
             if dy == 0 and dx == 0:
                 continue
             neighbour = scores[y + dy][x + dx] if scores is not None else fast_score(image, y + dy, x + dx, t)
-            if neighbour >= score:
+            # in stepping B a centre wins a tie against the neighbours after it in raster order
+            later = (dy, dx) > (0, 0)
+            if neighbour > score or neighbour == score and not (stepping == "B" and later):
                 return False
     return True
 
@@ -304,6 +313,49 @@
     return stream(frames).records
 
 
+# keypoint list and status
+
+class KeypointList:
+    def __init__(self):
+        self.level = 0
+        self.output_busy = False
+        self.dropped = 0
+
+    def form(self):
+        if not self.output_busy and self.level == 0:
+            self.output_busy = True
+            return "bypassed"
+        if self.level < LIST_SIZE:
+            self.level += 1
+            return "stored"
+        self.dropped += 1
+        return "dropped"
+
+    def take(self):
+        if self.level:
+            self.level -= 1
+        else:
+            self.output_busy = False
+
+    def flush(self):
+        flushed = self.level
+        self.level = 0
+        return flushed
+
+
+class Status:
+    def __init__(self, stepping=STEPPING):
+        self.bits = ROW_LENGTH | FRAME | (OVERFLOW if stepping == "B" else 0)
+        self.value = 0
+
+    # one clock edge: a written 1 clears its bit, and an event in the same edge wins
+    def cycle(self, events=0, write=0):
+        self.value = (events | self.value & ~write) & self.bits
+
+    def reset(self):
+        self.value = 0
+
+
 # case files
 
 def _read_hex(path):
