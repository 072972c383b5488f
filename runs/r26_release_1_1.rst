r26: release 1.1
================

Release 1.1 is commit 203e6a8, tagged ``v1.1``, which records run r25. The release bars ran
in the project's working copy on the derivative's build, whose netlist and final DEF are
those of r25 (md5 e97ba7fe and 32315bee):

.. code-block:: text

    $ signoff run signoff/alwar_ssq_x16.toml --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 598 s
    PASS  rtl          7 of 7 items passed, 930 s
    PASS  lvs          11 of 11 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 1194 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS alwar_ssq_x16: 30 passed; not applicable: frozen, rebuilt, levels, faults

The block and its two ECO revisions are released as in 1.0 (r21): base and ECO one pass,
and ECO two fails the release on ``mutants`` alone, since a release takes no pending row.
Their layouts are unchanged, so that run was not repeated.

The kit's extra DRC rules, which the release run leaves out above 10,000 cells, ran on the
derivative's final GDS in a run of their own (``signoff run
signoff/alwar_ssq_x16_full_deck.toml --only drc``) on the GDS of the working copy's build,
merged from the same DEF as r25's (the two GDS files differ only in their time stamps):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3041 s
            note: density was not checked
    deck | ran 862 KLayout rules; markers in build/signoff/x16_full_deck/drc

No rule, main or extra, gave a marker. An earlier start of the same run beside r25 was stopped
by hand when the machine ran short of memory.

CI (``.ci/run``) passed 13 of 13 steps from a fresh clone of 203e6a8 with an empty HOME, in
692 s of steps.
