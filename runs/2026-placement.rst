Placement at the slow corner
============================

The flow through detailed placement (``make place``) was run on the full RTL,
first with the Harris window at 5 and then at 3. Timing is read at SS with
ideal clocks, with scan flops, clock gates, 5% derates and the 27 ps setup
uncertainty in. The milestone target was a WNS no worse than -45 ps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells placed
     - utilization
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - N = 5
     - 379b7fe
     - 56,104
     - 47.8%
     - +4.8
     - 0
     - ``u_harris.merge_trace_square`` to ``u_harris.weight_low``
   * - N = 3
     - f0344c2
     - 52,370
     - 48%
     - +8.0
     - 0
     - ``u_harris.a_term`` to ``u_harris.ab_low``

Lines from the N = 3 run (``detail_place.log`` and ``setup_paths.rpt``)::

    Startpoint: u_harris.a_term[6]$_DFF_P_
    Endpoint: u_harris.ab_low[20]$_DFF_P_
                                   8.0   slack (MET)
    Startpoint: m_axis_kp_tready (input port clocked by clk)
    Endpoint: u_keypoint_list.list_level[7]$_SDFF_PP0_
                                  11.3   slack (MET)
    Design area 21982 um^2 48% utilization.
    cells_L 51121 97.6%   cells_SL 14 0.0%   cells_R 1235 2.4%

Two faults were found and fixed on the way. Spare flops first all took one
arbitrary scan-enable net, which cost -11.5 ps on their scan-enable pins, and
the root of the scan-enable tree was far worse (-213 ps over 5,878 endpoints
at the start of repair); each spare cluster now takes the scan enable of its
nearest scan flop. Buffers added by port buffering, placement, resizing and
stitching had no supply connection until those stages ran ``global_connect``.

Not judged here: hold, the fast corner and the clock tree, which come with the
clock-tree stage, and the SRAM timing, which rests on typical-only views and
is an estimate.
