r10 and r11: netlist simulation reads a coefficient that was never written
==========================================================================

Runs r10 (clean checkout of f50ee98, the review fixes) and r11 (clean checkout of 29ede9a,
with the root gates' enable registers fenced by the lane room) each ran ``make signoff``
with ``--record``. Both ended with one failing check:

.. code-block:: text

    FAIL  gatesim      22 of 24 items passed
        fail synth/test=reset_fabric: fails from seed1, seed2, seed3, ones: BENCH FAIL
        neighbouring coefficient changed to 1423b4bc by a write cut by fabric reset (at 84534 ns)
        fail final/test=reset_fabric: (the same)
    SIGNOFF FAIL alwar_ssq-base (not signed off): 27 passed; failed: gatesim

Every other check passed in r10, with setup slack +0.105 ns and hold +0.077 ns, and the
project's own checks passed until the run was stopped during the idle-power simulation.
r11 was stopped after the same result.

A trace of the synthesized netlist's simulation showed no wrong transfer at all. The
fabric-reset sweep compares coefficient word 0 of vector 253 with the reference model
after each trial, and that word had never been written. The SRAM model starts at zero in
the RTL simulation but at random in the netlist simulation, so the word read back random
data. The bench now writes the whole vector before the sweep.

The same trace work found that an ``hclk`` edge that coincides with the fall of
``hresetn`` could still load the unreset held request (the state is forced to IDLE at that
instant). The load is now also gated by ``hresetn`` itself, which reaches the gate ahead of
the state registers. Not run on r10 or r11: ``record`` (these runs were to write it), the
idle-power simulation.
