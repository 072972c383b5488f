Runs
====

One row per run that decided something. WNS, TNS and hold are the slow corner in
``func`` (hold at the fast corner once the tree exists), in ns. Area is the placed
standard-cell and macro area (the 14 SRAMs take 1,341,561 um2). Where a row holds several
revisions, the figures are the base's, ECO one's and ECO two's in that order; the ECO areas
of r13 and r14 are the recorded cell areas of runs/signoff.csv plus the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 75d3989, LANES 16
     - global placement, ideal clocks
     - +0.278
     - 0
     - -0.581 (removal, before the tree)
     - not routed
     - not routed
     - 2,026,823
     - r01_first_placement.rst
   * - r02
     - fd8dd6b (first version)
     - GDS, full sign-off
     - +0.434
     - 0
     - +0.035
     - 0
     - 0
     - 1,988,548
     - r02_first_route.rst
   * - r03
     - fd8dd6b
     - GDS, sign-off timing
     - +0.385
     - 0
     - +0.098
     - 0
     - 0
     - 1,988,548
     - r03_hold_after_route.rst
   * - r04
     - 9f14469
     - GDS, full sign-off
     - +0.42
     - 0
     - +0.087
     - 0
     - 0
     - 1,988,548
     - r04_function_checks.rst
   * - r05
     - 3819271
     - GDS, sign-off layout and timing
     - +0.422
     - 0
     - +0.087
     - 0
     - 0
     - 1,988,548
     - r05_six_sink_leaves.rst
   * - r06
     - 512d3df, clean checkout
     - GDS, full sign-off and own checks
     - +0.174
     - 0
     - +0.084
     - 0
     - 0
     - 1,987,503
     - r06_clean_signoff.rst
   * - r07
     - 3fc18b2
     - full sign-off with ``--record``
     - +0.174
     - 0
     - +0.084
     - 0
     - 0
     - 1,987,503
     - r07_record.rst
   * - r08
     - 47f6f9d, clean checkout
     - GDS, SIGNOFF PASS, own checks
     - +0.174
     - 0
     - +0.084
     - 0
     - 0
     - 1,987,503
     - r08_clean_signoff_pass.rst
   * - r09
     - review fixes (working tree)
     - GDS after global route stopped on overflow
     - +0.403 (flow)
     - 0
     - +0.106 (flow)
     - 2, then 0 with four easing steps
     - 0
     - not measured
     - r09_review_fixes_overflow.rst
   * - r10
     - f50ee98, clean checkout
     - GDS, full sign-off: gatesim failed
     - +0.105
     - 0
     - +0.077
     - 0
     - 0
     - 1,985,931
     - r10_gatesim_unwritten_coefficient.rst
   * - r11
     - 29ede9a, clean checkout
     - GDS, full sign-off: gatesim failed
     - not recorded (stopped after gatesim, no report kept)
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - r10_gatesim_unwritten_coefficient.rst
   * - r12
     - 096fc4a, clean checkout; sign-off configuration of 9233320
     - GDS, SIGNOFF PASS, own checks
     - +0.526
     - 0
     - +0.085
     - 0
     - 0
     - 1,989,632
     - r12_base_signoff.rst
   * - r13
     - 73b167a, on the r12 base
     - ECO one SIGNOFF PASS; ECO two failed mutants only
     - +0.190 / +0.525
     - 0
     - +0.085 / +0.086
     - 0
     - 0
     - 1,991,835 / 1,990,233
     - r13_eco_signoff.rst
   * - r14
     - acebe2a, clean checkout
     - GDS of all three, base and ECO one SIGNOFF PASS, ECO two OPEN, own checks
     - +0.526 / +0.190 / +0.525
     - 0
     - +0.085 / +0.085 / +0.086
     - 0
     - 0
     - 1,989,632 / 1,991,835 / 1,990,233
     - r14_clean_signoff_all.rst
   * - r15
     - 98392c5 with the new hand-off scripts, 4 threads
     - hand-off views of both modes and each RC corner, view check
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - not measured
     - r15_handoff_views.rst
   * - r16
     - ec04c86 layout, per-port reset exceptions
     - reset-release check; sign-off sdc, constrained, exceptions, crossings
     - +0.526
     - 0
     - +0.085
     - 0
     - not run
     - 1,989,632
     - r16_reset_release.rst
   * - r17
     - ec04c86 layouts of all three revisions
     - DRC with the kit's extra rules
     - not run
     - not run
     - not run
     - 0
     - 0 / 0 / 0 (862 rules)
     - 1,989,632 / 1,991,835 / 1,990,233
     - r17_full_deck_drc.rst
   * - r18
     - 698abdd and working trees
     - bench and mutants of the base and ECO two
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not measured
     - r18_ahb_timing_mutants.rst
   * - r19
     - e4508ec, clean checkout (trial on b831f4a)
     - GDS of all three, base and ECO one SIGNOFF PASS, ECO two OPEN, own checks
     - +0.526 / +0.190 / +0.525
     - 0
     - +0.085 / +0.085 / +0.086
     - 0
     - 0
     - 1,989,632 / 1,991,835 / 1,990,233
     - r19_clean_signoff.rst
   * - r20
     - 389b933, clean checkout
     - GDS of all three, base and ECO one SIGNOFF PASS, ECO two OPEN, own checks
     - +0.526 / +0.190 / +0.525
     - 0
     - +0.085 / +0.085 / +0.086
     - 0
     - 0
     - 1,989,632 / 1,991,835 / 1,990,233
     - r20_release_build.rst
   * - r21
     - c9e18a6 (v1.0), on the build of r20
     - release: base and ECO one SIGNOFF PASS, ECO two SIGNOFF FAIL (mutants)
     - +0.526 / +0.190 / +0.525
     - 0
     - +0.085 / +0.085 / +0.086
     - 0
     - 0
     - 1,989,632 / 1,991,835 / 1,990,233
     - r21_release.rst
   * - r22
     - derivative, before 4f8d39b (the block's settings, then four trials)
     - global route
     - +0.507 (r22d)
     - 0
     - +0.007 (r22d, after repair)
     - 1 track after 4 easing steps (r22a), 0 after 1 (r22d)
     - not routed
     - not recorded
     - r22_x16_first_layouts.rst
   * - r23
     - derivative, the settings of cf73ccd
     - routed, with and without the kept reset tree
     - +0.511
     - 0
     - +0.109
     - 0
     - 0 (router)
     - 2,037,171
     - r23_x16_reset_tree.rst
   * - r24
     - derivative, the layout of r23
     - GDS, all checks but ``record`` pass, own checks
     - +0.454
     - 0
     - +0.075
     - 0
     - 0
     - 2,037,171
     - r24_x16_signoff.rst
   * - r25
     - 96962fa, clean checkout
     - GDS of all four; base, ECO one and the derivative SIGNOFF PASS, ECO two OPEN (run
       again alone after an out-of-memory kill), own checks
     - +0.526 / +0.190 / +0.525 / +0.454
     - 0
     - +0.085 / +0.085 / +0.086 / +0.075
     - 0
     - 0
     - 1,989,632 / 1,991,835 / 1,990,233 / 2,037,171
     - r25_clean_signoff_four.rst
   * - r26
     - 203e6a8 (v1.1), on the derivative's build of r25
     - release: the derivative SIGNOFF PASS; its full DRC deck 0 markers
     - +0.454
     - 0
     - +0.075
     - 0
     - 0
     - 2,037,171
     - r26_release_1_1.rst
   * - r27
     - b858234, clean checkout
     - GDS of all four, three sign-off runs at a time; base, ECO one and the derivative
       SIGNOFF PASS, ECO two OPEN, own checks
     - +0.526 / +0.190 / +0.525 / +0.454
     - 0
     - +0.085 / +0.085 / +0.086 / +0.075
     - 0
     - 0
     - 1,989,632 / 1,991,835 / 1,990,233 / 2,037,171
     - r27_clean_signoff_three_at_a_time.rst
   * - r28
     - the grade's first layout, its settings as the derivative's with its pins from the
       derivative's table
     - placement classes; then GDS without fixes, sign-off timing FAIL
     - -0.278 at placement (ideal clocks); -0.095 at sign-off
     - -31.951; -0.343
     - +0.085
     - 0
     - not run
     - not kept
     - r28_x16_150_first_placement.rst
   * - r29
     - trial: every bank's read registers fenced, without their logic
     - GDS, sign-off timing FAIL (clock slew 183.5 ps too)
     - -0.733
     - -29.88
     - +0.093
     - 0
     - not run
     - 2,056,169
     - r29_x16_150_read_fences.rst
   * - r30
     - trial: result banks fenced with their logic, coefficient banks as before
     - GDS, sign-off timing FAIL
     - -0.111
     - -0.442
     - +0.092
     - 0
     - not run
     - 2,052,339
     - r29_x16_150_read_fences.rst
   * - r31
     - trial: banks' clock one level up the tree
     - GDS, sign-off timing FAIL
     - -0.187
     - -2.648
     - +0.082
     - 0
     - not run
     - 2,042,222
     - r31_x16_150_bank_clock.rst
   * - r32
     - trial: all banks fenced with their logic, one level up through inverters
     - GDS, sign-off timing FAIL (banks on the falling edge)
     - -3.361
     - -1,518
     - +0.078
     - 0
     - not run
     - 2,050,272
     - r31_x16_150_bank_clock.rst
   * - r33
     - trial: one level up through buffers only
     - GDS, sign-off timing FAIL
     - -0.008
     - -0.008
     - +0.077
     - 0
     - not run
     - 2,050,951
     - r31_x16_150_bank_clock.rst
   * - r34
     - trial: banks 0.25 ns ahead by the tree's arrivals
     - GDS, sign-off timing FAIL (one register read)
     - -0.236
     - -0.236
     - +0.102
     - 0
     - not run
     - 2,050,155
     - r31_x16_150_bank_clock.rst
   * - r35
     - trial: setup repaired on routed wires at sign-off's capacitance
     - GDS, sign-off timing PASS
     - +0.148
     - 0
     - +0.096
     - 0
     - not run
     - 2,050,236
     - r35_x16_150_routed_setup.rst
   * - r36
     - trial: decap cells before the final route, trunks and reset levels 5 and 4 at double
       spacing
     - GDS, sign-off timing PASS
     - +0.252
     - 0
     - +0.105
     - 0
     - not run
     - 2,050,416
     - r36_x16_150_decap_ndr.rst
   * - r37
     - trial: double width as well, reset level 3 added
     - GDS, flow timing only
     - +0.217 (flow)
     - 0
     - not run
     - 0
     - not run
     - not kept
     - r36_x16_150_decap_ndr.rst
   * - r38
     - trial: reset level 3 on ``sg13g2_buf_16``
     - GDS, sign-off timing FAIL on clocks (port skew 0.53 ns, slew 186.3 ps)
     - +0.084
     - 0
     - +0.072
     - 0
     - not run
     - 2,053,027
     - r36_x16_150_decap_ndr.rst
   * - r39
     - trial: the rule back at the minimum width
     - GDS, sign-off timing FAIL on clock slew (192.7 ps, a leaf across two fences)
     - +0.014
     - 0
     - +0.085
     - 0
     - not run
     - 2,052,270
     - r36_x16_150_decap_ndr.rst
   * - r40
     - trial: a leaf's registers in another fence on a leaf of their own; the grade's
       settings of f5d465e
     - GDS, sign-off timing PASS (clock slew 142.8 ps, port skew 0.484 ns)
     - +0.250
     - 0
     - +0.096
     - 0
     - not run
     - 2,052,355
     - r36_x16_150_decap_ndr.rst
   * - r41
     - f5d465e, the grade's own build (r40's DEF)
     - GDS, full sign-off ``--record``: SIGNOFF PASS ``alwar_ssq_x16_150``; own checks and
       bad cases
     - +0.250
     - 0
     - +0.096
     - 0
     - 0
     - 2,052,355
     - r41_x16_150_signoff.rst
   * - r42
     - 2f4b398, clean checkout
     - GDS of all five, three sign-off runs at a time; base, ECO one, the derivative and
       the grade SIGNOFF PASS, ECO two OPEN, own checks
     - +0.526 / +0.190 / +0.525 / +0.454 / +0.250
     - 0
     - +0.085 / +0.085 / +0.086 / +0.075 / +0.096
     - 0
     - 0
     - 1,989,632 / 1,991,835 / 1,990,233 / 2,037,171 / 2,052,355
     - r42_clean_signoff_five.rst
   * - r43
     - 97702ca (v1.2), on the grade's build of r41
     - release: the grade SIGNOFF PASS (30 passed)
     - +0.250
     - 0
     - +0.096
     - 0
     - 0
     - 2,052,355
     - r43_release_1_2.rst
   * - r44
     - working copy of 3f1f592
     - ECO one synthesized onto the spare kinds: 174 cells
     - —
     - —
     - —
     - —
     - —
     - —
     - r44_x16_150_spare_cells.rst
   * - r45
     - working copy
     - GDS with spares; sign-off: clocks FAIL (port skew 0.733 ns), all else PASS
     - +0.222 (flow)
     - 0
     - +0.103 (flow)
     - 0
     - 0
     - not recorded
     - r44_x16_150_spare_cells.rst
   * - r46
     - working copy
     - GDS; sign-off: port skew 0.690 ns, input hold -0.023 ns
     - +0.148 (flow)
     - 0
     - +0.101 (flow)
     - 0
     - 0
     - not recorded
     - r44_x16_150_spare_cells.rst
   * - r47
     - working copy, on r46
     - ECO routing on Metal1 to Metal4: 9, stalled at 10, and 2 violations
     - —
     - —
     - —
     - —
     - 9 / 10 / 2
     - —
     - r47_x16_150_eco1_spares.rst
   * - r48
     - working copy
     - tree builder's level balancing: final DEF r46's
     - +0.148 (flow)
     - 0
     - +0.101 (flow)
     - 0
     - 0
     - not recorded
     - r44_x16_150_spare_cells.rst
   * - r49
     - working copy
     - GDS; sign-off: clock slew 159.25 ps; ECO routing: 3 violations on four layers, 0 on five
     - +0.284 (flow)
     - 0
     - +0.108 (flow)
     - 0
     - 0
     - not recorded
     - r44_x16_150_spare_cells.rst
   * - r50
     - working copy
     - every inferred gate of port registers hung higher: global route overflow
     - —
     - —
     - —
     - 1
     - —
     - —
     - r44_x16_150_spare_cells.rst
   * - r51
     - working copy
     - one gate hung two levels higher: tree stage stopped
     - —
     - —
     - —
     - —
     - —
     - —
     - r44_x16_150_spare_cells.rst
   * - r52
     - working copy
     - GDS; sign-off of the grade with spares: every item PASS (routing, lvs and drc in a second run)
     - +0.193 (flow)
     - 0
     - +0.104 (flow)
     - 0
     - 0
     - not recorded
     - r44_x16_150_spare_cells.rst
   * - r53
     - working copy, on r52
     - ECO one on spares to GDS and views; layers Metal1 to Metal5, Via1 to Via4
     - -1.016 (flow)
     - -26.077
     - +0.104 (flow)
     - 0
     - 0
     - not recorded
     - r47_x16_150_eco1_spares.rst
   * - r54
     - release 1.2's GDS; then 582fa38's grade
     - the kit's main and extra DRC rules: release 1.2 and the grade with spares PASS, no marker (5,286 and 6,533 s)
     - —
     - —
     - —
     - —
     - 0
     - —
     - r54_x16_150_full_deck.rst
   * - r55
     - 582fa38, the grade's own build
     - own checks and bad cases of the grade with spares and of its ECO one revision
     - —
     - —
     - —
     - —
     - —
     - —
     - r55_x16_150_own_checks.rst
   * - r56
     - fd1dbab, the grade's own build
     - full sign-off ``--record`` of the grade with spares: SIGNOFF PASS (29 passed)
     - +0.242
     - 0
     - +0.005
     - 0
     - 0
     - not recorded
     - r56_x16_150_signoff.rst
   * - r57
     - working copy, then aecaee2, on r52
     - ECO one with its offer registered on spares, six attempts; sign-off timing PASS, function items PASS
     - +0.242
     - 0
     - +0.006
     - 0
     - 0
     - not recorded
     - r57_x16_150_eco1_registered.rst
   * - r58
     - aecaee2, then 06d9c89
     - the registered offer against ECO one: outputs, takes and the arbiters alone; bad cases
     - —
     - —
     - —
     - —
     - —
     - —
     - r58_x16_150_eco1_same_ports.rst
   * - r59
     - 182a02d, the clean build of r60
     - the kit's main and extra DRC rules on the ECO one revision's GDS: PASS, no marker (3,874 s)
     - —
     - —
     - —
     - —
     - 0
     - —
     - r59_x16_150_eco1_full_deck.rst
   * - r60
     - 182a02d, clean checkout, new machine
     - make signoff, six designs: PASS but ECO two (OPEN, mutants); the revision's run killed for memory and passed alone; one bad case not built
     - +0.242 (grade and revision)
     - 0
     - +0.005 (grade), +0.006 (revision)
     - 0
     - 0
     - 2,074,522 (grade), 2,074,522 (revision)
     - r60_clean_signoff_six.rst
   * - r61
     - eec89fb (tagged v1.3), r60's build
     - ``signoff run --release`` on the grade and on its ECO one revision: SIGNOFF PASS (30 and 31 passed)
     - +0.242
     - 0
     - +0.005, +0.006
     - 0
     - 0
     - 2,074,522
     - r61_release_1_3.rst
   * - r62
     - 182a02d with tests/cases/settings_x16_150_reset_wide.tcl (trial)
     - the grade with the reset tree's top nets at four times the minimum spacing, to the final layout (flow's timing); reset nets' coupling 0.763 to 0.422 pF, not adopted
     - +0.222 (flow)
     - 0
     - +0.111 (flow)
     - 0
     - 0
     - not recorded
     - r62_x16_150_reset_wide_trial.rst
   * - r63
     - e2b0d32, clean checkout
     - make signoff, six designs, two sign-off runs at a time: five PASS, ECO two OPEN (mutants); all own checks and bad cases as they should; memory peak 31.5 GB
     - +0.242 (grade and revision)
     - 0
     - +0.005 (grade), +0.006 (revision)
     - 0
     - 0
     - 2,074,522 (grade), 2,074,522 (revision)
     - r63_clean_signoff_two_at_a_time.rst
   * - r64
     - 4837b38 to 541a770 (trials), 782df98 (clean checkout)
     - the core's answer out of the core reset, all six designs laid out again; make signoff
       at 782df98: base, ECO one, grade and revision PASS, ECO two OPEN (mutants), derivative
       FAIL (clock slew 173 ps); check-views fails on the block's slow views
     - +0.481, +0.481, +0.396; +0.274 (grade and revision)
     - 0
     - +0.094, +0.094, +0.094; +0.083 (grade and revision)
     - 0
     - 0
     - 1,990,811, 1,992,978, 1,991,514; 2,071,550 (grade)
     - r64_core_answer_no_reset.rst
   * - r65
     - f833f39, clean checkout
     - the derivative's tree with a slew limit of 0.2 ns: SIGNOFF PASS, its own checks and bad
       cases as they should; the block's and the grade's DEFs as in r64
     - +0.349
     - 0
     - +0.119
     - 0
     - 0
     - 2,038,251
     - r65_x16_tree_slew_limit.rst
