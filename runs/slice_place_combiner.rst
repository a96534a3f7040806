Slice placement: combiner select path
=====================================

The first placement of the slice at SS (func mode, scan flops, clock gates,
5% OCV, 10% on the SRAMs, 3% uncertainty, ideal clocks) missed setup on
one group of paths. They ran from the combiner's slot counter
(``combiner/sum_slot``, fanout about 170) through the lanes' bank select
(``bank_i[sum_slot]``) and the lane adder into ``combiner/total_q``.
Repair at placement could not reach them::

    Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS   | Viol | Worst
      0* |       0 |       0 |        0 | ... |  -56.425 |   -1126.0 |   19 | combiner/total_q\[19\]$_DFF_P_/D
      4* |       0 |       3 |        0 | ... |    3.003 |   -1066.7 |   19 | combiner/total_q\[19\]$_DFF_P_/D

The select decode and the three-input add sat in one cycle behind a
high-fanout counter. The RTL was changed, not the flow: the combiner now
registers the selected slot sums of every lane (``picked_*``) one cycle
before the add, which the 24-cycle sample period leaves room for, and
the output register still takes sample ``k`` at slice frame cycle
``24k + 20``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - setup WNS
     - setup TNS
     - worst endpoint
   * - first placement
     - combiner without the pick stage
     - -49.4 ps
     - -758 ps
     - ``combiner/total_q[21]``
   * - placement after the fix
     - with the pick stage
     - +132.7 ps
     - 0
     - ``lanes[0].lane/cosine_carry_3[23]``

Both runs used the flow in ``build/orfs/dds_slice`` on RTL before it was
first committed, so their figures are not tied to a commit. The placement
of the committed design is recorded in the run table.
