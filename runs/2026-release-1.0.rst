Release 1.0: clean build of both steppings at 0cf5323
=====================================================

``make release`` of commit 0cf5323, in a fresh clone with an empty build
folder, at 8 threads (``THREADS`` of ``flow/config.mk``). The target runs
``make signoff`` (stepping A from synthesis to GDS, the sign-off command,
``make checks``, then stepping B from A's final database, its sign-off, the GDS
XOR with its planted fault, the M1 reading and A's own checks on B's layout),
then ``signoff run --release`` on ``signoff/vfe.toml`` and on
``signoff/vfe_b.toml`` on that same build, each into a folder of its own, then
both steppings' hand-off views. It started at 12:46 and ended at 16:45 with
``RELEASE PASS`` and exit status 0. ``make checks-bad`` was run on the same
build afterwards.

Against the clean build of b22002a (``2026-release-build.rst``), this commit
changes only ``signoff/vfe_b.toml`` (the frozen check's ``except`` list and
its reason), ``signoff/pending`` (emptied), the ``release`` and
``m1-changes`` targets and ``tools/m1_changes.py``. A's and B's final DEF files
of the two builds are byte for byte the same (the same MD5 sum), so the
layout pictures and the margins of b22002a, in ``doc/physical.rst``, hold for
this build unchanged. The GDS files of the two builds have different
checksums and were not compared with each other.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict line
   * - ``signoff run signoff/vfe.toml``
     - ``SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - ``signoff run signoff/vfe_b.toml -D build=build``
     - ``SIGNOFF PASS vfe_b: 30 passed; not applicable: antenna, rebuilt,
       levels, faults``
   * - ``signoff run --release ... signoff/vfe.toml``
     - ``SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - ``signoff run --release ... signoff/vfe_b.toml``
     - ``SIGNOFF PASS vfe_b: 30 passed; not applicable: antenna, rebuilt,
       levels, faults``

Both levels wrote the same figures in their plain and release runs, and the
record check compared them with ``runs/signoff.csv`` (18 of 18 items passed in
each of the four runs). Stepping A::

    figures: bench_row_cycles=2048 bench_keypoint_latency_cycles=15 bench_keypoint_queued_latency_cycles=16
      synth_cells=50602 die_area_um2=47701 core_area_um2=45723 cell_area_um2=8062.6 wire_length_um=3.4511e+05
      power_mw=109.8 period_ns=0.909 setup_slack_ns=0.008762 hold_slack_ns=0.008468 timed_endpoints=33824 ...

Stepping B::

    figures: bench_row_cycles=2048 bench_keypoint_latency_cycles=15 bench_keypoint_queued_latency_cycles=16
      synth_cells=50068 die_area_um2=47701 core_area_um2=45723 cell_area_um2=8062.6 wire_length_um=3.4562e+05
      power_mw=109.8 period_ns=0.909 setup_slack_ns=0.008762 hold_slack_ns=0.008468 timed_endpoints=33826 ...

Stepping B's frozen check and goals, in the plain run (the release run printed
the same, in 256 s)::

    PASS  frozen       10 of 10 items passed, 243 s
            note: layer/M1: frozen.except allows 55 changes
    PASS  goals        7 of 7 items passed, 0 s

The M1 check of B
-----------------

Until this commit, ``signoff/pending`` held B's ``frozen`` item
``layer/M1`` as a fault of the command. That reading was wrong: the check
records a via on every layer that it spans, so a new VIA12 is an M1 change by
the check's own definition, and the command provides ``frozen.except`` for
such changes (``signoff help logic``, frozen). ``signoff/vfe_b.toml`` now
lists, one net per entry, the 55 nets of ``build/b/eco/changed_nets.txt``,
which ``eco/stepping_b.py patch`` writes beside its patch report; ``layers``
stays ``["V0", "M1"]``, so every other net and the fill stay held. The list
was first tried on the b22002a build (``signoff run signoff/vfe_b.toml --only
frozen -D build=...``): ``PASS frozen 10 of 10 items passed``, with the note
that nothing failed any longer under the pending row, which was then removed.

The failure on the b22002a build printed only the first five of the 55 nets,
and for each only its first differing shape (``VIA12 new at ...``), so those
words do not show what else changed on M1. ``make m1-changes``
(``tools/m1_changes.py``) reads A's and B's final DEF and lists each changed
net's M1-level routing elements; on this build::

    nets: 55; M1 wire added 132, VIA12 added 257, VIA12 removed 242

Every changed element is a VIA12 cut or an M1 wire 4 nm long at a cut (the
router's patch), and no M1 wire was removed; the full list is
``stepping-b-m1-changes.txt``. This reading does not say where the shapes lie.
The GDS XOR does: every layer through M1 is identical to A's
(``stepping-b-xor.txt``), so each added shape lies inside M1 that A already
has, which is the cells' pins.

Own checks and XOR
------------------

``make checks`` on A and ``make checks-b`` on B printed the same lines as on
the b22002a build except where noted::

    CHECK scan_shift: PASS stage final, 7719 scan flops, ...; longest 483, shortest 482
    CHECK reset_four_state: PASS synth: 0 unknown outputs, ...; final: 0 unknown outputs, ...
    CHECK clock_tree: PASS insertion/skew ps (limits 350/80): ..., final slow func 342/58,
          final typical func 275/49, final fast func 242/47
    CHECK slvt_share: PASS stage final, SLVT 2.81% of 60278 cells (limit 28%)
    CHECK utilization: PASS floorplan starting 46.03% (target 46 +- 1), ..., final 49.85%
    CHECK spare_cells: PASS stage final, free spares 2.26% of cell area (at least 2%), ...  (A)
    CHECK spare_cells: PASS stage final, free spares 2.24% of cell area (at least 2%),
          2.13 um2 of spares in use, 52 spare gates within 30 um of the comparators  (B)
    CHECK power_sources: PASS
    CHECK compare_least: PASS synth: bit 0 only through least_term in all 8 comparators;
          final: bit 0 only through least_term in all 8 comparators

The planted used spare on B (``make check-spares-used-b-bad``) failed as it
must (``CHECK spare_cells: FAIL ... 6.68 um2 of spares in use``).

``make xor``::

    XOR PASS every layer at or below M1 is identical; changed above: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

and ``make check-xor-bad`` failed on B with one cell moved by a site, as it
must (``XOR FAIL well, fin, gate, ... V0, M1, SDT, LVT, boundary differ at or
below M1``).

``make checks-bad`` on stepping A of this build (16:46 to 16:50, exit status
0) failed each check on its planted fault, as it must::

    CHECK scan_shift: FAIL ... chain lengths 0:482 1:483 2:- ...; no pattern through chain 2
    CHECK reset_four_state: FAIL synth: 79 unknown outputs, first unknown rsp_valid in cycle 3, ...
    CHECK clock_tree: FAIL insertion/skew ps (limits 350/80): cts fast func 381/196, final fast func 385/190; ...
    CHECK slvt_share: FAIL stage final, SLVT 32.80% of 60278 cells (limit 28%), ...
    CHECK utilization: FAIL floorplan starting 48.79% (target 46 +- 1), ...
    CHECK spare_cells: FAIL stage final, free spares 2.21% of cell area (at least 2%), 4.55 um2 of spares in use, ...  (spares used)
    CHECK spare_cells: FAIL stage final, free spares 2.26% of cell area (at least 2%), 0.00 um2 of spares in use, ...  (channel 2's spares dropped)
    CHECK power_sources: FAIL build/checks/moved.power.toml differs from the final grid's feed points
    CHECK compare_least: FAIL compare_least_bad: bit 0 outside least_term in 8 of 8 comparators, ...

Views
-----

``make views b-views`` wrote both steppings' hand-off views into
``build/views`` and ``build/b/views``: Liberty and SPEF at SS, TT and FF, each
corner in a session of its own, the SDC of each mode, LEF, GDS and netlist.

Stage times
-----------

Wall time and peak memory from each stage's ``time.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - seconds
     - peak memory
   * - synthesis
     - 47
     - 0.3 GB
   * - global placement
     - 276
     - 0.9 GB
   * - clock tree
     - 246
     - 1.7 GB
   * - global route
     - 499
     - 2.6 GB
   * - detailed route
     - 1,817
     - 28.3 GB
   * - first ECO round (its routing)
     - 1,733
     - 29.8 GB
   * - second ECO round (its routing)
     - 1,505
     - 29.8 GB
   * - final (database, DEF, SPEF; GDS)
     - 122; 19
     - 3.7 GB
   * - B: synthesis
     - 46
     - 0.3 GB
   * - B: patch, routing, splice
     - 13, 961, 16
     - 5.5 GB
   * - B: final
     - 117; 19
     - 3.7 GB
   * - XOR
     - 321
     - 1.8 GB

CI
--

``.ci/run`` in a fresh clone of 0cf5323 with an empty home folder at 8
threads: 8 steps passed, 0 failed, in 11 min 54 s; the same at 079e912, whose
changes after 0cf5323 are records and documents only, in 13 min 24 s.
