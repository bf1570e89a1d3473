Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases was worked later on
the specification. Each finding below was shown with its failing case, and the
fix is part of the specification. The last column names the bench run or the
flow run that covers it; the bench runs are described in the testbench's own
README.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A FAST score saturated to 8 bits ties at 255 on every corner of a 200-on-50
       square at threshold 20, and strict suppression then keeps none of them.
     - high
     - The score is the excess sum shifted down by 4, which fits 8 bits without
       saturating.
     - bench ``test=corners`` (case ``squares``)
   * - R2
     - A frame number taken at output time gives a record of frame f, still queued
       when frame f+1 starts, the tag of f+1.
     - high
     - The frame tag is stored with the record when it is formed.
     - bench ``test=frames`` (case ``back_to_back``, keypoint port held off
       across each frame start)
   * - R3
     - Keypoints two columns apart complete faster than three-beat records leave,
       so a queued record can exceed 20 cycles, and Harris depth was not counted.
     - high
     - Bypass to the output register when the list is empty and the output idle;
       Harris runs ahead of the centre. The 20-cycle target is missed for waiting
       records, since each record waiting adds up to 3 cycles and the record
       format, pixel rate and list size are fixed.
     - bench ``test=workload`` figures, ``test=burst``
   * - R4
     - Scores in row 7 and column 7 were never written when the centre's range
       gated the score write, so centres in rows 7 and 8 read stale scores.
     - high
     - Every score whose circle lies in the frame is written; the centre range
       gates only records.
     - bench ``test=corners`` (corners at row 7, column 7 and at W-8, H-8, frame
       64 x 16); gate simulation from random memory contents
   * - R5
     - A snapshot of the compare bits alone makes the score stage read a window
       that has moved on.
     - high
     - The snapshot registers the bright and dark flags and the excess of every
       circle pixel together.
     - bench ``test=gaps`` (random valid gaps) and ``test=workload`` (full rate)
   * - R6
     - A synthesised ``>`` comparator needs an equality term to become ``>=``,
       about 64 gates for the tie-break change, beyond the 30 allowed.
     - high
     - The eight comparators are a kept hierarchy of MSB-first chains with a named
       least-significant term; spares within 30 um; 60 ps of slack reserved.
     - ``make margins`` on stepping A of the clean build at b22002a (patch
       22.9 to 52.0 ps against the 60 ps reserve); that build's stepping B: one
       spare ``NAND2x1`` a comparator, B equivalent to its patched RTL, setup
       +8.8 ps at SS (``runs/2026-release-build.rst``); the same in the
       release 1.0 build at 0cf5323 (``runs/2026-release-1.0.rst``)
   * - R7
     - A ready register cleared only by the synchronised reset accepts a beat or
       command in a cycle in which the logic behind it is already in reset.
     - high
     - Every ready and valid output is ANDed with the inverted synchronised reset;
       the interface specification states which cycles accept.
     - bench ``test=reset``
   * - R8
     - Accepting a beat only as its last pixel leaves gives 9 cycles per 8 pixels,
       2,304 cycles for a 2,048-pixel row.
     - high
     - The next beat is accepted as pixel 6 leaves, with ``tready`` decoded from the
       registered lane.
     - bench ``test=workload`` (``row_cycles``)
   * - R9
     - Ten macros with six 20 um channels need 303.7 um, more than the 300 um core.
     - medium
     - The end macros turn their pin-less edges to the core edges, leaving five
       shared channels.
     - floorplan run; the floorplan check in CI
   * - R10
     - A 40 um spare lattice cannot land in every macro channel, leaving staging
       registers more than 30 um from a spare.
     - medium
     - A column of spare clusters runs up every channel; the lattice covers only
       the logic strip.
     - spare-reach script on the placed database

Cases on the specification
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A corner with an excess sum of 9 to 15 (threshold 20, centre 100, nine
       circle pixels at 121) scores 9 >> 4 = 0, the same as no corner, and strict
       suppression of 0 against 0 drops it.
     - high
     - The score of a passing position is rounded up, (E + 15) >> 4, so it lies
       between 1 and 255 and 0 means no corner.
     - bench ``test=corners`` (case ``weak_corner``); model check
   * - S2
     - A threshold written between two rows of scores lets one frame compare
       scores made with different thresholds, and a width written in mid-row
       breaks the row wrap.
     - high
     - Settings are pending until the next frame start, and each frame carries
       its own settings through every stage.
     - bench ``test=settings``

Review of the respin against stepping A
---------------------------------------

A third set of cases was worked on the respin, by reading stepping A's RTL,
scripts and documents; no netlist or database was inspected in that reading.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The kept least-significant net of a comparator may not be the only path
       from bit 0 to ``greater``: ABC can build the chain's next stage from its
       own copy of the term. With centre = east = 0x05, B would drive the kept
       net to c0 | ~n0 while the chain still reads the old term.
     - high
     - Found so in A's synthesized netlist: in every comparator the kept net
       was an inverter's output that drove nothing. Synthesis now keeps the term
       as a module of its own until the final flatten (``flow/synth.tcl``), so
       the chain reads the kept net, and B patches that net's driver.
     - ``make check-compare-least`` on the synthesized and final netlists,
       and its planted fault (synthesis without the module); B equivalence run
   * - B2
     - A's clock cannot be repaired in B, which may add, resize or move no cell:
       the clock-pin slew at TT (79 ps against 60 in sign-off run 4) must be
       closed in A, and B's router could move clock wires and spend A's
       insertion margin.
     - high
     - The tree stage builds leaf clusters of 20 within 40 um and places each
       clock gate at its registers before the tree is built. B holds the clock
       nets as they are in A and routes only the nets whose pins change.
     - the release 1.0 build at 0cf5323 (``runs/2026-release-1.0.rst``): A's
       clock-pin slew 48.0 ps at TT and insertion 342 ps at SS; B's sign-off
       run with its frozen clock tree, the held-wiring comparison with A's
       DEF (0 held nets differ, 0 of them clock nets), the own clock check's
       insertion and skew equal to A's at every corner, the clock-pin slew
       48.011 ps in both, and the port-register skew within 0.004 ps of A's
   * - B3
     - The spare check counted every cell named ``spare_*``, used or not, so
       B's remaining share and reach would be overstated.
     - medium
     - A spare counts only while its output is unconnected and its inputs are on
       its own tie net.
     - ``make check-spares`` on A and B of the release 1.0 build at 0cf5323
       (2.26% and 2.24% free, as at b22002a), and its planted used spare

Review of stepping C
--------------------

A fourth set of cases was worked on stepping C by reading the requirements,
the section of the plan on stepping C, the proposed limits and stepping A as
built. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The starting utilization of A (46%) cannot be kept under the outline
       goal of C. On the 2.16 um grid, the largest 2:1 core with a die under
       40,500 um² is 276.48 x 138.24 um, which starts at about 55 to 57.5%. A
       check at 46 +- 1 points therefore fails. At 46%, the same cells need the
       outline of A.
     - high
     - C is a derivative with another outline, and its starting utilization
       follows from that outline. The utilization check of C holds it to the
       figure of its floorplan (55%). A and B keep 46%. C is denser than A, and
       no limit is eased.
     - the utilization check of C on its floorplan database, and its planted
       fault (the floorplan of C judged on the 302.4 x 151.2 um core of A),
       which must fail. On the first build of C the check read 54.91% and
       passed, and the planted fault read 45.90% and failed (record Stepping
       C: routing, ECO rounds and sign-off)
   * - C2
     - C ships the overflow flag of B. An edit for C to the reserved-bit line
       of the interface description, or a new section at the end of the
       specification, therefore breaks the document patch of B, which is
       applied with no fuzz. ``eco/apply.sh`` then exits 1, and the synthesis
       and sign-off of B, ``make release`` and C all fail.
     - high
     - The documents of C go in sections and files that the document patch of
       B does not touch. That patch touches only the interface description and
       the specification.
     - the synthesis of B and C in CI (``b-synth`` and ``c-synth``), which both
       run ``eco/apply.sh`` and show that all patches still apply; both
       passed in a CI run from a fresh clone at ca0d295
   * - C3
     - ``design.json`` (the list of test runs) was not locked. Dropping
       ``+test=list_full``, which is the only run that catches faults in the
       overflow flag, left the testbench passing. A locked pending row ``*``
       let A or B end with SIGNOFF OPEN and exit status 0.
     - medium
     - ``design.json``, ``eco/apply.sh``, ``rtl/`` and the patches of B are
       locked together with the testbench, the model and the cases. The locked
       pending list is ``vfe_c:*``.
     - ``signoff run --only lock`` in CI (the ``function``, ``b-function`` and
       ``c-function`` steps), passed at ca0d295
   * - C4
     - Detailed routing and each ECO round peak near 30 GB, and a flow session
       has already been killed for lack of memory beside a sign-off run. On the
       47 GB machine, a ``make release`` or a sign-off run beside the routing
       of C therefore fails.
     - medium
     - Detailed routing, both ECO rounds, the ECO routing of B and all sign-off
       runs of A, B and C are serialised under one lock file.
     - the build record of C (stage times and peak memory); the detailed
       route of C peaked at 24.9 GB and each ECO round's routing session at
       25.9 GB, each alone under the lock
   * - C5
     - A change to the RTL of C that a report calls for had nowhere to go. In
       ``rtl/`` it would change the netlist of A, and in ``eco/rtl.patch`` it
       would change the spare rewiring of B and with it the silicon of B.
     - medium
     - C has a separate RTL patch, empty at first, which is applied to the copy
       in ``build/c/src`` after the patches of B. The ``design.json`` of the
       copy is the source of C for the testbench and equivalence.
     - the sign-off of C (equivalence and testbench against the copy), which
       passed on the development build of C (build record of C) and in the
       release run of 1.1 (record of release 1.1); the stage
       stamps of A read the same against the release-1.0 build at 589a5f7
       (``tools/stamps.mk``), after ``flow/eco_route.tcl`` went back to its
       1.0 text, and B's synthesis of the new copy was byte for byte the
       released netlist
