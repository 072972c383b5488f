r23: the derivative's reset tree and coefficient registers
==========================================================

Reset distribution
------------------

The synchronized core reset leaves ``u_rst_sync.u_bypass`` for 4,912 reset pins in the
derivative (4,679 in the block). The flow had no stage for it: repair buffered it where slew
or capacitance ran over, placement by placement. In the released block that left sinks
between 5 and 33 buffers from the synchronizer, the far ones behind a chain of
``load_slew`` buffers, and an arrival spread of 3.8 ns at the slow corner.

We added a stage between placement and stitching, flow/reset_tree.tcl, which the
derivative runs (``reset_tree 1``). It takes out the repair's buffers, splits the sinks in
halves along the longer side of their box until each group fits one driver of eight loads
(five in the ECO regions), places each driver at the centre of what it drives and the root
at the synchronizer, and legalizes. The first routed run with it (r23a) met timing, but
the tree no longer existed: the later repairs had resized its buffers down to
``sg13g2_buf_1`` and chained slew and fanout buffers behind them, up to 24 in series. The
stage now marks the tree's buffers and nets do-not-touch and stops if any of them misses an
electrical limit at placement, and the ECO-room fanout step leaves a kept tree alone
(r23b). ``make check-reset-tree`` measures the tree on the final layout, one corner to a
session with the hand-off's corner SPEFs: every sink at the same depth, a spread of at
most 1.0 ns, and non-negative recovery (slow) and removal (fast).

.. list-table::
   :header-rows: 1

   * - layout
     - buffers to a sink
     - arrival, slow (ns)
     - recovery, slow
     - arrival, fast (ns)
     - removal, fast
   * - block, r20 layout (nominal RC)
     - 5 to 33
     - 3.108 to 6.915
     - +0.977
     - 1.134 to 2.544
     - +0.639
   * - derivative r23a, tree not kept (nominal RC)
     - 9 to 24
     - 3.674 to 6.214
     - +1.813
     - 1.349 to 2.271
     - +0.823
   * - derivative r23b (corner RC)
     - 5
     - 3.089 to 3.451
     - +4.574
     - 1.081 to 1.221
     - +0.508

The insertion delay is now 3.1 to 3.5 ns from the clock edge at the slow corner, of which
0.36 ns is spread, so every sink leaves reset on the same edge with 4.6 ns to spare.
Removal fell by 0.13 to 0.3 ns because the near sinks no longer sit behind long chains, and
stays positive. The block's layout fails the check (depth, spread), as it should.

.. code-block:: text

    core reset from u_rst_sync.u_bypass, corner slow
       5 buffers:  4912 sinks
      arrival 3.089 to 3.451 ns (spread 0.362 ns)
      worst recovery slack 4.574 ns at u_exec.e1_bank_addr[21]$_DFFE_PN0P_/RESET_B

The stage's own report (reports/reset_tree.rpt, ideal clocks and placement parasitics)
gives 964 repair buffers in 12 levels before the stage and 704 buffers in 5 levels after.
The top net (``reset_tree_5_0_net``, a few hundred microns long) draws a crosstalk warning
from repair (RSZ-9971), which no limit asks for.

Coefficient reads
-----------------

The block's worst setup path was ``u_cb0.u_macro/A_DOUT[46]`` through a ``sg13g2_buf_2``
driving 153 fF into ``u_xbar.coef_q[46]``. The derivative fences the 128 registers that take
the coefficient banks' DOUT into the four rows at each bank's pin edge
(``dout_fenced_banks``). scripts/report_bank_reads.tcl times the worst read of each bank at
the slow corner with the hand-off's maximum-RC SPEF:

.. list-table::
   :header-rows: 1

   * - layout
     - ``u_cb0``
     - ``u_cb1``
     - first stage after DOUT
   * - block, r20 layout
     - +0.519 ns
     - +0.539 ns
     - ``sg13g2_buf_2``, 0.154 pF, 0.455 ns
   * - derivative r23b
     - +0.697 ns
     - +0.705 ns
     - ``sg13g2_buf_2``, 0.069 pF, 0.270 ns

Repair still puts a buffer on each DOUT pin, whose capacitance limit is small, but its
wire is less than half as long. Both layouts were read with the same script and corner.
