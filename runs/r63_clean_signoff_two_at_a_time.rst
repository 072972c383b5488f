r63: make signoff from a clean checkout, two sign-off runs at a time
====================================================================

r60's ``make signoff`` ran out of memory with three sign-off runs at once, and the schedule
became two at a time, the grade beside the derivative and the revision in the derivative's
place once that ends (commit eec89fb). A clean clone of commit e2b0d32 (that schedule and the
mended clock bad case), with its build folder empty, ran ``make signoff SIGNOFF_FLAGS=--record``
from 14:10 to 16:10 (7,202 s), with a CI run of a later commit (docs and a picture script
only) beside it for 20 minutes.

All stages to the last hand-off view took 593 s, and every final DEF came out as in r60:
77db91ed, 6c10ec63, cf3ab35b, 32315bee, 6d419123 (the grade) and e3cd36f9 (the revision).

.. code-block:: text

   14:21 to 14:52  SIGNOFF PASS alwar_ssq_x16_150: 29 passed
   14:21 to 14:39  SIGNOFF PASS alwar_ssq_x16: 29 passed
   14:39 to 15:07  SIGNOFF PASS alwar_ssq_x16_150-eco1: 30 passed
   14:52 to 15:05  SIGNOFF PASS alwar_ssq-base: 29 passed
   15:05 to 15:20  SIGNOFF PASS alwar_ssq-eco1: 30 passed
   15:07 to 15:21  SIGNOFF OPEN alwar_ssq-eco2 (not signed off): 29 passed; open: mutants

   design                  setup    hold   logic cells   power (mW)   IR drop
   alwar_ssq-base         +0.526  +0.085        30,639        65.66    0.077%
   alwar_ssq-eco1         +0.190  +0.085        30,752        65.70    0.079%
   alwar_ssq-eco2         +0.525  +0.086        30,692        65.37    0.077%
   alwar_ssq_x16          +0.454  +0.075        33,468        68.13    0.093%
   alwar_ssq_x16_150      +0.242  +0.005        34,205        76.96    0.087%
   alwar_ssq_x16_150-eco1 +0.242  +0.006        36,638        77.00    0.087%

The own checks beside them: 69 passed (``CHECK PASSED``), 32 bad cases failed for the reason
each was made for, the grade's clock bad case among them, and none did not; the probed bench
passed its twelve runs on ECO one, ECO two, the derivative and the grade;
``eco1-same-ports``, ``eco1-registered-faults``, ``eco1-arb-pair`` and its faults passed or
were caught. ``--record`` left runs/signoff.csv as committed. ``make signoff`` exited 1, for
ECO two's OPEN verdict alone.

The machine's used memory peaked at 31.5 GB of 47 (at 14:38, the grade in its DRC and LVS
steps beside the derivative's end), against 47.0 GB and a killed run in r60.
