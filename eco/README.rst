Stepping B
==========

Stepping B is the metal-only respin of the vision feature extension unit. Its
sources are those of stepping A with the patches in this folder applied to a
copy, so the frozen RTL of stepping A stays as it is and ``make`` still
rebuilds A from it. The two changes below are the only differences.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - change
     - RTL
     - seen at the ports
   * - suppression tie-break
     - ``vfe_score_compare`` has the parameter ``OR_EQUAL``, which drives the
       kept net ``least_term`` with ``centre[0] | ~neighbour[0]`` instead of
       ``centre[0] & ~neighbour[0]``. ``vfe_suppress`` sets it on
       ``u_compare_east``, ``u_compare_south_west``, ``u_compare_south`` and
       ``u_compare_south_east``
     - of two neighbouring centres with equal scores, the earlier in raster
       order gives a record, where stepping A gives none
   * - sticky list-overflow flag
     - ``vfe_command`` has the register ``overflow_flag``, set by
       ``keypoint_dropped``, cleared by a ``STATUS`` write with bit 2 set and
       by reset, with the event winning over a clear in the same cycle
     - ``STATUS`` bit 2, ``OVERFLOW``

The rules are given in the specification (Suppression, Stepping B) and the
interface specification (Registers, Requests that meet, Steppings).

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - patch
     - files
   * - ``rtl.patch``
     - ``rtl/vfe_score_compare.sv``, ``rtl/vfe_suppress.sv``,
       ``rtl/vfe_command.sv``
   * - ``model.patch``
     - ``model/vfe_model.py``, ``model/test_model.py``, ``model/README.rst``
   * - ``tb.patch``
     - ``tb/vfe_tb.sv``, ``tb/vfe_tb_pkg.sv``, ``tb/README.rst``
   * - ``tests.patch``
     - ``tests/cases/generate.py``, ``tests/cases/README.rst``
   * - ``doc.patch``
     - ``doc/specification.rst``, ``doc/interface.rst``

``make b-source`` builds the sources of stepping B in ``build/b/src`` by
running ``eco/apply.sh build/b/src``. The script copies ``rtl/``, ``model/``,
``tb/``, ``tests/``, ``doc/``, ``tools/`` (the descriptor pairs that the model
reads), ``constraints/``, ``flow/config.mk`` and ``design.json`` into the
folder, and applies each patch with ``patch -p1 --fuzz=0``. It stops with an
error when a hunk does not apply, and it refuses a folder that holds anything
but an earlier copy of its own. It then runs ``tests/cases/generate.py`` in the
copy, because the case files follow the patched model. The sign-off command
reads every path from the repository root, so the copy's ``design.json`` and
the bench's case folder are rewritten to paths under ``build/b/src``.

Stepping B has the same top, files and clocks. Its bench runs are stepping A's
twelve, which is the most that the sign-off command allows, so the tests of
stepping B run inside two of them.

Physical patch
--------------

``eco/stepping_b.mk`` builds stepping B from stepping A's final database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - work
   * - ``b-synth``
     - stepping A's synthesis script on the patched RTL, ``build/b/synth/vfe.v``
   * - ``b-cones``
     - ``eco/changed_cones.py`` compares that netlist with A's final one and
       prints each changed cone over A's nets
   * - ``b-eco``
     - ``eco/stepping_b.py`` maps each cone onto the nearest free spares,
       checks the patched netlist against B's synthesis, routes only the nets
       whose pins changed with every other net held as special wiring, and
       splices those routes into A's layout. The router checks no corner
       spacing against special wiring, so after each routing a session of its
       own reads the spliced wiring as ordinary nets and runs the router's rule
       check (``drt::check_drc``) around the changed nets; the spots of markers
       on a changed net are blocked in a fresh routing session, which routes
       the changed nets again, up to eight times. It writes the changed nets
       to ``build/b/eco/changed_nets.txt`` beside its patch report
       ``patch.txt``
   * - ``b-gds``
     - fill, database, netlist, parasitics and GDS as for A, and a comparison
       of every held net's wiring with A's
   * - ``xor``, ``check-xor-bad``
     - ``tools/gds_xor.py`` on A's and B's GDS: nothing may differ at or below
       M1, and the changed area above is listed; the planted case moves one
       cell by a site
   * - ``m1-changes``
     - ``tools/m1_changes.py`` reads A's and B's final DEF and lists, for each
       changed net, the VIA12 cuts and M1 wires added and removed, in
       ``build/b/eco/m1_changes.txt``; it is a reading and judges nothing
   * - ``signoff-b``
     - the sign-off command with ``signoff/vfe_b.toml``, then the XOR, the M1
       reading and A's own checks on B's layout

The sign-off command's frozen check holds V0 and M1 of every net and the fill
as in A. Routing of the changed nets starts at M2, but each new connection to
a cell pin, which is on M1, needs a VIA12 cut, and the router adds short M1
patches of 4 nm at some of those cuts, so the check reports the changed nets on
M1. ``signoff/vfe_b.toml`` therefore names exactly those nets in the frozen
check's ``except`` list, one net per entry, with the reason: the 55 nets of
``changed_nets.txt``. The command fails if a listed name matches no change or
if any other net changes, so a rebuild that renames or adds a net fails. The
GDS XOR is what shows that the M1 mask and every layer below it are A's.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - where
     - cases
   * - ``model/test_model.py``
     - a tie at each of the eight neighbour positions, seen from both sides; a
       tie beside a higher score; a run of three on a row; runs down a column
       and a diagonal and a bent run; a 2 x 2 block; ties at the four edges of
       the keypoint range and in two corners; no two neighbours kept in random
       score grids; the probe frame of the interface specification;
       ``OVERFLOW`` clear with the list at 256, set by one drop, held over
       further drops and writes of the other bits, cleared by a write of 1,
       kept by a drop and a clear in one edge, kept by ``FLUSH``, cleared by
       reset, and absent in stepping A
   * - bench ``+test=corners``
     - case ``ties``: the same tie positions in an image, compared record by
       record with the model
   * - bench ``+test=list_full``
     - the overflow sequence of the testbench's own README: ``OVERFLOW`` clear
       with the list at 256, set by one drop, held, read twice, untouched by
       a write of ``0xFFFFFFFB``, cleared by a write of 4, a drop against a
       read of ``DROPPED_COUNT`` and against a clear at offsets 8 to 20,
       ``FLUSH``, and reset
   * - every bench run
     - ``STATUS`` against the register model after each case, so
       ``OVERFLOW`` must not be set without a drop

Results
-------

Stepping B's figures come from the copy made by ``eco/apply.sh`` and stepping
A's from a plain copy of the same sources. In each, the sign-off command's
function group (lock, design, bench, coverage, mutants) was run with a
configuration that names the copy's ``design.json``, includes the locked limits
and lists the macros and the scan inputs as ``signoff/vfe.toml`` does.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - stepping A, unchanged
     - stepping B
   * - ``python3 model/test_model.py``
     - 20 passed
     - 35 passed
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - coverage, lines and branches
     - 99.5% and 98.6%
     - 99.5% (424 of 426) and 98.6% (137 of 139)
   * - mutants, all and control
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20, the same draw
   * - workload figures (row, latency, queued latency)
     - 2048, 15, 16
     - 2048, 15, 16

The lock check had no locked files to compare against in the copy. The bench of
stepping B fails on stepping A's RTL, in ``+test=corners`` (a record that only
the tie-break keeps) and ``+test=list_full`` (``STATUS`` 0 after drops). The
faults tried by hand on the logic of stepping B are listed in the testbench's
README. Gate-level simulation, synthesis, equivalence, timing and the physical
respin of stepping B were not run from this folder.
