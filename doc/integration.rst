Integration notes
=================

The unit is delivered as a hardened block. Steppings A, B and C are released.
Stepping A is the closed design. Stepping B is a metal-only respin of the
final layout of A in which only spare cells are rewired. Because A and B have
the same outline, pins, power grid, clock tree and cell placement, chip
integration places either one in the same way. Stepping C is a new layout with
a smaller outline (Stepping C). Figures are from the runs named in the table of
the README.

Views
-----

The views are generated, not kept in the repository. After ``make signoff``
(or ``make gds`` and ``make b-gds``), ``make views`` writes stepping A's views
to ``build/views`` and ``make b-views`` writes stepping B's to
``build/b/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``vfe.gds``
     - layout, with the standard cells merged; the SRAMs are black boxes
   * - ``vfe.lef``
     - abstract: outline, pins and obstructions
   * - ``vfe.v``
     - netlist of the final database, without fill and tap cells
   * - ``vfe_slow.lib``, ``vfe_typical.lib``, ``vfe_fast.lib``
     - timing models at SS, TT and FF, function mode with ``scan_en`` held at
       0, each written in a session with only that corner loaded
   * - ``vfe_slow.spef``, ``vfe_typical.spef``, ``vfe_fast.spef``
     - parasitics of the final layout
   * - ``vfe_func.sdc``, ``vfe_shift.sdc``
     - constraints of each mode as the timer resolved them once the tree was
       built, on the extracted parasitics of the final layout at SS

Function mode is delivered as sign-off times it, with ``scan_en`` held at 0
(``set_case_analysis`` in ``vfe_func.sdc``), so ``scan_en`` has no timing arc
in the Liberty views. The scan-enable network and the clock gates' test enables
are timed in the shift mode only. The scan inputs keep the setup and hold
checks at the first flop of each chain, which sign-off also makes in function
mode.

Every port budget counts from one register whose clock arrives nearest the mean
arrival at the registers (Port budgets). Each SDC names it as the
``-reference_pin`` of its port delays. It is chosen on the extracted wires of
the final layout at SS, and it is the register that the sign-off timing of
that layout chose at SS (``make check-views``). At TT and FF sign-off takes
the register nearest that corner's own mean. In A, B and C the register of
the views lies at most 0.5 ps from the mean at TT and 0.6 ps at FF (run record
Hand-off views).

The Liberty views are written from constraints without ``set_driving_cell``,
because the timing model would otherwise count the clock port's driver into
every arc and show the chip better hold than the block has.

Outline and pins
----------------

The die is 306.72 x 155.52 um, the core 302.40 x 151.20 um inside a 2.16 um
margin. The ten SRAMs stand along the north edge of the core.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - pins
     - edge
     - layer
     - range
   * - pixels, commands, replies
     - west
     - M4
     - y 4.2 to 69.5 um
   * - keypoints
     - east
     - M4
     - the logic strip
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 2.6 to 19.0 um

Signals use M2 to M7 inside the block; M8 and M9 carry only power. The chip
must not route over the block below M8.

Power
-----

``VDD`` and ``VSS`` are block pins on every M9 strap, 1.6 um wide at a 7.2 um
pitch. The block's static IR-drop figure assumes that the chip feeds each rail
from bumps on a 50 um grid per rail, the two rails' grids offset by 25 um, with
16 um pads on the block's M9 straps, and that the chip's own drop down to those
points is accounted for at the chip level. The feed points are listed in
``signoff/vfe.power.toml``. The figure also adds 5 mW to each SRAM, as the
specification assumes. Drop at the block and at the chip add up, so the chip's
share must leave room for the block's figure.

Clock
-----

``clk`` enters at the south-west corner and is buffered inside the block. The
chip must balance its clock to the block's insertion delay, which the Liberty
views carry. The README gives the insertion delay and skew over the block's
registers at SS, TT and FF, as the project's clock-tree check measured them on
the final layout. The SRAM clock pins are clocked about 60 ps ahead of the
registers' mean arrival.

Port budgets
------------

External delays are counted from the mean clock arrival at the block's
registers, not from the clock pin. The budgets are those of the specification:
365 ps on pixel inputs, 455 ps on commands and replies, 410 ps on keypoint
outputs, each output loaded with 10 fF and each input driven by a
``BUFx4_ASAP7_75t_R``. In scan shift every port has 1 ns in a 5.0 ns period.

Reset and test
--------------

``rst_n`` is asynchronous at the pin and synchronised inside the block. It must
stay low for at least two rising edges of ``clk``, with the clock running. The
keypoint sink must be reset with the block, because a record that is being
sent when the reset takes effect is cut short (Interface, section Reset).

Scan is full: 16 chains of 482 or 483 flops between ``scan_in[i]`` and
``scan_out[i]``, shifted at 200 MHz with ``scan_en`` high. Every chain inverts
between flops, because the scan flop has only an inverted output. In function
mode ``scan_en`` must be held low.

SRAM models
-----------

The SRAMs are the platform's ``fakeram`` macros, which have a typical timing
view only. Every timing figure through an SRAM pin and every power and IR-drop
figure is therefore an estimate, and the chip must repeat its timing with the
final SRAM views.

Steppings
---------

Stepping B differs from A in two behaviours, both described in the interface
specification (Steppings): of two neighbouring centres with equal scores, the
earlier in raster order gives a record, where A gives none; and ``STATUS`` bit 2
is the sticky ``OVERFLOW`` flag, where A reads 0. ``ID`` reads the same value in
both, so software tells them apart by behaviour only: after a record has been
dropped at a full list, ``STATUS`` bit 2 reads 1 in B and 0 in A.

The masks of B differ from A's only on M2 and above. ``make xor`` compares the
two GDS files layer by layer and writes ``build/b/xor/report.txt``, which lists
every layer, fails if any layer at or below M1 differs, and gives the changed
area and its bounding boxes on each metal and via layer above. An excerpt of
that report is kept under ``runs/``. The new VIA12 cuts of the rewired nets
sit on M1 pins, so B's database differs from A's on M1-level routing elements
of those nets although the M1 mask is the same; the sign-off command's frozen
check lists those nets by name (``eco/README.rst``, Physical patch).

Stepping C
----------

Stepping C is a full-layer respin that has the function of B in a smaller
outline. In C, the tie-break and the sticky ``OVERFLOW`` flag are synthesized
logic and behave as in B (Steppings). C is built from the sources of B. As
long as the RTL patch of C stays empty, ``ID`` reads the same value in A, B
and C, and software cannot tell C from B. The figures in this section are from
C floorplan trial 1, which ran the flow of C through placement of the spare
cells.

The die measures 280.80 x 142.56 um (40,031 um²), and the core is
276.48 x 138.24 um inside the same 2.16 um margin. The SRAMs are placed along
the north edge of the core, as in A. The pins keep the edges and layers of A.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - pins
     - edge
     - layer
     - range
   * - pixels, commands, replies
     - west
     - M4
     - y 4.62 to 54.16 um
   * - keypoints
     - east
     - M4
     - y 4.62 to 54.01 um
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 2.65 to 18.97 um

As in A, signals use M2 to M7, and M8 and M9 carry only power. ``VDD`` and
``VSS`` are block pins on each M9 strap, with the same width and pitch as
in A.

After ``make c-signoff`` (or ``make c-gds``), ``make c-views`` writes the views
of C to ``build/c/views``. They are the same files as for A (Views), written
from the final layout of C.

The IR-drop analysis of C assumes the bump pattern of A, laid over the die of
C from its south-west corner. This places 18 VDD bumps and 15 VSS bumps over
the block, against 18 of each over A. The feed points of C are listed in
``signoff/vfe_c.power.toml``. The clock, port budgets, reset and scan are as
in A, and the insertion delay is carried by the Liberty views of C. In C
floorplan trial 1, the scan flops were stitched into 16 chains of 482.

For integration, C differs from A and B as follows:

* The outline is smaller, at 280.80 x 142.56 um against 306.72 x 155.52 um.
* The pins on the west and east edges are spread over a shorter logic strip
  and therefore have other positions than in A and B. The south pins keep
  their positions.
* The feed points of the IR-drop figure differ, because one column of VSS
  bumps falls outside the die.
* The layout is new, and no mask is shared with A. All views for the chip
  must be taken from the build of C.
