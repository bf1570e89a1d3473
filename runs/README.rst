Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. The records beside this file give the cause, the fix and the figures
before and after. Slack is at the slow corner in function mode, in ps.
``layout.png`` and ``clock_tree.png`` are drawn from the final database by
``flow/layout_image.py`` and ``flow/clock_image.py`` (``make image``).
``stepping-c-layout.png`` and ``stepping-c-clock-tree.png`` are drawn the same
way from C's final database of the development build (``make c-image``).

Two records have no row, because they are not runs of the flow or of the
sign-off command: ``2026-keypoint-latency.rst`` (latency simulations on
scratch cases) and ``2026-views.rst`` (the hand-off views of A, B and C written
again from rebuilt final databases, with the sign-off timing of those
databases).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - placement, N = 5
     - 379b7fe
     - detailed placement
     - +4.8
     - 0
     -
     -
     -
     - 6,790 (synthesis)
     - 2026-placement.rst
   * - placement, N = 3
     - f0344c2
     - detailed placement
     - +8.0
     - 0
     -
     -
     -
     - 7,251
     - 2026-placement.rst
   * - clock tree, LVT buffers
     - 0cb95e5
     - clock tree, before repair
     -
     -
     -
     -
     -
     -
     - cts_clock_tree.rst
   * - clock tree, SLVT buffers, balanced gates, SRAM feeds
     - 0cb95e5
     - clock tree, repaired
     - -106.0
     - -106.0
     - 3.3
     -
     -
     - 8,232
     - cts_clock_tree.rst
   * - global route, clock nets on M2 to M7
     - 0cb95e5
     - global route, before repair
     - -139.4
     - -4,233
     - -45.0
     - 0
     -
     -
     - global_route.rst
   * - global route, clock nets on M4 to M7
     - 0cb95e5
     - global route, repaired
     - -109.6
     - -109.6
     - 3.3
     - 0
     -
     - 8,257
     - global_route.rst
   * - detailed route, wide rule on the clock port net
     - 6276a9c
     - detailed route
     -
     -
     -
     - 0
     - 3
     -
     - detail_route.rst
   * - detailed route and fill, extracted
     - 6276a9c
     - fill, GDS
     - -13.6
     - -21.8
     - -21.0
     - 0
     - 0
     - 8,197
     - detail_route.rst
   * - sign-off run 1, N = 3, before the ECO stage
     - 0f99c89
     - GDS and full sign-off
     - -13.9
     - -22.4
     - -21.2
     - 0
     - 0
     - 8,045
     - 2026-signoff-run-1.rst
   * - sign-off run 3, after the ECO stage
     - aead02f
     - GDS and full sign-off
     - +16.3
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 8,047
     - 2026-signoff-run-3.rst
   * - sign-off run 4, after the corrected ECO
     - 82b00f9
     - GDS and full sign-off
     - +14.3
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 8,047
     - 2026-signoff-run-4.rst
   * - clean build, tree and grid changes
     - f316bdf
     - GDS and full sign-off
     - +8.9
     - 0
     - +8.9 (FF)
     - 0
     - 2
     - 8,061
     - 2026-closure-tree-and-grid.rst
   * - clean build, leaf buffers at their registers, ECO slew repair, trunk rule
     - 7d650e3
     - GDS and full sign-off (SIGNOFF PASS)
     - +17.8
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 8,047
     - 2026-closure-tree-and-grid.rst
   * - stepping B from the 7d650e3 layout
     - 1d797e8
     - B's GDS and full sign-off
     - +17.8
     - 0
     - +9.0 (FF)
     -
     - 6
     - 8,047
     - 2026-stepping-b.rst
   * - ECO with the clock trim, from the 7d650e3 detailed route
     - 0b214eb
     - GDS and full sign-off
     - +10.1
     - 0
     - -0.2 (FF)
     - 0
     - 0
     - 8,062
     - 2026-closure-tree-and-grid.rst
   * - second ECO round on the clock-trim build's ECO database
     - b22002a
     - GDS, sign-off slack and clocks
     - +8.8
     - 0
     - +8.5 (FF)
     - 0
     - 0
     -
     - 2026-second-eco-and-b-rule-check.rst
   * - stepping B from the 7d650e3 layout, rule-checked routing
     - b22002a
     - B's GDS, sign-off routing and DRC
     -
     -
     -
     -
     - 0
     -
     - 2026-second-eco-and-b-rule-check.rst
   * - clean build of both steppings, stepping A
     - b22002a
     - GDS and full sign-off (SIGNOFF PASS)
     - +8.8
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 8,063
     - 2026-release-build.rst
   * - clean build of both steppings, stepping B
     - b22002a
     - B's GDS and full sign-off (SIGNOFF OPEN)
     - +8.8
     - 0
     - +8.5 (FF)
     -
     - 0
     - 8,063
     - 2026-release-build.rst
   * - release 1.0, stepping A
     - 0cf5323
     - GDS and full sign-off, also under the release bars (SIGNOFF PASS)
     - +8.8
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 8,063
     - 2026-release-1.0.rst
   * - release 1.0, stepping B
     - 0cf5323
     - B's GDS and full sign-off, also under the release bars (SIGNOFF PASS)
     - +8.8
     - 0
     - +8.5 (FF)
     -
     - 0
     - 8,063
     - 2026-release-1.0.rst
   * - stepping C, floorplan trial 1 (A's macro row), tree builder's clock
     - 8a65f3b, without the clock_root stage
     - global route, repaired
     - -10.3
     - -34.1
     - +14.7 (FF)
     - 0
     -
     - 8,141
     - 2026-stepping-c-floorplan.rst
   * - stepping C, floorplan trial 1, with C's clock stage
     - 8a65f3b
     - global route, repaired
     - -3.9
     - -3.9
     - +14.7 (FF)
     - 0
     -
     - 8,157
     - 2026-stepping-c-floorplan.rst
   * - stepping C, detailed route
     - 8a65f3b
     - detailed route
     -
     -
     -
     - 0
     - 0
     -
     - 2026-stepping-c-build.rst
   * - stepping C, first ECO round with the retry of f0ed802
     - f0ed802
     - first ECO round, routed
     - -14.2
     - -14.6
     - -0.4
     - 0
     - 385
     -
     - 2026-stepping-c-build.rst
   * - stepping C, first ECO round routing the signal nets, clock wires kept
     - 4dd52f5
     - first ECO round, routed
     - -12.9
     - -13.3
     - +0.3
     -
     - 0 (two clock nets in pieces)
     -
     - 2026-stepping-c-build.rst
   * - stepping C, first ECO round routing every net
     - 9546b05
     - first ECO round, routed
     - -23.7
     - -47.2
     - -0.2
     -
     - 0
     -
     - 2026-stepping-c-build.rst
   * - stepping C, second ECO round and final database
     - 9546b05
     - final
     - +16.2
     - 0
     - +5.1 (FF)
     -
     - 0
     -
     - 2026-stepping-c-build.rst
   * - stepping C, sign-off run with --record
     - 018ce52
     - sign-off
     - +16.2
     - 0
     - +5.1 (FF)
     -
     - 0
     - 8,040
     - 2026-stepping-c-build.rst
   * - release 1.1, ``make c-release`` from a fresh clone
     - edf6675
     - sign-off, plain and ``--release``
     - +16.2
     - 0
     - +5.1 (FF)
     -
     - 0
     - 8,040
     - 2026-release-1.1.rst
