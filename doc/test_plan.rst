Alwar-SSQ test plan
===================

The design is verified by one self-checking testbench at the block's ports. Every stream
it starts is predicted by a reference model of the datapath and both sequencers, written
from the interface note, and the bench compares the AXI write bursts, the memory image,
the registers and the interrupt with the prediction. An AXI memory model with its own
latency and stall settings answers the manager and checks the protocol on every cycle. A
monitor on the AHB-Lite port predicts the start and kind of every response from both
clocks and both resets, by the rules of the interface note (AHB-Lite subordinate, Response
timing), and fails on any other wait-state count.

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
       tiles draining under write stalls; the recovery bound of six cycles (prints
       ``FIGURE recovery_cycles`` of the first, uncontended steer, a goal of every
       revision, and the window from that steer to the restarted tile's last read for
       recovery power); a steer swept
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
       burst half sent, a response owed; a coefficient write while ``rst_n`` is low, and
       a coefficient write and a register read in the last cycle before and the first
       cycle after CORE_READY rises, at three release phases; ``rst_n`` swept in 0.25 ns
       steps across the edge that takes a register or coefficient read's answer, each read
       OKAY with its value or ERROR as Response timing gives (probe: read data and error
       flag unchanged from the core's acknowledge to the fabric's sample)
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
       (Protocol model check)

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
     - fourteen bad copies of the RTL, the memory model or an ECO revision
       (tests/cases/bench_*.patch), each failing its run with the expected message
   * - ``make xcheck``
     - four-state simulation of the netlist: no control output is unknown after reset
   * - ``make model``
     - the two Murphi protocol models pass and ten wrong copies fail
   * - ``make eco1-bench``, ``make eco2-bench``
     - every run on each ECO revision's RTL, with the probes and the revision's own checks
   * - ``make check-eco-dry-run``
     - each ECO's size of cells placed in its room on the routed base with no instance
       moved, new flops joined to leaves with free slots, nearest scan chains found
   * - ``make check-idle-power`` (``eco1-idle-power``, ``eco2-idle-power``)
     - the final netlist of each revision runs the workload, idle and recovery windows;
       idle standard-cell power at most 15% of the workload's, recovery power reported;
       the bad cases (idle clocks running as in the workload, half the recovery activity
       dropped) fail
   * - ``make check-views`` (``-eco1``, ``-eco2``)
     - each corner's Liberty view against the block timed with that corner's SPEF, every
       port arc within 15 ps; a slow view written from the nominal SPEF fails
   * - ``make check-reset-release`` (``-eco1``, ``-eco2``)
     - ``hresetn`` as an AHB-Lite input of ``hclk``: recovery, removal, setup and hold of
       every ``hclk`` register behind it at both corners; a release 1 ns before the edge
       fails

Sixteen-lane derivative
-----------------------

The derivative runs the same twelve runs in its sign-off, with ``SSQ_DUT`` naming its top,
and prints ``FIGURE lanes 16``. ``make lanes16`` runs them with the probes on its own top.
``make x16-checks`` runs the own checks above on its layout (outline, floorplan, clock
leaves, scan flush, four-state reset, reset release, idle power and views), and ``make
x16-checks-faults`` their bad cases; the ECO checks stay the block's. Two checks are its
own:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - command
     - what it shows
   * - ``make check-derived``
     - the committed derivative top is exactly what scripts/derive_top.sh writes from the
       block's
   * - ``make check-reset-tree``
     - every sink of the core reset at one depth from the synchronizer, an arrival spread
       of at most 1.0 ns, recovery at the slow corner and removal at the fast one; the
       block's released layout, buffered by repair, fails

Speed grade at 150 MHz
----------------------

The grade runs the held testbench unchanged: its design file gives 6.666 ns, so the
sign-off command adds ``+period_ns=6.666`` to each of the twelve runs, and ``make
lanes16-150`` runs them with the probes on the grade's top at that period. ``make
x16-150-checks`` runs the derivative's own checks on the grade's layout (outline,
floorplan, clock leaves, scan flush, four-state reset, reset release, reset tree, idle
power at 6.666 ns and views), the pin comparison and the equivalence of its placed netlist
with its RTL; ``make x16-150-checks-faults`` runs their bad cases. One check is its own:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - command
     - what it shows
   * - ``make check-same-pins``
     - the grade's hand-off LEF has the derivative's outline, pin names, directions, layers
       and pin shapes; a copy with ``s_ahb_hsel`` one track off (tests/cases/pin_moved.py)
       fails on that pin

``make x16-150-reports`` writes the reports behind the grade's run records: setup endpoints
by class at placement and on the final layout, decap and fill cells by region, and the
coupling capacitance of the clock trunks and the reset tree's top nets.

ECO revisions
-------------

Each revision has a build of the bench with its patch applied (``make eco1-bench``,
``make eco2-bench``): all twelve runs, the probes, and the revision's own checks
(tb/ssq_eco1_checks.svh, tb/ssq_eco2_checks.svh). The sign-off command runs the plain
twelve runs on each revision's RTL and netlists as well.

ECO one, write first:

- no read is offered while a write entry in use, waiting or issued, lies in its 4 KB tile;
- when four writes wait, a write is offered;
- a held read is offered within 16 cycles once nothing in its tile is in use, and no read
  stays held 300 cycles while no write is taken or answered;
- a read that enters the read queue the cycle after the last waiting write to its tile was
  taken raises ``arvalid`` only after that write's response (DR-22), with 30-cycle
  responses; ``test=inplace`` gains about fifty streams in which result tile t writes into
  the tile that input tile t + 3 reads, and fails if the case or four waiting writes were
  never seen;
- four bad copies of the revision (tests/cases/bench_eco1_*.patch) fail these checks.

ECO two, lane gate (DR-6):

- whenever the hold is set, E1 to E6 and write-back are empty and no bundle issues, and
  once set it stays set while the cycles stay quiet;
- no lane-clock user finds the clock stopped, and a held gate reopens within two cycles of
  a tile becoming possible;
- hit counters, each failing its run if never seen: an in-place steer with a full
  pipeline, the end of a stream with the gate held, a branch inside a tile during
  recovery, and a coefficient access while held;
- the closed cycles and lane clock edges of each run are printed as figures;
- two bad copies of the revision (its recovery closure stuck off, its hold register held
  in reset) fail these checks; the sign-off bench, which sees only the ports, catches
  neither.

Not covered: the in-place flow of the workload with its steer removed under ECO one,
because without a steer the reference model cannot tell which data the fetch sees.

For both, the ECO dry run on the signed-off base (``make check-eco-dry-run``) places each
revision's size of cells in its room with no instance moved and joins the new flops to
leaves with free slots (DR-10, DR-11), and the revision's own sign-off checks that the base
placement, clock tree, ports, pins and outline are unchanged but for the new cells.
