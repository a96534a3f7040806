Flat timing and the own checks
==============================

Run flat-1 read the final views of runs slice-signoff-2 and
top-signoff-2 (``make flat-timing sample-path slvt-share clock-check``):
both levels' final netlists, the top's extracted parasitics and the
slice's once for each of the eight copies, every mode at SS and FF, one
corner a session.

.. list-table:: flat timing (ps)
   :header-rows: 1

   * - mode
     - setup WNS SS
     - setup WNS FF
     - hold WNS SS
     - hold WNS FF
   * - func, mbist
     - -8.1
     - +206.5
     - +18.9
     - -21.2
   * - func_swoff
     - -8.1
     - +206.5
     - +18.9
     - -11.9
   * - scan_shift
     - +1,962.5
     - +2,085.8
     - +18.9
     - -21.2

Inside each slice copy the flat run reads what the slice's own sign-off
read (setup +111.0 ps at SS, hold +7.2 ps at FF). Two misses cross the
hierarchy::

    flat_func_fast: FAIL func fast hold WNS -21.2 ps, TNS -1318.5 ps, worst path u_slice5/combiner/sample_data[11]$_SDFFE_PN0P_/QN to u_formatter.channel_data[1][43]$_DFF_P_/D
    flat_func_slow: FAIL func slow setup WNS -8.1 ps, TNS -25.3 ps, worst path link0_ready to u_formatter.u_link0.link_data[36]$_SDFFE_PN0P_/D

The first is the sample path from slices 3, 5, 6 and 7 to the channel
register, which the top's own sign-off, on the slice's timing view written
from the routed slice without a driving cell, reads at -7.5 ps. The
difference is traced in the record Slice views against flat timing. The
second is a budget effect: flat, the mean clock arrival that
the port budgets count from is taken over every register of the chip, the
slices' included, not over the top's alone as at the top's own sign-off.
Neither is fixed yet. The next step is a hold margin on the slice's sample
outputs, so that the slice itself delays them, and a top tree that
balances the port registers.

The two-cycle sample path has the planned structure on all 256 bits (a
clamp on slices 4 to 7, the channel register, then the formatter's input
register). Hop 1 misses hold at FF by up to 21.2 ps (slices 3, 5, 6 and 7),
hop 2 passes. The SLVT share passes at every level: 32.65% in the slice,
10.39% at the top and 31.42% over the chip (73,330 of 233,357 cells). The
clock tree check passes at the slice and fails at the top and flat:

.. list-table:: clock tree (SS unless noted)
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - slice utilization
     - 53.8%
     - 64%
   * - slice insertion, skew with the SRAM pins
     - 188.6 ps, 45.3 ps
     - 355.6 ps, 88.9 ps
   * - top and flat insertion
     - 516.2 ps (365.0 ps at FF)
     - 355.6 ps
   * - top and flat skew
     - 154.9 ps (140.9 ps at FF)
     - 88.9 ps
   * - slice 0's registers against the top's port registers, and the top
       registers on its edge
     - 61.0 ps, 91.6 ps
     - 20 ps

Every own check was seen to fail on its bad inputs in its development run
(``make *-test``): a missing SPEF, a net removed from a SPEF, an unknown
cell, a broken netlist and a period cut by 188.9 ps for the flat timing, a
channel register removed or doubled for the sample path, cells renamed to
SLVT and an unreadable netlist for the SLVT share, and a clock leaf's
capacitance raised 200 times for the clock tree check. Those tests were
not run again on the final views.
