r60: make signoff from a clean checkout, six designs
====================================================

A clean clone of commit 182a02d, with its build folder empty, ran ``make signoff
SIGNOFF_FLAGS=--record`` on a new machine: every stage of the block, both ECO revisions laid
into its routed base, the derivative, the grade with its spare cells, ECO one laid into the
grade's spares in metal only, every hand-off view, the sign-off command on the six designs
three at a time, and the project's own checks beside them.

All stages from synthesis to the last hand-off view took 549 s. The final DEFs:

.. code-block:: text

   alwar_ssq-base          77db91ed   as released in 1.0
   alwar_ssq-eco1          6c10ec63   as released in 1.0
   alwar_ssq-eco2          cf3ab35b   as released in 1.0
   alwar_ssq_x16           32315bee   as released in 1.1
   alwar_ssq_x16_150       6d419123   the grade with spares, as in r52 and r56
   alwar_ssq_x16_150-eco1  e3cd36f9   the metal-only revision, as in r57

The verdicts:

.. code-block:: text

   SIGNOFF PASS alwar_ssq-base: 29 passed
   SIGNOFF PASS alwar_ssq-eco1: 30 passed
   SIGNOFF OPEN alwar_ssq-eco2 (not signed off): 29 passed; open: mutants
   SIGNOFF PASS alwar_ssq_x16: 29 passed
   SIGNOFF PASS alwar_ssq_x16_150: 29 passed
   alwar_ssq_x16_150-eco1: killed by the kernel for memory 21 minutes in (all items up to rtl PASS)
   SIGNOFF PASS alwar_ssq_x16_150-eco1: 30 passed   (run again alone in the same checkout)
   (each: not applicable: rebuilt, levels, faults, record; frozen too where nothing is frozen)

   design                  setup    hold   logic cells   power (mW)   IR drop
   alwar_ssq-base         +0.526  +0.085        30,639        65.66    0.077%
   alwar_ssq-eco1         +0.190  +0.085        30,752        65.70    0.079%
   alwar_ssq-eco2         +0.525  +0.086        30,692        65.37    0.077%
   alwar_ssq_x16          +0.454  +0.075        33,468        68.13    0.093%
   alwar_ssq_x16_150      +0.242  +0.005        34,205        76.96    0.087%
   alwar_ssq_x16_150-eco1 +0.242  +0.006        36,638        77.00    0.087%

ECO two's one open item is its mutant bar, 25 of 30 caught, as in every run since r18
(signoff/pending).

The revision's own figures from its repeated run: ``frozen`` passes base_layers,
clock_tree, ports, pins, outline and TopVia1 to TopMetal2 with no change; cells added,
moved and resized 0, removed 5 (Open items), 416 nets rerouted; clock slew 119.8 ps and port
skew 0.499 ns, as the grade's; scan shift +3.942 ns. Its ``lvs``, ``drc`` and ``routing``
took 1,095, 1,166 and 1,545 s.

Memory
------

The three small designs' runs went first, three at a time, and took about 24 minutes. A CI
run of the same commit (11:43 to 12:00, passed) and the trial layout of r62 (12:06 to 12:20)
ran beside them and beside the start of the next three. The
derivative, the grade and the revision then ran together beside the own checks, and the
machine's 47 GB ran out 21 minutes later: the kernel killed the revision's sign-off process
(7.1 GB resident) at 12:24, and that run's log ends in ``Killed``. The other two passed. A
trial layout (r62) and its checks had ended about four minutes before, and nothing else ran
then. The
repeated run, beside the full DRC deck (r59) and the own checks, peaked at 19.6 GB for its
process tree, for about seven minutes in its DRC and LVS steps. ``make signoff`` now runs two
at a time, the grade beside the derivative and the revision after the derivative (commit
eec89fb); r63 ran that schedule from a clean checkout, with every verdict as here and a
memory peak of 31.5 GB.

Own checks
----------

The own checks beside the runs (``make -k`` over the list in the Makefile): 69 passed
(``CHECK PASSED``), the probed bench passed all twelve runs on each of ECO one, ECO two, the
derivative and the grade at 6.666 ns, the grade's placed netlist was proved equal to its RTL,
and ``make eco1-same-ports``, ``eco1-arb-pair`` (3 seeds, 200,000 cycles each, 0
mismatches) passed. 31 bad cases failed for the reason each was made for, among them the
moved cell of the layer report, the grade without ECO one against the revision, and the four
wrong offers.

One bad case did not: the grade's clock bad case (``check-clocks-fault`` in ``make
x16-150-checks-faults``) could not be built, since its script looked for the arbiter's room
by the room's blockage, which the grade's spares remove (``key "arbiter" not known in
dictionary``); the check then read no layout and failed for that reason, not for the
overfull leaf. The clock check itself finds the room by its spare group, and passed on the
grade. The case script now does the same (commit e2b0d32), and run alone on this build it
fails as it should::

   FAIL eco arbiter: 19 leaves, largest 7 sinks (limit 6), free slots to 8: clk/u_cg_access 39, over: {clknet_leaf_151__00901_ (7)}
   CLOCKS fault: the bad case fails as it should

The same case on the block's and the derivative's builds still fails as it should. r55 had
reported every bad case of the grade's set as failing for its reason; in this run the clock
case did not, and the cause is the script's, as above.

``make signoff`` exited 1, for ECO two's OPEN verdict, the killed run and that bad case. The
whole took 8,633 s (144 minutes), from 11:28 to 13:52.
