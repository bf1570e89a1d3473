Clean build of both steppings at b22002a
========================================

``make signoff`` of commit b22002a, in a fresh clone with an empty build
folder, at 8 threads: stepping A from synthesis to GDS, the sign-off command,
``make checks``, then stepping B from A's final database, its sign-off, the GDS
XOR with its planted fault, and A's own checks on B's layout. It started at
08:26 and ended at 11:21, exit status 0. ``make checks-bad``, ``make margins`` and
``make image`` were run on the same build afterwards.

Stepping A
----------

``signoff run signoff/vfe.toml``, as ``make signoff`` ran it::

    PASS  slack        36 of 36 items passed, 294 s
    PASS  clocks       10 of 10 items passed, 469 s
    PASS  ir           2 of 2 items passed, 649 s
    PASS  routing      5 of 5 items passed, 901 s
    PASS  drc          3 of 3 items passed, 926 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks (``make checks``)::

    CHECK scan_shift: PASS stage final, 7719 scan flops, ...; longest 483, shortest 482
    CHECK reset_four_state: PASS synth: 0 unknown outputs, ...; final: 0 unknown outputs, ...
    CHECK clock_tree: PASS insertion/skew ps (limits 350/80): ..., final slow func 342/58,
          final typical func 275/49, final fast func 242/47; SRAM lead 31 to 81 ps (intended 60)
    CHECK slvt_share: PASS stage final, SLVT 2.81% of 60278 cells (limit 28%)
    CHECK utilization: PASS floorplan starting 46.03% (target 46 +- 1), ..., final 49.85%
    CHECK spare_cells: PASS stage final, free spares 2.26% of cell area (at least 2%), ...,
          56 spare gates within 30 um of the comparators (at least 40); ... macro_row 28.6 um
    CHECK power_sources: PASS
    CHECK compare_least: PASS synth: bit 0 only through least_term in all 8 comparators;
          final: bit 0 only through least_term in all 8 comparators

``make checks-bad`` then failed each check on its planted fault, as it must
(chain 2 broken, unknown reset state, a slow clock corner, SLVT over 28%, a
larger starting utilization, a used spare, moved feed points, the old
comparator synthesis), and passed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - stage
     - time at 8 threads, peak memory
   * - synthesis to detailed placement
     - 356 s
   * - clock tree
     - 210 s, 1.7 GB
   * - global route
     - 468 s, 2.6 GB
   * - detailed route
     - 1,718 s, 28.6 GB
   * - ECO, first round (clock trim, 124 hold buffers)
     - 1,764 s, 29.1 GB
   * - ECO, second round (2 hold buffers, 226 nets routed again)
     - 1,367 s, 28.9 GB
   * - final
     - 124 s, 3.7 GB
   * - sign-off command
     - 926 s

The first ECO round and the second round's figures are those of the trial on
the 7d650e3 layout (``2026-second-eco-and-b-rule-check.rst``): the stages
before the ECO had the same inputs, and the flow repeats exactly at a fixed
thread count.

Stepping B
----------

The changed cones were mapped onto these spares (``build/b/eco/patch.txt``)::

    u_command: 17 spare gates, 1 spare flops, farthest 18.5 um from the logic served
    u_suppress: 4 spare gates, 0 spare flops, farthest 8.7 um from the logic served
      spare_20_nand2  at (210.49, 135.41), 2.3 um from u_suppress.u_compare_east.least.least_term
      spare_15_nand2  at (210.55, 137.84), 3.4 um from u_suppress.u_compare_south.least.least_term
      spare_19_nand2  at (206.23, 135.68), 4.4 um from u_suppress.u_compare_south_east.least.least_term
      spare_16_nand2  at (209.95, 141.88), 8.7 um from u_suppress.u_compare_south_west.least.least_term
    55 nets change and are routed again

The patch script takes the nearest free spare for each cone in turn, so the
pairing of spares and comparators differs from the one that ``make margins``
assumes for its estimate (``doc/physical.rst``); B's own timing is the sign-off
command's, below.

The rule check of the changed nets' routing found 21, then 1, then 0 markers
on a changed net (``build/b/eco/check_*.log``); the held-wiring comparison with
A's DEF passed.

``signoff run signoff/vfe_b.toml``, as ``make signoff`` ran it::

    PASS  equiv        6 of 6 items passed, 115 s
    OPEN  frozen       8 of 9 items passed, 202 s
            fail layer/M1: 55 changes: _00211_ (VIA12 new at 10.233 42.849), ... [open: tool: ...]
    PASS  slack        36 of 36 items passed, 230 s
    PASS  clocks       10 of 10 items passed, 358 s
    PASS  routing      5 of 5 items passed, 718 s
    PASS  ir           2 of 2 items passed, 869 s
    PASS  drc          3 of 3 items passed, 940 s
    PASS  goals        7 of 7 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vfe_b: run once with --record, and commit it
    SIGNOFF OPEN vfe_b (not signed off): 28 passed; open: frozen, record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, sign-off command
     - stepping A
     - stepping B
   * - setup WNS, SS; hold WNS, FF
     - +8.8 ps; +8.5 ps
     - the same
   * - clock latency, skew, clock-pin slew at TT
     - 310.3 ps, 55.5 ps, 48.0 ps
     - the same
   * - IR drop, power
     - 1.24% (8.7 mV), 109.80 mW
     - 1.24% (8.7 mV), 109.80 mW
   * - wire length
     - 345,109 um
     - 345,621 um
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0

``make xor``::

    XOR PASS every layer at or below M1 is identical; changed above: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

and ``make check-xor-bad``, on B with one ``BUFx2`` moved by a site::

    XOR FAIL well, fin, gate, gcut, active, nselect, pselect, LIG, LISD, V0, M1, SDT, LVT, boundary differ at or below M1

A's own checks on B's layout (``make checks-b``) all passed, with the same
figures as on A except the spares::

    CHECK clock_tree: PASS ..., final slow func 342/58, final typical func 275/49, final fast func 242/47
    CHECK spare_cells: PASS stage final, free spares 2.24% of cell area (at least 2%), 2.13 um2 of spares
          in use, 52 spare gates within 30 um of the comparators (at least 40); ... macro_row 28.6 um

and the spare check failed on B with the planted use of spares ``spare_[6-8]_*``
(``make check-spares-used-b-bad``), as it must.

Release bars and record
-----------------------

After ``make signoff``, on the same build:

* ``signoff run signoff/vfe.toml --release``::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* ``signoff run signoff/vfe_b.toml --record``, with B's record row taken out of
  ``signoff/pending`` (commit 633d6c0), which wrote B's figures into
  ``runs/signoff.csv``::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vfe_b (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

* ``signoff run signoff/vfe_b.toml --release`` (commit 603eb1a, with that
  record)::

    FAIL  frozen       8 of 9 items passed, 234 s
            fail layer/M1: 55 changes: _00211_ (VIA12 new at 10.233 42.849), ... [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL vfe_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The release bars fail any open row, and B's only one is the frozen check of M1.
That check counts each new VIA12 on a spare's pin as a change on M1, but the
via's M1 lies inside the cell's pin: the GDS XOR above finds the M1 mask and
every layer below it identical, and its planted fault shows that it fails on a
moved cell. Every rewiring of a spare on this kit needs a new V1 cut, since the
cells' pins are on M1.

Later reading: the pending row above was not a fault of the command. The
frozen check records a via on every layer that it spans, and the command
provides ``frozen.except`` for such changes. The release 1.0 build at 0cf5323
names the 55 rewired nets there and passes under the release bars
(``2026-release-1.0.rst``); the lines above are what these runs printed.

``make views b-views`` then wrote both steppings' hand-off views (Liberty and
SPEF at SS, TT and FF, each corner in a session of its own, SDC per mode, LEF,
GDS and netlist) into ``build/views`` and ``build/b/views``.
