netsim-swoff: the whole chip on its final netlists with VDD_SW off
==================================================================

``make swoff-sim`` simulated the whole chip in Icarus Verilog 13.0 with
the switched group powered down and up again. The netlists were written
by openroad from the final databases of both levels, the top's of run
top-signoff-2 (commit d83f0fb) and the slice's of run slice-signoff-2
(commit c441534). The eight slice instances share the one ``dds_slice``
netlist module. The standard cells are the kit's models, with renamed
copies for the LVT and SLVT cells, and the SRAMs are the project's models.
The simulation is four-state and zero-delay, since no delays were
annotated and the kit's path delays are 0. One compile served two runs,
which differ only in the state that slices 4 to 7 come back with. The
bench and driver are those of commit 12a65bf.

The core clock ran at 0.88889 ns and the fabric clock at 4 ns.
``test_clk`` was held at 0 with ``test_trst_n`` low, and the scan inputs
at 0. Both link ``ready`` inputs were high throughout.

Sequence
--------

The tone states and tables of all eight slices were preloaded into the
SRAM models at time zero, in place of the host load, which the bench does
not simulate. Every lane holds the standard table and one sounding tone
(tone 9) with random phase, frequency, chirp, amplitude and ramp, and the
other 23 tones are silent, with every word 0. The frames below count from
the core reset, which was low for 45 core cycles.

.. list-table::
   :header-rows: 1

   * - frames
     - host port and power
   * - 0 to 4
     - ``POWER`` 1 then 0, ``SEQ_STEP[0]`` 0x0F, and six reads that
       return preloaded words, each of the four tone-state words and both
       table halves
   * - 5
     - ``SLICE_CTRL`` 0x103 by slice broadcast and 0x102 to slice 2, so every
       slice runs from frame 6, slice 2 on lane 1 alone
   * - 9
     - baseline for unknowns, ``POWER`` 3, VDD_SW off at cycle 28
   * - 9 to 13
     - four accesses to slices 4 to 7 (``ERROR``), a lane broadcast and a
       single write of staged words that reach slices 0 to 3, and their
       read-backs
   * - 14, 15
     - trigger in cycle 20, move frame 15 on slices 0 to 3 (mask 0x0F),
       ``STATUS`` 0x1 while the move is pending
   * - 17
     - VDD_SW on at cycle 1, a read of slice 4 (``ERROR``), ``POWER`` 1, a
       read of slice 5 (``ERROR``), ``POWER`` 0
   * - 17 to 78
     - reload of slices 4 to 7: the 92 words of the silent tones by lane
       broadcast, a read of tone 0 in each of their eight lanes, tone 9 and
       table entry 0 in the six lanes that will run, two read-backs
   * - 80, 81
     - ``SLICE_CTRL`` of slices 4 and 5, then 6 and 7
   * - 82 to 86
     - traffic on all eight channels, then ``STATUS``, ``LINK_STATUS`` and
       ``ID``

The lane broadcast of the reload also reaches slices 0 to 3, where it
writes 0 over silent tones, so it leaves them as they are. The reload
writes only what the lanes read, that is every tone's live words and the
one table entry that the reloaded phases address. The read of tone 0 loads
zeros into each switched lane's state register. Without it, random
power-up state in the idle lanes keeps their datapath toggling, and in a
trial of the random run each frame took about four times as long.

Power state
-----------

The power state follows the UPF of the top. When VDD_SW goes off, at the
first falling core edge after the ``POWER`` write has answered, the bench
forces all 71 output nets of each of ``u_slice4`` to ``u_slice7`` to X,
``sample_valid`` included, which has no clamp. It then makes every state
element inside them unknown. The notifier register of each of the 12,832
scan flops and 32 clock-gate latches is toggled, which the kit's UDPs
answer with X, and every word and the output register of the 24 SRAM
models are set to X. Behind the forced outputs the slices' logic keeps
evaluating on the running clock, which nothing outside can see.

When VDD_SW comes on, at a falling core edge, the state is deposited again
and the forces are released. In the unknown run the deposit is X, as at
power-off. In the random run each flop takes a random bit (seed 1). The
bench forces the flop's internal data to that bit and its internal clock
low and then high, and releases both while the core clock is low, so the
UDP keeps the value. Every SRAM word takes a random value. The latches get
X in both runs, because they are transparent while the clock is low and
take their enable at once.

Checks
------

Every sample period was taken from the links in the cycle that the
interface specification gives (Sample links), and compared with the
reference model, run frame by frame with the host writes applied in the
frames in which they act. Channels 0 to 3 were compared in every period.
Channels 4 to 7 had to equal the model while the clamps were open and to
be exactly 0 while they were closed. A period whose samples left the
slices while a ``POWER`` write was in flight, or within three cycles of
it, had only to be known there. The bench checked that each
``SLICE_CTRL`` write answered before cycle 90 of its frame, that the
trigger came in the planned cycle and that the ``STATUS`` read answered
while the move was pending, since the model depends on these.

At every falling core edge from the baseline on, the bench sampled the
state of every always-on element, the 2,832 flops of the top and the
3,208 flops and 8 latches of each of slices 0 to 3 (15,696 bits), and the
187 output bits. A bit that is known must stay known, and a bit still
unknown from power-up joins once it becomes known. Every host transfer had
to answer as the specification gives, ``ERROR`` in its two-cycle form.

Results
-------

.. code-block:: text

   baseline at 810.668 ns (frame 9 cycle 1): 1664 state bits and 1 output bits unknown
   VDD_SW off at 834.668 ns (frame 9 cycle 28)
   VDD_SW on at 1493.335 ns (frame 17 cycle 1), state unknown
   FAIL: output scan_out[8] unknown after being known at 1585.780 ns (frame 18 cycle 9)
   ...
   known again: output scan_out[15] at 2086.225 ns (frame 23 cycle 92)
   host: 177 transfers as expected, 6 of them refused as specified
   channels 0-3: 340 periods bit-exact against the reference model
   channels 4-7: 301 periods against the model, 33 at the clamped value, 6 beside a POWER write
   always-on state: 15696 bits, 1664 unknown at the baseline, 1664 never known, 0 unknown after being known
   outputs: 187 bits, 1 unknown at the baseline, 1 never known, 8 unknown after being known
   swoff sim: FAIL (unknown power-up): the bench did not pass, see build/netsim/swoff/sim_unknown.log
   ...
   VDD_SW on at 1493.337 ns (frame 17 cycle 1), state random
   outputs: 187 bits, 1 unknown at the baseline, 1 never known, 0 unknown after being known
   swoff sim: PASS (random power-up)

.. list-table::
   :header-rows: 1

   * - figure
     - unknown power-up
     - random power-up
   * - host transfers as specified (of them ``ERROR``)
     - 177 (6)
     - 177 (6)
   * - periods bit-exact on channels 0 to 3
     - 340
     - 340
   * - periods on channels 4 to 7 against the model, clamped, beside ``POWER``
     - 301, 33, 6
     - 301, 33, 6
   * - always-on state bits unknown after being known
     - 0
     - 0
   * - output bits unknown after being known
     - 8, ``scan_out[15:8]``
     - 0
   * - verdict
     - FAIL
     - PASS
   * - run time after the compile
     - 13 min 18 s
     - 14 min 8 s

The whole target took 27 min 50 s. No unknown reached an always-on flop
in either run, every access to the switched slices while they were off or
clamped answered ``ERROR``, and channels 4 to 7 carried exactly 0 in every
period in which the clamps were closed.

The unknown run fails on ``scan_out[15:8]``. They became unknown when the
``POWER`` write that opened the clamps answered and became known one by
one in frames 20 to 23, as the reload's read of tone 0 reached each
switched lane. The last flop of each slice chain is a lane pipeline
register without reset (``lanes[0].lane/cosine_sum_3[5]`` for chain 0,
``lanes[1].lane/ramp[6]`` for chain 1). It comes back unknown with VDD_SW,
and the clamps open before anything loads it. The interface
specification (Ports of dds_top) gives ``scan_out`` no defined value in
functional use, so this is no fault of the design, but it breaks the
rule that no unknown reaches an output, and the run stays failing on it.
An earlier trial of the bench, which checked from frame 0, saw the same on
the first power-up, when the clamps opened in frame 1.

Bad input
---------

``make swoff-sim-test`` tied the clamp enable of bit 35 of slice 5
(``sample_data[31]``) high in a copy of the top netlist and ran the
unknown power-up. The run stopped after 40 failures in frame 16 and the
target found the expected lines::

   swoff sim: clamp bit 35 of slice 5 left open
   FAIL: always-on state u_formatter.channel_data[1][63]$_DFF_P_ unknown after being known at 835.557 ns (frame 9 cycle 29)
   FAIL: output link1_data[31] unknown after being known at 856.001 ns (frame 9 cycle 52)
   FAIL: channel 5 period 33 (frame 8 sample 1) carried X0000000, expected 00000000 (clamped) at 856.001 ns (frame 9 cycle 52)
   swoff sim: FAIL (unknown power-up): the bench did not pass, see build/netsim/swoff_test/sim_unknown.log

Not checked
-----------

- The 1,664 always-on state bits that were unknown at the baseline and
  never became known: the BIST engine registers (42 a slice), the table
  half registers of the running lanes (32 a lane, since the tables were
  preloaded), lane 0 of slice 2, which never ran (1,078 lane bits and its
  192 SRAM output register bits), and the two flops of the TAP's done
  synchronizer, whose clock was stopped. ``scan_out[4]`` ends a chain in
  that lane and was unknown throughout.
- Unknowns before the baseline, while the always-on group settles from its
  own power-up.
- Supply ramps, intermediate voltages, currents and any path from the off
  slices back into the always-on group other than their outputs. VDD_SW
  switches in one step.
- The host load before the run, the full table reload, moves of the
  switched slices after power-up, BIST, the TAP, scan and link
  backpressure.
- Timing. The runs are zero-delay.

Fix
---

The failing reading is a design fault against the rule that no unknown
reaches an output port: in functional use ``scan_out[15:0]`` showed the
last flop of each slice chain, which has no reset. The top now gates
those outputs with ``scan_mode`` (the RTL change is listed in the
implementation plan's RTL freeze section). The simulation has not yet run
on netlists built from the changed RTL, so ``swoff-sim`` stays in
``signoff/pending`` until the next full build.
