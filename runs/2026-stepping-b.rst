Stepping B from the clean build at 7d650e3
==========================================

Stepping B was built from stepping A's final database of the clean build at
commit 7d650e3 with ``make signoff-b`` at commit 1d797e8, whose stepping-B
scripts are those of this record. Its corner-spacing markers were fixed later
in the routing step (``2026-second-eco-and-b-rule-check.rst``), and the
current stepping B is that of ``2026-release-build.rst``. Its patched RTL was synthesized with A's
script, the changed cones were found against A's final netlist, and each cone
was mapped onto the nearest free spares:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - spares used
     - distance from the logic served
   * - tie-break, four comparators
     - 4 ``NAND2x1`` (one a comparator, limit 30)
     - 8.7 um at most
   * - ``OVERFLOW`` flag and its read path
     - 17 gates (``INVx1``, ``NAND2x1``, ``NOR2x1``, ``OAI21x1``) and the
       flop ``spare_69_flop_0``
     - 18.5 um at most

The patched netlist was compared with B's synthesis before routing and matched
at every endpoint. Every net but the 55 whose pins changed was held as special
wiring in a scratch session; the router reported no marker there, and the held
nets, clock nets included, matched A's DEF after the splice.

Sign-off
--------

``signoff run signoff/vfe_b.toml``::

    PASS  equiv        6 of 6 items passed, 179 s
    OPEN  frozen       8 of 9 items passed, 345 s
            fail layer/M1: 55 changes: _00211_ (VIA12 new at 10.233 42.813), ... [open: tool: ...]
    PASS  clocks       10 of 10 items passed, 612 s
    FAIL  routing      4 of 6 items passed, 1319 s
            fail rules/Corner_Spacing/M2: 5 ...
            fail rules/Corner_Spacing/M3: 9 ...
    FAIL  drc          3 of 5 items passed, 1409 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vfe_b: run once with --record, and commit it
    SIGNOFF FAIL vfe_b (not signed off): 26 passed; failed: routing, drc, record; open: frozen

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - stepping A
     - stepping B
   * - setup WNS, SS
     - +17.8 ps
     - +17.8 ps
   * - hold WNS, FF
     - +9.0 ps
     - +9.0 ps
   * - clock-pin slew at TT, skew, mean latency
     - 48.2 ps, 70.2 ps, 313.5 ps
     - the same
   * - IR drop
     - 1.24%
     - 1.24%
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 55
   * - router markers, DRC markers judged
     - 0, 0
     - 14, 6

The clock tree, every cell and every held net are A's, so B keeps A's clock
figures exactly (review finding B2). The 14 router markers and 6 DRC markers
are corner-to-corner spacing on M2 and M3 between the new wires and their
neighbours: the scratch session held the neighbours as special wiring, against
which the router does not check corner spacing, so it reported none. They are
real and open; the next step is to route the changed nets with the neighbours
as ordinary fixed wires, or to check corner spacing to special wiring in the
scratch session. The frozen check counts each new ``VIA12`` on a spare's pin
as a change on M1; that item stands in ``signoff/pending`` as a fault of the
command, with the GDS XOR in its place. The record check wants a run with
``--record``, which was not made. (Later reading: that row was not a fault of the
command, which provides ``frozen.except`` for such changes; see
``2026-release-1.0.rst``.)

GDS XOR and own checks
----------------------

``tools/gds_xor.py`` compared the two GDS files layer by layer (run by hand on
the two final GDS files; ``make signoff-b`` was stopped at its XOR step, which
began to rebuild A's ECO stage because the ECO scripts had changed since A's
build; ``runs/stepping-b-xor.txt`` keeps one line per layer)::

    M1               19/0    base  identical
    M2               20/0    upper  4.6983 um2 in 24 areas
    M3               30/0    upper  11.1841 um2 in 8 areas
    XOR PASS every layer at or below M1 is identical; changed above: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6

The planted case (one cell moved by a site, ``make check-xor-bad``) was seen to
fail on an earlier pair of layouts of the same flow and was not run on this one.

A's own checks on B's layout (``make checks`` with ``BUILD=build/b`` and A's
stages before the final one linked in) gave the same results as on A, with the
spare share now counting only free spares::

    CHECK scan_shift: PASS stage final, 7719 scan flops, chain lengths 0:482 1:483 ... 15:482
    CHECK reset_four_state: PASS synth: 0 unknown outputs ...; final: 0 unknown outputs ...
    CHECK clock_tree: FAIL insertion/skew ps (limits 350/80): ... final slow func 358/72 ...
    CHECK spare_cells: PASS stage final, free spares 2.24% of cell area (at least 2%), 2.13 um2 of spares in use,
      52 spare gates within 30 um of the comparators (at least 40); ... macro_row 28.6 um
    CHECK compare_least: PASS synth: bit 0 only through least_term in all 8 comparators; final: ...

The clock-tree figures are A's to the picosecond, so B inherits A's open
insertion delay and nothing else. The scan chains still shift through the flag's
spare flop.
