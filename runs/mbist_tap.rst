mbist-tap: memory BIST results lost to POWER writes and to the TAP crossing
===========================================================================

Two faults of memory BIST at the top were found in the RTL of release 1.1
(commit 249c0dc), both in the controller and the TAP of ``dds_top``.

A ``POWER`` write during a run
------------------------------

The controller loaded the set of started slices at the rising request and
set ``done`` only once every started slice had returned ``bist_done``. A
started slice of the switched group that was then clamped had its
``bist_done`` forced to 0 by its clamp, and one put in ``GROUP_RESET`` had
its engine reset, so neither ever answered and ``done`` stayed low. A
write of ``POWER`` = 0x1, 0x2 or 0x3 between 100 and 1,600 cycles into a
run on all eight slices left every capture at 0x001 (``request`` 1,
``done`` 0) for as long as it was polled.

The controller now keeps a finished and a failed flag for each slice. A
slice that is not started counts as finished from the request. A started
slice is finished when it reports, with its own ``bist_fail``, or as soon
as it stops being accessible before that, with its fail bit set, since its
SRAMs were not tested. ``done`` comes when every flag is set, and the
interface specification states the outcome.

The capture of ``done`` and the fail mask
-----------------------------------------

The TAP captured ``{fail & done_synced, done_synced, request}``, with
``done`` through a two-flop synchronizer and ``fail`` read directly from
the core. The core clears both together at a rising request or a core
reset, so for two test clocks the TAP paired the old ``done`` = 1 with the
cleared mask. A scan that raised ``request`` and went on to Capture-DR by
the shortest path (Update-DR, Select-DR-Scan, Capture-DR) read 0x003
about 40 ns after the update, before any March run could have ended, so a
retest of a faulty slice read as a pass. A core reset just ahead of a
Capture-DR after a faulty run gave the same capture.

The TAP now keeps its own copy of the mask. It is taken at the test clock
edge after the synchronized ``done`` rises, at least one test clock after
the core set it, and ``done`` is captured only after three more samples
show that the core held it across the copy. A flag set by the Update-DR
that raises ``request`` masks ``done`` until the synchronized ``done`` has
been seen low. ``done`` now reaches the capture at most seven test clocks
after the core sets it, against three before. The crossing's SDC bound
and its reason in the sign-off configuration moved from the TAP's shift
register to the copy.

Bench runs
----------

The ``mbist`` run of the top's bench goes on, after its earlier checks,
to three groups of cases, each from a fresh core and TAP reset:

* ``POWER`` = 0x1 at cycle 100, 0x2 at 850 and 0x3 at 1,600 of a run on
  all eight slices, a clamp and a group reset each opened again at cycle
  900, and a group closed at the request and opened at cycle 400. Every
  run must end within 3,000 cycles and seven test clocks with the exact
  mask: bits 4 to 7 set where the group was started, and slices 0 to 3
  from their own runs.
* A completed run with a mask, then ``request`` 0 and 1 with the second
  scan polled from Update-DR by the shortest path, and once more with the
  two updates back to back. No capture may show ``done`` before 1,280
  cycles (the fewest in which March C- can cover a 256-word table), and
  the capture with ``done`` must carry the same mask.
* ``core_rst_n`` asserted 58, 53, ... 3 ns ahead of a Capture-DR edge after
  a completed run with ``request`` held, a reset during a restarted run,
  and one with ``request`` at 0. A capture may read ``done`` 0, or ``done``
  1 with the mask of the run that set it.

The bench keeps its 12 runs, the most that the sign-off design check
allows. Results, ``signoff run signoff/dds_top.toml --only bench``:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - mbist-tap-1
     - controller and TAP of 76571a5, bench of 57d56b5
     - FAIL, run ``test=mbist``: ``clamp at cycle 100: poll 11, 3080 ns after the request, still captured 001 (fail 00, done 0, request 1)``
   * - mbist-tap-2
     - 57d56b5
     - PASS, 17 of 17 items, all 12 runs
   * - mbist-tap-3
     - 57d56b5, ``--only coverage`` and ``--only mutants`` (4 threads)
     - coverage PASS (3 of 3 items); mutants PASS, 26 of 30 over all modules and 18 of 20 in control logic, in 838 s, with the survivors of mutants-2 (``mutants.rst``)

The first miss ends a run, so each case was also run alone on the
previous controller and TAP. Every ``POWER`` case but the group closed at
the request failed (four never reached ``done``, and the clamp opened
again at cycle 900 read mask 04 for f4), both repoll cases captured 003
60 ns after entering Update-DR, the resets 3 to 38 ns ahead of the capture
read 003 in place of ``done`` 0 or mask 04, and so did the reset during a
restarted run. The cases that passed on the previous RTL (the group closed
at the request, a TAP reset after a run, the resets 43 to 58 ns ahead)
check behaviour that was already right.

Not checked: the bench cannot see the core's ``done``, so the latency
bound of seven test clocks is checked only through the run's deadline.
In the reset sweep only the first lead tells the two runs' masks apart
(54 against 04); later leads rely on the time of the capture.
