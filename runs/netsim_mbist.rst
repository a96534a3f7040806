netsim-mbist: March C- on all 48 SRAMs of the final netlists
=============================================================

``make mbist-sim`` ran memory BIST through the TAP on the whole chip in
Icarus Verilog 13.0. The netlists were written from the final databases of
both levels (``6_final.odb``) by the recipe of the other netlist
simulations. The top netlist instantiates the one ``dds_slice`` netlist
module eight times, and each slice holds two ``fakeregfile_64x64`` and one
``fakeram_256x64`` for each of its two lanes, 48 SRAMs in all, simulated by
the project's SRAM models. The standard cells are the kit's RVT models,
with renamed copies for the LVT and SLVT cells. The simulation is
zero-delay. The specify blocks of the cell models were not used, so no cell
delay, wire delay or timing check took part.

The netlists carry no supplies, so every slice, the switched group
included, simulated as powered. Because BIST starts only the slices that
are accessible, the bench wrote ``POWER`` to 0 before the request, which
left slices 4 to 7 unclamped and out of group reset.

Sequence and checks
-------------------

The core clock ran at 0.88889 ns, the fabric clock at 4 ns and
``test_clk`` at 20 ns, with the fabric and test clocks offset from the core
edges. After both resets and an ``ID`` read the bench did the following:

1. It wrote ``POWER`` to 0, read it back and waited two frames.
2. It loaded ``MBIST`` into the instruction register, which captured 0001,
   and updated the ``MBIST`` register to 1. The capture before the request
   had to be 0.
3. It read ``STATUS`` until ``BIST_SEL`` was set.
4. It polled the ``MBIST`` register with ``request`` held until ``done``
   was set. A run that was not done 3,000 core cycles and 100 ns after the
   update failed, and so did one that was done at the first poll.
5. It compared the fail mask with the expected mask, and each slice's
   ``bist_done`` and ``bist_fail`` ports with it.
6. It updated the register to 0 and read ``STATUS`` until ``BIST_SEL``
   cleared.

While a slice's ``bist_sel`` was high, the bench counted the writes and
reads of each of its SRAMs. March C- writes and reads every word five
times, so each regfile must see 320 writes and 320 reads and each RAM 1,280
of each, with no unknown enable. The bench also read the fault flags back
from every SRAM model, and the driver failed a run unless they named
exactly the faults it had asked for.

Faults
------

The faults are the three of the SRAM models, each planted in two SRAMs.

.. list-table::
   :header-rows: 1

   * - fault
     - plusarg
     - SRAM
     - slice
   * - stuck bit
     - ``+sram_fault``
     - ``lanes[0].state_mem/regfile_a``
     - 1
   * - stuck bit
     - ``+sram_fault``
     - ``lanes[1].table_mem/ram``
     - 7
   * - clear coupling
     - ``+sram_clear_coupling``
     - ``lanes[0].table_mem/ram``
     - 4
   * - clear coupling
     - ``+sram_clear_coupling``
     - ``lanes[1].state_mem/regfile_b``
     - 2
   * - set coupling
     - ``+sram_set_coupling``
     - ``lanes[0].table_mem/ram``
     - 0
   * - set coupling
     - ``+sram_set_coupling``
     - ``lanes[1].state_mem/regfile_a``
     - 6

Every fault has a slice of its own, so each one alone decides its bit of
the mask. Each kind sits in a regfile and in a RAM, and in the always-on
and the switched group. Slices 3 and 5 carry no fault, and the expected
mask is d7.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - expected mask
     - fail mask
     - polls
     - done after the request
     - SRAM counts
     - result
   * - fault-free
     - 00
     - 00
     - 9
     - 2,500 ns
     - 48 of 48 as expected
     - pass
   * - faults
     - d7
     - d7
     - 9
     - 2,500 ns
     - 48 of 48 as expected
     - pass

From the run with faults::

    MBIST done after 9 polls, 2500 ns after the request, fail mask d7, expected d7
    slice 5 bist_done 1 bist_fail 0
    slice 6 bist_done 1 bist_fail 1
    sram u_slice6.lanes[1].state_mem/regfile_a depth 64 writes 320 reads 320 unknown 0 planted 100
    MBIST PASS
    mbist sim: faults: PASS, fail mask d7, 48 SRAMs marched
    mbist sim: PASS, 2 runs

Bad inputs
----------

``make mbist-sim-test`` planted the same six faults but left the set
coupling of slice 6 out of the expectation, which made the expected mask
97. The check failed and named the slice::

    FAIL: fail mask d7, expected 97
    FAIL: slice 6 bist_fail 1, expected 0
    mbist sim: faults: FAIL: the bench did not pass, see build/netsim/mbist_test/sim_faults.log

The following inputs were run by hand with the same driver, and each one
failed.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - top netlist missing
     - ``mbist sim: FAIL: netlist build/netsim/mbist_test/missing.v is missing``
   * - no ``iverilog`` on the path
     - ``mbist sim: FAIL: iverilog is not installed``
   * - a fault in lane 2, which the slice does not have
     - ``mbist sim: FAIL: fault 'stuck=u_slice1.lanes[2].state_mem/regfile_a' names no SRAM of the netlists``
   * - ``--timeout 90``
     - ``mbist sim: clean: FAIL: vvp ran past 90 s``
   * - ``bist_start`` tied low in a copy of the top netlist (the buffered net
       ``net2271`` drives slices 2 and 3)
     - ``FAIL: MBIST not done 2800 ns after the request``
   * - Icarus Verilog 12.0
     - ``FAIL: AHB transfer to 00000000 got no answer (hreadyout x)``

The machine also has Icarus Verilog 12.0 in ``/usr/bin``, behind 13.0 on
the path. Version 12.0 does not drive the delayed clock and data signals
of the kit's flop models, so no flop is clocked and the bench fails at its
first AHB read. The driver prints the version that it ran.

Run times
---------

Both targets ran at the same time, one thread each, with other jobs on the
machine. Each run covered 3.96 us of simulated time.

.. list-table::
   :header-rows: 1

   * - step
     - ``mbist-sim``
     - ``mbist-sim-test``
   * - netlists and compilation
     - 25 s
     - 24 s
   * - fault-free run
     - 6 min 48 s
     -
   * - run with faults
     - 7 min 13 s
     - 7 min 19 s
   * - whole target
     - 14 min 26 s
     - 7 min 43 s

The largest process of either target peaked at 3.8 GB, and a running
``vvp`` held 1.6 GB. The logs are in ``build/netsim/mbist`` and
``build/netsim/mbist_test`` (``result.txt``, ``sim_clean.log``,
``sim_faults.log``, ``compile.log``, ``make.log``).

Not checked
-----------

Timing was not checked, since the run is zero-delay. VDD_SW switched off
was not simulated, nor was a request with the switched group closed, which
leaves slices 4 to 7 unstarted. A request withdrawn before ``done``, a core
reset with the request held and a second request in the same run were not
simulated. The models place their faults only at bit 0 of words 5 to 7, so
no other cell and no address fault was tried. The lanes' use of the SRAMs
after BIST was not checked.
