Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Findings R1 to R11 come from that
review of the architecture, and R12 to R14 from a second reading of the plan
against the requirements. Each row gives the failing case, its severity, the
fix, and the test or run that covers it. Bench runs are named as
``BENCH:RUN``, where ``top`` is the testbench of ``dds_top`` and ``slice``
the testbench of ``dds_slice``. The status of each covering run is in the
README.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In odd octants the table is read at the wrong entry. At phase
       0x2800_0000 (56.25 degrees) the read address gives 11.25 degrees and
       no swap or sign change gives sin 0.8315 and cos 0.5556, so I is off by
       about 0.36 of full scale in octants 1, 3, 5 and 7.
     - high
     - When phase bit 29 is set, the table address and the interpolation
       fraction are complemented before the read, and the fold then swaps
       and negates.
     - model test against double precision in all eight octants;
       ``top:octants`` and ``slice:octants``, bit-exact against the model
   * - R2
     - The lane pipeline is several cycles deep, so the last tones of a
       frame reach the partial-sum bank after the frame boundary. With the
       bank swapped on the shared frame phase they land in the wrong frame,
       and a move shows one frame late for the last tones.
     - medium
     - Each tone sample carries its slot and frame tag down the pipeline.
       The banks swap on the delayed tag and the combiner reads after it.
     - ``top:move48`` and ``slice:move48``: every tone of every slice
       changes in the same output frame
   * - R3
     - A trigger registered late in a frame cannot reach tone 0's staged
       read in time, and unequal command latency lets some slices move a
       frame later than others.
     - medium
     - One cutoff (top frame cycle 72) decided in the sequencer, which
       sends ``move_cmd`` at a fixed frame cycle with equal latency to every
       slice.
     - ``top:cutoff`` (triggers on cycle 72 and 73, every channel) and
       ``slice:cutoff`` (``move_cmd`` on slice cycles 84 and 85)
   * - R4
     - A host write to a tone in flight is held for the merge, and a read of
       the same word a few cycles later returns the old value.
     - medium
     - Host requests to a slice complete in order. A write goes to the SRAM
       at once and also replaces the field in the pending write-back.
     - ``top:rw_live`` and ``slice:rw_live``: write then read of a live word
       in every cycle of a visit
   * - R5
     - The fabric side decides ERROR from a late copy of the clamp state, so
       a read of a clamped slice is forwarded and returns 0 or hangs. A
       one-cycle ERROR also breaks AHB-Lite.
     - medium
     - Clamp and group reset are checked at the core end of the bridge in
       request order, and ERROR returns through the response queue as the
       two-cycle response.
     - ``top:clamp``
   * - R6
     - A Gray-pointer FIFO with one side reset alone replays stale entries,
       so old host writes (such as a clamp-open) are carried out again and
       an outstanding read returns old data or hangs.
     - high
     - The host bridge is one reset unit. Either reset clears both halves,
       the outstanding transfer ends with ERROR, and the slave answers ERROR
       until the core half is out of reset.
     - ``top:reset_core``, ``top:reset_fabric``, ``top:reset_all``
   * - R7
     - Behind a two-flop synchronizer the AHB slave misses the first
       transfer after ``fabric_rst_n`` rises and completes it OKAY, and a
       trigger just after ``core_rst_n`` rises is dropped silently.
     - high
     - The AHB slave is reset by ``fabric_rst_n`` directly. ``move_busy`` is
       high from the assertion of ``core_rst_n`` until the core has left
       reset.
     - ``top:reset_core`` and ``top:reset_fabric``: an access and a trigger
       in the first cycle after each reset
   * - R8
     - The clamp enable register is itself in a scan chain, so clamps close
       during shift and force half the bits of the switched slices' chains
       to 0.
     - high
     - The clamps are open while ``scan_mode`` is 1, and scan runs with
       ``VDD_SW`` on.
     - scan shift simulation with slices 4 to 7 clamped before
       ``scan_mode`` rises (``make scan-sim``), run on the placed netlists,
       not yet on the final ones
   * - R9
     - A TAP on synchronous reset powers up at random with ``test_clk``
       idle, and an instruction register that comes up as the BIST
       instruction destroys the tone state.
     - medium
     - The TAP controller and instruction register are reset
       asynchronously by ``test_trst_n``. The BIST select is a core register
       cleared by ``core_rst_n``.
     - four-state simulation with ``test_clk`` stopped (``make
       reset-xsim``) on the final netlists, run closing-3; ``top:mbist``
       for the function
   * - R10
     - A notch of 112 um leaves a 4 um strip under slice 5, too narrow for
       its pins and link 1, so global route overflows.
     - high
     - A notch of about 108 um leaving 8 um strips for the link wires only,
       slice 5 mirrored to face the upper channel, link pins within 30 um of
       the notch corner.
     - top global route overflow (0 in run closing-3, with detailed
       route and DRC clean), and the floorplan check of pin sides,
       keep-outs and orientations (CI)
   * - R11
     - The fakeram views charge 1.345 pJ per clock edge, so power counts the
       SRAMs four times over, and even at the specification's figures each
       bump carries 15 to 25 mA.
     - medium
     - Sign-off reads copies of the SRAM views with internal power removed,
       M8 and M9 are sized for 25 mA a bump, bumps are given as points over
       their pad footprint, and the SRAM clocks are gated.
     - IR at the workload's peak at both levels in run closing-3 (slice
       0.49% against 0.5, top 1.05% on ``VDD``, 1.64% on ``VDD_SW``,
       1.13% on ``VSS`` against 1.9), and ``VDD`` with ``VDD_SW`` off
       (``make ir-swoff``) in the same run; the hand estimate in the
       implementation plan, Power
   * - R12
     - A host write to tone 20's live frequency in cycle 40 of a move frame
       lands before the tone's visit, which then replaces it with the
       staged value, while the same write to tone 2 survives. A staged
       write in mid-frame mixes two moves in one frame.
     - high
     - From the cycle in which ``move_cmd`` is sampled until the last
       write-back of the move frame, the slice holds every host access to
       tone state and carries it out after the move frame.
     - ``slice:move48`` with host writes right after ``move_cmd``
   * - R13
     - A slice access already sent down the configuration bus outlives a
       fabric reset, whose minimum length covers only the synchronizers.
       Its answer then reaches a bridge that has left reset and is returned
       for the next read, and every later read is one behind.
     - high
     - The core half keeps an access-outstanding flag that only the core
       reset clears. After a fabric reset it stays in reset until that
       access has answered, and discards the answer.
     - ``top:reset_fabric`` with a slice read held behind a move
   * - R14
     - No outcome is defined for a link FIFO that fills while ``ready`` is
       low. Dropping the part that does not fit swaps channels at a
       receiver that counts beats, and overwriting changes a presented beat.
     - medium
     - On overflow the whole sample period is dropped on both links, no
       presented beat changes, and a sticky status bit is set.
     - ``top:backpressure``
