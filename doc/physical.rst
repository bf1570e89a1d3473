Physical design
===============

The unit is hardened flat in ASAP7. Ten SRAMs stand in one row along the north
edge of a 2:1 core, in the order in which data flows through them, and the
logic lies in a strip below them that runs the same way: pixel input at the
west edge, then the window, FAST, Harris and the descriptor under the line
buffers, suppression under the score buffer, and the keypoint list and record
output at the east end. The flow is a set of OpenROAD stages under make,
described at the end of this document.

SRAM models
-----------

The ten SRAMs are the platform's ``fakeram`` macros. Each has one Liberty view,
a typical one (25 C, 0.7 V), which every corner of the flow and of sign-off
reads, with flat energy tables for its clock and signal pins. Sign-off derates
those instances by a further 10%. Every timing figure through an SRAM pin, the
clock offsets of the SRAMs and every power and IR-drop figure are therefore
estimates. The IR-drop analysis adds the specification's 5 mW to each SRAM.

Floorplan
---------

Core outline
^^^^^^^^^^^^

The core is sized at the first synthesis for a starting utilization of 46%,
counted as standard-cell and macro area over core area. The floorplan script
reads both areas from the synthesized netlist, before scan flops replace the
plain ones. The figures below are from the synthesis with ``HARRIS_SIZE`` 3 at
commit 579b3e8.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - note
   * - standard cells at synthesis (cell outlines)
     - 6,314 um²
     - 50,604 cells, 7,485 of them flops
   * - macros
     - 14,731 um²
     - ten SRAMs
   * - core area at 46%
     - 45,720 um²
     -
   * - core, 2:1
     - 302.400 x 151.200 um
     - 45,723 um²
   * - starting utilization
     - 46.0%
     -
   * - die
     - 306.720 x 155.520 um
     - 2.16 um margin

The height is rounded to a multiple of 2.16 um, which is both a whole number of
rows (0.27 um) and of M4 tracks (0.048 um). Every macro is flush with the north
core edge, so its origin, and with it each pin on its west or east edge, then
lies on an M4 track. The width is rounded to 0.432 um, a multiple of the site
width (0.054 um) and of the M5 pitch (0.048 um).

Macro row
^^^^^^^^^

Every SRAM has all its pins on one long edge, the west edge in its own
orientation. The macros alternate between the mirrored orientation (``MY``,
pins east) and the plain one (``R0``, pins west), starting with ``MY`` at the
west end. The two end macros thus turn their pin-less edges to the core edges,
and the others pair up with their pin-less edges abutted, so that every pin
edge faces one of five channels.

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 12 12

   * - slot
     - instance
     - macro
     - size (um)
     - pins
   * - 0
     - ``u_line_buffer.u_bank0``
     - ``fakeram_256x128``
     - 16.72 x 84
     - east
   * - 1, 2
     - ``u_line_buffer.u_bank1``, ``u_bank2``
     - ``fakeram_256x128``
     - 16.72 x 84
     - west, east
   * - 3, 4
     - ``u_line_buffer.u_bank3``, ``u_bank4``
     - ``fakeram_256x128``
     - 16.72 x 84
     - west, east
   * - 5, 6
     - ``u_line_buffer.u_bank5``, ``u_bank6``
     - ``fakeram_256x128``
     - 16.72 x 84
     - west, east
   * - 7, 8
     - ``u_suppress.u_score_buffer``, ``u_keypoint_list.u_info_memory``
     - ``fakeram_256x128``, ``fakeram_256x64``
     - 16.72 x 84, 16.72 x 42
     - west, east
   * - 9
     - ``u_keypoint_list.u_descriptor_memory``
     - ``fakeram7_256x256``
     - 33.25 x 84
     - west

The macros take 183.73 um of the 302.40 um row. The remaining 118.67 um is
divided among the five channels, which come to 23.7 um each after each macro is
snapped to the site grid. A line-buffer channel holds the read and write
staging registers of two macros, 512 flops or about 190 um² of its 1,990 um².
The half-height ``fakeram_256x64`` leaves a 16.72 x 42 um pocket open to the
last channel and the strip.

Keep-outs
^^^^^^^^^

Each macro has a 2 um halo on every side. No row runs through it, and a hard
placement blockage over it keeps the global placer off the macro edges. The
bottom 10 um of every channel, where its wires enter the logic strip, is a soft
blockage, so only buffers can be placed there. The logic strip below the halos
is 67.4 um tall.

Pins
----

Pins are placed by script on the die edge, spread evenly over their range and
snapped to the nearest track.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 26 20

   * - interface
     - edge
     - layer
     - range
     - pitch
   * - pixels, then commands, then replies (200 pins, north to south)
     - west
     - M4
     - the logic strip, y 4.2 to 69.5 um
     - 0.33 um
   * - keypoints (131 pins)
     - east
     - M4
     - the logic strip
     - 0.50 um
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (35 pins)
     - south
     - M5
     - x 2.6 to 19.0 um
     - 0.48 um

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - layer
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - 0.018
     - 0.54
     - rails and followpins, as the platform has them
   * - M5
     - 0.12
     - 2.7
     - straps over the logic and over every SRAM, joined to the SRAMs' M4 rails
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - joins M6 to the mesh
   * - M8, M9
     - 1.6
     - 7.2
     - mesh, power only; block pins on M9

The platform gives M8 and M9 no resistance, so every stage that loads the
design sets them to the extraction rules' 8.4e-3 and 8.9e-3 with
``set_layer_rc``. The via arrays between M6 and M7 use a cut pitch of
0.078 um and those between M8 and M9 one of 0.114 um, because the default
arrays break the cut spacing rules.

Signals route on M2 to M7; M1 is used only inside cells.

IR drop
^^^^^^^

The chip feeds the block from bumps above it, not along the whole length of
every M9 strap. The sign-off analysis therefore takes its feed points from an
assumed bump pattern: each rail's bumps stand on a 50 um square grid, the VDD
and VSS grids are offset from each other by 25 um in both directions, and each
16 um pad lands on the M9 straps of its rail that pass under it. This gives 18
bumps per rail over the block. ``flow/ir_sources.py`` writes the feed points
(a point every 2 um along each strap under a pad) into
``signoff/vfe.power.toml`` from the power grid's database, and
``make check-power-sources`` fails if the final grid would give other points.
The analysis thus assumes that the chip's own grid and bumps deliver the supply
at those points with no drop of their own. The chip's drop from its bumps down
to the block's M9 adds to the block's figure, and the limit is shared out
between the two levels.

Fed from bump points, the first grid (M5 straps at 5.4 um, M7 at 21.6 um, the
M8 and M9 mesh at 21.6 um) was far over the limit, so three layers were made
denser. OpenROAD's own analysis on a tree-stage database (placement parasitics,
a uniform activity of 0.2, 74.6 mW, no SRAM power) compares them on the worse
rail:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - grid
     - worst drop
   * - first grid
     - 3.12%
   * - M8 and M9 at 7.2 um
     - 1.94%
   * - and M5 at 2.7 um
     - 0.95%
   * - and M7 at 10.8 um, the grid that is built
     - 0.87%
   * - and M6 straps twice as wide, not taken
     - 0.80%

The M5 straps decide most of it, because the current runs along the M1 and M2
rails to the nearest M5 strap and the rail drop grows with the square of that
distance. M8 and M9 carry no signals, and after global routing M5 was 5.9%
used, M6 7.2% and M7 0.4%, so the denser straps cost little routing. M6 kept
its width, which gained little. This analysis is not the sign-off one: the sign-off command's
resistances are the kit's, and its figure is in the README.

Clocking
--------

The clock enters at the south-west corner. The tree builder's root wire runs
from the pin towards the centroid of the registers, which the channels pull up
to about (173, 81) um, 250 um from the pin; it is buffered by the tree builder's
clock net repair and then given a double-width, double-spacing rule. Below it
the tree is built with clock wires estimated on M5 and SLVT clock buffers,
because an LVT tree missed the insertion budget. The clock gates are
``ICGx2`` SLVT for the same reason. Leaf clusters hold at most 20 sinks within
40 um: clock wires are resistive enough here that a leaf's slew follows its
wire length more than its driver, and clusters of 30 within 60 um left leaves
that reach spare flops across the strip above the 60 ps clock-pin slew limit
at the typical corner. Each clock gate is placed at the centroid of its
registers before the tree is built, and each leaf buffer that drives only
registers is moved to theirs afterwards, because the tree builder left some of
both up to 75 um away. After detailed routing, the ECO stage moves the clock
gate of any register that arrives later than 330 ps at SS one buffer up its
chain (``flow/clock_trim.tcl``). The SRAM clock pins are taken
off the tree while it is built and hung on the register tree afterwards, about
60 ps ahead of the registers' mean arrival, which covers their hold time and
helps their read.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part of the insertion delay, slow corner
     - budget (ps)
   * - root wire, four BUFx12 stages and 250 um of M5
     - 120
   * - tree from the centroid to about 8,000 sinks, five levels
     - 175
   * - clock gate
     - 40
   * - total, against 350
     - 335

Skew over the registers' clock pins must stay within 80 ps, and the registers
on port paths within 45 ps (5% of the period) of the mean arrival. The trees
that were tried and what each gave are in the clock-tree run record under
``runs/``.

Port budgets
------------

External delays count from the mean clock arrival at the registers. What is
left of the period, after the external delay and the 27 ps setup uncertainty,
is the budget inside the unit for the port buffer, the wire to the edge and the
register's setup or clock-to-output time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - interface
     - edge
     - external (ps)
     - inside (ps)
   * - pixels
     - west
     - 365
     - 517
   * - commands, replies
     - west
     - 455
     - 427
   * - keypoints
     - east
     - 410
     - 472
   * - scan ports, function mode
     - south-west
     - 365
     - 517
   * - every port, shift mode (5.0 ns)
     -
     - 1000
     - 3973

``rst_n`` is asynchronous at the pin and goes only to the first stage of
``u_reset_sync``. In both modes it is bounded to 500 ps, counted from the mean
clock arrival at the registers, by ``set_max_delay -ignore_clock_latency``, and
it has no hold check.

Scan and spares
---------------

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same size and
flavour, its scan enable on ``scan_en``. After global placement the flops are
stitched by location into 16 chains between ``scan_in[i]`` and ``scan_out[i]``.
The flops are split by x into 16 columns of equal count. Each chain climbs the
west half of its column and comes down the east half, so that both of its ends
lie near the south edge. No chain ends on the first stage of a synchroniser.
``SDFH`` has only an inverted output, so every chain inverts between flops.

Spare clusters are placed after global placement and before the chains are
stitched. A cluster holds one each of ``NAND2x1``, ``NOR2x1``, ``INVx1``,
``AOI22x1``, ``OAI21x1``, ``AO22x1`` and ``XNOR2x1``, and two ``SDFHx1``, all
RVT, with a tie cell for their inputs. The gates and ties are ``dont_touch``.
The flops stay free for the tree builder, on ``clk`` and in the chains. Clusters
stand in a column up every channel, six of them around the suppression
comparators, and on a lattice over the logic strip that is no coarser than
40 um and dense enough for spares to reach 2.5% of the standard-cell area
counted at that stage. Timing repair, the clock tree, hold buffers and the ECO
add cells after the spares are placed and the spares stay as they are, so
their share of the final standard-cell area is smaller. Sign-off run 4 measured
2.27% on the routed layout, against the 2% that the specification asks for.

Flow
----

``make place`` runs the stages below. Each one writes its database and its log
into its own folder under ``BUILD`` (default ``build``). A stage is run again
only when the hash of its inputs and settings changes. The settings are in
``flow/config.mk``, grouped by stage.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - stage
     - scripts
     - work
   * - ``synth``
     - ``synth.tcl``
     - Yosys, units mapped apart and counted, then flattened
   * - ``floorplan``
     - ``floorplan.py``, ``scan.py``
     - outline, macro row, blockages, tracks, taps, scan flops
   * - ``pins``
     - ``pins.py``
     - pin placement
   * - ``pdn``
     - ``pdn.tcl``
     - power grid
   * - ``global_place``
     - ``global_place.tcl``
     - port buffers, timing-driven global placement
   * - ``spares``
     - ``spares.py``, ``scan.py``
     - spare clusters, chains
   * - ``resize``
     - ``resize.tcl``
     - electrical repair, setup repair
   * - ``detail_place``
     - ``detail_place.tcl``, ``report.tcl``
     - detailed placement, timing at the slow corner with ideal clocks
   * - ``cts``
     - ``cts.tcl``
     - clock gates placed, clock tree, leaf buffers placed, repair at both
       corners
   * - ``global_route``
     - ``global_route.tcl``
     - global routing, port hold repair; fails on any overflow
   * - ``detail_route``
     - ``detail_route.tcl``
     - detailed routing
   * - ``eco``
     - ``extract.tcl``, ``clock_trim.tcl``, ``eco.tcl``, ``eco_route.tcl``
     - extraction, clock trim in a session of its own, extraction again, then
       slew, setup and hold repair on the extracted wires, with only new and
       resized cells legalized and their nets routed again
   * - ``eco2``
     - ``extract.tcl``, ``eco2.tcl``, ``eco_route.tcl``
     - extraction of the first round's routing, then a second repair of what
       is under 5 ps of hold or 2 ps of setup; routed again only if a cell
       changed
   * - ``final``
     - ``finish.tcl``
     - fill, extraction, final database, DEF, netlist, SPEF, reports; the GDS
       from the DEF

``make signoff`` runs every stage, then the sign-off command, ``make checks``
and stepping B (``eco/README.rst``).

The first ECO round times the clock trim's moved gates on nets whose wires it
has just dropped, so until those nets are routed again its view of the clock
under them is early. On the trimmed build of the 7d650e3 layout (flow of commit
0b214eb) that left one scan path from ``u_record_out.first_beat`` into
``u_harris.g_slot[6]`` at -0.2 ps of hold at FF in sign-off, after the round had
repaired it to +10 ps: its capture clock hangs on ``delaynet_13_clk``, the net
to which the trim had moved ``u_fast.u_snapshot_gate``. The second round
reads the routed wires of every net. On that build it found the same endpoint
at -0.2 ps and one other under 5 ps, added two hold buffers and routed 226 nets
again; the sign-off command then read hold +8.5 ps at FF and setup +8.8 ps at SS
(run of commit b22002a on that build's ECO database, slack and clocks only).

``make ci-place`` builds through the ``spares`` stage and fails on an
unconstrained endpoint, an SDC name that matches nothing, a macro outside the
core or on another macro, or an unconnected supply. ``flow/check_floorplan.py``
then holds the database and the settings to the floorplan and scan targets:
aspect ratio and starting utilization, macro order, orientation, grid and
edges, blockages and halos, pin edges, routing layers against the locked top
layer, the chains, and the spare share and reach. ``make check-floorplan-bad``
runs it on the edits in ``tests/cases/floorplan_bad.json`` (a turned macro and
two pins on the wrong edges) and passes only if the check fails.
``make check-unconstrained-bad`` runs the constraint check with the output
delays of ``m_axis_kp_tlast`` left out, which leaves exactly one unconstrained
endpoint, and passes only if the check fails on it. Both planted faults run in
CI.

Margins for stepping B
----------------------

Stepping B may add, move or resize no cell, so whatever it needs must be left in
stepping A. ``make margins`` measures it on A's final database with the sign-off
command's parasitics, the slow and the fast corner each in a session of its own.
The figures below are from the clean build at commit b22002a; the release
build of commit 0cf5323 has the same final DEF, byte for byte, and
``make margins`` was not run on it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - margin
     - measured
     - needed
   * - setup slack through the eight comparators, SS
     - 398.5 to 418.2 ps
     - the patch's delay
   * - tie-break patch on the nearest spare ``NAND2x1`` (1.4 to 3.1 um away)
     - 22.9 to 52.0 ps
     - within the 60 ps reserve
   * - setup slack through the four patched comparators with the patch, SS
     - 369.7 to 397.7 ps
     - above 0
   * - setup slack into the reply register of ``STATUS`` bit 2, SS
     - 357.3 ps
     - the flag's read path
   * - setup slack into and out of the list's drop strobe, SS
     - 250.2 and 636.5 ps
     - the flag's set path
   * - hold slack from the drop strobe through two spare gates into the
       nearest spare flop, FF
     - +45.5 ps
     - above 0
   * - load margin on the nets that B taps, for one more input and 30 um
     - 15.8 fF or more; slew 203 ps or less against 320
     - above 0

The tie-break is patched at the kept least-significant term of each comparator
(review finding B1). Synthesis keeps that term as a module of its own, so the
chain's next stage reads the kept net and nothing else carries bit 0, which
``make check-compare-least`` shows on the synthesized and the final netlist.
The south-east comparator's patch costs the most, 52.0 ps, because its spare
is the farthest from the term's loads; it still leaves 8.0 ps of the reserve.

Stepping C
----------

Stepping C is a new layout of the function of stepping B. Because it is
synthesized from the RTL of A with the patches of B applied, the suppression
tie-break and the sticky overflow flag are synthesized logic rather than
rewired spares. The floorplan, pins, power grid, clock tree and spares follow
stepping A, and only the outline is new. The figures in this section are from
C floorplan trial 1, which ran the flow of C from synthesis through the spare
cells and the floorplan check.

Core outline
^^^^^^^^^^^^

The core of A was sized from the cell area at 46% utilization. The outline of
C is set instead by a die-area goal of at most 40,500 um², which is 15% under
the 47,702 um² of A, and the starting utilization follows from the outline.
The core keeps the 2:1 shape and the 2.16 um grid. Its height is therefore a
whole number of 2.16 um steps, and its width is twice the height. With a
2.16 um margin on each side, the largest core under the goal is 64 steps tall.
One step more gives a core of 280.80 x 140.40 um and a die of 41,262 um².

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - note
   * - standard cells at synthesis (cell outlines)
     - 6,256 um²
     - 50,255 cells
   * - macros
     - 14,731 um²
     - ten SRAMs
   * - die-area goal
     - 40,500 um²
     - 15% under A
   * - core, 2:1
     - 276.480 x 138.240 um
     - 38,221 um², 128 x 64 steps of 2.16 um
   * - die
     - 280.800 x 142.560 um
     - 40,031 um², 2.16 um margin
   * - starting utilization
     - 54.9%
     - A: 46.0%
   * - utilization with scan flops, after placement
     - 57.3%
     -

The core size is read from ``CORE_WIDTH`` and ``CORE_HEIGHT`` by
``flow/floorplan_c.py``, which stops if the width is not a multiple of
0.432 um or the height is not a multiple of 2.16 um. These are the grids to
which the floorplan of A rounds. The script prints the starting utilization
and stores it in the database for the floorplan check. For C,
``CORE_UTILIZATION`` is 0.55, and the floorplan and utilization checks hold
the design to it within one point. The same cells at 46% would need the
outline of A. C is therefore denser than A by design, and no limit is eased.

Macro row and keep-outs
^^^^^^^^^^^^^^^^^^^^^^^

The macro row is the same as in A. The ten SRAMs are placed flush with the
north core edge in the same data-flow order and with the same alternating
orientations, and they pair up back to back around five shared channels. The
macros take the same 183.73 um as in A, which leaves 92.75 um of the 276.48 um
row for the channels. Halos, blockages and channel mouths are as in A.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - stepping C
     - stepping A
   * - channel width
     - 18.542 um, the last 18.488 um
     - 23.7 um
   * - line-buffer channel area, for the staging registers of two macros
     - 1,558 um²
     - 1,990 um²
   * - logic strip, from the south core edge to the halos
     - 52.24 um
     - 65.20 um

Pins
^^^^

Pin placement (``flow/pins.py``) is unchanged. The pins keep the edges, layers
and order of A, and the pins on the west and east edges are spread over the
shorter logic strip of C. Because the south pins are counted from the west
core edge, they keep the same positions as in A.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 26 20

   * - interface
     - edge
     - layer
     - range
     - pitch
   * - pixels, then commands, then replies (200 pins)
     - west
     - M4
     - y 4.62 to 54.16 um
     - 0.24 to 0.29 um
   * - keypoints (131 pins)
     - east
     - M4
     - y 4.62 to 54.01 um
     - 0.34 to 0.38 um
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (35 pins)
     - south
     - M5
     - x 2.65 to 18.97 um
     - 0.48 um

Power grid
^^^^^^^^^^

Because ``flow/pdn.tcl`` is unchanged, C has the same straps, widths and
pitches as A on all layers. The bump pattern assumed by the IR-drop analysis
(IR drop) is laid over the die of C from its south-west corner, as it is for
A. The narrower die loses the east column of VSS bumps, which leaves 18 VDD
and 15 VSS bumps over the block. The north row of VSS pads reaches past the
die edge and lands on shorter lengths of strap. The feed points of C are
written to ``signoff/vfe_c.power.toml`` by ``make c-power-sources``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - feed points
     - stepping C
     - stepping A
   * - VDD
     - 378, from 18 bumps
     - 378, from 18 bumps
   * - VSS
     - 240, from 15 bumps
     - 324, from 18 bumps

Clock
^^^^^

The tree is built by the tree stage of A with the same settings (Clocking).
The shorter trunk of C changes two results of the tree builder, and C
therefore adds a stage, ``clock_root``, between the tree and global routing:

* When the trunk is short, the net repair of the tree builder buffers the root
  wire only at its far end. The external driver of the clock pin is then left
  with about 70 um of M5. A root buffer beside the pin
  (``flow/clock_root_c.tcl``) takes that load and moves all clock sinks by the
  same amount.
* A register that the tree builder hangs on a buffer above the leaves arrives
  well ahead of the others and sets the skew by itself. Any register more than
  45 ps (one and a half balance windows) ahead of the mean is given enough
  delay buffers at its clock pin to bring it within 30 ps of the mean.

The stage then runs the post-route trim of A (``flow/clock_trim.tcl``) on the
estimated wires. The trim moves the clock gate of each register that is later
than 330 ps at SS one buffer up its chain. The ECO stage still runs the same
trim on extracted wires after detailed routing, as in A.

Two aims for C go beyond the limits and are not enforced by any check. The
insertion delay from the tree stage should be at most 330 ps at SS without
the trim after routing, and the setup and hold slack should be at least 10 ps
before the last ECO round. The figures after each step are given in the
record of the first floorplan trial of C (record Stepping C: floorplan trial 1
and the clock stage, Clock stage). On the signed-off development build of C
(record Stepping C: routing, ECO rounds and sign-off), neither aim was met:

* Insertion from the tree stage: 329.3 ps at SS by the flow's measure, and
  337 ps by the project's check; the trim in the ECO stage still moved 11
  clock gates. The final layout reads 338 ps and 55 ps of skew at SS by the
  project's check, under the 350 ps limit.
* Slack before the last ECO round, on the first round's extracted wires:
  -23.7 ps of setup and -0.2 ps of hold. The first round timed the clock
  trim's nets without wires, so it saw the port budget's reference register
  29 ps early and left three command-port paths unrepaired. After the last
  round the sign-off command read +16.2 ps of setup and +5.1 ps of hold.

ECO rounds
^^^^^^^^^^

The ECO stages of C run the same extraction and post-route clock trim as A's,
but their rounds have scripts of their own: ``flow/eco_c.tcl`` and
``flow/eco2_c.tcl``, which both read ``flow/eco_round_c.tcl``. The variables
``ECO_SCRIPTS`` and ``ECO2_SCRIPTS`` name them in ``stepping_c/config.mk``, and
their defaults are A's scripts, whose text is as in release 1.0. Each round
repairs slew, setup and hold on the extracted wires with every placed cell
locked, and legalizes only the new and resized cells, as A's rounds do. It
then differs from A in three ways:

* **Routing.** The round removes the wires of every net, clock nets too, and
  routes all of them again from the global router's guides, which still hold
  because the unchanged cells keep their places. A's rounds route only the
  nets on and near the changed cells. On C that route stopped twice on a pin
  with no access point (DRT-1231), and one of the two pins had no changed cell
  near it. A version that kept the clock wires routed with no marker, but the
  router left the root buffer's net and the next clock net in two and three
  pieces, which only their extraction showed.
* **Buffer removal.** Setup repair may remove buffers, because no wire depends
  on a kept one. The worst setup paths after the first round ran from
  ``cmd_data[62]`` through eight hold buffers into ``u_command``, with 70 to
  99 ps of hold slack at FF.
* **Margins of the last round.** The second round repairs to 10 ps of setup
  and hold slack (A: 2 and 5 ps), because it too routes every net again and
  no round follows it. The first round's full route moved hold by up to
  10.2 ps.

Each round routes the whole block, so it takes as long as detailed routing
and peaks at the same memory (record Stepping C: routing, ECO rounds and
sign-off).

Scan and spares
^^^^^^^^^^^^^^^

Scan flops, chains and spare clusters are placed as in A. In C floorplan
trial 1, the spare step placed 113 clusters (1,130 cells, 2.51% of the cell
area at that stage), and the flops were stitched into 16 chains of 482. The
floorplan check on the placed database passed with no target missed.

Building stepping C
^^^^^^^^^^^^^^^^^^^

The settings of C are in ``stepping_c/config.mk``, which the Makefile reads
after ``flow/config.mk`` when ``STEPPING`` is ``c``. The file sets only what
differs from A: the sources (``RTL_FILES`` from ``build/c/src/design.json``),
the floorplan script, ``CORE_WIDTH``, ``CORE_HEIGHT`` and
``CORE_UTILIZATION``, the database that global routing starts from (that of
the ``clock_root`` stage), the scripts of the ECO rounds and the margins of the
second round, the sign-off configuration, the feed-point file and the planted
fault of the utilization check. The sign-off configuration
(``signoff/vfe_c.toml``) includes C's limits (``signoff/vfe_c.limits.toml``,
which differ from A's only in the die-area bar of 40,500 um²) and the feed
points of C.

``make c-source`` builds the sources of C in ``build/c/src``. As for B,
``eco/apply.sh`` copies the sources of A and applies the patches of B. The RTL
patch of C (``stepping_c/rtl.patch``) is then applied if it is not empty. The
patch is empty, and a change may go into it only when a report or a failing
test gives the reason. The ``design.json`` of the copy is the source of C for
synthesis, the testbench and equivalence.

``make c-NAME`` runs target ``NAME`` of A in ``build/c`` with the settings of
C, through a recursive make with ``STEPPING=c BUILD=build/c``. This covers the
stage targets from ``synth`` to ``final`` (``place`` for detailed placement),
and ``gds``, ``image``, ``views``, ``checks``, ``checks-bad``, ``check-views``,
``check-views-bad``, ``ci-place``, ``check-floorplan``, ``check-floorplan-bad``
and ``power-sources``.
``make c-signoff`` builds C up to its GDS and runs the sign-off command on
``signoff/vfe_c.toml`` and the checks of C. ``make c-release`` runs
``make c-signoff``, the sign-off command under the release bars with its
output in a separate folder, ``make c-checks-bad`` and ``make c-views``, then,
once the sign-off runs have ended, ``make c-check-views`` and its planted fault,
and it ends with ``RELEASE PASS`` or ``RELEASE FAIL``. ``make signoff`` and
``make release`` do not build C.

Detailed routing, both ECO rounds, the ECO routing of B and all sign-off runs
of A, B and C take a single lock file with ``flock`` (``SERIAL_LOCK``). No two
of them run at once, and a second one waits for the lock. The default path of
the lock file is shared by all checkouts on the machine. In the release 1.0
build, detailed routing of A peaked at 28.3 GB and each ECO round at 29.8 GB,
out of 47 GB on the machine (record of release 1.0, Stage times). An earlier
clock trim was killed for lack of memory while the sign-off of B ran beside it
(record Closure of stepping A: clock tree and power grid, Clock trim in the
ECO stage).

For C, CI runs synthesis, the lock and design checks of the sign-off command
on ``signoff/vfe_c.toml``, ``make c-ci-place`` with its constraint and
floorplan checks, and the early checks of the sign-off command on the placed
database. The testbench, coverage and mutants of C are those of B, from the
same sources, and they run in CI as for B.
