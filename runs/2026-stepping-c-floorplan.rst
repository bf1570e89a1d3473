Stepping C: floorplan trial 1 and the clock stage
=================================================

Stepping C was run from synthesis through global routing at commit 8a65f3b
(``make c-global_route``, 8 threads) with the first candidate arrangement. In
that arrangement the macro row of A runs along the north edge in data-flow
order, and the macros are paired back to back around five channels, in the
276.48 x 138.24 um core of C. The figures are compared with the release 1.0
build of stepping A at 0cf5323 at the same stages. Timing is at SS in function
mode and given in ps.

Outline
-------

``flow/floorplan_c.py`` printed::

    cells 6256.0 um2, macros 14731.1 um2, core 276.480 x 138.240 um, die 280.800 x 142.560 um (40031 um2), utilization 0.549
    channel u_line_buffer.u_bank0.u_macro | u_line_buffer.u_bank1.u_macro: 18.542 um
    channel u_keypoint_list.u_info_memory.u_macro | u_keypoint_list.u_descriptor_memory.u_macro: 18.488 um

``make c-ci-place`` then passed its constraint check and the floorplan check
(``PASS: 0 floorplan targets missed``), with 16 chains of 482 flops and 1,130
spare cells at 2.51% of cell area. The early run of the sign-off command on
the placed database gave ``SIGNOFF PARTIAL``, with lock, placement,
exceptions, constrained and sdc passed.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - C
     - A (release 1.0)
   * - global placement, WNS / TNS
     - +11.3 / 0
     - -26.5 / -2,499
   * - detailed placement, WNS
     - +14.1
     - +7.6
   * - clock tree, repaired, WNS
     - +3.1
     - -0.8
   * - global route, before repair, WNS / TNS
     - -36.9 / -930.8
     - -37.3 / -1,004
   * - global route, repaired, WNS / TNS
     - -3.9 / -3.9
     - +0.4 / 0
   * - global route, hold at SS / FF
     - +25.9 / +14.7
     - +24.0 / +15.0
   * - global-route overflow, usage
     - 0, 13.80%
     - 0, 11.51%
   * - global-route wire length
     - 417,525 um
     - 434,152 um
   * - cell area at global route (report_design_area)
     - 22,888 um² with the SRAMs, 60%
     - 22,924 um², 50%

The picture ``stepping-c-floorplan-1.png`` (``flow/layout_image.py`` on the
global-route database) shows the logic strip filled from about x = 90 um to
the east edge. The window and descriptor lie under LB3 to LB6 with FAST below
them, Harris lies under the score buffer and the list, the list and record
output are at the east end, and pixel input and command decode are at the west
end. The west channels hold only their staging registers. No other
arrangement was run, because this one routed without overflow and its slack
up to global routing was close to or better than that of A at each stage.

Clock stage
-----------

The first tree from the tree builder (``make c-cts``, placement parasitics)
gave::

    slow registers 7712 insertion_ps 359.4 skew_ps 79.2 mean_ps 331.9 earliest_ps 280.2

against 345.9 ps and 65.2 ps for A. The clock paths showed two causes:

* The net repair of the tree builder left one buffer on the root wire, at
  (71.4, 33.6) um. The driving cell of the clock pin (``BUFx4`` in the SDC)
  therefore charged that wire alone, and ``clk (in)`` took 52.1 ps with
  19.9 fF and an 86.8 ps slew. In A, the repair had put a buffer beside the
  pin (9.0 ps, 3.9 fF). The trunk of C is shorter, and the repair placed fewer
  buffers.
* One register (``u_fast.snapshot_position[53]``) sits in the channel beside
  the score buffer, 50 um from the rest of its gated branch, and hangs on a
  buffer one level above the leaves. It arrived at 280.2 ps, 26 ps before any
  other register, and set the skew by itself.

The latest registers were those of the column gates of the window (359.4 ps),
each behind four delay buffers from the tree builder.

The flow of C adds a stage, target ``clock_root``, between the tree and global
routing. It runs ``flow/clock_root_c.tcl`` and then ``flow/clock_trim.tcl`` on
estimated wires. The stage places a root buffer beside the clock pin and gives
each register that arrives more than 45 ps ahead of the mean enough delay
buffers to come within 30 ps of it. It then moves the clock gate of each
register later than 330 ps one buffer up its chain, as the ECO stage of A does
on extracted wires. The flow measure at SS after each step was as follows:

.. list-table::
   :header-rows: 1

   * - step
     - insertion
     - skew
     - mean
   * - tree builder
     - 359.4
     - 79.2
     - 331.9
   * - root buffer
     - 337.5
     - 79.2
     - 310.0
   * - one early register delayed (one buffer)
     - 337.5
     - 55.2
     - 310.0
   * - late branches trimmed (nine gates)
     - 329.3
     -
     -

The clock-tree check of the project on that database (``checks/clock_tree.py
--database cts=build/c/clock_root/vfe.odb``) read 337 / 66 ps at SS,
264 / 52 at TT and 228 / 47 at FF, in both modes. The check counts the driving
cell of the clock port, which the flow measure leaves out. The aim of 330 ps
at SS from the tree stage is met by the flow measure and missed by 7 ps by the
project check.

Global routing from that database gave the figures in the stage table above.
The first global route, from the database of the tree builder without the new
stage, gave -10.3 / -34.1 after repair. The root buffer and the trim took it
to -3.9 / -3.9.

The other candidate arrangements (paired macros with narrower channels, and
the list macros at the south-east) were not run, because the first one met
the selection criteria. Detailed routing and sign-off were not run here and
follow in the build record of C.
