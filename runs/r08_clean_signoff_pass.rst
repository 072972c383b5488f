r08: make signoff from a clean checkout passes sign-off
=======================================================

``make signoff`` ran again on a fresh clone, of commit 47f6f9d, which carries
runs/signoff.csv. Synthesis to the hand-off views, then the sign-off command::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alwar_ssq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of r06 and r07 (setup slack 0.174 ns at the slow corner, hold
0.084 ns at the fast corner, IR drop 0.096%, 0 DRC markers, LVS clean). The project's own
checks then passed on the same build: outline (46.00%, 1.400), clock leaves and the ECO
rooms' slots, the ECO rooms' free area, and the scan flush through all eight chains
(668, 667, 668, 667, 668, 667, 668 and 90 flops, 0 wrong bits). Each of their bad cases
failed as it should.

Not seen in this run: the idle-power check, whose netlist simulation takes about 47
minutes, had not finished when this record was written. Its last figure, 4.7%, comes from
the layout before r06. The ECO revisions are not built, so this verdict covers the base
revision only.
