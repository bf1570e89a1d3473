Release 1.1: stepping C from a fresh clone, steppings A and B by their stamps
============================================================================

Release 1.1 adds stepping C to steppings A and B of release 1.0. The release
commit is edf6675.

Stepping C
----------

``make c-release`` of commit edf6675, in a fresh clone with an empty build
folder, at 8 threads (``THREADS`` of ``flow/config.mk``). The target builds C
from its sources to the GDS (``make c-gds``), runs the sign-off command on
``signoff/vfe_c.toml`` and then under ``--release`` into a folder of its own,
and beside them C's own checks, their planted faults and C's views, and ends
with ``RELEASE PASS`` or ``RELEASE FAIL``. It started at 06:37 and ended with
``RELEASE PASS``.

Its stages came out as those of the development build (record Stepping C:
routing, ECO rounds and sign-off) as far as they were compared while it ran:
the netlist and the databases from the floorplan through the clock stage byte
for byte; the global-route and detailed-route databases differ in bytes (the
detailed-route one not in size), while their reports, every intermediate
marker report of detailed routing and the extracted SPEF of the routed wires
(its date line aside) are the same.

The final DEF is byte for byte that of the development build (MD5
c32370fa11420b86a6aae35c0cd4e8b3 for both), and so is the final netlist; the
GDS files differ in their checksums and were not compared with each other.

The plain sign-off run ended at 09:27 (``build/c/signoff.log``)::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_row_cycles=2048 bench_keypoint_latency_cycles=15 bench_keypoint_queued_latency_cycles=16
      synth_cells=50068 die_area_um2=40031 core_area_um2=38221 cell_area_um2=8040.4 wire_length_um=3.3126e+05
      power_mw=109.87 period_ns=0.909 setup_slack_ns=0.016218 hold_slack_ns=0.005098 timed_endpoints=33812 ...
    SIGNOFF PASS vfe_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those recorded from the development build, and the record
check compared them with ``runs/signoff.csv``. Beside it, C's own checks all
passed, every planted fault failed its check, and C's views were written to
``build/c/views`` (``vfe.gds``, ``vfe.lef``, ``vfe.v``, Liberty and SPEF of
SS, TT and FF, SDC of both modes). The lines, cut at 110 characters::

    CHECK scan_shift: PASS stage final, 7712 scan flops, chain lengths 0:482 1:482 2:482 3:482 4:482 5:482 6:482 7
    CHECK reset_four_state: PASS synth: 0 unknown outputs, 4 beats, 1 command, reply 01a5000056464501; final: 0 un
    CHECK clock_tree: PASS insertion/skew ps (limits 350/80): cts slow func 337/66, cts slow shift 337/66, cts typ
    CHECK slvt_share: PASS stage final, SLVT 2.87% of 60108 cells (limit 28%), 2.93% without the 1130 spares; LVT
    CHECK utilization: PASS floorplan starting 54.91% (target 55 +- 1), with scan flops 56.34%, detail_place 56.92
    CHECK spare_cells: PASS stage final, free spares 2.19% of cell area (at least 2%), 0.00 um2 of spares in use,
    CHECK power_sources: PASS
    CHECK compare_least: PASS synth: bit 0 only through least_term in all 8 comparators; final: bit 0 only through
    CHECK scan_shift: FAIL stage final, 7712 scan flops, chain lengths 0:482 1:482 2:- 3:482 4:482 5:482 6:482 7:4
    CHECK reset_four_state: FAIL synth: 79 unknown outputs, first unknown rsp_valid in cycle 3, 4 beats, 1 command
    CHECK clock_tree: FAIL insertion/skew ps (limits 350/80): cts fast func 404/223, final fast func 391/201; SRAM
    CHECK slvt_share: FAIL stage final, SLVT 32.87% of 60108 cells (limit 28%), 33.50% without the 1130 spares; LV
    CHECK utilization: FAIL floorplan starting 45.90% (target 55 +- 1), with scan flops 47.09%, core 45723 um2, ma
    CHECK spare_cells: FAIL stage final, free spares 2.14% of cell area (at least 2%), 4.55 um2 of spares in use,
    CHECK spare_cells: FAIL stage final, free spares 2.19% of cell area (at least 2%), 0.00 um2 of spares in use,
    CHECK power_sources: FAIL build/c/checks/moved.power.toml differs from the final grid's feed points
    CHECK compare_least: FAIL compare_least_bad: bit 0 outside least_term in 8 of 8 comparators, least_term off th

The run under ``--release`` (``build/c/signoff_release.log``, into
``build/c/signoff/vfe_c_release``) ended at 09:43 with the same figures, and
its report reads ``"release": true`` and verdict ``PASS``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vfe_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The target then printed ``RELEASE PASS``. It ran from 06:37 to 09:43, about
three hours and six minutes.

Steppings A and B
-----------------

The issue allows A's and B's 1.0 figures to stand if their inputs are
unchanged since 0cf5323, shown by the stage stamps. At edf6675, in a clone
whose build folder was a hard-linked copy of the release-1.0 build, the stamp
comparison (``make -n -f tools/stamps.mk ... stamps``, which builds nothing)
read::

    STAMP same build/stamps/synth
    STAMP same build/stamps/floorplan
    STAMP same build/stamps/pins
    STAMP same build/stamps/pdn
    STAMP same build/stamps/global_place
    STAMP same build/stamps/spares
    STAMP same build/stamps/resize
    STAMP same build/stamps/detail_place
    STAMP same build/stamps/cts
    STAMP same build/stamps/global_route
    STAMP same build/stamps/detail_route
    STAMP same build/stamps/eco
    STAMP same build/stamps/eco2
    STAMP same build/stamps/final
    STAMP CHANGED build/stamps/b-source
    STAMP same build/stamps/b-cones
    STAMP same build/stamps/b-eco
    STAMP same build/stamps/b-final
    STAMP same build/stamps/b-gds
    STAMPS SAME

(``b-source`` was not among the stamps named, and the lines of ``b-synth``,
which hashes the ``b-source`` stamp file, are left out.) B's source stamp
hashes the documents and tools, which changed, so B's synthesis would run
again. That synthesis, run at edf6675 in a separate build folder
(``make b-synth``), wrote the released netlist byte for byte (sha256
858e2e28706d5f0dfd289175058af1f497aa1493e33efdf5384edaed0ef810fb), and B's
later stamps hash that netlist. With ``flow/eco_route.tcl`` of 42aa837 put in
place of the current one, the same comparison had read ``STAMP CHANGED`` for
``eco`` and ``eco2`` and ``STAMPS CHANGED`` (at 589a5f7).

Since 0cf5323 the own checks changed (``checks/utilization.py`` gained
``--target`` and ``--outline``; ``checks/checks.mk`` takes the target, the
clock-tree databases, the feed-point file and the utilization fault from make
variables). They were run again at edf6675 on the release-1.0 build of A
(``make checks``) and of B (``make checks BUILD=build/b``), each with a work
folder outside that build, and all passed:

A::

    CHECK scan_shift: PASS stage final, 7719 scan flops, ...
    CHECK reset_four_state: PASS synth: 0 unknown outputs, ...; final: 0 unknown outputs, ...
    CHECK clock_tree: PASS insertion/skew ps (limits 350/80): ...
    CHECK slvt_share: PASS stage final, SLVT 2.81% of 60278 cells (limit 28%), ...
    CHECK utilization: PASS floorplan starting 46.03% (target 46 +- 1), ...
    CHECK spare_cells: PASS stage final, free spares 2.26% of cell area (at least 2%), ...
    CHECK power_sources: PASS
    CHECK compare_least: PASS synth: bit 0 only through least_term in all 8 comparators; ...

B::

    CHECK scan_shift: PASS stage final, 7719 scan flops, ...
    CHECK reset_four_state: PASS ...
    CHECK clock_tree: PASS ...
    CHECK slvt_share: PASS stage final, SLVT 2.81% of 60278 cells (limit 28%), ...
    CHECK utilization: PASS floorplan starting 46.03% (target 46 +- 1), ...
    CHECK spare_cells: PASS stage final, free spares 2.24% of cell area (at least 2%), 2.13 um2 of spares in use, ...
    CHECK power_sources: PASS
    CHECK compare_least: PASS ...

The sign-off command was not run again on A or B, and ``make release`` was not
run for release 1.1.

CI
--

``.ci/run`` from a fresh clone of 5bfd0ae with an empty ``HOME``: ``ci: 12
passed, 0 failed``, 1,462 s over its steps.
