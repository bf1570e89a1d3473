Closure of stepping A: clock tree and power grid
================================================

Sign-off run 4 failed only the clock-pin slew at the typical corner: 79.2 ps
against 60 on 52 of 7,719 pins, all on leaf nets of the free-running branch
around ``u_keypoint_list.list_level``. Those leaves were clusters of up to 30
sinks within 60 um that reached spare flops across the strip. A probe of the
tree stage's database (placement parasitics, clock wires estimated on M5, the
typical Liberty) listed the slow leaves with their wire spans::

    clknet_leaf_14_clk_regs   28 pins over 50 ps, 32 sinks, BUFx8 SLVT, box 92.0 x 18.6 um
    clknet_leaf_6_clk_regs    23 pins over 50 ps, 25 sinks, BUFx8 SLVT, box 115.7 x 37.5 um
    clknet_leaf_5_clk_regs     2 pins over 50 ps,  8 sinks, BUFx8 SLVT, box 115.7 x 0.5 um

The clock wires are resistive enough here that a leaf's slew follows its wire
span more than its driver, so the fix is a smaller cluster, not a larger
buffer.

Tree settings
-------------

Each row is the tree stage alone, on one placement, at the slow corner with
placement parasitics. The first group ran on the placement of commit 7cb470b
with the new scan names; the second on the clean build's placement of commit
96071f6, after synthesis kept the comparators' least-significant term as a
module and the power grid was made denser. The slew column counts clock pins
over 60 ps at the typical corner in the probe above, which reads higher than a
routed layout: with run 4's settings it counts 149 pins, where run 4's routed
layout had 52.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - tree stage
     - insertion (ps)
     - skew (ps)
     - pins over 60 ps, TT probe
   * - clusters of 30 within 60 um, LVT gates (run 4's setting)
     - 347.2
     - 46.8
     - 149
   * - clusters of 20 within 40 um
     - 349.9
     - 56.6
     - 82
   * - clusters of 16 within 30 um
     - 354.1
     - 61.9
     - 82
   * - 20 within 40 um, SLVT gates
     - 339.9
     - 59.7
     - 82
   * - 24 within 45 um, SLVT gates
     - 354.4
     - 88.1
     -
   * - clean build's placement: 20 within 40 um, SLVT gates
     - 368.0
     - 80.1
     -
   * - and gate balancing capped at the latest register, 25 ps a step
     - 360.7
     - 72.7
     -
   * - and gates moved to their registers' centroid (adopted)
     - 347.1
     - 62.9
     - 95
   * - the same with clusters of 30 within 60 um
     - 346.5
     - 64.0
     -
   * - the same with clusters of 30 within 40 um
     - 371.8
     - 109.4
     -
   * - adopted, with BUFx16f added to the buffers and as root
     - 361.4
     - 66.7
     -
   * - adopted, with the tree builder's insertion-delay model off
     - 368.2
     - 143.7
     -

With 20 within 40 um every free-running leaf left the probe's list; what
remains over 60 ps in the probe is the gated branches of the window columns and
of FAST, whose leaves run 50 um along a column at nine sinks or fewer. They
stayed under 60 ps once routed in run 4.

On the clean build's placement the same settings gave 368 ps. The latest
registers sat behind a window column gate that the placer had put 39 um from
its registers, and the gate balancing had added four ``BUFx2`` in front of
another gate whose own branch spread 70 ps, at 25 ps each where 18 was assumed.
Moving every gate to its registers' centroid before the tree is built and
capping the balancing at the tree's latest register brought it to 347.1 ps.
The tree builder's result moves by 20 to 30 ps between nearby settings and
placements, so the margin to 350 ps is small; the rows above are the settings
that were tried.

Power grid
----------

The IR-drop analysis of run 4 fed the grid along every M9 strap, which a chip
does not do. Fed from bump pads instead (``doc/physical.rst``, IR drop), with
5 mW added to each SRAM, the first grid would have been far over 3%. OpenROAD's
own analysis on a tree-stage database compared the candidates (74.6 mW, uniform
activity):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - grid, fed from bump pads
     - worst drop
   * - run 4's grid
     - 3.12%
   * - M8 and M9 at 7.2 um
     - 1.94%
   * - and M5 at 2.7 um
     - 0.95%
   * - and M7 at 10.8 um (built)
     - 0.87%

After global routing on the denser grid, M5 was 5.98% used, M6 7.16% and M7
0.20%, with no overflow, against 5.88%, 7.24% and 0.37% before.

Sign-off of the clean build at f316bdf
--------------------------------------

``make signoff`` from a clean checkout of commit f316bdf (empty build folder,
eight threads) routed with no marker, and the ECO added 17 hold buffers and
resized 3 cells. The sign-off command then gave::

    FAIL  electrical   11 of 13 items passed, 240 s
            fail slew/func/FF: 4 pins over; worst u_keypoint_list.cell170/B 0.3209 ns (at most 0.32)
    OPEN  clocks       8 of 10 items passed, 454 s
            fail slew/func/TT: 71.296 ps (at most 60), u_window.window[300]$_DFF_P_/CLK; 12 of 7719 pins over
    FAIL  drc          3 of 4 items passed, 962 s
            fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    SIGNOFF FAIL vfe (not signed off): 26 passed; failed: drc, electrical; open: clocks

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - sign-off run 4
     - clean build at f316bdf
   * - setup WNS, SS
     - +14.3 ps
     - +8.9 ps
   * - hold WNS, FF
     - +5.4 ps
     - +8.9 ps
   * - clock-pin slew, TT
     - 79.2 ps, 52 pins over 60
     - 71.3 ps, 12 pins over 60
   * - IR drop
     - 2.25%, every M9 strap fed, no SRAM power added
     - 1.24% (8.7 mV), fed from bump pads, 5 mW added to each SRAM
   * - power
     - 109.6 mW
     - 109.8 mW
   * - DRC markers judged
     - 0
     - 2

The three failures had one cause each:

- The 12 slow clock pins were on window column branches whose leaf buffers the
  tree builder had left at the branch points of their H-trees. On the tree
  stage's database 53 of 787 leaf buffers stood more than 30 um from the
  centroid of their registers, the worst 75 um. The tree stage now moves every
  buffer that drives only registers to that centroid, with its dummy loads; on
  the same placement the typical-corner probe then read a worst clock-pin slew
  of 45.3 ps, with insertion 349.8 ps and skew 65.2 ps at SS before routing.
- The four slow data pins were loads of one 78-pin net behind a ``BUFx10``,
  whose route detoured: 21 ps at the driver, 321 ps at the far pins. The ECO
  stage now runs ``repair_design`` on the extracted wires before it repairs
  timing. The flow's own final report had listed the same four pins.
- The trunk rule doubled the wire width, and the design rules allow only odd
  multiples of the minimum width on M4 and M6 (M4.W.3, M6.W.3). The rule now
  triples it. Earlier runs had passed DRC only because the deck checks a sample
  of windows.

The project's scan-shift and four-state reset checks passed on that layout; the
other own checks were stopped when the build was superseded.

Sign-off of the clean build at 7d650e3
--------------------------------------

The three fixes went into a new clean build (commit 7d650e3; the sign-off
configuration and pending list of dccaa4f, which differ only outside the flow).
The tree stage moved 167 of 787 leaf buffers and ended at 345.9 ps of insertion
and 65.2 ps of skew at SS. The ECO stage's ``repair_design`` found nothing to
repair, and 26 hold buffers and 10 resized cells followed. The sign-off command
passed every check::

    PASS  electrical   13 of 13 items passed, 372 s
    PASS  clocks       10 of 10 items passed, 533 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  drc          3 of 3 items passed, 1179 s
    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +17.8 ps (SS), hold +9.0 ps (FF), clock-pin slew 48.2 ps at
TT, IR drop 1.24% (8.7 mV) at 109.8 mW, no DRC or router marker. The project's
own checks passed but one::

    CHECK clock_tree: FAIL insertion/skew ps (limits 350/80): ... final slow func 358/72 ...

The latest registers are on window column branches. After detailed routing
they stood at 344.1 ps in the flow's own measure, and the ECO's routing of the
nets around its new and resized cells added 6.7 ps. The project's check reads
7.3 ps more than the flow's measure on the same database, because it counts the
delay of the clock port's driving cell (``BUFx4_ASAP7_75t_R`` in the SDC) into
the arrival. The ECO stage now trims insertion before it repairs: the gate of
every register that arrives after 338 ps at SS moves one buffer up its chain.

Clock trim in the ECO stage
---------------------------

The trim first ran inside the ECO session and stopped there with ``EST-0104``
(the repair refuses a netlist edited after its parasitics were read), and its
second run was killed for memory while stepping B's sign-off ran beside it. It
now runs in a session of its own (``flow/clock_trim.tcl``). The third run
started from the 7d650e3 build's detailed route (stage inputs identical to
those at commit 0b214eb, so make reused them by content hash) and redid the ECO
stage and everything after it. The trim moved eight gates one buffer up their
chains::

    eco: u_window.g_column\[0\].u_gate.u_icg moved ahead of clock_delay4548, which is removed
    eco: u_window.g_column\[7\].u_gate.u_icg moved ahead of delaybuf_5_clk, which is removed

The ECO then added 124 hold buffers and 3 resized cells for the earlier
branches, and routed 13,806 nets again. The flow's final report read insertion
333.9 ps and skew 54.1 ps at SS (350.8 and 70.2 before). The sign-off command
failed one hold endpoint by 0.2 ps::

    FAIL  slack        34 of 36 items passed, 373 s
            fail hold/func/FF: -0.000196 ns (at least 0), u_record_out.first_beat$_SDFF_PP0_/QN to
            u_harris.g_slot[6].entry[13]$_DFF_P_/SI; 1 of 16703 endpoints miss, by 0.000196 ns in all

The path is a scan shift path whose wires the ECO's own routing changed after
its hold repair, so the repair's 10 ps margin did not hold for it. A second
repair round on the routed database is the next step; no such run was made.

Every project check passed on that layout::

    CHECK clock_tree: PASS insertion/skew ps (limits 350/80): ... final slow func 342/56, final typical func 275/49,
      final fast func 242/47 ...; SRAM lead 31 to 81 ps (intended 60)
    CHECK scan_shift: PASS stage final, 7719 scan flops, chain lengths 482 to 483
    CHECK slvt_share: PASS stage final, SLVT 2.81% of 60276 cells (limit 28%)
    CHECK spare_cells: PASS stage final, free spares 2.26% of cell area (at least 2%)
    CHECK compare_least: PASS synth: bit 0 only through least_term in all 8 comparators; final: ...

Its sign-off figures besides the hold miss: setup +10.1 ps (SS), clock-pin slew
48.0 ps at TT, skew 54.1 ps, IR drop 1.24% at 109.8 mW, no DRC or router
marker.
