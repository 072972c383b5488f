r06: make signoff from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit 512d3df with an empty build folder: every
stage from synthesis to the hand-off views, then the sign-off command, then the project's
own checks. Synthesis to the hand-off views took about 3 minutes on 8 threads, the sign-off
command 21 minutes (1,269 s, drc the longest), and the own checks about 5 minutes before
the idle-power simulation.

Sign-off verdict::

    SIGNOFF FAIL alwar_ssq-base (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

``record`` failed only because runs/signoff.csv did not exist yet; it is written by a
``--record`` run of the same commit.

Lines from the report:

.. code-block:: text

    PASS  slack    setup 0.17401 ns, u_regs.coef_req_q to u_exec.e1_cb_addr[3] (func, slow)
    PASS  slack    hold 0.084 ns (fast, both modes)
    PASS  ir       0.0955 % (at most 3), 1.15 mV
    PASS  drc      ran 590 KLayout rules, 0 markers
    PASS  lvs      0 opens, 0 shorts
    PASS  mutants  27 of 30 (90.0 %), 17 of 20 in control logic (85 %)
    PASS  coverage 99.67 % of lines, 98.91 % of branches
    PASS  gatesim  24 of 24 items, synthesized and final netlists

Own checks on the same build: outline 46.00% at 1.400, clock leaves at most 7 sinks and at
most 6 in both ECO rooms (arbiter 12 leaves, lane gate 14), ECO rooms 6,048 and 3,402 um2
free, scan flush through all eight chains (668, 667, 668, 667, 668, 667, 668 and 90 flops)
with no wrong bit, reset check with no unknown control output. Idle power on the layout
before this one was 4.7% of the workload's standard-cell power (2.46 mW against 52.65 mW,
typical corner, every pin annotated).

Surviving mutants and what was added against them:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port sees it
     - cases added
   * - ``core_down`` stuck 0 in the AHB interface
     - adds one wait state before the same ERROR, except in the one cycle CORE_READY rises
     - a coefficient write in the first cycle after ``rst_n`` rises; ``rst_n`` swept 0.7 to
       243 ns into a write
   * - access gate enable stuck 1
     - only keeps the access clock running
     - none possible at the ports; idle power sees it
   * - core copy of ``hresetn`` stuck high
     - every fabric reset within the specification holds the request low long enough
     - fabric reset swept 0.7 to 243 ns into a waiting transfer
   * - access-active flag, write term inverted (control)
     - changes only when the access clock runs
     - none possible at the ports
   * - write-beat counter bit stuck (control)
     - needs a first-beat bank read without the second beat following
     - random ``wready`` from 30 to 100%, six more random seeds; not reached
   * - fetch loop marked finished at a steer (control)
     - ends a stream early only when descriptors disagree, which the rules exclude
     - none
