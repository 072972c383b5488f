r14: make signoff from a clean checkout, base and both ECO revisions
====================================================================

One ``make signoff`` (no ``--record``) ran from a clean checkout of acebe2a. It built the
base to GDS and its hand-off views, laid both ECO revisions into the routed base with
their hand-off views, ran the three sign-off runs side by side, and ran the project's own
checks and both revisions' benches meanwhile.

.. code-block:: text

    SIGNOFF PASS alwar_ssq-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS alwar_ssq-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN alwar_ssq-eco2 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

``record`` passed on all three, and every figure equals those of r12 and r13 (base setup
+0.526 ns, hold +0.085 ns; ECO one setup +0.190 ns; 186 and 52 cells added, none moved),
so the flow and the ECO edits repeat exactly from the committed files.

Own checks on this build: outline, clocks on the placed and final layouts, ECO rooms,
scan flush of all eight chains, ECO dry run, four-state reset check on RTL and netlist,
and ``make eco1-bench`` and ``make eco2-bench`` (twelve runs each) passed; each bad case
failed as it should. The idle-power simulation (``make check-idle-power``) was still
running when this record was written; its last figure, 4.7%, is from the layout before
r06.
