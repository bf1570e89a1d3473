--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -200,7 +200,8 @@
 the list full (256 records waiting) is dropped and counted in ``DROPPED_COUNT``;
 every other record is counted in ``KEYPOINT_COUNT``. The record that is being
 sent, from its first beat with ``tvalid`` high to its last transfer, is not
-counted as waiting.
+counted as waiting. In stepping B a dropped record also sets
+``STATUS.OVERFLOW``.
 
 Commands and replies
 --------------------
@@ -351,8 +352,8 @@
      - ``STATUS``
      - RW1C
      - 0
-     - sticky flags, cleared by writing 1: bit 0 ``ROW_LENGTH``, bit 1 ``FRAME``;
-       bit 2 is reserved and reads 0; bits 31:3 read 0
+     - sticky flags, cleared by writing 1, in the table below. Bits 31:3
+       read 0
    * - 0x06
      - ``KEYPOINT_COUNT``
      - RO
@@ -393,6 +394,29 @@
 counters are 32 bits wide and wrap. A ``WIDTH`` or ``HEIGHT`` write is checked
 against the whole 32-bit ``DATA``.
 
+.. list-table:: ``STATUS`` bits
+   :header-rows: 1
+   :widths: 8 18 74
+
+   * - bit
+     - name
+     - set by
+   * - 0
+     - ``ROW_LENGTH``
+     - a beat whose ``tlast`` disagrees with its counted position (Pixel stream)
+   * - 1
+     - ``FRAME``
+     - a frame error (Pixel stream)
+   * - 2
+     - ``OVERFLOW``
+     - stepping B: a record dropped at a full list, at the clock edge at which
+       ``DROPPED_COUNT`` counts it. Stepping A: reserved, reads 0 and ignores
+       writes
+
+A bit stays set until a ``WRITE`` to ``STATUS`` with a 1 in that bit takes
+effect, or until reset. A write of 0 to a bit and a ``READ`` of ``STATUS``
+leave it unchanged, and ``FLUSH`` does not clear ``OVERFLOW``.
+
 Settings take effect at a frame start
 ^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^
 
@@ -418,6 +442,10 @@
      - outcome
    * - a ``STATUS`` bit set by an event in the cycle in which a write clears it
      - the bit stays set
+   * - in stepping B, a write that clears ``OVERFLOW`` and acts at the edge at
+       which ``DROPPED_COUNT`` counts a dropped record
+     - ``OVERFLOW`` stays set, like the other ``STATUS`` bits, and
+       ``DROPPED_COUNT`` counts the record
    * - a counter read in the cycle in which it counts
      - the reply carries the value before the count
    * - ``SNAPSHOT`` in the cycle in which a counter counts
@@ -437,6 +465,35 @@
    * - a configuration write in mid-frame
      - takes effect at the next frame start
 
+Steppings
+---------
+
+Stepping B is a metal-only respin of stepping A with two changes that software
+can see:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 35 35
+
+   * - behaviour
+     - stepping A
+     - stepping B
+   * - two neighbouring centres with equal scores, each otherwise a maximum
+     - neither gives a record
+     - the earlier in raster order gives a record (specification, Suppression)
+   * - ``STATUS`` bit 2
+     - reserved, reads 0
+     - ``OVERFLOW``
+
+The ports, packets, the other registers, reset and all timing are the same.
+``ID`` reads 0x56464501 in both steppings, because the respin is limited to
+the two changes above, so no register read tells the steppings apart. Software
+can tell them apart by behaviour only. A 64 x 16 frame at ``THRESHOLD`` 20 in
+which every pixel is 80 except (8, 20) and (8, 21), which are 200, gives one
+record (``Y`` 8, ``X`` 20, ``SCORE`` 100) in stepping B and none in stepping A.
+After a record has been dropped at a full list, ``STATUS`` bit 2 reads 1 in
+stepping B and 0 in stepping A.
+
 Reset
 -----
 
@@ -449,9 +506,9 @@
 
 ``rst_n`` must stay low for at least 2 rising edges of ``clk`` (k of 2 or more).
 That length clears the unpacker, the pipeline valid flags, the list pointers,
-the output register, the command and reply registers and the counters. The line
-buffers, the score buffer and the list memories are not cleared, and their
-contents are never used before they are written again.
+the output register, the command and reply registers, the counters and the
+``STATUS`` flags. The line buffers, the score buffer and the list memories are
+not cleared, and their contents are never used before they are written again.
 
 .. list-table::
    :header-rows: 1
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -15,6 +15,11 @@
 ten SRAMs: eight ``fakeram_256x128`` (seven line buffers and one score buffer),
 one ``fakeram7_256x256`` and one ``fakeram_256x64`` (the keypoint list).
 
+The unit is delivered in two steppings. Stepping B is a metal-only respin of
+stepping A that changes how suppression decides between equal scores and adds
+the ``OVERFLOW`` status flag. Everything else is the same in both, and the
+differences are listed under Stepping B at the end of this document.
+
 Function
 --------
 
@@ -89,10 +94,89 @@
 ^^^^^^^^^^^
 
 A centre ``(y, x)`` may give a keypoint when 7 <= y <= H-8 and 7 <= x <= W-8, so
-that its whole 15 x 15 window lies in the frame. It is a keypoint when its score
-is strictly greater than the score of each of its eight neighbours. A keypoint
-therefore has a score of at least 1, and two neighbours never both give
-keypoints.
+that its whole 15 x 15 window lies in the frame. Its score is compared with the
+scores of its eight neighbours, named by compass direction with row y-1 to the
+north. Four neighbours come before the centre in raster order and four after
+it. The centre is a keypoint when its score passes the comparison of the table
+against every neighbour.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 20 16 25 25
+
+   * - neighbour
+     - offset (row, column)
+     - raster order
+     - stepping A: centre score must be
+     - stepping B: centre score must be
+   * - NW
+     - -1, -1
+     - earlier
+     - greater
+     - greater
+   * - N
+     - -1, 0
+     - earlier
+     - greater
+     - greater
+   * - NE
+     - -1, 1
+     - earlier
+     - greater
+     - greater
+   * - W
+     - 0, -1
+     - earlier
+     - greater
+     - greater
+   * - E
+     - 0, 1
+     - later
+     - greater
+     - greater or equal
+   * - SW
+     - 1, -1
+     - later
+     - greater
+     - greater or equal
+   * - S
+     - 1, 0
+     - later
+     - greater
+     - greater or equal
+   * - SE
+     - 1, 1
+     - later
+     - greater
+     - greater or equal
+
+In stepping A two neighbours with equal scores both lose. In stepping B a
+centre beats its later neighbours (E, SW, S and SE) on an equal score and is
+beaten on an equal score by its earlier ones (NW, N, NE and W). Each pair of
+neighbours meets this rule from both sides, so the earlier of two equal
+neighbours in raster order wins and the later one loses. The earlier one is
+kept when none of its other neighbours has a higher score or an equal score
+earlier than itself.
+
+Every centre is decided from its own 3 x 3 neighbourhood, so a group of
+touching equal scores is not treated as a whole. In stepping B, when no member
+of such a group has a higher neighbour, every member that has no equal
+neighbour before it in raster order is kept. A run of equal scores along a row,
+a column or a diagonal therefore keeps only its first position, and a 2 x 2
+block keeps its top-left one. A group that bends can keep more than one
+position. For example, equal scores at (y, x), (y+1, x+1) and (y, x+2) keep
+(y, x) and (y, x+2), which are not neighbours.
+
+Every neighbour of a centre in the keypoint range has a score, because it lies
+in rows 6 to H-7 and columns 6 to W-7. A neighbour in row 6 or H-7 or in column
+6 or W-7 cannot give a keypoint itself, and a tie with it follows the same
+table. When it comes before the centre, as every neighbour in row 6, NW and W
+in column 6 and NE in column W-7 do, neither position gives a keypoint. When it
+comes after the centre, as every neighbour in row H-7, SW in column 6 and E and
+SE in column W-7 do, the tie does not stop the centre from being kept.
+
+In both steppings a keypoint has a score of at least 1, because it must be
+greater than its NW neighbour, and two neighbours never both give keypoints.
 
 Harris response
 ^^^^^^^^^^^^^^^
@@ -284,3 +368,35 @@
 netlist went through the clock tree, routing and the first full sign-off run.
 After it, a change to ``rtl/`` needs a reason from a report, a review finding or
 a failing test, named in its commit.
+
+Stepping B
+----------
+
+Stepping B is built from the frozen RTL of stepping A with the patches in
+``eco/``, which ``eco/apply.sh`` applies to a copy of the sources. Its RTL
+differs from A in two places only. Its layout may differ from A only in the
+wiring of spare cells, so both changes are kept small.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - change
+     - RTL of stepping B
+   * - suppression tie-break
+     - ``vfe_score_compare`` has the parameter ``OR_EQUAL``. When it is set,
+       the kept net ``least_term``, which alone carries bit 0 into the chain,
+       is ``centre[0] | ~neighbour[0]`` instead of ``centre[0] & ~neighbour[0]``,
+       and the comparison becomes greater-or-equal. ``vfe_suppress`` sets it on
+       ``u_compare_east``, ``u_compare_south_west``, ``u_compare_south`` and
+       ``u_compare_south_east``, and leaves the other four comparators strict
+   * - list-overflow flag
+     - ``vfe_command`` has the register ``overflow_flag``. It is set by
+       ``keypoint_dropped``, the strobe that also counts ``DROPPED_COUNT``,
+       cleared by a ``STATUS`` write with bit 2 set and by reset, and read as
+       ``STATUS`` bit 2. An event in the cycle of a clear wins, as for the
+       other two flags
+
+The pipeline, latency, throughput and the ``ID`` register are the same in both
+steppings. The interface specification gives the outcome of both changes at the
+ports, and how software tells the steppings apart.
