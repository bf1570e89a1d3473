Sign-off run 4: after the corrected ECO
=======================================

The ECO stage was run again with every net of a new or resized cell routed
again, clock nets included (flow of commit 82b00f9). It touched 34 cells and
routed 2,794 nets again, against 19,704 in run 3, because fixed tap cells are
no longer taken for new ones; routing ended with no marker. Sign-off run 4
(``signoff run --record``, twelve cores, about 15 minutes) then gave:

.. list-table::
   :header-rows: 1

   * - check
     - run 3
     - run 4
   * - routing
     - 1 open, 2 minimum-area markers
     - pass
   * - lvs
     - 1 open
     - pass
   * - parasitics
     - 1 net partial
     - pass
   * - slack, setup WNS (SS)
     - +16.3 ps
     - +14.3 ps
   * - slack, hold WNS (FF)
     - +2.6 ps
     - +5.4 ps
   * - clocks, slew at TT
     - 79.7 ps, 54 pins over 60
     - 79.2 ps, 52 pins over 60
   * - ir
     - 2.25%
     - 2.25%

Every other check passed, as in run 3. The verdict line read::

    SIGNOFF FAIL vfe (not signed off): 24 passed; failed: routing, lvs, parasitics; open: clocks

The three failures were pending rows for the open net that no longer matched a
failure ("nothing fails under the pending row ... remove the row"); they are
removed, so ``signoff/pending`` holds only the clock-pin slew. The run was not
repeated after that. ``runs/signoff.csv`` holds run 4's figures.

The project's own checks on this layout all pass: insertion and skew 347/63 ps
at SS, 273/48 ps at TT and 235/42 ps at FF, SLVT 2.53%, spares 2.27% with the
farthest logic cell 28.7 um from a spare, 16 chains of 482 to 483 flops, and no
unknown control output in the four-state reset simulation of either netlist.
