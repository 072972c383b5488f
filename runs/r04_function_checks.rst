r04: first sign-off with the bench
==================================

With the bench in design.json and the six RTL faults it found fixed, the full run on the
routed layout passed 27 checks, drc (0 markers) and lvs among them, with IR drop 0.09%
(1.07 mV), power 66.5 mW (10.9 mW of clock) and ``bench_issue_pct`` 97.65. It failed three
checks, none of them the layout's:

- gatesim, ``test=ahb`` on the synthesized and the final netlist::

      BENCH FAIL write 0004 size 0 got OKAY, expected ERROR (at 32094 ns)

  The bench wrote the AHB inputs only from a class, and the simulator did not re-evaluate
  logic fed only by such writes. The RTL had been given a workaround that made the decode
  depend on a flop, which the netlist did not keep. The bench now feeds the design copies
  of the bus refreshed every 0.5 ns, and the workaround was taken out of the RTL.
- gatesim, ``test=reset_core`` on the final netlist: a stream run with ``test_mode`` high
  never finished. In test mode every leaf clock gate of the netlist is open, so its
  registers with enables load every cycle; the stream's function is not defined there.
  The case now checks only when rready and bready rise after the core's release.
- mutants, 63.3% of 30 caught: the bench had never compared pixels, because the simulator
  dropped a store in the comparison; with that fixed and new cases, the next draw caught
  27 of 30 and 17 of 20 control mutants.
- record: runs/signoff.csv had no row yet.
