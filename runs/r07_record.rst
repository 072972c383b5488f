r07: sign-off with the figures recorded
=======================================

The sign-off command ran once more with ``--record`` on the layout that run r06 built
(commit 3fc18b2 has the same RTL and flow as r06's 512d3df, and the figures came out
equal), to write runs/signoff.csv. It took 1,430 s on 10 cores::

    SIGNOFF PASS alwar_ssq-base: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

runs/signoff.csv holds 20 figures, among them setup slack 0.17401 ns, hold slack
0.084175 ns, power 67.375 mW, die area 4.194 mm2 and ``bench_issue_pct`` 97.65. Later runs
are held within 2% of them by the ``record`` check.

Not covered by this verdict: the ECO revisions, which are not built, and the project's own
checks, which ran in r06.
