Global routing and clock-net layers
===================================

Global routing was judged on the database after the clock tree and its repair
(58,417 cells), with signals on M2 to M7 and layer adjustments of 0.45 on M2,
0.30 on M3, 0.25 on M4, 0.20 on M5 and 0.15 on M6 and M7.

First run: clock nets on every layer
------------------------------------

The first run, on an earlier build of the same tree, let clock nets use M2 to M7,
as signals do. It routed with no
overflow, but the leaf nets of the free-running branch, which reach spare flops
across the strip, went onto M2 and M3 and slowed by tens of picoseconds against
the tree's M5 estimate. A leaf buffer driving 31 sinks took 113 ps at the fast
corner, and hold at the fast corner fell to -45 ps (TNS -5,049 ps) before any
repair. Setup showed 1,147 failing endpoints, most of them ``scan_en`` into the
scan-enable pins of the flops.

Fix
---

Clock nets are now held to M4 to M7, the layers that the tree was estimated on.
The flow also stops repairing setup from ``scan_en``: the signed-off modes
either hold it low (function) or clock it at 5 ns (shift), and hold repair still
covers it.

.. list-table::
   :header-rows: 1

   * - after global routing, before repair
     - clock on M2 to M7
     - clock on M4 to M7
   * - overflow
     - 0
     - 0
   * - setup WNS, slow (ps)
     - -139.4
     - -109.6
   * - setup TNS, slow (ps)
     - -4,233
     - -1,789
   * - hold WNS, fast (ps)
     - -45.0
     - -6.0
   * - hold TNS, fast (ps)
     - -5,049
     - -48

Repair with global-route parasitics then left one failing endpoint (90 buffers
inserted, 305 cells resized, 202 hold buffers). The stage took 5.7 minutes and
2.5 GB on 8 threads.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              625571        157397           25.16%             0 /  0 /  0
    M3             1041624        231067           22.18%             0 /  0 /  0
    M4              873527        114741           13.14%             0 /  0 /  0
    M5             1004187         59083            5.88%             0 /  0 /  0
    M6              890619         64486            7.24%             0 /  0 /  0
    M7              953184          3520            0.37%             0 /  0 /  0

With no overflow, the busiest places were found by counting the route guides
that cross each 10 um tile against its raw track count (guides are a gcell wide,
so the count runs high). M2 is busiest in the logic strip from x = 140 to 220 um
and y = 40 to 60 um, under the Harris and descriptor logic, at about 70% of its
tracks, and M3 in the channel at x = 250 um, y = 90 to 100 um, between the score
buffer and the keypoint list, at the same level.

The one failing endpoint is ``rst_n`` into ``u_reset_sync.first_stage``, at
-109.6 ps against its 300 ps bound. Its input delay counts from the mean-arrival
register, and ``-ignore_clock_latency`` on the bound does not remove that
register's 375 ps of clock latency from the launch, so the port reaches the flop
at about 397 ps after 17 ps of buffer and wire. No placement or repair can close
it. The bound has since been raised to 500 ps, counted the same way, which
leaves the pin-to-flop wire about 150 ps.
