r12: base revision after the second review, with ECO hooks, signed off
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of 096fc4a: the fixes of
DR-19, DR-20 and DR-22, the held-request gating, the enable-register fence by the lane
room and the two ECO hooks. Its first sign-off step stopped at once with ``SIGNOFF ERROR``,
because a killed earlier run had left files in the output folder. The step was run again
on the same build, after emptying that folder, and failed ``crossings`` only:

.. code-block:: text

    FAIL  crossings    7 of 8 items passed
        fail synchroniser/u_ahb.state[0]: hresetn to u_ahb.addr_q[0]: stage 1 of 2 (u_ahb.addr_q[0])
        must feed one flip-flop of its own clock and nothing else, and feeds u_ahb.addr_q[0], ...

The new gating of the held request's load by ``hresetn`` made ``hresetn`` a data input of
``u_ahb.addr_q``, which the synchroniser entry took for a first synchronizer stage. An
entry of its own for ``hresetn`` into ``u_ahb`` now comes first (9233320). With that
configuration, on the same build:

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    8 of 8 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS alwar_ssq-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r12
   * - setup slack, func slow (ns)
     - +0.174
     - +0.526 (SRAM read data into ``u_xbar.coef_q``)
   * - hold slack, fast (ns)
     - +0.084
     - +0.085
   * - shift setup slack (ns)
     - +1.557
     - +1.710
   * - logic cells
     - 30,543
     - 30,639
   * - die (um)
     - 2,417.28 x 1,735.02
     - 2,417.76 x 1,735.02 (one site wider, from the added cells at 46%)
   * - power, workload, typical (mW)
     - 67.4
     - 65.7
   * - IR drop, worst rail
     - 0.096%
     - 0.077%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20

The new surviving mutant holds ``u_lane_hold`` in reset. In the base that register holds 0
in any case, so no run can see it; the bench of ECO two, which drives it, fails on it
because its hold then never sets (its hit counters report never seen). The other six
survivors are those of r06.

The project's own checks on this build passed: outline 46.00% at 1.400, clock leaves at
most 8 sinks and at most 6 in both rooms (17 and 15 leaves), both rooms wholly free, scan
flush of all eight chains (669, 668, 669, 669, 669, 668, 669 and 90 flops), four-state
reset check, and the ECO dry run (122 and 43 cells placed with 0 instances moved, new
flops on leaves of 8 sinks at most). Each bad case failed as it should. The idle-power
simulation was stopped with the run's first sign-off step and was run again on its own;
its result is in r13.
