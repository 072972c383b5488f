r56: the grade with spares signed off in one run
================================================

The grade's own build of fd1dbab (final DEF 6d419123, r52's), judged by one run of
``signoff run signoff/alwar_ssq_x16_150.toml --record``:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 1746 s
   PASS  routing      6 of 6 items passed, 2526 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alwar_ssq_x16_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r41)
     - with spares (r56)
   * - setup slack, slow corner
     - +0.250 ns
     - +0.242 ns
   * - hold slack, fast corner
     - +0.096 ns
     - +0.005 ns
   * - cell area
     - 710,795 um2
     - 732,961 um2
   * - power, workload, typical corner
     - 77.12 mW
     - 76.96 mW
   * - wire length
     - 4.718 m
     - 4.746 m

The hold margin is thin: +0.005 ns at the fast corner, where release 1.2 had +0.096 ns. It
passes, and it is listed in Open items. The kit's extra DRC rules on this GDS and the
revision's routing, lvs and drc items were still running when this work ended.
