r61: release runs of 1.3
========================

A clean clone of commit eec89fb, whose runs/signoff.csv holds the figures that r60's runs
recorded for all six designs, with its build folder linked to r60's clean build (the grade's
final DEF 6d419123, the revision's e3cd36f9), ran the release bars on the grade and on its
metal-only revision, one after the other, the second started once the first was past its DRC
and LVS steps:

.. code-block:: text

   signoff run signoff/alwar_ssq_x16_150.toml --release --out build/signoff/release_x16_150
   PASS  lock         2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1071 s
   PASS  routing      6 of 6 items passed, 1507 s
   PASS  record       26 of 26 items passed
   SIGNOFF PASS alwar_ssq_x16_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/alwar_ssq_x16_150_eco1.toml --release --out build/signoff/release_x16_150_eco1
   PASS  equiv        6 of 6 items passed      (the revision's synthesized netlist)
   PASS  rtl          7 of 7 items passed      (the patched RTL)
   PASS  mutants      2 of 2 items passed
   PASS  frozen       9 of 9 items passed
   PASS  lvs          11 of 11 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1265 s
   PASS  routing      6 of 6 items passed, 1628 s
   PASS  record       26 of 26 items passed
   SIGNOFF PASS alwar_ssq_x16_150-eco1: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - grade
     - ECO one revision
   * - setup slack, slow corner
     - +0.242 ns
     - +0.242 ns
   * - hold slack, fast corner
     - +0.005 ns
     - +0.006 ns
   * - clock slew / port skew
     - 119.8 ps / 0.499 ns
     - 119.8 ps / 0.499 ns
   * - power, workload, typical corner
     - 76.96 mW
     - 77.00 mW
   * - IR drop
     - 0.087%
     - 0.087%
   * - cells added, moved, resized against the grade
     - —
     - 0, 0, 0 (removed: 5, Open items); 416 nets rerouted

Both runs note that the kit's extra DRC rules are left out for a release of over 10,000
cells, and that density was not checked; the extra rules ran on both GDS in r54 and r59.
The ``lock`` item passed in this clone. Commit eec89fb is tagged ``v1.3``.

An earlier release run of the grade, on a clone of 676728e with the grade's own build (the
same DEF 6d419123), also gave ``SIGNOFF PASS alwar_ssq_x16_150`` (30 passed, routing 3,020
s); its log was on a machine that has since been replaced, and only its verdict and the
figures quoted in the design review (X-8) were kept.
