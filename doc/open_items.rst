Open items
==========

The base revision, ECO one, the derivative, its 150 MHz grade and the grade's metal-only ECO
one revision pass sign-off, and ECO two does not. The figures are those of runs r64 and r65,
whose layouts carry the core reset fix and are not released. This note lists what stays open in each design, what the checks leave out,
and the limits we know of. Runs are named as in the run table.

Block and ECO revisions
-----------------------

- ECO two is not signed off: ``mutants`` catches 25 of 30, one short of the bar. Three of
  the five survivors only keep a clock running, and the other two change no port within
  the specification (signoff/pending, run r18). The revision's probed bench catches two of
  them (``make bench-faults``), but the mutant runs simulate a flat netlist that the
  probes cannot reach.
- ``make check-views`` fails on the base and both ECO revisions of r64 at the slow corner: the
  four arcs of ``m_axi_rvalid`` ask 0.016 to 0.033 ns more setup and hold in the view than
  the block's own timing gives (hold for falling data 0.256 ns against 0.223), over the
  check's tolerance of 0.015 ns. They err on the safe side for a chip, which would keep that
  much more margin than the block needs. The other 1,497 arcs of the slow view are within
  0.011 ns. The check stops at the first failing corner, so the typical and fast views of the
  block were not compared, and the cause in the view's tables was not found.
- ECO one is about 175 gates and two flops, above the 120 gates of the first estimate,
  because it compares 20 address bits against four write entries. ECO two's third flop
  taps a running-clock leaf about 70 um away, since the leaf beside the lane room keeps
  only two free slots.
- The ``rtl`` check is not a full proof: 136 of 18,834 compare points (lane products)
  rest on 20,000 random cycles (r64).
- ``make signoff`` runs DRC without the kit's extra rules, which the command leaves out
  above 10,000 cells. The full deck ran once on the released GDS of each revision (r17),
  whose DEFs r19 and r20 reproduced exactly, and has not run on the layouts of r64, nor on
  the derivative's and the grade's (r65, r64). Density is not checked, since the GDS has no
  fill.
- The recovery-power window covers one uncontended steer of the branch run, and all power
  figures are at the typical corner from the bench's activity.
- Four of the 30 mutants and three of the 20 control mutants survive in the base (runs
  r06, r12 and r18 list them). Under ECO one the bench does not cover the workload's
  in-place flow with its steer removed, since the reference model cannot tell which data
  that fetch sees.

Derivative
----------

- The derivative keeps the block's ECO rooms and spare tree slots although it has no ECO
  revision. They cost placement density locally, not outline.
- The derivative's reset tree is kept from later repair, so the flow cannot mend it after
  placement. Its stage stops on any electrical limit missed at placement, and sign-off's
  electrical check passed on it, but repair warns that neighbours could couple 0.64 of the
  supply into its top net (RSZ-9971), which no limit asks about. The released block and
  derivative keep this, minimum-spacing clock trunks below the tree's roots and plain fill
  without decap cells (findings X-4 and X-5, fixed in the grade only).
- The derivative's rtl check rests 171 of 19,533 compare points on random cycles, and its
  mutant draw catches 26 of 30, the bar exactly (run r65).
- On its released outline and pins, the derivative's first layout with the core reset fix
  failed sign-off's clock slew (173 ps against 150 at the typical corner, r64). It passed once
  the tree builder was given a slew limit (r65), a setting that the block and the grade do not
  take.
- The derivative's bad outline case (tests/cases/outline_square_x16.def) is sized to
  today's cell area. About 2% more area would make it fail on utilization as well as on
  aspect.
- The derivative's bench takes its top from design_x16.json (``SSQ_DUT``) in sign-off and
  from the make variable ``DESIGN`` in the own checks, two sources that must agree.

150 MHz grade
-------------

- ECO one in the grade's spares (``alwar_ssq_x16_150-eco1``) is ECO one with the arbiter's
  offer registered a cycle ahead (r57), because ECO one's own decision, laid onto fixed spares,
  missed 150 MHz by 1.214 ns (r53). The two give the same outputs in the same cycles in every
  bench run and the same takes in every cycle (r58). The registered offer's next
  four-waiting term never matters in the block, where four writes never wait two cycles
  running, so only the arbiters alone (``make eco1-arb-pair``) can see it; it stays, so that
  the arbiter alone equals ECO one's. The form rests on the manager taking no read two
  cycles running, which the revision's probes check; a later manager must keep it.
- The revision changes Metal5 and Via4 as well as Metal1 to Metal4 and Via1 to Via3: 68 of
  the base nets that gain loads carry Metal5 wires in the grade, and a rerouted net loses all
  its wires, so a route held to Metal1 to Metal4 closed but still removed 306 Metal5 shapes
  (r57f). Keeping those wires would need a router that adds to a net's wiring.
- A tie net of the arbiter's group came out of the router as a Metal1 ring three times over
  (r49). The revision's check counts such rings on tie-cell nets and lists them rather than
  failing; r53 has none.
- The spares moved the grade's clock checks: port skew went to 0.69 ns with them (r46) and
  back inside the limit only with one inferred gate hung higher by name (``raised_gates``,
  r52). In release 1.3 sign-off read clock slew 119.8 ps and port skew 0.499 ns of 0.5 (r56,
  r61). On r64's layout it reads clock slew 134.4 ps, 10% inside its limit of 150, and port
  skew 0.408 ns. The AXI4 write-data registers still span 1,440 um of the die's width, so
  the port skew moves with each layout. Four groups of registers that share a leaf with
  another fence's kept it (19 in release 1.2).
- The grade's hold slack at the fast corner was +0.005 ns in release 1.3 (r56) and is
  +0.083 ns on r64's layout, against +0.096 ns in release 1.2.
- The clean ``make signoff`` of all six designs (r60, commit 182a02d) ran three sign-off runs at
  a time, and the kernel killed the revision's run for memory 21 minutes in, with every item
  up to ``rtl`` passed. It was run again alone in the same checkout and passed. ``make
  signoff`` now runs two at a time, the grade and its revision apart, and a clean checkout of
  e2b0d32 ran it so (r63): five PASS and ECO two OPEN, every own check and bad case as it
  should, at most 31.5 GB in use.
- Sign-off's ``frozen`` check of the revision reports ``cells_removed`` 9 while its items pass
  (5 in release 1.3). The mapping's report counts the grade's 307,012 instances unchanged, and
  lists the nets of nine tie cells whose every spare load the ECO took as removed, so those
  cells are left driving nothing. Sign-off's report does not say which cells it counts (r64).
- The rule at double spacing is kept on every net (0.0 um of close run, r55), but it did
  not lower the reset tree's top nets' coupling share (29% to 43%): 41% to 48% of it is to
  wires crossing above and below, and on 67% to 85% of their length the track past the kept
  gap is taken. A trial with those 14 nets at four times the minimum spacing took their
  coupling from 0.763 to 0.422 pF (share 36% to 22%), the crossing part staying (r62); it is
  not in the signed-off base, whose every signal layer it would change. Shielding was not
  tried. Repair's
  RSZ-9971 still prints at the stitching stage (0.71 of the supply on
  ``reset_tree_3_3_net``, before the tree and the rule).
- ``make report-spares`` takes the grade's starting utilization as a constant from r44's
  synthesis (46.04%), so it gives 47.58% with the spares where the outline check measures
  46.06% on r64's layout and the spares add 1.54%.
- The grade's banks are clocked up to 0.55 ns ahead of their read registers, taken from
  the banks' input slack (2.47 ns or more at r28). The clock skew that sign-off reports
  for the grade includes that lead.
- The grade's trial with decap cells placed after routing passed the kit's main DRC
  rules, but its routing check was stopped without a verdict (r36). The grade places them
  before its final route, so that check was not needed for its own layout.
- The kit's extra DRC rules ran on the grade's GDS, before and with the spares (r54), and on
  the revision's (r59), outside the sign-off runs; density was checked on none of them.

Common to all designs
---------------------

- The sign-off command bounds ``hresetn`` at 7.0 ns as an asynchronous input. As an
  ``hclk`` input with its 8.0 ns budget, the path into the core's synchronizer could never
  meet the 7.0 ns crossing bound, so its recovery and removal are timed by the project's
  own check instead (run r16).
- The core's synchronized copy of ``hresetn`` (``u_regs.u_fabric_sync``) changes no port
  for any fabric reset that the interface note allows at the clocks it allows, so it is
  redundant. It stays in the released RTL, and mutants that hold it high survive in ECO
  two and the derivative.
- The sign-off bench sees only the ports. The checks that look inside the design (token
  races, the core's copy of a held request, the ECO rules) run in the probed builds, and
  only ``make lanes13`` of them runs in CI. The race of DR-17 is hit at one of seven
  sweep points and the fabric-reset sweep is placed in time from the measured handshake,
  so a change of latency can move either out of its window. Their hit counters then fail.
- The core's read data and error flag have no reset, so after a core reset they are unknown
  until the first access loads them. The fabric samples them only once it sees an
  acknowledge, which that load raises, so no port shows it. The bench's sweep of ``rst_n``
  across the fabric's sample of an answer (``test=reset_core``) steps ``rst_n`` against
  ``hclk`` only, at the ``clk`` phase that each read happens to have, and simulation without
  delays clears every bit of a register at one instant, so a mix of old and cleared bits
  cannot show there. The probe fails on any change of the answer instead (r64).
- The test-mode part of ``test=reset_core`` holds ``rst_n`` low for about 22 ns, less than
  the three ``hclk`` cycles that the interface note now requires. Nothing is defined while
  ``test_mode`` is high, and no bench check enforces the minimum low time.
- The memory model takes a write burst whose response a core reset cut off as written,
  and expects the write address ahead of its data.
- No run holds an in-place restart on the drain-loop term alone. The steer is always
  taken after the tile's first write is queued, so a copy without that term passes.
- IR drop is static, with ideal supplies at the block's TopMetal2 pins. The chip level
  must keep its own share of the 3%.
- The slow and fast SPEF views are the flow's nominal extraction with every capacitance
  scaled by 1.12 and 0.88, as the sign-off command times those corners, since the
  platform's rules hold one model. The kit's own minimum and maximum rules also move
  resistance, by 17% (run r15).
- The congestion map is drawn from the global-route guides, not the router's own map.
- Four sign-off runs beside the own checks ran the machine out of memory in r25, and ECO
  two's run was repeated alone. ``make signoff`` then ran three at a time, which ran
  through with the same verdicts and figures in r27 (clean checkout of b858234) and, with
  the grade as a fifth run, in r42 (clean checkout of 2f4b398). With the revision as a sixth
  run, three at a time ran out of memory again (r60), and it now runs two at a time (r63).
  r43 ran beside r42, so four runs overlapped for a while there, and available memory fell
  to 7 GB of 47.
