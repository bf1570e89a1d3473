Clock tree: structure, flavour and SRAM clocks
==============================================

The clock tree was built on the placed database of 53,798 cells (8,047 clock
sinks, 65 clock gates, ten SRAMs taken off the tree) and measured at the slow
corner with clock wires estimated on M5. Insertion delay is the latest register
clock pin and skew the spread over all 7,982 register clock pins, both before
timing repair. Each tree took about two minutes to build and measure.

Hand-built trunk
----------------

A chain of four ``BUFx12f`` from the south-west pin to the centroid of the
register clock pins (171.8, 77.9 um), with the double-width, double-spacing
rule, was tried first. Left to find its own nets, the tree builder stops at
every net that a buffer already drives, the register net included::

    [WARNING CTS-0105] Net "clock_trunk_06179" already has clock buffer clock_trunk_36182. Skipping...

The 471 free-running registers and the 65 clock gates were then left on the
trunk's last buffer. Listing the trunk's end and every gated net with
``-clk_nets`` builds each net alone, and the gated branches are not balanced
against each other. Both were dropped. The trunk is now the tree builder's own
root wire from the pin towards the tree's centre, buffered by its clock net
repair (``BUFx12f`` at 2.1, 0.8 um and 20.8, 10.4 um), and the wide rule is put on
it afterwards.

Flavour, gates and clustering
-----------------------------

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
   * - hand-built trunk, nets found by the tree builder
     - 634
     - 228
   * - hand-built trunk, nets listed
     - 515
     - 331
   * - LVT buffers, RVT ``ICGx1``, clusters of 20 within 40 um
     - 459
     - 129
   * - LVT buffers, RVT ``ICGx1``, clusters of 30 within 60 um
     - 458
     - 117
   * - LVT buffers, LVT ``ICGx2``, 30 within 60 um
     - 427
     - 121
   * - SLVT buffers, LVT ``ICGx2``, 30 within 60 um
     - 363
     - 98
   * - SLVT with ``BUFx16f``, level balancing, 40 within 80 um
     - 383
     - 113
   * - SLVT with ``BUFx16f``, 20 within 40 um
     - 375
     - 113

The LVT tree misses the 350 ps budget by about 110 ps, so the clock buffers are
SLVT, and the gates are swapped from the synthesized RVT ``ICGx1`` to LVT
``ICGx2``. Larger buffers and level balancing made it worse.

Gated branches
--------------

With the SLVT tree the registers behind one gate stay within 25 ps of each
other, but the branches' means spread from 270 ps (``u_window`` columns 7 and 8,
``u_fast`` snapshot) to 355 ps (line-buffer bank 3 reads). The latest pins are
the spare flops on the free-running branch, which reach every corner of the
strip and sit behind a chain of seven delay buffers that the tree builder put in
to balance that branch against the gated ones. The flow now puts ``BUFx2`` delay
buffers in front of each early gate until the branch mean is within 30 ps of
the latest register::

    balance round 1: latest 362.9 ps, 39 delay buffers added
    balance round 2: latest 371.5 ps, 18 delay buffers added
    balance round 3: latest 369.7 ps, 1 delay buffers added

SRAM clocks
-----------

The SRAM clock pins sit at the north end of each macro's pin edge, 84 um up the
channel from the logic strip. Four ways of hanging them on the register tree
were tried before one held both the offset and the slew.

.. list-table::
   :header-rows: 1

   * - feed
     - SRAM offset (ps)
     - SRAM clock slew (ps)
     - register insertion (ps)
   * - ``BUFx4`` LVT at the pin, any free-running net
     - -76 to -4
     - 91
     - 422
   * - ``BUFx4`` LVT at the pin, nets within 40 um
     - +20 to +159
     - 91
     - 370
   * - ``BUFx12f`` SLVT at the feeding net, wire up the channel
     - -40 to -22
     - 104 to 194
     - 374
   * - ``BUFx12f`` SLVT at the feeding net and at the pin
     - -68 to -51
     - 26 to 28
     - 372

A ``BUFx4`` at the slow corner takes 117 ps into the 25 fF clock pin of a
``fakeram7_256x256``, and a single buffer at the far end of the wire leaves the
pin with up to 194 ps of slew. A pair of SLVT ``BUFx12f``, one at the nearest
pin of the feeding net and one beside the SRAM, keeps the tree's load to one
buffer input and the SRAM's slew under 30 ps. Three rounds of measurement bring
every SRAM within 10 ps of its 60 ps offset.

.. list-table::
   :header-rows: 1

   * - slow corner, before repair
     - target
     - result
   * - register insertion delay (ps)
     - 350
     - 372
   * - register skew (ps)
     - 80
     - 59
   * - SRAM offset from the register mean (ps)
     - about -60
     - -68 to -51

The insertion delay still misses 350 ps. The free-running branch, which sets
it, was not restructured.

N = 3 outline
-------------

The same stage on the smaller N = 3 design (7,719 registers, 56,624 cells after
repair) met both budgets before repair: 347.2 ps of insertion and 46.8 ps of
skew at the slow corner, 239.9 ps and 45.7 ps at the fast one, with the SRAMs
52 to 67 ps ahead of the register mean. The stage took 3.4 minutes and 1.7 GB.
After routing and extraction the figures were 328.3 ps and 61.2 ps, because the
extracted tree is faster than its M5 estimate but not evenly.
