Sign-off run 1: the first routed database
=========================================

The first full ``signoff run signoff/vfe.toml`` ran on the routed database of
``HARRIS_SIZE`` 3 (flow of commit 0f99c89, before the ECO stage existed), with
six cores, in about 25 minutes. Verdict: SIGNOFF FAIL, 18 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, bench, coverage, mutants, size, placement, macros, grid,
       routing, drc, lvs, corners, electrical, sdc, constrained, exceptions
     - pass
     -
   * - gatesim (final netlist), equiv, rtl, structure, crossings, power, ir
     - could not run
     - the netlist has cells named like nets (``clock_delay4493``), which Yosys
       refuses
   * - slack
     - fail
     - setup -13.9 ps at SS (2 endpoints, ``cmd_valid`` into the command unit);
       hold -21.2 ps at SS and -17.4 ps at FF (2 to 6 endpoints, ``scan_in`` into
       the heads of the chains)
   * - clocks
     - fail
     - clock-pin slew at TT up to 79 ps against 60, on 52 of 7,719 pins
       (``u_keypoint_list.list_level`` and its neighbours)
   * - parasitics
     - fail
     - 90 of 60,159 nets reported with partial parasitics, among them the 16
       ``scan_in[*]_buffered`` nets; the routing check finds no open, and the
       SPEF of ``scan_in[4]_buffered`` holds a full resistor chain from driver to
       load, so the cause is not found yet
   * - record
     - fail
     - no ``runs/signoff.csv`` yet

Lines from the report::

    fail setup/func/SS: -0.013944 ns (at least 0), cmd_valid to u_command.ready_register$_SDFF_PP1_/D; 2 of 16704 endpoints miss
    fail hold/func/SS: -0.021228 ns (at least 0), scan_in[4] to spare_31_flop_0/SI; 2 of 16703 endpoints miss
    fail slew/func/TT: 79.349 ps (at most 60), u_keypoint_list.list_level[6]$_SDFF_PP0_/CLK; 52 of 7719 pins over
    figures: drc_violations=0 router_violations=0 clock_latency_ns=0.302 clock_skew_ns=0.061 port_skew_ns=0.035

The fixes that followed: an ECO stage on the routed database renames the tree's
delay buffers away from their nets' names and repairs setup and hold on
extracted wires with every other cell locked (its first two versions sent the
router to over 500,000 violations, because extraction in the same session
rewrote the router's patches and, before that, because legalization moved
routed cells). The clock-pin slew and the partial parasitics are still open.
