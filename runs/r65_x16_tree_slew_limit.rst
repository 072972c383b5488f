r65: the derivative's tree with a slew limit
============================================

In r64 the derivative, back on its released outline and pins, failed sign-off's clock check
at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 173.47 ps (at most 150), u_axi.dout_data[86]$_DFFE_PN0P_/CLK;
   4 of 5004 pins over

The leaf ``clknet_leaf_280__00900_`` had its ``buf_16`` driver at (1682, 616) um and six AXI4
write-data registers 400 um east of it, four at y 410 um and two at y 733 um, on both sides of
a result bank. Two changes were built side by side from commit 782df98, the derivative alone,
and judged by ``signoff run signoff/alwar_ssq_x16.toml --only clocks,slack,antenna,electrical``:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock slew
     - setup
     - hold
   * - r65a
     - a slew limit of 0.2 ns at the registers' clock pins for the tree builder
       (``max_sink_slew``)
     - 106.1 ps
     - +0.349
     - +0.119
   * - r65b
     - the result banks' write-data registers fenced at their pin edges, with the split of
       fenced leaves, as in the grade
     - passed
     - -0.205 (``u_ib4`` read into ``u_xbar.half0_q``)
     - +0.087

r65a is commit f833f39, in the derivative's settings only; the grade resets the limit, so its
tree is built as before. A clean clone of f833f39 built the block, the derivative and the grade
to their hand-off views: the block's final DEF (a9a0312f) and the grade's (282e37aa) came out
as in r64, and the derivative's is f61ca182, the same as the trial's.

``signoff run signoff/alwar_ssq_x16.toml --record`` on that build:

.. code-block:: text

   figures: ... synth_cells=36029 wire_length_um=4.0808e+06 power_mw=68.934 ... setup_slack_ns=0.34921 hold_slack_ns=0.11915 ...
   SIGNOFF PASS alwar_ssq_x16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its report gives port skew 0.251 ns, clock slew 106.07 ps, IR drop 0.103% and 33,428 logic
cells.

``make -k x16-checks x16-checks-faults x16-reports lanes16 check-same-pins
check-same-pins-fault check-derived`` in the same clone ran in 1,067 s and exited 0: 15 own
checks passed, 11 bad cases failed for their reasons, the probed bench passed its twelve runs
at 16 lanes, the grade's LEF matched the derivative's pins and outline, and both derived tops
are current. The derivative's reset tree spreads 0.351 ns at the slow corner, ``hresetn``
has +9.686 ns of recovery at the slow corner and +0.157 ns of removal at the fast one, and idle
power is 2.671 mW, 4.6% of the workload's 57.738 mW.

Not run on this layout: the kit's full DRC deck with its extra rules.

.. figure:: r65_x16_layout.png
   :width: 60%

   The derivative's final layout of r65 on its released die and pins.
