netsim-2: scan shift and four-state reset on the final netlists
===============================================================

The two netlist simulations of netsim-1 ran again, now on netlists written
from the final databases of both levels (``make scan-sim reset-xsim`` with
``NETSIM_SLICE_DB`` and ``NETSIM_TOP_DB`` at the two ``6_final.odb``, as
``make signoff`` sets them). Slices 4 to 7 were clamped and in group reset
before ``scan_mode`` rose::

    clamped: POWER 00000003, scan_out[15:8] 00000000
    chain 0 length 1604 inverted 0: 57 bits ok
    chain 16 length 1303 inverted 1: 358 bits ok
    chain 17 length 1304 inverted 0: 357 bits ok
    chain 18 length 177 inverted 1: 1484 bits ok
    scan shift: PASS, 19 chains
    reset xsim: PASS, 84 probes known after reset

All 16 slice chains (1,604 flops each) and the three top chains shifted
the pattern through after exactly their length. In the four-state run,
with ``test_clk`` stopped, every control output and the BIST selects were
known after reset. The bad-input tests of both simulations were not run
again on the final netlists.
