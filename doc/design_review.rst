Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan. Each finding below gives the failing case, its severity, the fix taken
into the plan and the specification, and the test or run that covers it. Bench runs are
named by their plusargs (``test=...``); the runs and their status are in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A branch frees every unconsumed slot while in_ready still holds slot 1; execute
       later pops the stale token and reads a slot that is being refilled
     - high
     - execute empties in_ready when it posts the steer, the steer names the returned
       slots, tokens carry an epoch bit
     - Murphi message model (slot ownership); bench ``test=branch`` with in_ready full;
       top-level assertion that a bank's two ports never address one slot
   * - DR-2
     - An in-place restart waited on the four queued writes only, so reads passed the other
       60 writes of the result slot and returned stale pixels
     - high
     - in-place steer after the tile's last write-back; restart after out_ready, the write
       queue and the write responses are empty
     - bench ``test=inplace`` (30-cycle write responses, reads served ahead of writes);
       Murphi data invariant
   * - DR-3
     - A toggle handshake replayed or invented a register write when one domain was reset
       alone, and a core reset mid-request read as an acknowledge
     - high
     - four-phase handshake whose idle state is the reset state; the core ignores a request
       until it has seen it low after either reset; ERROR while the core is in reset
     - bench ``test=reset_core`` and ``test=reset_fabric`` (odd and even write counts, idle
       and with a transfer waiting); sign-off crossings check
   * - DR-4
     - A synchronized ``hresetn`` release dropped transfers in the first two cycles
     - high
     - ``hresetn`` used directly by the ``hclk`` flops; only the core's copy is synchronized
     - bench ``test=reset_fabric``: writes in the first and second ``hclk`` cycle after
       release, read back. The release is not timed for recovery and removal as the fix
       says: the constraints bound ``hresetn`` at 7.0 ns as an asynchronous input
   * - DR-5
     - The crossbar window schedule was not affine at 16 lanes and gave wrong pixels at 12
     - high
     - per-bank read addresses, two reads per filter row into a 32-pixel window, lane i
       takes P + dx + i
     - bench ``test=workload`` and ``test=random`` against the model; the LANES = 12 build
       of the bench; crossbar assertion that every select is inside the window
   * - DR-6
     - ECO two could stop the lane clock with bundles in flight
     - high
     - the gate closes only with E1 to E6 and write-back empty and no issue possible
     - ECO two bench cases (in-place steer with a full pipeline, end of stream, branch at
       an inner level) with an assertion; not covered yet, because ECO two is not built
   * - DR-7
     - Single-bundle groups overran write-back
     - medium
     - a close that follows a close in the next cycle stalls for one cycle
     - bench ``test=limits``: a 1x1 kernel row pixel by pixel, issue near 50%
   * - DR-8
     - Coefficient writes during a stream held ``s_ahb_hreadyout`` low for up to 207 us or
       collided on the single port
     - medium
     - a registered request takes one issue slot for the access
     - bench ``test=ahb``: set 2 written during a set-1 stream, set-1 results, the wait,
       set 2 read back, issue of at least 90%
   * - DR-9
     - The SRAM's input register was not counted, which put the issue decision and 1 to
       1.5 mm of wire in one cycle
     - medium
     - E1 carries addresses to the banks and E2 reads, seven stages
     - routed read stage in run r06: SRAM DOUT to its register with 0.465 ns of slack at the
       slow corner, largest DOUT load 48.8 fF; the bench against the model
   * - DR-10
     - ECO room sized from the logic around it left about 30 um2 for ECO two
     - medium
     - two regions sized from the ECOs: 3,100 um2 by the arbiter, 1,600 um2 by the lane
       gate enable
     - floorplan check in CI and ``make check-eco-room``: 6,048 and 3,402 um2 free on the
       placed and final layouts (r06); the ECO dry run is not made, the ECOs are not built
   * - DR-11
     - A frozen clock tree with full leaves left no room for new flops
     - medium
     - leaves in the two ECO regions take at most six sinks, spare fanout on reset and
       scan-enable trees there
     - ``make check-clocks`` on the final layout (r06): 12 and 14 leaves in the two rooms,
       none over six sinks, 22 and 24 free slots on the gated branches; the reset, test and
       scan-enable trees at most six there. The ungated ``clk`` branch has 2 free slots by
       the arbiter and 11 by the lane gate
   * - DR-12
     - An 80 um channel was all halo, so DOUT wires reached 390 to 820 um
     - medium
     - channels of 100 to 120 um, 10 um halos on pin edges, shared tie cells
     - channels of 112.5 um with 24 rows (input banks) and 26 rows (result and
       coefficient banks), 0 overflow at all six channel mouths (runs r05, r06)
   * - DR-13
     - The unit table left out several hundred tie cells and could only remove lanes
     - medium
     - cells counted as the sign-off size check counts them, every unit works at any
       ``LANES`` from 12 to 16
     - first synthesis by module in run r01 (lanes 901 to 932 cells each against 950,
       execute sequencer 5,468 against 1,800, access sequencer 5,054 against 2,600, mostly
       their descriptor tables); LANES 13 gives 30,543 cells (r06)
   * - DR-14
     - The token protocol had no model
     - medium
     - two Murphi models before the RTL of those units
     - ``make model``: both models pass, ten wrong copies fail (doc/model_check.rst); they
       were written alongside the RTL, not before it
   * - DR-15
     - Accumulator and rounding widths: saturation makes the result depend on tap order,
       and a 24-bit round add wrapped
     - low
     - saturate at each add, the same rule in the model and the specification, a 25-bit
       round add
     - bench ``test=limits``: 17 taps of +127 on pixel 4,095 then 8 of -128 at shift 11 give 2,048 (the finding says 2,049, which takes the clamp at 2^23 rather than 8,388,607); a
       saturated accumulator at shifts 1 and 15
   * - DR-16
     - Coefficient banks drawn away from the lanes; descriptor tables behind leaf gates only
     - low
     - drawing fixed; descriptor tables moved into the sequencers behind their root gates
     - floorplan picture (README); idle power 4.7% of the workload's standard-cell power
       (``make check-idle-power``)
