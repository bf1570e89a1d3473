Sign-off run 3: after the ECO
=============================

Sign-off run 3 is the full ``signoff run --record`` on the layout after the ECO
stage (flow of commit aead02f, ``HARRIS_SIZE`` 3), with ten cores, in about
17 minutes. Verdict: SIGNOFF FAIL, 24 checks passed; ``runs/signoff.csv``
holds its figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, power, ir, drc, corners,
       slack, electrical, sdc, constrained, exceptions, goals
     - pass
   * - routing, lvs, parasitics
     - fail: one clock-trunk net open
   * - clocks
     - fail: clock-pin slew at TT

Lines from the report::

    fail opens: 1 of 60202 signal nets open: net4491 (wire4491/Y on M1 at 9.488 3.276 um does not reach wire4490/A)
    fail rules/Min_Area/M3: 2 in routing/violations.txt: net4491 at 9.801 11.196 um, net4491 at 9.801 3.465 um
    fail slew/func/TT: 79.66 ps (at most 60), u_keypoint_list.list_level[6]$_SDFF_PP0_/CLK; 54 of 7719 pins over
    figures: setup_slack_ns=0.016328 hold_slack_ns=0.002575 power_mw=109.59 ir_drop_pct=2.25 clock_latency_ns=0.286 clock_skew_ns=0.061

The open net runs between two trunk buffers near the clock pin. Sign-off run 2,
on the same detailed route without the ECO, found no open, so the ECO made it:
it unlocks resized cells for legalization but cleared only the signal nets near
them, and a resized trunk buffer that moved kept its old clock wire. The ECO
now routes every net of a new or resized cell again; that version had not been
signed off when this record was written.

The clock-pin slew at TT comes from leaf nets of the free-running branch around
the keypoint list, which reach spare flops across the strip; the tree stage
builds clusters of 30 within 60 um and has no slew repair. Smaller clusters or
larger leaf buffers are the next step.

The project's own checks (``make checks``) on the same layout all pass::

    CHECK scan_shift: PASS stage final, 7719 scan flops, chain lengths 482 to 483
    CHECK reset_four_state: PASS synth: 0 unknown outputs ...; final: 0 unknown outputs
    CHECK clock_tree: PASS ... final slow func 320/65, final typical func 248/51, final fast func 211/45
    CHECK slvt_share: PASS stage final, SLVT 2.53% of 60023 cells (limit 28%)
    CHECK utilization: PASS floorplan starting 46.03% (target 46 +- 1), final 49.82%
    CHECK spare_cells: PASS stage final, spares 2.27% of cell area, 56 spare gates within 30 um of the comparators, farthest logic cell 28.7 um
