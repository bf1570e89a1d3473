Detailed routing and timing on extracted wires
==============================================

Detailed routing ran on the database of the N = 3 outline after the clock tree
and global routing (56,624 cells before fill), with 8 threads, signals on M2 to
M7 and clock nets on M4 to M7.

Rectangle-only rule at the clock pin
------------------------------------

The first run ended with three markers, all on the clock's port net at the pin::

    violation type: Rect Only
        srcs: net:clk
        bbox = (2.6400, 0.0960) - (2.6640, 0.1440) on Layer M5

The trunk's double-width rule had been put on the port net too, and the wide
wire joining the narrower M5 pin left L-shaped metal. The clock tree stage now
starts the rule at the first trunk buffer's output. The next run converged to
no marker.

.. list-table::
   :header-rows: 1

   * - run
     - markers after iteration 0
     - final markers
     - time
     - peak memory
   * - wide rule on the port net
     - 8,400
     - 3
     - 26.8 min
     - 25.4 GB
   * - wide rule from the first trunk buffer
     - 8,501
     - 0
     - 22.0 min
     - 25.6 GB

Two routing runs at 25 GB each do not fit in the 47 GB of the machine: one
was stopped by the system in its second iteration when they overlapped.

Timing on extracted wires
-------------------------

The final stage extracts the routed wires and reads the SPEF at both corners.
Setup, which global routing had left at +4.8 ps, and hold at the input ports
both moved.

.. list-table::
   :header-rows: 1

   * - figure
     - global route, estimated
     - routed, extracted
   * - setup WNS, slow (ps)
     - +4.8
     - -13.6 (TNS -21.8)
   * - hold WNS, slow (ps)
     - +25.2
     - -21.0
   * - hold WNS, fast (ps)
     - -15.3 against the 40 ps tighter port hold
     - -18.0 (TNS -35.6)
   * - register insertion delay, slow (ps)
     - 347.2
     - 328.3
   * - register skew, slow (ps)
     - 46.8
     - 61.2

The hold misses are the scan inputs into the first flop of a chain
(``scan_in[4]`` into ``spare_31_flop_0`` at the slow corner). An input's hold
counts from the register nearest the mean clock arrival, not from a clock path
that it shares with the capture flop, and the extracted tree is 20 ps faster
than its global-route estimate on average but not evenly. Global routing
repairs hold on the inputs against a 40 ps tighter input delay for that reason,
which was not enough.

A repair on the extracted wires found 2 setup and 21 hold endpoints, inserted
21 hold buffers and swapped 5 cells to SLVT, which left 71 nets to route again.
The incremental detailed route of that trial stopped eight minutes in with
``DRT-1231`` (a pin without an access point) on untouched nets. The ``eco``
stage does this repair with every other cell locked, and found 31 hold and 2
setup endpoints (56 hold buffers, 8 cells resized) on the same database.

Not checked here: the full sign-off run on the final GDS.
