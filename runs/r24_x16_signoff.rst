r24: first sign-off of the derivative
=====================================

The layout of r23b (final DEF md5 32315bee) was signed off with
``signoff run signoff/alwar_ssq_x16.toml``, before any row of the derivative stood in
runs/signoff.csv. Every check passed but ``record``, which had nothing to compare with:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 404 s
    PASS  gatesim      24 of 24 items passed, 408 s
    PASS  slack        39 of 39 items passed, 217 s
    PASS  lvs          11 of 11 items passed, 1240 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for alwar_ssq_x16: run once with --record, and commit it
    SIGNOFF FAIL alwar_ssq_x16 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - derivative (r24)
     - block (r20)
   * - ``bench_lanes``
     - 16
     - 13
   * - ``bench_issue_pct``
     - 97.13
     - 97.65
   * - ``bench_cycles`` (workload)
     - 24,709
     - 30,721
   * - ``die_area_um2`` (goal at most 4,330,000 and 4,220,000)
     - 4,287,700
     - 4,194,862
   * - cells, buffers and ties aside
     - 33,468
     - 30,639
   * - setup slack, slow corner
     - +0.454 ns, ``u_regs.req_addr[4]`` to ``u_regs.rdata_q[8]``
     - +0.526 ns, ``u_cb0.u_macro/A_DOUT[46]`` to ``u_xbar.coef_q[46]``
   * - hold slack, fast corner
     - +0.075 ns
     - +0.085 ns
   * - core reset recovery, slow corner
     - +4.561 ns
     - +0.94 ns
   * - static IR drop, VDD / VSS
     - 0.093% / 0.079%
     - 0.077% / 0.072%
   * - workload power, typical corner
     - 68.13 mW
     - 65.66 mW

The coefficient read is no longer the worst path. The mutant draw of the derivative caught
26 of 30 and 17 of 20 in control logic. Its survivors are ``u_ahb.core_down`` in the logic of
``core_taken`` (3), the access gate's enable stuck at 1 (12), ``u_regs.u_fabric_sync.stage2``
stuck at 1 (15, finding X-3) and the lane hold's reset (16), and in control logic
``u_access.writes_pending`` (95), bit 1 of ``beats_held + 1`` (98) and a constant of
``fetch_finished`` (104). The ``rtl`` check rests 256 of 19,533 compare points (lane products)
on 20,000 random cycles.

The own checks ran on the same layout (``make x16-checks``): outline 46.01% at 1.400 and pins
on their edges, clock leaves of at most 7 sinks (ECO arbiter room 6), scan flush of eight
chains of 5,004 flops (7 x 702 on ``clk``, 90 on ``hclk``), four-state reset of the RTL and
the placed netlist, reset release (removal +0.602 ns slow, +0.190 ns fast), idle power 2.560
mW, 4.5% of the workload's 56.730 mW (recovery 45.596 mW), and the views. The views check
first failed at every corner on an arc of ``hresetn`` to ``clk`` that the view has and the
block seemed not to: it searched the 50 worst ends of each path group, and ``hresetn``'s 58
``hclk`` ends filled them. It now searches 10,000, and passes on the derivative (largest
difference 12.9 ps at the slow corner) and on the block (9.1 ps) alike.
