Mutants
=======

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, and runs the level's bench on each. In run ci-1
(commit 4baf08c) the slice passed and the top did not:

.. list-table::
   :header-rows: 1

   * - run
     - slice, all modules
     - slice, control
     - top, all modules
     - top, control
   * - ci-1
     - 28 of 30
     - 18 of 20
     - 22 of 30 (bar 26)
     - 14 of 20
   * - mutants-2 (commit 95a9b87)
     - 30 of 30
     - 20 of 20
     - 26 of 30
     - 18 of 20
   * - mbist-tap-3 (commit 57d56b5), top only
     -
     -
     - 26 of 30
     - 18 of 20

Every survivor of ci-1 was read and answered with a test where an input
sequence that the specification allows makes it visible. The new stimulus:
a link FIFO held at seven beats when a sample period arrives, a NONSEQ
held on the bus by another slave's wait states, reads of every unmapped
register offset bit, the table half-0 hold and solid patterns on every
lane of every slice, live writes on both lanes, the ramp case at the top,
a fault-free BIST whose fail mask must be 0, and BIST with planted faults
in several slices. Two coupling faults were added to the SRAM models. In the
first, a write that clears bit 0 of word 6 also clears bit 0 of word 5,
and in the second the same write sets bit 0 of word 7. March C- sees the first only in its descending r1 element and the
second only in its final r0 element, so they catch a march that skips
addresses or reads.

Survivors at the top that no port shows under the specification, listed
as weaknesses of the bench. mbist-tap-3, after the change of the MBIST
controller and the TAP, drew the same six, with the last numbered 104:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test shows it
   * - 6
     - MBIST settle count resets to 8
     - every request reloads the count with 15 before it is used
   * - 10
     - TAP data register bit 3 loses its reset
     - IEEE 1149.1 passes Capture-DR before every Shift-DR, which loads
       every bit
   * - 19
     - offset 0x200 decodes as ``ID`` for read data
     - the transfer still gets ERROR, and read data with an ERROR response
       is not defined
   * - 21
     - a state-SRAM write clock gate's test enable stuck at 1
     - the clock only runs more often, and a write still needs its enable
   * - 92
     - slice 6's ``bist_fail`` changes after done
     - the MBIST controller takes each slice's fail bit once, in the cycle
       in which it sees that slice's done; the slice bench checks that the
       bit holds
   * - 103, 104 in mbist-tap-3
     - slice 7 latches its request address every cycle
     - the top holds the request fields until its next request

The top meets its bar of 26 of 30 with no margin. The out folders of
mutants-2 were ``build/mut_tests/slice`` and ``build/mut_tests/top``
(45 s and 6 minutes 37 seconds at six threads).
