Alwar-SSQ test plan
===================

The design is verified by one self-checking testbench at the block's ports. Every stream
it starts is predicted by a reference model of the datapath and both sequencers, written
from the interface note, and the bench compares the AXI write bursts, the memory image,
the registers and the interrupt with the prediction. An AXI memory model with its own
latency and stall settings answers the manager and checks the protocol on every cycle.

The sign-off command runs the twelve runs below on the RTL and on the synthesized and final
netlists, and measures coverage and mutants with them. In that build the bench sees only
the ports. A probed build of the same bench (``make lanes13``, and ``make lanes12`` and
``make lanes16`` at the other widths) adds checks and hit counters that name signals inside
the design; CI runs ``make lanes13``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it shows
   * - ``workload``
     - the 5x5 filter over the 256 x 64 stripe; prints ``FIGURE issue_pct`` (at least 90) and
       gives the activity for power
   * - ``idle``
     - the block enabled with no stream, for idle power; no AXI traffic
   * - ``branch``
     - branches on lane 0's sign and on saturation at several levels, with old result
       tiles draining under write stalls; the recovery bound of six cycles; a steer swept
       against the last fill so that an in_ready is pushed in the steer's own cycle (DR-17,
       probe hit counter); the restart fills slot 0 and then slot 1 (probe)
   * - ``inplace``
     - in-place passes over earlier results with reads that overtake writes and late
       responses; a full result tile read back at once under slow, fast and stalled write
       channels (DR-18); the memory fails any read of 64 bytes whose write is unanswered
   * - ``axi``
     - read and write errors and ID errors with each interrupt enable, heavy stalls
       without errors
   * - ``ahb``
     - sizes, alignment, unmapped addresses, BUSY rules, HSTATUS, a held bus, STATUS
       clears, coefficient writes during a stream (DR-8)
   * - ``reset_core``
     - the core reset alone in mid-traffic and in the first cycle after release; the
       interconnect port discarded with the core (DR-21): a read half delivered, a write
       burst half sent, a response owed
   * - ``reset_fabric``
     - the fabric reset alone, transfers in the first cycles after release (DR-4), and
       ``hresetn`` swept in 1 ns steps across the core's copy of a held request (DR-20,
       probe comparing the copy with the bus)
   * - ``limits``
     - saturation and rounding at every shift (DR-15), a 1x1 kernel (DR-7), windows that
       wrap past pixel 2,047, odd starts and a one-column kernel from odd P (DR-19)
   * - ``random`` (seeds 1 and 2)
     - random descriptors, coefficients, AXI latencies and stalls, sometimes a branch or
       an in-place pass
   * - ``mc``
     - one case for each counterexample of the deliberately wrong protocol models
       (doc/model_check.rst)

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - command
     - what it shows
   * - ``make lanes12``, ``make lanes16``
     - every run at 12 and 16 lanes with the probes; at 16 the preload of window half 1
       (DR-19) is built and used
   * - ``make bench-faults``
     - six bad copies of the RTL or the memory model (tests/cases/bench_*.patch), each
       failing its run with the expected message
   * - ``make xcheck``
     - four-state simulation of the netlist: no control output is unknown after reset
   * - ``make model``
     - the two Murphi protocol models pass and ten wrong copies fail

ECO revisions
-------------

Neither ECO is built yet. Each will get a build of the bench with its patch applied, all
twelve runs passing against a reference model that follows its rule, and the cases below.

ECO one, write first:

- four writes waiting: the next request is a write although a read waits;
- a pending read whose 64-byte address holds a queued write: the write goes first and the
  read is held until that write's response;
- a read of tile T that enters the read queue one cycle after the last write to T has left
  the waiting queue, with 30-cycle responses: its ``arvalid`` follows that write's
  response (DR-22, which the retained issued entries make possible);
- a read held behind a matching write never deadlocks when the write queue is full;
- the in-place firmware flow of the workload with its steer removed, against the model.

ECO two, lane gate (DR-6):

- an in-place steer with the lane pipeline full: the previous tile's results are written
  and its out_ready is posted;
- the end of a stream: DONE rises with the gate closed only after E6 and write-back;
- a branch at an inner level during recovery;
- an assertion that a closed gate means an empty pipeline and no issue, and the recovery
  bound of six cycles;
- idle power with the gate closing after four idle cycles.

For both, an ECO dry run on the signed-off base database places the new cells in the
reserved room with no instance moved, joins the new flops to existing leaves of the right
gate and to the nearest scan chain (DR-10, DR-11), and the sign-off variant's frozen
checks hold the rest of the layout.
