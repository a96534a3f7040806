Metal-only ECO flow
===================

The metal-only ECO flow (integration manual, section Metal-only ECOs) was
run with no change on both levels of release 1.0, on copies of the final
databases of run closing-3 (commit d46a252) in the build folder, named by
``ECO_START_DB``. Release 1.0 has no spare cells, so these runs exercise
every step but the cone copy and the routing. The stop on a missing spare
was seen on the same slice. A test copy of the slice with spares added
could not be routed, so the cone copy was not exercised. Every tool ran
with 4 threads.

No change (runs eco-metal-1 and eco-metal-2)
--------------------------------------------

``make eco-metal ECO_NAME=none`` applied no patch. Synthesis of the copied
RTL gave the release's ``1_2_yosys.v`` line for line but for the source
paths in its attributes, and the comparison found no changed endpoint
(lines of the slice's cone and route steps, again on commit 85ff6ce)::

    eco cones: 0 endpoints changed, 0 restructured but proved equal, 0 gates to copy, 0 nets of the start matched by proof
    [INFO FLW-0800] eco metal: 0 spare cells, 0 tie nets, 0 endpoints to patch
    [INFO FLW-0805] eco metal: 0 spares used, 0 dead gates cut, 0 nets removed, 0 nets to route

The router was not run, and the final report wrote a ``6_final.odb`` that
is byte for byte the start database (SHA-256 ``06112920`` for the slice,
which is also the database that release-2 judged, and ``7cf0e260`` for
the top). The slice's GDS has the release GDS's size, and the 1,134 bytes
that differ all lie in the dates of its 189 library and structure
headers.

The first runs, on commit 3875be0, took 2 min 37 s for the slice and
3 min 10 s for the top. The steps were timed again one by one on commit
9f0ce39 beside other jobs on the machine, and wrote the same databases.

.. list-table::
   :header-rows: 1

   * - step (``make eco-metal-...``)
     - slice (s)
     - top (s)
   * - ``start``
     - 1.1
     - 1.6
   * - ``source``
     - 0.1
     - 0.2
   * - ``synth``
     - 62.7
     - 16.3
   * - ``cones`` (7,237 and 6,415 endpoints compared, none changed)
     - 15.7
     - 7.4
   * - ``route``
     - 3.0
     - 3.5
   * - ``final``
     - 91.7
     - 127.0

Sign-off of the ECOs
--------------------

``make eco-metal-signoff`` ran the ECO's own configuration on each
result. The frozen check compared the ECO's database with the release's
DEF and found nothing changed in any kept group::

    PASS  frozen       7 of 7 items passed, 74 s
    PASS  goals        5 of 5 items passed, 0 s

Its figures were 0 cells added, removed, resized or moved, and 0 nets
rerouted, at both levels. The first full run on the slice, in 14 min
52 s, passed every check but the record, which failed because
``runs/signoff.csv`` had no row for the configuration yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dds_slice_eco: run once with --record, and commit it

The run was repeated with ``ECO_SIGNOFF_RECORD=1``, which wrote the 16
figures of ``dds_slice_eco`` into ``runs/signoff.csv``, and passed in
15 min 42 s::

    SIGNOFF PASS dds_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the release's (setup +111.0 ps and hold +7.2 ps, DRC 0,
28.47 mW). The files that it judged were written by the first run. The
step timing on 9f0ce39 later wrote the ECO's database again with the same
bytes, and its GDS again with other dates.

At the top the frozen group alone passed (7 of 7 items in 44 s). The
full run took 63 min 57 s, with DRC most of it (3,831 s), and it too
failed only on the record, for want of a row::

    SIGNOFF FAIL dds_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The levels check passed on release-2's sign-off report of the slice,
copied into the build folder. The figures are the release's (setup
+26.2 ps and hold +4.2 ps, 235.15 mW). While this run went on, the step
timing on 9f0ce39 wrote the top's ECO database again with the same bytes
and its GDS again with other dates, so the report names the hash of the
later GDS, while DRC and LVS may have read the earlier one. A run of the
checks that give recorded figures (bench, size, placement, routing,
power, slack, constrained, exceptions) with ``ECO_SIGNOFF_RECORD=1`` then
wrote the 16 figures of ``dds_top_eco`` in 6 min 42 s (SIGNOFF PARTIAL, 8
passed). At both levels the recorded figures equal the release's rows in
``runs/signoff.csv``. A full run of the top after it was not made.

A first try gave the frozen check the start ``6_final.odb`` itself, and
sign-off stopped::

    ERROR frozen       0 of 1 items passed, 26 s
            error run: frozen.start is the final layout itself

The ECO with no change writes the start's own bytes, so the configuration
now names the release's ``6_final.def``, which its final report wrote
from the same database.

No change on a database with spares (runs eco-metal-6 and eco-metal-7)
----------------------------------------------------------------------

``make eco-metal ECO_NAME=none`` ran on closing-8's final databases, which
``make`` built from a clean clone of 25a9204 with the spare flow of
release 1.1 (``closing.rst``; closing-8 is not the release), named by
``ECO_START_DB`` (with ``ECO_SLICE_VIEWS`` and ``ECO_SLICE_GDS`` from the
same build at the top). These databases carry spare groups, so the spare
search counts them before it finds nothing to patch::

    [INFO FLW-0800] eco metal: 481 spare cells, 37 tie nets, 0 endpoints to patch
    [INFO FLW-0805] eco metal: 0 spares used, 0 dead gates cut, 0 nets removed, 0 nets to route
    [INFO FLW-0800] eco metal: 264 spare cells, 24 tie nets, 0 endpoints to patch
    [INFO FLW-0805] eco metal: 0 spares used, 0 dead gates cut, 0 nets removed, 0 nets to route

The slice's ECO wrote a ``6_final.odb`` byte for byte the start (SHA-256
``608a4684``) in 4 minutes, and ``make eco-metal-signoff`` gave::

    PASS  frozen       7 of 7 items passed, 106 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dds_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The top's ECO sign-off passed every check, the frozen one among them (7 of
7), but the record: the rows of ``dds_top_eco`` are release 1.0's, and
closing-8's top differs from them in setup slack (+45.6 against
+26.2 ps, allowed 17.8) and wire length (167,720 against 182,160 um)::

    SIGNOFF FAIL dds_top_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

A full run with ``--record`` in that checkout then gave::

    SIGNOFF PASS dds_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The rows it wrote were not
committed, since closing-8 is not the release. Release 1.1's top (setup
+6.9 ps at SS) would fail the same record against release 1.0's row, so
the first ECO on release 1.1 must record the rows of ``dds_top_eco`` from
its start database before its sign-off can pass.

Each ran with 4 threads beside the closing run's own checks, from a
checkout where no locked limits lie beside it, so the lock check had
nothing to compare. Run eco-metal-5 had done the same on closing-6's
databases, release 1.1's.

Missing spares (run eco-metal-3)
--------------------------------

``make eco-metal-test`` applies ``tests/eco/bist_stop``, which also
clears ``bist_fail`` on ``stop``, to release 1.0's slice. ABC maps the
changed BIST module anew, so 51 endpoints differed in structure. Random
simulation showed ``bist/bist_fail`` changed and left 50 undecided, and
the SAT proof showed all 50 equal. Simulation then offered 111 nets of
the new cone as equal to start nets, and the proof confirmed 110. Cut at
97 start nets, read as they stand, the cone left 33 gates to copy,
which mapped onto 50 spare gates (23 AO22, 14 NOR2, 8 NAND2, 2 inverters,
2 OAI21, 1 AOI21). The spare search then stopped before the database was
written::

    [INFO FLW-0800] eco metal: 0 spare cells, 0 tie nets, 1 endpoints to patch
    [WARNING FLW-0802] eco metal: no free spare aoi21 within 60 um of bist/bist_fail$_SDFFE_PP0P_:D
    [WARNING FLW-0802] eco metal: no free spare inv within 60 um of bist/bist_fail$_SDFFE_PP0P_:D
    [ERROR FLW-0803] eco metal: 50 gates found no free spare within 60 um, and the database was not written

The test passed in 1 min 38 s on commit 85ff6ce.

An earlier form of the comparison took every cone that differed in
structure as changed, so that the same patch gave 51 changed endpoints
and 1,088 gates to copy, and the copy would have needed more spares than
any group spacing provides.

Other refusals
--------------

Three patches kept outside the repository were tried once by hand, each
in its own ``ECO_NAME``, with the make rules of commit 781319e. A patch of
``constraints/dds_slice.sdc`` and a slice patch of ``rtl/top/dds_top.sv``
were refused before anything was copied::

    eco-metal: /tmp/eco_bad/outside/sdc.patch touches a file outside rtl/ and tb/
    eco-metal: /tmp/eco_bad/foreign/top.patch changes rtl/top/, which is not part of the slice

A patch that registers ``mismatch`` once more before ``bist_fail``
stopped the cone step::

    eco cones: bist/mismatch_held$_DFF_P_:CLK is new
    eco cones: bist/mismatch_held$_DFF_P_:D is new
    eco cones: 2 changes that spare gates can't make, see build/eco_metal/slice/bad_newreg/cones/compare.txt

Before 781319e the rule joined the project's path to each patch's path,
which breaks for a folder outside the repository. That case was not run
with the older rule.

Spares on a test copy (run eco-metal-4)
---------------------------------------

A test copy of the slice was built with 30 spare groups (390 cells)
placed around ``bist_fail`` by ``detailed_placement`` with every other
cell held, their tie nets routed by the incremental global route and
``detailed_route``. The router stopped on a pin away from the new nets,
and a second route in the same session, after that pin's net lost its
wires, ended with violations that 64 passes did not clear::

    [ERROR DRT-1231] Pin lanes\[0\].lane/sine_tree/_0930_/A does not have access point
    [INFO DRT-0199]   Number of violations = 123.
    [ERROR FLW-0983] spares: 123 router violations, see .../spares_drc.rpt

82 of them were shorts, and many lay on the SRAM clock taps
(``sram_clock_tap2769``). The attempt took 28 min. The test copy and the
retry of the route, which the ECO step had copied, were dropped, so the
ECO step fails on DRT-1231 as it stands. The cone copy onto spares and
the routing of changed nets have therefore not run on any database.

Not checked
-----------

The start databases were copies of closing-3's, not databases that make
rebuilt from a clean clone of d46a252. ``make eco-release`` cloned d46a252
into ``build/release/d46a252`` and built the slice through global route,
but was stopped after 26 minutes in the second pass of detailed route
(8,243 violations after the first), beside other jobs on the machine, so
its database was neither finished nor compared with closing-3's. On release 1.1's databases (eco-metal-5) and on closing-8's the ECO ran with no change only. An added or removed register, a
changed port and a changed clock cone stop the cone step, and of these
only the added register was seen. The ECO step's own failures on
router violations, on DRT-1231 and on a changed net without guides were
not seen, since its router never ran. No full sign-off run of the top
followed the recording of its figures, so SIGNOFF PASS at the top is not
shown.
