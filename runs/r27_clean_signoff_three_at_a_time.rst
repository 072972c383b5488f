r27: make signoff with three sign-off runs at a time
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran again in a fresh clone of b858234, with the
recipe of d157b33, which starts the derivative's sign-off run when one of the block's three
ends. Memory stayed at 35 GB or less of 48, and every run ended:

.. code-block:: text

    SIGNOFF PASS alwar_ssq-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS alwar_ssq-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN alwar_ssq-eco2 (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS alwar_ssq_x16: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The block's runs took 27 minutes side by side and the derivative's 20 more. All four final
DEFs equal r25's (77db91ed, 6c10ec63, cf3ab35b, 32315bee), and the record wrote the same
figures, so runs/signoff.csv did not change.

The own checks ran as in r25, with the same figures: 38 checks passed on the block, its
revisions and the derivative, 19 bad cases failed for their reason, the probed benches
(``eco1-bench``, ``eco2-bench``, ``lanes16``) passed all twelve runs each, and the
derivative's top was current. ``make signoff`` exits with an error, as it does while ECO two
is open.
