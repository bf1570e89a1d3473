Sign-off run 2 and the ECO on the routed database
=================================================

Sign-off run 2 is the full ``signoff run`` on the layout rebuilt from the clock
tree at commit f90af91, in which the tree no longer names nets like cells, and
still without the ECO stage (fill and GDS from the detailed route). It ran from
a separate checkout of that commit with its own build folder, so that the ECO
could run beside it. Verdict: SIGNOFF FAIL, 21 checks passed; equivalence, the
RTL comparison and gate simulation of the final netlist now pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - structure
     - fail
     - ``cmd_data[47:40]`` unread and ``rsp_data[47:43]`` constant, both as the
       interface specifies (a reserved field and the top bits of a 3-bit status);
       listed under ``[[allow]]`` with that reason
   * - crossings
     - fail
     - the shift-mode ``[[crossing]]`` entry for ``rst_n`` matched nothing, since
       only function mode has that crossing; removed
   * - power, ir
     - could not run
     - ``the parasitics do not fit the layout (instance scan_in\[4\]_buffer:Y not
       found)``. The scan stage names its port buffers and their nets with plain
       brackets, which the netlist and SPEF read as bus bits; the finish stage
       now renames them (``scan_in_4__buffer``)
   * - parasitics
     - fail
     - 90 nets with partial parasitics: the same port buffers' nets, by the same
       cause
   * - slack
     - fail
     - setup -14.8 ps (2 endpoints), hold -21.3 ps at SS and -17.7 ps at FF
       (2 to 8 endpoints), as in run 1
   * - clocks
     - fail
     - clock-pin slew at TT up to 79 ps against 60 on 52 pins, as in run 1

The ECO stage then ran on the rebuilt detailed route. On extracted wires it
found 2 setup and 26 hold endpoints, resized 7 cells, added 26 hold buffers and
routed again with every other cell locked. Its first two versions failed: the
first moved routed cells in legalization, and the second extracted parasitics
in the same session, which rewrote the router's patches; both left the router
at over 500,000 markers. The version that ran also stopped once on a pin
without an access point (DRT-1231) before it cleared the nets near new cells.
Tap cells have a fixed placement status, so it counted them as new and routed
19,704 nets again, more than needed; routing still ended with no marker.

.. list-table::
   :header-rows: 1

   * - figure (flow's extracted timing)
     - before the ECO
     - after the ECO
   * - setup WNS at SS (ps)
     - -14.0
     - +16.3
   * - hold WNS at SS (ps)
     - -20.7
     - +15.6
   * - hold WNS at FF (ps)
     - -17.7
     - +2.6
   * - router markers
     - 0
     - 0
   * - clock insertion and skew at SS (ps)
     - 328 and 61
     - 312 and 61
