Second ECO round, and the rule check of stepping B's routing
============================================================

Two failures were left after the clock-trim build of the 7d650e3 layout (flow
of commit 0b214eb, record ``2026-closure-tree-and-grid.rst``): one hold endpoint
of stepping A at FF, and 14 corner-spacing markers in stepping B's routing.

Hold at FF, -0.2 ps
-------------------

The sign-off command's worst hold path, as the flow's final report gave it::

    Startpoint: u_record_out.first_beat$_SDFF_PP0_
    Endpoint: u_harris.g_slot[6].entry[13]$_DFF_P_
      194.1 ^ u_record_out.first_beat$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      235.3 v u_harris.g_slot[6].entry[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      145.7 ^ delaybuf_13_clk/Y (BUFx12f_ASAP7_75t_SL)
      178.1 ^ clkbuf_leaf_12_clk/Y (BUFx8_ASAP7_75t_SL)
      204.9 ^ u_harris.g_slot[6].u_slot_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
      229.6 ^ u_harris.g_slot[6].entry[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.2   slack (VIOLATED)

The path is a flop's output straight into the next chain's scan input, with no
hold buffer. The ECO round had repaired every endpoint to +10.03 ps. The
capture clock hangs on ``delaynet_13_clk``, the net to which the clock trim had
moved ``u_fast.u_snapshot_gate.u_icg``. The trim drops the wires of the nets it
changes, so the round timed that net without its wire and saw the capture
clock early; once the net was routed again, the capture came later and the
margin was gone.

``flow/eco2.tcl`` is a second round in a stage of its own: it extracts the
first round's routing, so every net has its wires, repairs what is under 5 ps
of hold or 2 ps of setup, and routes again only if it changed a cell. On the
trimmed build's ECO database (run of commit b22002a, stages ``eco2`` and
``final``, then the sign-off command with ``--only slack,clocks``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first round only
     - with the second round
   * - hold, FF, sign-off command
     - -0.2 ps
     - +8.5 ps
   * - setup, SS, sign-off command
     - +10.1 ps
     - +8.8 ps
   * - endpoints under 5 ps of hold in the flow's extraction
     - 2 (-0.2 ps worst)
     - 0
   * - cells added, nets routed again
     -
     - 2 hold buffers, 226 nets
   * - router markers after the round
     - 0
     - 0
   * - stage time, 8 threads
     -
     - 1,661 s, 30.0 GB

The clock figures were unchanged in the sign-off command's clocks group (10 of
10 items): latency 310.3 ps and skew 55.5 ps at SS, clock-pin slew 48.0 ps.

Stepping B: corner spacing
--------------------------

Stepping B's sign-off on the 7d650e3 layout failed routing on 14
corner-to-corner markers (20 nm on M2 and M3) between the 55 rerouted nets and
their neighbours, and DRC on six of them. The routing session holds every other
net as special wiring, and the router checks no corner spacing against special
wiring, so it reported none. Most of the markers sit at a route patch (a
``RECT`` in the DEF) at a wire end of a changed net, one track from a
neighbour's wire end.

Two tries, both on the changed nets of that layout:

1. Blockages over the marker spots, added to the same routing session before
   it routed the changed nets again: the same 14 markers came back at the same
   spots. The router in that session did not take the new blockages into
   account.
2. ``eco/stepping_b.py route`` now drives fresh sessions. Each routes the
   changed nets with every spot found so far blocked on its layer; a session of
   its own (step ``check``) reads the spliced wiring as ordinary nets, as the
   sign-off command's routing check does, and runs the router's rule check
   (``drt::check_drc``) in windows 1 um around the changed nets. On the
   unchanged routing it found exactly the 14 markers of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - routing
     - markers on a changed net
     - other markers in the windows
   * - 1
     - 14
     - 9
   * - 2
     - 4
     - 9
   * - 3
     - 0
     - 9

The nine other markers are between nets that B does not touch, and the sign-off
command's routing check of stepping A did not report them. The three routings
and checks took about 14 minutes at 4 threads; the held-wiring comparison with
A's DEF then passed (every net but the 55 changed ones, the cells, pins and
supplies as in A). On that stepping B, fill and GDS as in ``make b-gds``, the
sign-off command's routing group passed (5 of 5 items) and its DRC deck found no
judged marker (run of commit b22002a, ``--only routing,drc``).
