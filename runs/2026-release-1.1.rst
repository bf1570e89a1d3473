Release 1.1: stepping C from a fresh clone, steppings A and B by their stamps
============================================================================

Release 1.1 adds stepping C to steppings A and B of release 1.0. The release
commit is edf6675.

Stepping C
----------

``make c-release`` of commit edf6675, in a fresh clone with an empty build
folder, at 8 threads (``THREADS`` of ``flow/config.mk``). The target builds C
from its sources to the GDS (``make c-gds``), runs the sign-off command on
``signoff/vfe_c.toml`` and then under ``--release`` into a folder of its own,
and beside them C's own checks, their planted faults and C's views, and ends
with ``RELEASE PASS`` or ``RELEASE FAIL``. It started at 06:37.

Its stages came out as those of the development build (record Stepping C:
routing, ECO rounds and sign-off) as far as they were compared while it ran:
the netlist and the databases from the floorplan through the clock stage byte
for byte; the global-route and detailed-route databases differ in bytes (the
detailed-route one not in size), while their reports, every intermediate
marker report of detailed routing and the extracted SPEF of the routed wires
(its date line aside) are the same.

The run had not ended when this part of the record was written.

Steppings A and B
-----------------

The issue allows A's and B's 1.0 figures to stand if their inputs are
unchanged since 0cf5323, shown by the stage stamps. At edf6675, in a clone
whose build folder was a hard-linked copy of the release-1.0 build, the stamp
comparison (``make -n -f tools/stamps.mk ... stamps``, which builds nothing)
read::

    STAMP same build/stamps/synth
    STAMP same build/stamps/floorplan
    STAMP same build/stamps/pins
    STAMP same build/stamps/pdn
    STAMP same build/stamps/global_place
    STAMP same build/stamps/spares
    STAMP same build/stamps/resize
    STAMP same build/stamps/detail_place
    STAMP same build/stamps/cts
    STAMP same build/stamps/global_route
    STAMP same build/stamps/detail_route
    STAMP same build/stamps/eco
    STAMP same build/stamps/eco2
    STAMP same build/stamps/final
    STAMP CHANGED build/stamps/b-source
    STAMP same build/stamps/b-cones
    STAMP same build/stamps/b-eco
    STAMP same build/stamps/b-final
    STAMP same build/stamps/b-gds
    STAMPS SAME

(``b-source`` was not among the stamps named, and the lines of ``b-synth``,
which hashes the ``b-source`` stamp file, are left out.) B's source stamp
hashes the documents and tools, which changed, so B's synthesis would run
again. That synthesis, run at edf6675 in a separate build folder
(``make b-synth``), wrote the released netlist byte for byte (sha256
858e2e28706d5f0dfd289175058af1f497aa1493e33efdf5384edaed0ef810fb), and B's
later stamps hash that netlist. With ``flow/eco_route.tcl`` of 42aa837 put in
place of the current one, the same comparison had read ``STAMP CHANGED`` for
``eco`` and ``eco2`` and ``STAMPS CHANGED`` (at 589a5f7).

Since 0cf5323 the own checks changed (``checks/utilization.py`` gained
``--target`` and ``--outline``; ``checks/checks.mk`` takes the target, the
clock-tree databases, the feed-point file and the utilization fault from make
variables). They were run again at edf6675 on the release-1.0 build of A
(``make checks``) and of B (``make checks BUILD=build/b``), each with a work
folder outside that build, and all passed:

A::

    CHECK scan_shift: PASS stage final, 7719 scan flops, ...
    CHECK reset_four_state: PASS synth: 0 unknown outputs, ...; final: 0 unknown outputs, ...
    CHECK clock_tree: PASS insertion/skew ps (limits 350/80): ...
    CHECK slvt_share: PASS stage final, SLVT 2.81% of 60278 cells (limit 28%), ...
    CHECK utilization: PASS floorplan starting 46.03% (target 46 +- 1), ...
    CHECK spare_cells: PASS stage final, free spares 2.26% of cell area (at least 2%), ...
    CHECK power_sources: PASS
    CHECK compare_least: PASS synth: bit 0 only through least_term in all 8 comparators; ...

B::

    CHECK scan_shift: PASS stage final, 7719 scan flops, ...
    CHECK reset_four_state: PASS ...
    CHECK clock_tree: PASS ...
    CHECK slvt_share: PASS stage final, SLVT 2.81% of 60278 cells (limit 28%), ...
    CHECK utilization: PASS floorplan starting 46.03% (target 46 +- 1), ...
    CHECK spare_cells: PASS stage final, free spares 2.24% of cell area (at least 2%), 2.13 um2 of spares in use, ...
    CHECK power_sources: PASS
    CHECK compare_least: PASS ...

The sign-off command was not run again on A or B, and ``make release`` was not
run for release 1.1.

CI
--

``.ci/run`` from a fresh clone of 5bfd0ae with an empty ``HOME``: ``ci: 12
passed, 0 failed``, 1,462 s over its steps.
