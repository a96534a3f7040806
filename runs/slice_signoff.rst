Slice sign-off
==============

The routed slice of run slice-route-1 (commit c441534) was filled and
streamed to GDS with ``make slice-final``, and its views for the top were
written again from the routed database with ``make slice-abstract``, one
session a corner, from the extracted parasitics and the built tree, and
from the SDC without a driving cell. The sign-off command then ran every
check on it (run slice-signoff-1, ``signoff run signoff/dds_slice.toml``)
and failed only the record check, because ``runs/signoff.csv`` did not
exist yet::

    SIGNOFF FAIL dds_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

A second run with ``--record`` (run slice-signoff-2) wrote
``runs/signoff.csv`` and passed::

    SIGNOFF PASS dds_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of slice-signoff-2. Setup and hold are the worst over the modes
``func``, ``mbist`` and ``scan_shift`` (the functional modes set both),
with parasitics extracted by sign-off from the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func and mbist
     - +111.0 ps
     - +228.1 ps
     - +268.0 ps
   * - hold WNS, every mode
     - +26.6 ps
     - +13.9 ps
     - +7.2 ps
   * - mean clock arrival at the registers
     - 165.5 ps
     - 124.0 ps
     - 101.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - TNS, every mode and corner
     - 0
   * - clock skew, clock slew (typical)
     - 18.3 ps, 24.6 ps
   * - router violations, DRC violations (judged rules)
     - 0, 0 (13,116 markers in 12 rules that stock blocks break too)
   * - LVS
     - 7 of 7 items (metal and vias traced to the cells' pins, since the
       kit has no LVS deck)
   * - cells placed, logic cells, registers
     - 27,560, 25,425, 3,208
   * - utilization
     - 53.8%
   * - power at the workload (typical, 1.125 GHz)
     - 23.08 mW, of which 10.80 mW in the SRAMs (the specification's
       figures) and 2.80 mW in the clock
   * - static IR drop, VDD and VSS fed over the M6 pins
     - 1.96 mV, 0.28% (limit 0.5%)

What it rests on: the SRAM timing views are typical only, so every path
through an SRAM is an estimate, and so is the SRAM power. Equivalence of
the final netlist to the synthesized one holds with ``scan_en`` and
``scan_mode`` at 0, and two of 10,493 compare points rest on 20,000 random
cycles. The kit's DRC deck ran on 36 of the die's 121 windows.

The fast-corner hold slack of 7.2 ps is less than the 10 ps margin that
the flow repairs to, and the top's flat timing can read it a few ps
worse. The flat run of the whole chip decides whether it holds.

Power at the peak
-----------------

Sign-off first took power over the whole workload run, the host's loading
of tone states included. ``[power]`` now takes the window that the bench
prints, from the first checked sample of the workload case to its last,
when every tone runs. Run slice-peak-1 (``signoff run --only power,ir`` on
the layout of run slice-signoff-2) reads:

.. code-block:: text

   note: activity is counted from 5205 to 9446 ns of the run's 9446.1
   figures: power_mw=28.467

.. list-table:: power and IR (VDD and VSS), before and after
   :header-rows: 1

   * - run
     - window
     - power
     - IR drop (limit 0.5%)
   * - slice-signoff-2
     - whole run
     - 23.08 mW
     - 0.28% (1.96 mV)
   * - slice-peak-1
     - peak
     - 28.47 mW
     - 0.49% (3.45 mV)

The drop at the peak stands within 0.01 points of the slice's share. The
top takes each slice's power from the slice's own sign-off run, so its
figures at the peak come only from a sign-off run of both levels with the
window in place.
