Stepping C: routing, ECO rounds and sign-off
============================================

Stepping C was built in the development build folder (8 threads) from its
global-route database (record Stepping C: floorplan trial 1 and the clock
stage) through detailed routing, both ECO rounds, the final database and the
GDS (``make c-gds``), then judged by the sign-off command
(``signoff run signoff/vfe_c.toml -D build=build --record``) and by C's own
checks (``make c-checks c-checks-bad``), and its views were written
(``make c-views``). The stages up to detailed routing ran with the flow files
of commit 8a65f3b (their outputs were unchanged by later commits: the stamps of
the floorplan and clock stages were rewritten after comment edits and the
databases came out byte for byte the same). The ECO stages, the final database
and the GDS that were signed off ran with the flow of 9546b05, and the
sign-off command with the sources of 018ce52. This is not the release run,
which must start from a fresh clone with an empty build folder.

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

The full reroute was then put into the flow, in three steps, each run as
``make c-gds``:

* 589a5f7: C's ECO stages got scripts of their own (``flow/eco_round_c.tcl``,
  read by ``flow/eco_c.tcl`` and ``flow/eco2_c.tcl``) that route every net
  again, as the trial did, and ``flow/eco_route.tcl`` went back to its
  release-1.0 text, without the retry of f0ed802. The run was stopped in the
  clock trim, before its round, because the trial's database read -23.7 ps of
  setup, with the port budget's reference register 29 ps later than on the
  routed database (below). The rerouted clock wires were taken for the cause.
* 4dd52f5: the signal nets are routed again and the clock wires kept, with a
  fallback to routing the clock nets too if the router stopped. The first
  round routed with 0 markers (2,719 s, 25.7 GB), but the extraction of its database, read by a short script outside the flow
  (``*CONN`` pins joined through ``*RES``), found two nets whose pins lay in
  separate pieces: ``clock_root_net10174`` (the root buffer's output) in two
  and ``net4479`` in three. The router had changed their kept wires (the
  encoded wire grew from 234 to 244 and from 87 to 107 bytes). The timer then
  saw 2.3 fF on the root buffer's output instead of 11.7 fF. The second round
  was stopped. The cause of the later reference register was found afterwards
  in the clock trim's nets (below), not in the rerouted clock wires.
* d67d2c3 and 9546b05: every net loses its wires, clock nets too. 9546b05
  also lets setup repair remove buffers and sets C's second-round margins to
  10 ps of setup and hold (below). The d67d2c3 run was stopped in its first
  minutes for that change, and 9546b05 is the run below.

Why the port paths missed after a full reroute
----------------------------------------------

In the trial's database, extracted in a session outside the flow, the three
worst setup paths ran from ``cmd_data[61]`` and ``cmd_data[62]`` into
``u_command``::

    u_command.flush_request$_SDFF_PP0_/D   1143.9 1167.6  -23.7 (VIOLATED)
    u_command.abort_request$_SDFF_PP0_/D   1127.3 1140.8  -13.5 (VIOLATED)
    u_command.ready_register$_SDFF_PP1_/D  1146.2 1156.1  -10.0 (VIOLATED)

The path to ``flush_request`` passes eight hold buffers (one ``HB4xp67`` of
78 ps and seven ``BUFx2``), and its hold slack at FF is 99.0 ps; the other
endpoints of ``cmd_data[62]`` have 70.9 and 95.4 ps. The port budget counts
from the register that the SDC takes at the mean clock arrival,
``u_harris.product_xx[0][36]``. On the first round's input (the routed
database after the clock trim) that register's clock arrived at 307.7 ps, and
in the trial at 337.0 ps: the trim had left the nets of its branch
(``delaynet_14_clk``, ``delaynet_15_clk``) without wires, so the round timed
them with no wire load. The capture register ``flush_request`` stayed at
284 ps. The first round therefore saw +5.0 ps on this path and did not repair
it. Since every net is routed again, no wire depends on a buffer, so C's setup
repair may remove buffers; in the run below, resizing alone was enough.

The full reroute moved hold as well: the first round repaired hold to its
10 ps margin, and the trial's worst hold was -0.2 ps
(``u_window.window[208]``). C's second round is the last one and routes every
net again too, so its margins are 10 ps of setup and hold (A: 2 and 5 ps).

The signed-off run
------------------

First round (9546b05): it started on the routed database after the clock trim
(11 clock gates moved), at setup +5.0 ps and hold -9.2 ps, found no setup
endpoint under its 5 ps margin and 210 hold endpoints under 10 ps, inserted 27
hold buffers, changed 231 cells and routed all 59,806 nets again::

    eco round 1: 231 cells new or resized
    eco round 1: the wires of 59806 nets removed, every net routed again from the guides
    [INFO DRT-0199]   Number of violations = 0.

Its extraction read the same figures as the trial's (setup -23.7 ps, hold
-0.2 ps, TNS -47.2 ps), and no net in pieces. The second round repaired the
three setup endpoints by resizing eight cells (three up, five to another Vt,
no buffer removed) and 68 hold endpoints with 20 hold buffers, changed 73
cells and routed all 60,188 nets again::

    [INFO RSZ-0051] Resized 8 instances: 3 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco round 2: 73 cells new or resized
    [INFO DRT-0199]   Number of violations = 0.

The final stage's own report (``build/c/final/timing.txt``, ``clock.txt``)::

    slow setup worst_ps 16.2
    fast hold worst_ps 5.1
    slow registers 7712 insertion_ps 329.3 skew_ps 52.1 mean_ps 309.0 earliest_ps 277.1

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
   * - first ECO round, incremental route (f0ed802, three tries)
     - stopped on DRT-1231, then 385 markers (above)
     - 1,792 s and 4,630 s, 25.8 GB
   * - full reroute of that round's database from its guides (trial)
     - 0 markers
     - 2,642 s, 24.1 GB
   * - first ECO round, clock wires kept (4dd52f5)
     - 0 markers, two clock nets in pieces
     - 2,719 s, 25.7 GB
   * - first ECO round, every net routed again (9546b05)
     - 0 markers; 27 hold buffers, 231 cells changed; 331,081 um
     - 2,584 s, 25.9 GB (routing session)
   * - second ECO round (9546b05)
     - 0 markers; 20 hold buffers, 8 resized, 73 cells changed; 331,258 um
     - 2,529 s, 25.9 GB (routing session)
   * - final database and GDS
     - setup +16.2 ps, hold +5.1 ps (flow's report)
     - 175 s, 3.2 GB

Sign-off
--------

``signoff run signoff/vfe_c.toml -D build=build --record`` (8 threads,
``build/signoff/vfe_c``), last lines::

    PASS  slack        36 of 36 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 284 s
    PASS  routing      5 of 5 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1127 s
    PASS  drc          3 of 3 items passed, 1163 s
    PASS  mutants      2 of 2 items passed, 1183 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vfe_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items, from ``report.json``:

* setup +16.2 ps at SS (``cmd_data[61]`` to ``u_command.flush_request``); hold
  +5.1 ps at FF (``u_window.window[235]`` to ``u_window.window[227]``);
* clock-pin slew at TT 46.6 ps (limit 60); port skew at SS 31.6 ps (limit
  45.45);
* static IR drop 0.96% on VDD and 0.99% on VSS (limit 3%); power 109.9 mW on
  ``test=workload`` at TT (A: 109.8 mW in release 1.0);
* wire length 331,258 um (A: 345,110 um in release 1.0, 4.0% less for C);
  0 of 60,343 signal nets open, 0 shorts, 0 router rule violations; the DRC
  deck ran 258 rules with no marker;
* die 40,031 um² against the goal of 40,500 um²; 48,286 cells with buffers and
  ties aside, 50,068 synthesized.

Layout
------

``stepping-c-layout.png`` (``make c-image``, ``flow/layout_image.py`` on
``build/c/final/vfe.odb``) shows the signed-off layout: the macro row along the
north edge as in floorplan trial 1, command and pixel logic at the west end,
the window and descriptor logic under the middle of the row, Harris and FAST
below them, and the keypoint list and record output at the east end.
``stepping-c-clock-tree.png`` draws its 1,266 clock nets, all routed.

Own checks on the final database
--------------------------------

``make c-checks`` (work folder ``build/c/checks``; lines cut at 300 characters)::

    CHECK scan_shift: PASS stage final, 7712 scan flops, chain lengths 0:482 1:482 2:482 3:482 4:482 5:482 6:482 7:482 8:482 9:482 10:482 11:482 12:482 13:482 14:482 15:482; longest 482, shortest 482
    CHECK reset_four_state: PASS synth: 0 unknown outputs, 4 beats, 1 command, reply 01a5000056464501; final: 0 unknown outputs, 4 beats, 1 command, reply 01a5000056464501
    CHECK clock_tree: PASS insertion/skew ps (limits 350/80): cts slow func 337/66, cts slow shift 337/66, cts typical func 264/52, cts typical shift 264/52, cts fast func 228/47, cts fast shift 228/47, final slow func 338/55, final slow shift 338/55, final typical func 267/45, final typical shift 26...
    CHECK slvt_share: PASS stage final, SLVT 2.87% of 60108 cells (limit 28%), 2.93% without the 1130 spares; LVT 57251, SLVT 1727, RVT 1130, other 0; taps, fill and decaps not counted
    CHECK utilization: PASS floorplan starting 54.91% (target 55 +- 1), with scan flops 56.34%, detail_place 56.92%, final 59.58%, core 38221 um2, macros 14731 um2
    CHECK spare_cells: PASS stage final, free spares 2.19% of cell area (at least 2%), 0.00 um2 of spares in use, 56 spare gates within 30 um of the comparators (at least 40); farthest logic cell from a spare gate (at most 30 um): strip 9.7 um, channel0 15.5 um, channel1 15.6 um, channel2 15.4 um, ch...
    CHECK power_sources: PASS
    CHECK compare_least: PASS synth: bit 0 only through least_term in all 8 comparators; final: bit 0 only through least_term in all 8 comparators

Every planted fault failed its check for the reason planted
(``make c-checks-bad``, exit status 0; lines cut at 200 characters)::

    CHECK scan_shift: FAIL stage final, 7712 scan flops, chain lengths 0:482 1:482 2:- 3:482 4:482 5:482 6:482 7:482 8:482 9:482 10:482 11:482 12:482 13:482 14:482 15:482; no pattern through chain 2
    CHECK reset_four_state: FAIL synth: 79 unknown outputs, first unknown rsp_valid in cycle 3, 4 beats, 1 command, reply xxxxxxxxxxxxxxxx; final: 79 unknown outputs, first unknown rsp_valid in cycle 3, 4
    CHECK clock_tree: FAIL insertion/skew ps (limits 350/80): cts fast func 404/223, final fast func 391/201; SRAM lead 33 to 44 ps (intended 60); no clock-path slew limit in the SDC
    CHECK slvt_share: FAIL stage final, SLVT 32.87% of 60108 cells (limit 28%), 33.50% without the 1130 spares; LVT 39219, SLVT 19759, RVT 1130, other 0; taps, fill and decaps not counted
    CHECK utilization: FAIL floorplan starting 45.90% (target 55 +- 1), with scan flops 47.09%, core 45723 um2, macros 14731 um2
    CHECK spare_cells: FAIL stage final, free spares 2.14% of cell area (at least 2%), 4.55 um2 of spares in use, 56 spare gates within 30 um of the comparators (at least 40); farthest logic cell from a s
    CHECK spare_cells: FAIL stage final, free spares 2.19% of cell area (at least 2%), 0.00 um2 of spares in use, 56 spare gates within 30 um of the comparators (at least 40); farthest logic cell from a s
    CHECK power_sources: FAIL build/c/checks/moved.power.toml differs from the final grid's feed points
    CHECK compare_least: FAIL compare_least_bad: bit 0 outside least_term in 8 of 8 comparators, least_term off the greater cone in 0

The clock-tree check read C's clock stage database (``cts``, the database that
global routing starts from) and the final database. The utilization check's
planted fault is C's floorplan on A's core.

Views
-----

``make c-views`` wrote C's views to ``build/c/views``: ``vfe.gds``,
``vfe.lef``, ``vfe.v``, the Liberty and SPEF of SS, TT and FF (each in a
session of its own) and the SDC of both modes; 282 s in all, at most 1.7 GB.
They were not read back by any tool.

Aims of the plan
----------------

* Insertion of at most 330 ps at SS from the tree stage, without the trim
  after routing: 329.3 ps by the flow's measure, 337 ps by the project's check
  on the clock stage's database; the ECO stage's trim still moved 11 clock
  gates. Not met.
* Setup and hold slack of at least 10 ps before the last ECO round: -23.7 ps
  and -0.2 ps on the first round's extracted wires. Not met; the first round
  timed the trim's nets without wires (above).

Steppings A and B
-----------------

The comparison of stage stamps (``tools/stamps.mk``, ``make -n``, nothing
built) ran in a clone at 589a5f7 whose build folder was a hard-linked copy of
the release-1.0 build::

    STAMP same build/stamps/synth ... build/stamps/final (all 14 of A's stages)
    STAMP same build/stamps/b-cones, b-eco, b-final, b-gds
    STAMP CHANGED build/stamps/b-source
    STAMPS SAME          (A's stages and B's from b-cones on)

B's source stamp hashes the documents and tools, which changed, so B's
synthesis runs again; that synthesis, run at 589a5f7 in a separate build
folder (``make b-synth``), wrote the released netlist byte for byte
(sha256 858e2e28...). The stamps from b-cones on hash that netlist. With
``flow/eco_route.tcl`` of 42aa837 put back in the clone, the same comparison
ended with ``STAMP CHANGED`` for ``eco`` and ``eco2`` and ``STAMPS CHANGED``.
The comparison must be made again at the release commit.

Not run
-------

The release run of C (``make c-release`` from a fresh clone with an empty
build folder) and a run of the sign-off command under ``--release`` on this
build were not part of this record.
