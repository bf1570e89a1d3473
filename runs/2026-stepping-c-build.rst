Stepping C: routing, ECO rounds and sign-off
============================================

Stepping C was built from its global-route database (record Stepping C:
floorplan trial 1 and the clock stage) through detailed routing, both ECO
rounds, the final database and the GDS (``make c-final c-gds``, 8 threads),
in the development build folder, then judged by the sign-off command
(``signoff run signoff/vfe_c.toml --record``) and by C's own checks
(``make c-checks c-checks-bad``). The stages up to detailed routing ran with the flow files of commit 8a65f3b, and the ECO stage with those of f0ed802.
This is not the release run, which must start from a fresh clone with an
empty build folder.

ECO routing stopped on a pin without an access point
----------------------------------------------------

The first ECO round repaired the routed database on extracted wires (setup
+5.0 ps, hold -9.2 ps at its start, 210 hold endpoints, 27 hold buffers) and
routed 15,007 nets again around 231 new or resized cells. Its detailed route
stopped 31 minutes into the stage::

    [ERROR DRT-1231] Pin u_window.window\[1698\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 46 DRT-1231

``flow/eco_route.tcl`` already meant to clear the net of such a pin and route
again, but it looked for the pin's name in the error result, which holds only
the message ID, so the first such pin ended the stage. Stepping A's builds
never took that branch. A second try read the name from the stage's log, which
is not yet written when the error returns, and stopped in the same place. The
third version copies the router's messages into a string
(``utl::teeStringBegin``), takes the pin's name from there and clears the nets
of its cell and of every cell within 2 um, because the pin's own net may
already be among those cleared. On this database it printed::

    eco: u_window.window\[1698\]$_DFF_P_/SI had no access point, 124 nets near it are routed again

and the router ran again from its first pass. That second route ran its 64
passes and ended with 385 markers (``build/c/eco/drc.rpt``)::

    134 Recheck, 97 Metal Spacing, 84 Lef58EolKeepOut, 44 Short,
    19 Lef58SpacingEndOfLine, 7 Lef58CutSpacingTable

They are spread over the logic strip, most of them between x = 120 and 200 um
below y = 60 um, and not around the pin that stopped the first route. The
number equals the one that the first route had reached when it stopped
(``Completing 30% with 385 violations``), so the second call of the router in
the same session most likely resumed from the first call's state instead of
routing the cleared nets afresh. To try a new session, the second ECO round
was stopped and the router was run alone on the first round's database
(``detailed_route`` after ``flow/corners.tcl``, 8 threads, outside the flow).
It routed every net again from its guides and stopped in its first pass on
another pin::

    [ERROR DRT-1231] Pin u_command.snap_dropped_count\[26\]$_SDFF_PP0_/SE does not have access point

Detailed routing from global route met no such pin. Neither pin has a new,
moved or resized cell within 1 um of it in the first round's database, against
the detailed-route database, so the ECO's legalization does not explain it.
Both pins were met only by routing with the wires of other nets already in
place. A trial outside the flow then took the wires off all 60,267 routed nets of
the first round's database, kept the global-route guides and ran the router
once more (8 threads). It ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    fullroute violations 0
    2641.51 s 24139384 kB

That route is the next step for the ECO stage, in place of the incremental
route with the retry. It is not in the flow yet, and the timing of its wires
was not extracted.

``flow/eco_route.tcl`` is an input of A's ECO stages, so A's and B's final DEF
files are no longer shown unchanged by the stage stamps, and a clean
``make release`` must show them byte for byte as in release 1.0 (README).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time, peak memory
   * - detailed route
     - 0 markers; 331,042 um of wire (A: 345,142 um at that stage)
     - 2,358 s, 24.9 GB
   * - first ECO round, first and second try
     - stopped on DRT-1231 (above)
     - 1,792 s, 25.8 GB (first try)
   * - first ECO round, third try
     - 385 markers; 27 hold buffers
     - 4,630 s, 25.7 GB
   * - full reroute of the first round's database from its guides (trial)
     - 0 markers
     - 2,642 s, 24.1 GB
   * - second ECO round, its extracted start
     - setup -14.2 ps, hold -0.4 ps, TNS -14.6 ps at its start, on the wires of
       the round above
     - stopped for the trial of a new router session

Own checks on the routed database
---------------------------------

The checks that need no final database were run on the detailed-route
database (``CHECKS_WORK=build/c/partial_checks``)::

    CHECK utilization: PASS floorplan starting 54.91% (target 55 +- 1), with scan flops 56.34%, detail_place 56.92%, core 38221 um2, macros 14731 um2
    CHECK utilization: FAIL floorplan starting 45.90% (target 55 +- 1), with scan flops 47.09%, core 45723 um2, macros 14731 um2   (--outline 302.4x151.2, the planted fault)
    CHECK slvt_share: PASS stage detail_route, SLVT 2.88% of 59813 cells (limit 28%), 2.94% without the 1130 spares
    CHECK spare_cells: PASS stage detail_route, free spares 2.20% of cell area (at least 2%), ..., 56 spare gates within 30 um of the comparators (at least 40); farthest logic cell from a spare gate (at most 30 um): strip 9.7 um, channel0 15.5 um, ..., macro_row 26.9 um
    CHECK scan_shift: PASS stage detail_route, 7712 scan flops, chain lengths 0:482 ... 15:482; longest 482, shortest 482
    CHECK reset_four_state: PASS synth: 0 unknown outputs, 4 beats, 1 command, reply 01a5000056464501
    CHECK compare_least: PASS synth: bit 0 only through least_term in all 8 comparators

Against the plan's aim of 10 ps of setup and hold slack before the last ECO
round, C stood at -14.2 ps of setup and -0.4 ps of hold, measured on wires
that still carry 385 markers. The aim of 330 ps of insertion from the tree
stage alone is met by the flow's measure (329.3 ps) and missed by the project's
check (337 ps), and the ECO stage's trim on extracted wires moved 11 clock
gates, so the routed tree again had registers later than 330 ps.

Not run
-------

The second ECO round was stopped for the trial above. Not run at all: the final database,
the GDS, the sign-off command, the clock-tree check on routed wires, the
power-source check, the four-state reset on the final netlist, and the planted
faults of the checks other than utilization.
