Hand-off views
==============

The views of release 1.1 did not time function mode as sign-off does. The
views rule passed ``MODE=func``, which ``flow/views.tcl`` never read, and set no
``SCAN_ENABLE``, so ``vfe_func.sdc`` had no case analysis on ``scan_en`` and
the Liberty views were characterised with it free. ``flow/views.tcl`` also ran
``extract_parasitics``, which only stores RC in the database, and then read the
SDC, so ``at_mean_arrival`` chose the port reference register on clock
latencies without wires. The fix gives the function-mode views
``SCAN_ENABLE=0`` and reads the final layout's SPEF before the SDC.

A first version of the fix still failed the new views check in shift mode.
OpenSTA passes no clock edge through a clock gate whose test enable is held at
1, so with ``scan_en`` high the registers behind the gates had no arrival and
the reference was chosen among the rest. ``flow/views.tcl`` now sets the
SDC's case analysis only after the SDC has chosen the register.

Builds
------

The final databases of A, B and C were rebuilt from commit 5b9f814 (release
1.1, whose flow for A and B is that of release 1.0) in a fresh clone with an
empty build folder, at 8 threads, with ``make gds``, ``make b-gds`` and
``make c-gds``. At commit 835c600 of this change the stage stamps of that
build read the same (``tools/stamps.mk``, ``STAMPS SAME``): all 14 of A, B's
``b-synth``, ``b-cones`` and ``b-eco``, and all 15 of C. B's ``b-source``
stamp reads changed, because the documents that it copies changed; its
synthesis stamp hashes only the RTL and the script.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - stepping
     - final database against the release
     - sign-off timing of it (``--only timing``)
   * - A
     - final DEF MD5 9221958e...; detailed route 345,142 um, 0 markers, as
       in release 1.0
     - PASS, setup +8.8 ps, hold +8.5 ps, as released; 640 s, 3.1 GB at
       ``-j 2``
   * - B
     - re-synthesis byte for byte the released netlist (sha256 858e2e28...);
       final DEF MD5 59adf7d8...
     - PASS, setup +8.8 ps, hold +8.5 ps, 33,826 endpoints, as recorded for
       ``vfe_b``; 540 s, 3.0 GB at ``-j 3``
   * - C
     - final DEF byte for byte that of release 1.1 (MD5 c32370fa...)
     - PASS, setup +16.2 ps, hold +5.1 ps, as released; 645 s, 2.5 GB at
       ``-j 2``

The sign-off runs (``signoff run CONFIG --only timing --out
build/signoff/NAME_timing``) ran outside the routing lock: A's beside C's
second ECO round and C's beside B's ECO routing, each on two sessions at a
time, with 20 GB or more of memory free whenever it was read. B's ran beside
B's views only. The routing sessions, one at a time under the lock, took
1,988 s (A) and 2,581 s (C) in detailed routing, 2,507 s and 2,179 s in the
first ECO rounds, 1,444 s and 2,155 s in the second, and 1,082 s for B.

Before and after
----------------

On A's final database, the views of the release-1.1 rules (run with the
views script of 5b9f814 into a scratch folder) and those of ``make views``
after the fix:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release-1.1 rules
     - after the fix
   * - ``vfe_func.sdc``: ``scan_en``
     - free
     - ``set_case_analysis 0``
   * - function-mode reference of the 729 port delays
     - ``u_suppress.centre[0]``, 10.7 ps after the mean at SS
     - ``u_line_buffer.g_bank[4].read_word[48]``, at the mean
   * - shift-mode reference
     - ``spare_69_flop_0``, 2.8 ps before the mean
     - ``u_line_buffer.g_bank[4].read_word[48]``
   * - ``vfe_slow.lib``: ``scan_en``
     - setup 338 / 377 ps and hold 149 / 134 ps (rise / fall) to ``clk``
     - no arc; every other line of the file is the same

The offsets are the register's clock arrival, midway between early and late,
against ``mean_clock_arrival clk`` on the final SPEF with the views' SDC. The
sign-off timing chose ``u_line_buffer.g_bank[4].read_word[48]`` at SS in both
modes, ``u_descriptor.delayed_twice[14]`` at TT and
``u_harris.merge_trace_square[16]`` at FF. The register of the views lies
0.35 ps from the TT mean and 0.55 ps from the FF mean.

The views check on the release-1.1 views::

    CHECK views: FAIL vfe_func.sdc holds scan_en at nothing, not 0; func port reference
      u_suppress.centre[0]$_DFF_P_/CLK against sign-off's u_line_buffer.g_bank[4].read_word[48]$_DFF_P_/CLK;
      shift port reference spare_69_flop_0/CLK against sign-off's u_line_buffer.g_bank[4].read_word[48]$_DFF_P_/CLK; ...

on the first version of the fix::

    CHECK views: FAIL shift port reference spare_13_flop_1/CLK against sign-off's
      u_line_buffer.g_bank[4].read_word[48]$_DFF_P_/CLK; func port reference ...

and on the views of ``make views`` (lines cut)::

    CHECK views: PASS func port reference u_line_buffer.g_bank[4].read_word[48]$_DFF_P_/CLK;
      func FF u_harris.merge_trace_square[16]$_DFF_P_/CLK; func TT u_descriptor.delayed_twice[14]$_DFF_P_/CLK;
      shift port reference u_line_buffer.g_bank[4].read_word[48]$_DFF_P_/CLK; ...

``make check-views-bad`` failed the check as planted (``holds scan_en at
nothing, not 0; func port reference u_planted/CLK``).

The views of B and C
--------------------

``make b-views`` and ``make c-views`` wrote B's and C's views with the same
rules. The views check passed on both against their sign-off timing (lines
cut)::

    CHECK views: PASS func port reference u_descriptor.delayed_once[14]$_DFF_P_/CLK;
      func FF u_harris.merge_trace_square[27]$_DFF_P_/CLK; func TT u_descriptor.delayed_once[30]$_DFF_P_/CLK;
      shift port reference u_descriptor.delayed_once[14]$_DFF_P_/CLK; ...                      (B)
    CHECK views: PASS func port reference u_harris.bb_low[3]$_DFF_P_/CLK;
      func FF u_line_buffer.g_bank[5].write_word[27]$_DFF_P_/CLK; func TT u_line_buffer.g_bank[3].read_word[19]$_DFF_P_/CLK;
      shift port reference u_harris.bb_low[3]$_DFF_P_/CLK; ...                                  (C)

B's database differs from A's only in the rewired nets, yet the register
nearest the mean at SS is another one, and sign-off chose the same. The
release-1.1 rules were
run again on C only. They gave ``u_line_buffer.g_bank[4].write_word[100]``,
12.6 ps before the mean at SS, as function-mode reference, and
``spare_0_flop_0``, 16.0 ps before it, in shift mode, and the check failed on
them as on A's. C's ``vfe_slow.lib`` of those rules had ``scan_en`` arcs of
setup 325 / 321 ps and hold 124 / 136 ps, and no other difference.

.. list-table:: Offset of the views' reference register from each corner's mean arrival (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - stepping
     - SS
     - TT
     - FF
   * - A
     - 0.0
     - +0.35
     - +0.55
   * - B
     - 0.0
     - +0.45
     - +0.23
   * - C
     - +0.02
     - -0.24
     - -0.06

``make c-check-views-bad`` failed as planted. ``check-views-b`` first read
``build/signoff/vfe_b`` whatever folder was given, because its sub-make set
``VIEWS_SIGNOFF`` itself; it now takes ``B_VIEWS_SIGNOFF``.

Unconstrained endpoint in CI
----------------------------

On the spares database of the same build, with the function-mode SDC less the
output delays of ``m_axis_kp_tlast``, the check of 5b9f814 passed with one
unconstrained endpoint in its report::

    Warning: There is 1 unconstrained endpoint.
      m_axis_kp_tlast
    PASS: constraints, macros and supplies

After the fix it prints ``FAIL unconstrained endpoints: 1``, and ``make
check-unconstrained-bad`` passes. ``.ci/run`` at commit 52d30f0, in a fresh
clone with an empty home folder, gave ``ci: 13 passed, 0 failed`` in 24 min 51
s, beside C's detailed routing, and the same at commit 74a634b, with the views
changes, in 20 min 7 s on an otherwise idle machine.

Not run
-------

The full sign-off command was not run on the rebuilt databases, and neither
were the own checks other than ``check-views``; the layouts and their sign-off
runs are those of the releases. A's and B's views were written from their
rebuilt databases, not from the release-1.0 build itself, which no longer
exists.
