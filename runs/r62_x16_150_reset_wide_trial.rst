r62: trial, the reset tree's top nets at four times the minimum spacing
=======================================================================

Finding X-7 asks why the reset tree's top nets kept a coupling share of 29% to 43% under the
trunk rule's double spacing, and for a mend that the cause allows. The rule is kept on every
net (0.0 um of close run, r55), so the cause lies in the wires just past the kept gap: on 67%
to 85% of the reset nets' length the next track beyond it is taken. A wider rule for those
nets alone moves that neighbour one track further out. This trial measures it; it is not a
setting of the grade.

The trial's settings (tests/cases/settings_x16_150_reset_wide.tcl) are the grade's, except
that the reset tree's root net and its top three levels (14 nets) leave ``trunk_ndr`` for a
rule of their own, ``reset_wide_ndr``: the same widths, and spacing four times the minimum
(Metal1 0.72 um, Metal2 to Metal5 0.84 um). The clock trunks keep ``trunk_ndr``. It was built
from 182a02d with that file added (committed with this record), on four threads, in a folder
of its own:

.. code-block:: text

   make DESIGN=alwar_ssq_x16_150 DESIGN_JSON=design_x16_150.json \
     VARIANT_SETTINGS=tests/cases/settings_x16_150_reset_wide.tcl RESET_TREE=1 \
     BUILD=build/trial_reset_wide CHECKS_DIR=build/checks_trial_reset_wide THREADS=4 \
     final check-ndr-spacing
   NDR trunk_ndr on 242 clock trunk nets and 0 reset tree nets; 44 trunk nets keep the tree builder's rule
   TRIAL reset_wide_ndr on 14 reset tree nets
   global route: 1 gcell edge over its adjusted capacity by 1 track, with free tracks (grade: 3)
   detailed route: 0 violations; antenna: 0 net, 0 pin violations
   NDR_SPACING CHECK PASSED (300 nets with a rule, 0.0 um close, reset_wide_ndr at 0.84 um on 14 nets)

Coupling from each layout's final extraction (``scripts/report_coupling.py`` with the nets
of ``make report-coupling``; the grade is the clean build of 182a02d, DEF 6d419123):

.. list-table::
   :header-rows: 1

   * - nets
     - grade, double spacing: total / coupling (pF), share
     - trial, four times: total / coupling (pF), share
   * - ``reset_tree_5_*_net`` (1)
     - 0.161 / 0.056, 35.1%
     - 0.152 / 0.034, 22.3%
   * - ``reset_tree_4_*_net`` (2)
     - 0.432 / 0.170, 39.4%
     - 0.396 / 0.086, 21.8%
   * - ``reset_tree_3_*_net`` (10)
     - 1.487 / 0.537, 36.1%
     - 1.349 / 0.302, 22.4%
   * - the root's input net (1)
     - 0.0086 / 0.0040, 46.2%
     - 0.0080 / 0.0028, 35.4%
   * - clock trunks ``clknet_*`` (226)
     - 9.667 / 3.276, 33.9%
     - 9.701 / 3.296, 34.0%

The fourteen nets' coupling falls from 0.763 to 0.422 pF (by 45%), with the same wire length
(18,666 and 18,620 um) and the same overlap with wires crossing above and below (665 um2 and
15,474 and 15,328 crossings, from ``check-ndr-spacing``'s report). What stays is about the
crossing part that r55 measured (41% to 48% of the coupling): at four times the spacing the
same-layer part has almost gone, and no spacing moves the crossings. Per net the share falls
to 8.7% to 29.0%, from 21.8% to 50.2%. The trunks, whose rule did not change, read the same.

The flow's own final timing: setup +0.222 ns at the slow corner and hold +0.111 ns at the fast
one, against +0.193 and +0.104 ns in the grade's build. Sign-off was not run on the trial.

The trial is not in release 1.3. Its route differs from the grade's on every signal layer, so
it is a new base: the grade with spares signed off (r56, r60) and the metal-only revision laid
into it (r57) would both have to be made and judged again, with the clock checks first, since
the grade's port skew sits at 0.499 ns of 0.5. The setting is the candidate for the grade's
next base.
