r25: make signoff of all four from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 96962fa, with an empty build
folder. It built the block, laid both ECO revisions into it, laid out the derivative, wrote
every hand-off view, started the four sign-off runs side by side and ran the own checks.

.. code-block:: text

    SIGNOFF PASS alwar_ssq-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS alwar_ssq-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS alwar_ssq_x16: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN alwar_ssq-eco2 (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

Four runs beside the own checks took all 48 GB of the machine 31 minutes in, and the kernel
killed ECO two's sign-off process (``Out of memory: Killed process 18030 (python3)``). Its
log stopped after ``mutants``, and ``make signoff`` ended with an error. The derivative's
full-deck DRC run, which ran beside them, was stopped by hand at the same time to free memory.
ECO two's run was then repeated alone on the same build with ``--record``, which gave the
verdict above: ``mutants`` open at 25 of 30, as in r20. ``make signoff`` now runs three
sign-off runs at a time (d157b33). The ``lock`` check is not applicable in a clone outside
the project's own folder; it passed in the working copy (r24, r26).

The block's three final DEFs are byte-identical to release 1.0's (md5 77db91ed, 6c10ec63,
cf3ab35b), and the derivative's to r23b's (32315bee). The record differs from c9e18a6's only
in the new ``bench_lanes`` rows and the derivative's 24 rows.

Every own check passed, and every bad case failed for its reason:

.. list-table::
   :header-rows: 1

   * - check
     - block and revisions
     - derivative
   * - outline
     - 46.00%, 1.400
     - 46.01%, 1.400
   * - clock leaves (after the tree, final)
     - pass, ECO rooms at 6 sinks
     - pass
   * - scan flush
     - 8 chains, 4,771 flops
     - 8 chains, 5,004 flops
   * - four-state reset (RTL, placed netlist)
     - pass
     - pass
   * - reset release, recovery / removal
     - +9.774 / +0.707 ns slow, +10.766 / +0.237 ns fast, all three revisions
     - +9.119 / +0.602 ns slow, +10.513 / +0.190 ns fast
   * - reset tree
     - (the bad case: 33 buffers deep, spread 3.9 ns)
     - 5 levels, spread 0.362 ns slow and 0.140 ns fast, recovery +4.574 ns, removal +0.508 ns
   * - idle power
     - 4.6%, 4.6%, 4.7%
     - 4.5% (2.560 mW of 56.730 mW)
   * - views, largest difference slow / typ / fast
     - 9.1 / 6.7 / 4.9 ps, all three revisions
     - 12.9 / 9.4 / 5.5 ps
   * - ECO rooms and dry run
     - pass
     - not run (no ECO revision)
   * - probed benches
     - ``eco1-bench``, ``eco2-bench``: 12 runs each pass
     - ``lanes16``: 12 runs pass

``make check-derived`` found the derivative's top current. ``make x16-reports`` wrote the
channel report of doc/plan.rst and the coefficient reads of r23 unchanged.
