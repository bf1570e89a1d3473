Design checks
=============

The sign-off command judges function, equivalence, timing, layout and the
decks. Scripts in ``checks/`` measure the targets that it does not: scan
shift through every chain, the four-state reset, the clock tree, the SLVT share,
utilization as the plan counts it, and the spare cells. Two more hold the
comparators' bit-0 structure that stepping B patches, and the committed
IR-drop feed points, to the design as built. Each reads the build
products in place and prints one line::

   CHECK name: PASS|FAIL figures

A check exits non-zero when it fails, and also when it cannot run: a missing
database or netlist, a tool that is not installed, a time-out, or a tool output
in which an expected figure is missing all count as failures.

``make checks`` runs them all and fails if any failed, and ``make check-NAME``
runs one. ``make checks-bad`` runs every check again on a planted fault, and
passes only when each check fails for the reason planted. ``make c-checks``
and ``make c-checks-bad`` do the same for stepping C, in the build folder of C
and with its settings. Tool logs, generated netlists and simulations go to
``$(BUILD)/checks`` (``CHECKS_WORK`` moves them). OpenROAD runs with four
threads.

.. list-table::
   :header-rows: 1
   :widths: 15 27 22 36

   * - target
     - reads
     - limit
     - planted fault (target ``-bad``)
   * - ``check-scan-shift``
     - netlist of the latest placed database
     - every chain passes a pattern, every scan flop on a chain
     - the scan input of one flop tied low (``--break-chain``)
   * - ``check-reset``
     - ``synth/vfe.v``, and the final netlist once it exists
     - no control output unknown from cycle k+1
     - the register behind ``rsp_valid`` takes its own output as next state
       (``--unreset``)
   * - ``check-clock-tree``
     - ``cts/vfe.odb``, and ``final`` (or ``detail_route``) with parasitics
     - insertion 350 ps, skew 80 ps
     - one leaf clock buffer given 200 ps, fast corner, function mode
       (``--plant-delay``)
   * - ``check-slvt``
     - the latest placed database
     - SLVT at most 28% of cells
     - 30% of the LVT cells swapped to SLVT (``--swap``)
   * - ``check-utilization``
     - ``floorplan``, ``detail_place`` and ``final`` databases
     - starting utilization within one point of ``CORE_UTILIZATION``
     - for A, the cell area of the floorplan grown by 20% (``--grow``), and
       for C, the floorplan judged on the core of A (``--outline``)
   * - ``check-spares``
     - the latest placed database
     - 2% of cell area, 30 um reach, 40 gates at the comparators
     - the spares of the third macro channel left out (``--drop-channel``)
   * - ``check-compare-least``
     - ``synth/vfe.v`` and ``final/vfe.v``
     - in each of the eight comparators, ``least_term`` is the only path from
       bit 0 of its inputs to ``greater``
     - the synthesis without the kept module, in which ABC folds the term into
       the chain's next stage
   * - ``check-power-sources``
     - ``final/vfe.odb``
     - ``signoff/vfe.power.toml`` (for C ``signoff/vfe_c.power.toml``) equal
       to the feed points that ``flow/ir_sources.py`` writes from the final
       grid
     - the first feed point moved to x = 1 um in a copy of the file

``make check-views`` reads the hand-off views' SDC of both modes and the
constraints that the sign-off command read at SS in its run on the same final
database (``timing/MODE/SS/effective.sdc`` in the run's output folder,
``VIEWS_SIGNOFF``). It fails unless the function-mode SDC holds ``scan_en`` at
0 and each mode's SDC names the same port reference register as sign-off, and
it reports the registers that sign-off chose at the other corners. It needs
both the views and that run, so ``make release`` runs it after them, for
A and for B (``check-views-b``), and ``make c-release`` runs ``c-check-views``;
``make checks`` does not run it. Its planted fault (``check-views-bad``) is a
copy of the function-mode SDC without the case analysis and with another
reference register.

The latest placed database is the last of ``spares``, ``resize``,
``detail_place``, ``cts``, ``global_route``, ``detail_route`` and ``final`` that
exists in the build folder.

Scan shift
----------

The netlist is written from the database and simulated in Verilator with
``scan_en`` held at 1 and the clock at 200 MHz. Every ``scan_in`` bit carries a
random stream for as many cycles as there are scan flops, plus 256. A chain of
length L shows each input bit at its ``scan_out`` L cycles later. Because
``SDFH`` has only an inverted output, the bit is inverted when L is odd, and
the check accepts either polarity. The length found for each chain is printed,
and their sum must equal the number of scan flops in the netlist.

Combinational cells take the platform's RVT models under their own flavour's
name. Verilator reads no UDP tables, so the scan flops, plain flops and clock
gates take small behavioural models instead.

Four-state reset
----------------

Icarus simulates the netlist with every flop and SRAM word unknown at the start.
``rst_n`` is low for exactly two rising edges (k = 2), the minimum length that
the interface description gives under Reset. The handshake outputs
``s_axis_pix_tready``, ``cmd_ready``, ``rsp_valid`` and ``m_axis_kp_tvalid``
must be low in cycles 1 and 2 and known from then on, and ``m_axis_kp_tlast``
must be known from cycle 3. From cycle 3 four pixel beats and a ``READ`` of
``ID`` are offered. The check fails unless the beats and the command are
accepted and the reply carries the identifier.

Cells take the platform's Verilog models, whose flops and clock gates start
unknown. The platform's SRAM models OR the write data into the stored word, so
a word that starts unknown stays unknown after a write. ``checks/sram_models.v``
replaces the word instead, as the macro does.

Clock tree
----------

OpenROAD reads each database at every corner (SS, TT and FF libraries, SRAMs
at their typical view) in both modes, with the SDC of the mode and clocks
propagated. The targets are nominal figures of the tree, so the SDC's OCV
derates are removed. The clock-tree database takes parasitics estimated from
placement, with clock wires on the flow's clock layer (``CLOCK_WIRE_LAYER``).
The final database takes its SPEF, and a routed database without one is
extracted once with the platform's rules. The rising arrival is read at every
register clock pin (scan flops and plain flops, not clock gates). OpenSTA
passes no clock edge through a clock gate whose test enable is held at 1, so
the shift mode is measured with its case analysis on ``scan_en`` lifted; the
clock path is the same cells and wires in both modes. The clock-tree database
is reported only, and the routed one is judged once it exists.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - definition
   * - insertion
     - latest arrival over the register clock pins, at most 350 ps
   * - skew
     - latest minus earliest arrival over the same pins, at most 80 ps
   * - SRAM lead
     - mean register arrival minus the arrival at each SRAM clock pin, reported
       against the intended 60 ps and judged by the timing sign-off
   * - clock slew
     - worst slew at every pin of every clock net, against the SDC's
       ``set_max_transition -clock_path`` limit when the SDC sets one

A register clock pin that has no clock arrival in some mode fails the check.

SLVT share
----------

Every placed standard cell is counted by the suffix of its master name
(``_L``, ``_SL`` or ``_R``). Taps, fill and decap cells are not counted, and
spare cells are. The share without the spares is printed as well, and both must
be at most 28%.

Utilization
-----------

Utilization is standard-cell area plus macro area over core area. Taps, fill
and decaps are not counted. The core was sized before the scan flops replaced
the plain ones, so on the floorplan database the starting figure counts each
``SDFH`` at the area of the ``DFFHQN`` of the same drive and flavour. It must lie
within one point of the figure set for the floorplan, ``CORE_UTILIZATION``.
This is 46% for A and B, whose core was sized for it, and 55% for C, whose
outline is set by its area goal and gives 54.9%. The figure with the scan
flops, and the figures on the placed and final databases, are reported.

The planted fault differs by stepping. For A the floorplan's cell area is grown
by 20%. For C, the cell and macro area of the floorplan is divided by the
area of the core of A (302.4 x 151.2 um), which brings the figure close to the
46% of A and far outside the band of C.

Spare cells
-----------

Spares are found by the names that the spare-cell step gives them
(``spare_N_tie``, ``spare_N_flop_M`` and the gates ``spare_N_nand2``, ``_nor2``,
``_inv``, ``_aoi22``, ``_oai21``, ``_ao22`` and ``_xnor2``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - definition
   * - area share
     - area of every spare cell over the standard-cell area, taps, fill and
       decaps excepted, at least 2%
   * - reach
     - distance between cell centres from each logic cell to the nearest spare
       gate, at most 30 um, reported for the logic strip, each macro channel and
       the rest of the macro row
   * - comparators
     - spare gates within 30 um of some cell of ``u_suppress.u_compare_*``, at
       least 40

The logic strip lies below the macro row. A macro channel is a gap of more than
2 um between neighbouring macros.

``make margins`` reports what stepping B needs of stepping A, on the final
database and the sign-off command's parasitics, with the slow and the fast
corner each loaded in a session of its own: setup slack through the eight
comparators against the tie-break patch on the nearest spare ``NAND2``, setup
slack of the reply-data register of ``STATUS`` bit 2 and of the list's drop
strobe, hold at the spare flops that the flag would use, and the load margin of
every net that the patch taps. It is a report, not a pass or fail check; it
fails only when a section cannot be computed.
