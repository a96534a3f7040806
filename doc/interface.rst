Kootenay-DDS interface specification
====================================

Kootenay-DDS synthesizes the complex baseband of eight AOD axes. Each of the
eight channel slices (``dds_slice``) sums up to ``24 * LANES`` tones and
presents one 16-bit I and Q sample every 24 core cycles. The top level
(``dds_top``) holds the host port, the move sequencer, the output formatter
with its two sample links, memory BIST with its TAP, and the clamps of the
switched slices. This document gives what is seen at the ports and registers
of both levels, with the arithmetic and the cycle timing that verification
needs. The floorplan, clocking and budgets are in the Kootenay-DDS
implementation plan.

Conventions
-----------

All buses are little-endian bit vectors. Resets are active low. A cycle is a
``core_clk`` cycle unless another clock is named. Arithmetic is two's
complement. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), and a result "modulo 2^n" keeps its low n bits.

Ports of dds_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 250 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - AHB-Lite system reset, asserted asynchronously, released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``move_trigger``
     - in
     - 1
     - core
     - move request, sampled every cycle
   * - ``move_busy``
     - out
     - 1
     - core
     - a move is pending or active, or the core is in reset
   * - ``link0_data[63:0]``, ``link0_valid``, ``link0_last``
     - out
     -
     - core
     - sample link 0 (channels 0 to 3)
   * - ``link0_ready``
     - in
     - 1
     - core
     - link 0 flow control
   * - ``link1_data[63:0]``, ``link1_valid``, ``link1_last``
     - out
     -
     - core
     - sample link 1 (channels 4 to 7)
   * - ``link1_ready``
     - in
     - 1
     - core
     - link 1 flow control
   * - ``test_clk``
     - in
     - 1
     -
     - TAP clock, 50 MHz
   * - ``test_trst_n``
     - in
     - 1
     - async
     - TAP reset
   * - ``test_tms``, ``test_tdi``
     - in
     - 1
     - test
     - TAP inputs, sampled on the rising edge
   * - ``test_tdo``
     - out
     - 1
     - test
     - TAP output, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, opens the clamps
   * - ``scan_in[18:0]``
     - in
     - 19
     -
     - scan chain inputs
   * - ``scan_out[18:0]``
     - out
     - 19
     -
     - scan chain outputs

Channel ``s`` is slice ``s``. Slices 0 to 3 are on ``VDD`` and slices 4 to 7
on ``VDD_SW``. Scan chains ``2s`` and ``2s+1`` belong to slice ``s``
(bits 0 to 15). Bits 16 and 17 are the top's core-domain chains and bit 18
the fabric-domain chain. In functional use ``scan_en``, ``scan_mode`` and
``scan_in`` are held at 0. The slices' chain outputs ``scan_out[15:0]`` are
then held low, since the last flop of a slice chain has no reset and is
unknown after ``VDD_SW`` returns, and ``scan_out[18:16]`` show the last
flop of each of the top's chains, which has no defined value.

Ports of dds_slice
------------------

All slice ports are synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's reset synchronizer
   * - ``frame_start``
     - in
     - 1
     - frame boundary strobe
   * - ``move_cmd``
     - in
     - 1
     - move command strobe
   * - ``cfg_req_valid``
     - in
     - 1
     - host request strobe
   * - ``cfg_req_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_req_addr[15:2]``
     - in
     - 14
     - word address in the slice window
   * - ``cfg_req_wdata[31:0]``
     - in
     - 32
     - write data
   * - ``cfg_req_all_lanes``
     - in
     - 1
     - a write to a lane region goes to every lane
   * - ``cfg_rsp_valid``
     - out
     - 1
     - response strobe
   * - ``cfg_rsp_error``
     - out
     - 1
     - the request was refused
   * - ``cfg_rsp_rdata[31:0]``
     - out
     - 32
     - read data, 0 unless ``cfg_rsp_valid`` is high
   * - ``sample_valid``
     - out
     - 1
     - a new sample is in ``sample_data``
   * - ``sample_data[31:0]``
     - out
     - 32
     - I in bits 31 to 16, Q in bits 15 to 0, held until the next sample
   * - ``bist_sel``
     - in
     - 1
     - the BIST engine owns the SRAM ports
   * - ``bist_start``
     - in
     - 1
     - start strobe for the BIST engine
   * - ``bist_done``
     - out
     - 1
     - the last BIST run has finished
   * - ``bist_fail``
     - out
     - 1
     - the last BIST run found a fault
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in[1:0]``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - 2
     - scan chain outputs

The top sends a slice at most one request at a time. A request is one cycle
of ``cfg_req_valid`` with its fields. The slice answers it exactly once,
after at least one cycle, with one cycle of ``cfg_rsp_valid``, and the next
request may come in the cycle after that. A slice reset drops a request
without an answer. ``cfg_req_all_lanes`` is only set on writes.

Each slice output (``cfg_rsp_*``, ``sample_*``, ``bist_*``, ``scan_out``)
leaves a register, so that the top can clamp and retime it.

Frame and visit timing
----------------------

A frame is 96 cycles. The top's frame timer counts the top frame cycle from
0 to 95. Frame 0, cycle 0 is the cycle that begins at the second rising
``core_clk`` edge after ``core_rst_n`` rises; the frame number then counts
up by one each frame. A signal "sampled in cycle c" is captured by the edge
that ends cycle c.

The slice counts its own frame cycle from 0 to 95. The slice frame cycle is
0 in the cycle that follows a cycle in which ``frame_start`` is high, and
counts up from there. A slice that has not seen ``frame_start`` since its
reset is idle: its lanes visit no tone and its samples are 0. An idle
slice still counts its frame cycle from its reset, and a ``move_cmd`` then
makes a move frame on that count, which holds tone-state accesses as any
move does. The top can send one to a slice just out of ``GROUP_RESET``.
The slice expects ``frame_start`` every 96 cycles, and an early one restarts the
count at 0. The combiner picks a sample's slot four cycles before it is
presented, so a sample that was due within five cycles of an early
``frame_start`` may still be presented. The top drives
``frame_start`` to every slice with the same latency, so that slice frame
cycle 0 is top frame cycle 4, and slice frame F is the same frame as top
frame F.

In every frame, lane ``l`` visits each tone ``t`` (0 to 23) once, in
slice frame cycles ``4t`` to ``4t+3``, and produces tone samples ``k`` = 0
to 3 of the frame in visit cycle ``k``. Sample ``k`` of frame F of the slice
is the sum of tone sample ``k`` over all tones of all running lanes.

The slice's output register takes sample ``k`` of frame F with
``sample_valid`` high for one cycle in slice frame cycle ``24k + 20`` of
frame F+1. In every other cycle ``sample_valid`` is low and
``sample_data`` holds. After reset ``sample_data`` is 0, and
``sample_valid`` first rises in frame 1, with the samples of frame 0.

Tone state
----------

Each tone has a live state and a staged state of 128 bits each.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - format
     - use
   * - phase
     - 32
     - unsigned, 2^-32 turn
     - phase of the next sample
   * - frequency
     - 32
     - two's complement, 2^-32 turn a sample
     - phase step
   * - chirp
     - 24
     - two's complement, 2^-32 turn a sample squared
     - frequency step, sign-extended to 32 bits
   * - amplitude
     - 16
     - two's complement Q1.15
     - full scale is 0x7FFF
   * - slope
     - 16
     - two's complement Q1.15 a sample
     - amplitude step
   * - ramp
     - 8
     - unsigned
     - samples of amplitude ramp left

A visit of tone ``t`` starts from its live state (phase ``p0``, frequency
``f0``, chirp ``r``, amplitude ``a0``, slope ``d``, ramp ``n0``). In a move
frame (see Moves) the frequency, chirp, amplitude, slope and ramp are taken
from the staged state instead, and the phase from the live state. For
``k`` = 0 to 3:

* tone sample ``k`` uses phase ``p_k`` and amplitude ``a_k``
* ``p_{k+1} = (p_k + f_k)`` modulo 2^32
* ``f_{k+1} = (f_k + sext(r))`` modulo 2^32
* if ``n_k`` is not 0: ``a_{k+1} = (a_k + d)`` modulo 2^16 and
  ``n_{k+1} = n_k - 1``; otherwise ``a_{k+1} = a_k`` and ``n_{k+1} = 0``

The visit writes ``p4``, ``f4``, ``r``, ``a4``, ``d`` and ``n4`` back to the
live state. The staged state is never written by a lane.

The host sees each state as four 32-bit words:

.. list-table::
   :header-rows: 1

   * - word
     - bits 31 to 0
   * - 0
     - phase
   * - 1
     - frequency
   * - 2
     - chirp in 31 to 8, ramp in 7 to 0
   * - 3
     - amplitude in 31 to 16, slope in 15 to 0

Phase to amplitude
------------------

The octant table of a lane has 256 entries of 64 bits: sine ``S`` in bits
63 to 48, cosine ``C`` in 47 to 32, sine slope ``SS`` in 31 to 16 and cosine
slope ``CS`` in 15 to 0, all two's complement. The standard table, which the
host loads, is for ``i`` = 0 to 255 with ``w = pi / 1024``:

* ``S[i] = round(32767 * sin(i w))``, ``C[i] = round(32767 * cos(i w))``
* ``SS[i] = round(32767 * 256 * (sin((i+1) w) - sin(i w)))``
* ``CS[i] = round(32767 * 256 * (cos((i+1) w) - cos(i w)))``

where ``round`` rounds half away from zero. A tone sample with phase ``p``
and amplitude ``a`` is computed as follows.

1. Octant ``o = p[31:29]``, address ``x = p[28:21]``, fraction
   ``u = p[20:11]`` (10 bits, unsigned). If ``p[29]`` is 1, ``x`` and ``u``
   are replaced by their bitwise complements.
2. ``s = (S[x] + ((SS[x] * u) >>> 18))`` modulo 2^16 and
   ``c = (C[x] + ((CS[x] * u) >>> 18))`` modulo 2^16, where the products are
   of a signed 16-bit and an unsigned 10-bit value.
3. Fold: if ``o[0] xor o[1]`` is 1, ``(c, s)`` are swapped. Then the cosine
   is negated when ``o`` is 2, 3, 4 or 5, and the sine when ``o`` is 4, 5,
   6 or 7. Negation is modulo 2^16. The results are ``cos`` and ``sin``.
4. ``I = (a * cos) >>> 15`` and ``Q = (a * sin) >>> 15``, each a signed
   16 x 16 product shifted, kept as 17-bit signed values.

With the standard table the result differs from ``a * cos(2 pi p / 2^32)``
by at most 3 LSB for full-scale amplitude.

Sum and output
--------------

For each sample the slice adds the 17-bit ``I`` (and ``Q``) of every tone
of every running lane exactly, and forms the output as
``y = sat16((sum + h) >>> shift)`` with ``shift`` from ``SLICE_CTRL``,
``h = 2^(shift-1)`` for a shift above 0 and ``h = 0`` otherwise, and
``sat16`` limiting to -32768 and 32767. A lane that does not run in a frame
adds 0.

Moves
-----

A move loads the staged frequency, chirp, amplitude, slope and ramp of every
tone of a slice into its live state at a frame boundary, with the phase
continuous. In the move frame every visit reads the live and the staged
word and writes the merged state back, so every tone of every commanded
lane changes in the same frame.

The slice makes frame F+1 a move frame if ``move_cmd`` is high in slice
frame cycle c of frame F with c at most 84, and frame F+2 if c is 85 or
more. A lane that does not run in the move frame ignores the move.

At the top, a trigger is accepted when ``move_trigger`` is sampled high in
a cycle in which ``move_busy`` is low and the core is out of reset. A
trigger accepted in top frame cycle c of frame F makes frame F+1 the move
frame if c is at most 72 (the cutoff is 24 cycles before the boundary), and
frame F+2 otherwise. The sequencer drives ``move_cmd`` of the slices named
by the mask that step ``SEQ_INDEX`` holds in the cycle after the trigger is
sampled, so that it is high in slice frame cycle 80 of the frame before the
move frame, with the same latency for every slice. Later writes to the step
table or the index take effect at the next trigger. A trigger sampled
before frame 0, cycle 0, while the core is still in reset and
``move_busy`` is high, is neither accepted nor counted in
``MOVE_IGNORED``.

``move_busy`` rises in the cycle after the accepted trigger is sampled and
falls at the start of top frame cycle 16 of the frame after the move frame.
A trigger sampled while ``move_busy`` is high is ignored and counted in
``MOVE_IGNORED``. ``move_busy`` is also high, asynchronously, from the
assertion of ``core_rst_n`` until frame cycle 0 of frame 0.

Sample links
------------

Each sample period the formatter takes the eight channels' samples at
once. Link 0 carries channels 0 to 3 and link 1 channels 4 to 7, each as two
beats:

.. list-table::
   :header-rows: 1

   * - beat
     - ``last``
     - bits 63 to 32
     - bits 31 to 0
   * - 0
     - 0
     - channel 0 (link 1: 4), I high
     - channel 1 (link 1: 5), I high
   * - 1
     - 1
     - channel 2 (link 1: 6), I high
     - channel 3 (link 1: 7), I high

A beat transfers in a cycle in which ``valid`` and ``ready`` are both high.
A beat that is presented (``valid`` high) stays on ``data`` and ``last``
until it transfers. Each link has a FIFO of 8 beats, the presented beat
included, and the drop decision for sample ``k`` is taken on the count at
the start of top frame cycle ``24k + 26``. With both FIFOs empty
and ``ready`` high, beat 0 of sample ``k`` of frame F is presented in top
frame cycle ``24k + 28`` of frame F+1 (for ``k`` = 3, cycle 4 of frame F+2)
and beat 1 in the next cycle.

When a sample period arrives and either FIFO has fewer than two free
entries, the whole sample period is dropped on both links, no beat already
in a FIFO changes, and the sticky bit ``LINK_STATUS.OVERFLOW`` is set. The
two links therefore always carry the same sample periods. While ``core_rst_n`` is low both ``valid`` outputs are low, forced
directly by the pin.

When the switched group is clamped, channels 4 to 7 carry 0 and link 1 keeps
its timing. Entering ``GROUP_RESET`` clears slices 4 to 7, which then
present 0 and ignore moves until they are loaded and enabled again.

Host port
---------

The AHB-Lite slave accepts 32-bit single transfers (``NONSEQ`` or ``SEQ``
with ``ahb_hsize`` = 2 and an aligned address). ``ahb_hburst`` and
``ahb_hprot`` are ignored, and ``IDLE`` and ``BUSY`` get a zero-wait
``OKAY``. Every other transfer, and every address that the map below does
not name, gets the two-cycle ``ERROR`` response with no side effect. So
does an offset in the top register range that the register table does not
name. A transfer holds ``ahb_hreadyout`` low until its answer returns from
the core domain. Outside its own data phases the slave drives
``ahb_hreadyout`` high and ``ahb_hresp`` ``OKAY``. Transfers are carried out one at a time, in order, so every request
sees the effects of all earlier ones.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - access
     - target
   * - 0x0000_0000 to 0x0000_0FFF
     - read, write
     - top registers
   * - 0x0010_0000 + 0x1_0000 * s
     - read, write
     - window of slice s (s = 0 to 7, 64 KiB each)
   * - 0x0018_0000 to 0x0018_FFFF
     - write
     - slice broadcast: the write goes to the same offset in every slice
       that is accessible, and answers after all of them
   * - 0x0019_0000 to 0x0019_FFFF
     - write
     - lane broadcast: as the slice broadcast, and in a lane region the
       write goes to every lane of each slice

A slice access gets ``ERROR`` when its slice is clamped or held in reset
(slices 4 to 7, see ``POWER``) or when the memory BIST owns the SRAMs. The
clamp and reset state are checked at the core end of the host bridge in
request order, so a ``POWER`` write and a following slice access always see
each other in that order. A broadcast write skips slices that are not
accessible and answers ``OKAY``, unless BIST owns the SRAMs. It answers
``ERROR`` if any slice refused it. A read in either broadcast window gets
``ERROR``.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B44_5301
     - design identifier
   * - 0x004
     - ``POWER``
     - RW
     - 0x3
     - bit 0 ``CLAMP`` (1: outputs of slices 4 to 7 clamped), bit 1
       ``GROUP_RESET`` (1: slices 4 to 7 held in reset)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``MOVE_BUSY``, bits 7 to 4 ``SEQ_INDEX``, bit 8 ``OVERFLOW``,
       bit 12 ``BIST_SEL``
   * - 0x00C
     - ``MOVE_IGNORED``
     - RW
     - 0
     - bits 15 to 0, ignored triggers, saturating at 0xFFFF; any write
       clears it
   * - 0x010
     - ``LINK_STATUS``
     - RW1C
     - 0
     - bit 0 ``OVERFLOW``, set by a dropped sample period
   * - 0x014
     - ``SEQ_LENGTH``
     - RW
     - 1
     - bits 4 to 0, steps in use, 1 to 16; other values get ``ERROR``
   * - 0x018
     - ``SEQ_INDEX``
     - RW
     - 0
     - bits 3 to 0, step used by the next accepted trigger
   * - 0x100 + 4i
     - ``SEQ_STEP[i]``
     - RW
     - 0
     - bits 7 to 0, mask of the slices that step i moves (i = 0 to 15)

Unnamed bits read 0 and ignore writes, and a write to a read-only register
is ignored and answered ``OKAY``. An accepted trigger takes the mask of step
``SEQ_INDEX``, then sets ``SEQ_INDEX`` to the next step, wrapping to 0 after
``SEQ_LENGTH - 1`` or when the index is at or past ``SEQ_LENGTH``. The
advance takes place in the cycle after the accepted trigger is sampled, so
``SEQ_INDEX`` reads the next step from the cycle after that. A write
to the step table or the index takes effect at the next accepted trigger,
and a write to ``SEQ_INDEX`` in the cycle of an advance wins over it. A
``MOVE_IGNORED`` write in the cycle of an ignored trigger clears the count
without it, and an overflow in the cycle of a ``LINK_STATUS`` clear leaves
the bit set. A move whose mask names a slice that is
held in reset has no effect on that slice.

While ``CLAMP`` is 1 every output of slices 4 to 7 is forced to 0 at the
top, unless ``scan_mode`` is 1. ``GROUP_RESET`` holds the slices' reset
low. Software sets both before ``VDD_SW`` is switched off and clears them,
reset first, after it is back on. A slice leaving ``GROUP_RESET`` is idle
until the next ``frame_start``, and its tone and table SRAMs must be loaded
again.

Slice window
------------

Offsets are within the 64 KiB window of a slice. Bits 15 to 14 select the
region: 0 for the slice registers and ``1 + l`` for lane ``l``. A lane that
the slice does not have (``l`` at ``LANES`` or above) gets ``ERROR``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``SLICE_CTRL``
     - RW
     - 0
     - bits ``LANES-1`` to 0 ``LANE_ENABLE``, bits 11 to 8 ``SHIFT``
   * - 0x0004
     - ``SLICE_INFO``
     - RO
     - 
     - bits 3 to 0 ``LANES``, bits 15 to 8 tones per lane (24)

Other offsets in region 0 get ``ERROR``. In a lane region, with bits 13 to 0
as ``o``:

.. list-table::
   :header-rows: 1

   * - ``o``
     - access
     - target
   * - ``o[13] = 0``, ``o[12:10] = 0``
     - read, write
     - tone state: ``o[9]`` staged (1) or live (0), ``o[8:4]`` tone (0 to
       23, else ``ERROR``), ``o[3:2]`` word
   * - ``o[13] = 1``, ``o[12:11] = 0``
     - read, write
     - octant table: ``o[10:3]`` entry, ``o[2]`` half (0: bits 63 to 32,
       1: bits 31 to 0)

Other lane offsets get ``ERROR``.

A lane runs a frame when its ``LANE_ENABLE`` bit is 1 at slice frame cycle
88 of the frame before, so no lane runs in frame 0 after a slice leaves
idle. A ``SLICE_CTRL`` write takes effect in the cycle of its answer. A
``SHIFT`` change applies to the samples presented more than three cycles
after that answer. A write to ``SLICE_INFO`` is ignored and answered
``OKAY``.

A lane that runs reads the table every cycle, so a table access while
``LANE_ENABLE`` is 1 gets ``ERROR``. When the bit is 0 but the lane still
runs the current or the next frame, the table access waits until it runs
neither. An all-lanes table write gets ``ERROR`` if any lane is enabled and
otherwise waits for every lane. An all-lanes write to a lane region that
names a lane the slice does not have gets ``ERROR``. While ``bist_sel`` is
high, every lane-region access gets ``ERROR``, also one that is still
waiting for its lane or behind a move when ``bist_sel`` rises, and
``SLICE_CTRL`` and ``SLICE_INFO`` stay accessible.

A table write to half 0 is held in a register of the lane and a write to
half 1 writes the whole entry, with the held half. Software writes half 0
and then half 1 of each entry. A table read returns the named half of the
entry.

Host access to tone state
-------------------------

The lane's two state SRAMs have one read and one write port each, and every
visit has four read slots and four write slots. A running lane uses two
read slots (live and staged word of the next tone, the staged one only in a
move frame) and one write slot (the write-back). Host accesses take the
other slots, through a queue of one request in the slice, and always finish
within two visits unless a move holds them.

* A host write to a tone word is written to the SRAM in the next free write
  slot. If the tone is in flight, read by its lane but not yet written
  back, the written word also replaces the same field of the pending
  write-back, so the host value survives and the other fields of the
  advanced state are kept.
* A host read returns the last value written to the word, by the host or by
  a write-back.
* A write to a word of a live state field takes effect at the next visit of
  the tone that starts after the write's answer. A read and a write-back of
  the same word in the same cycle return the value before the write-back.
* From the cycle in which ``move_cmd`` is sampled until the last write-back
  of the move frame, the slice holds every host access to tone state in its
  queue, and carries it out from cycle 0 of the frame after the move frame.
  A host write therefore never mixes two moves or is overwritten by one.
* Unless a move holds it, a tone-state access answers within 8 cycles, and
  a register access or a refused one within 2. A table access answers
  within 8 cycles once its lanes run neither the current nor the next
  frame.

Resets
------

Each reset clears only its own domain, except for the host bridge, which is
one reset unit.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``core_rst_n``
     - 40 ns (45 core cycles, 10 fabric cycles)
     - every core register, both halves of the host bridge; ``move_busy``
       high, link ``valid`` low
   * - ``fabric_rst_n``
     - 4 fabric cycles
     - the AHB slave and both halves of the host bridge
   * - ``test_trst_n``
     - 20 ns
     - the TAP controller and its registers, asynchronously

The AHB slave is reset by ``fabric_rst_n`` directly. Its reset is
synchronous, so it holds ``ahb_hreadyout`` high from the first
``fabric_clk`` edge at which ``fabric_rst_n`` is low, and it takes a
transfer in the first cycle after it rises. A fabric reset also resets the AHB master, so a
transfer in progress then is abandoned without an answer. An outstanding
AHB transfer at a core reset ends with ``ERROR``, except that one whose
answer is already crossing back may still end ``OKAY`` with its own data
within 6 fabric cycles of the assertion. Until the bridge's core half
reports that it is out of reset, every transfer that needs the core domain
answers ``ERROR``. A transfer that the slave refuses itself (size,
alignment, unmapped address, broadcast read) answers ``ERROR`` at any
time. The bridge never carries a request or a response across a reset, so no old
request is carried out again and no old answer is returned.

When ``fabric_rst_n`` falls while a request is in the core domain, the core
half stays in reset after the fabric reset ends until that request has been
answered, and discards the answer. The AHB master sees ``ERROR`` for every
transfer until then.

The TAP reset does not touch the core domain. The BIST select is a core
register that ``core_rst_n`` clears and only a synchronized TAP request can
set.

No port accepts a transfer while the logic behind it is in reset.

Test access port and memory BIST
--------------------------------

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register that resets to ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0x1
     - 32 bits, 0x0DD5_0001
   * - ``MBIST``
     - 0x8
     - 10 bits
   * - ``BYPASS``
     - 0xF, every other code
     - 1 bit

``test_tdo`` is 0 outside the Shift-IR and Shift-DR states. The ``MBIST``
register captures ``{fail[7:0], done, request}`` (bit 0 is
``request``) and its update stage holds ``request``. Updating it to 1 asks
the core to run memory BIST and updating it to 0 asks it to stop. In the
core, a rising ``request`` sets the BIST select, which switches all SRAM
ports to the slices' BIST engines, and starts every accessible slice.
``done`` is set when every started slice has finished, and ``fail[s]`` when
slice s found a fault. Only the slices that are accessible at the rising edge of ``request`` are
started, and ``done`` and ``fail`` hold until the next request. A started
slice that is clamped or reset before it finishes counts as finished, and
its ``fail`` bit is set, because its SRAMs were not tested. A falling
``request`` clears the select. A request still at 1 when the core leaves
reset starts BIST again. The lanes
keep running while BIST owns the SRAMs, so their samples are not defined
then, and the tone states and tables must be loaded again afterwards.

The TAP receives ``done`` through a synchronizer and keeps its own copy of
the fail mask, taken when ``done`` arrives. ``done`` reaches the capture at
most seven ``test_clk`` cycles after the core sets it. From the Update-DR
that raises ``request``, every capture shows ``done`` as 0 until the new
run has ended, and a capture with ``done`` at 1 always carries the fail
mask of the run that set it, also after a core reset has cleared the
core's result.

Each slice engine runs March C- on each of its SRAMs at speed, with a solid
all-zeros and all-ones background, and sets ``bist_done`` at the end and
``bist_fail`` if any read differed. A run takes fewer than 3,000 cycles.
