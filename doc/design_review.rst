Design review
=============

The plan was reviewed against the requirements twice: before design work (DR-1 to DR-16)
and again after the first full pass (DR-17 to DR-22, found by reading alone). Each finding
below gives the failing case, its severity, the fix taken into the plan and the
specification, and the test or run that covers it. Bench runs are named by their plusargs
(``test=...``); the runs and their status are in the README. Checks marked as probes look
inside the design, so they run in the probed builds of the bench (``make lanes13``,
``make lanes16``), not in the sign-off bench, which sees only the ports.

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
       release, read back; ``make check-reset-release`` times the release with the
       AHB-Lite budget for recovery and removal at both corners (r16), while sign-off
       keeps ``hresetn`` bounded at 7.0 ns as an asynchronous input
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
     - ``make eco2-bench``: assertion that a held gate means E1 to E6 and write-back empty
       and no issue, on every run; hit counters for an in-place steer with a full pipeline
       (5), the end of a stream with the gate held (20 over three runs), a branch inside a
       tile during recovery (13) and a coefficient access while held (3); recovery 4 and 5
       cycles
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
       placed and final layouts (r12); ``make check-eco-dry-run`` on the final layout (r12):
       122 and 43 cells placed in the rooms with 0 instances moved; the real revisions
       (r12): 186 and 52 cells added, 0 moved, resized or removed
   * - DR-11
     - A frozen clock tree with full leaves left no room for new flops
     - medium
     - leaves in the two ECO regions take at most six sinks, spare fanout on reset and
       scan-enable trees there
     - ``make check-clocks`` on the final layout (r12): 17 and 15 leaves in the two rooms,
       none over six sinks. The first dry run found no running-clock leaf within 170 um of
       the lane room, so the root gates' enable registers now stand beside it. In the real
       revisions (r12) ECO one's two flops join two ``clk_access`` leaves (7 sinks each
       after the join, taps 10 and 11 um away), and ECO two's three flops join two
       running-clock leaves (8 and 4 sinks after the join, taps 6 to 70 um away)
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
     - ``make model``: both models pass, ten wrong copies fail (Protocol model check); they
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
     - floorplan picture (Releases, Release 1.0); idle power 4.7% of the workload's
       standard-cell power (``make check-idle-power``)
   * - DR-17
     - A steer dropped every old-epoch token, so finished results and freed slots were
       lost: an in_free or out_ready posted just before a branch, and an in_ready pushed in
       the steer's own cycle, which the steer could not name
     - high
     - none needed in the design: the access side takes back both input slots on a steer
       rather than the named ones, drops only in_ready and in_free by epoch, and drains
       old-epoch out_ready tokens; the specification now says so in full
     - bench ``test=branch``: the steer swept against the last fill so that an in_ready is
       pushed in the steer's push cycle (probe hit counter), and a branch with an old result
       tile still draining under write back-pressure (4 hits); probe that the restart fills
       slot 0 and then slot 1; pre-branch results against the model. The Murphi message
       model's wrong copy that frees only the named slots fails (Protocol model check).
       A result tile still queued in out_ready at a branch was never seen: the branching
       tile needs the result slot whose drain must go first
   * - DR-18
     - An in-place restart could start between the pop of the result tile's out_ready and
       the first write entering the arbiter, or between bursts answered faster than they
       are queued
     - high
     - none needed in the design: the restart waits for the drain loop to finish the tile
       as well as for empty queues and no response outstanding; write entries now also stay
       in the arbiter until answered (DR-22)
     - bench ``test=inplace``: a full 64-burst result tile read back at once in place, with
       30 to 60-cycle responses, 1-cycle responses and ``awready`` at 60%; the memory fails
       any read presented while a write to the same 64 bytes waits for its response. A
       restart that waits only for out_ready and the drain loop fails it
   * - DR-19
     - At 16 lanes, a level-0 index 0 bundle from an odd start needs window offset 16, which
       only the next bundle loads, so lane 15 took a stale pixel (and a one-column kernel
       never loaded half 1)
     - high
     - fixed: a preload cycle reads W + 16 into half 1 before such a bundle; it is built
       only at 16 lanes and costs one cycle a filter row from an odd start
     - ``make lanes16``: ``test=limits`` (5x5 groups from column 1, a one-column kernel from
       P = 3) and ``test=random`` with odd starts allowed, against the model; execute
       sequencer assertions that no index-0 bundle reaches half 1 without a preload. At 13 lanes
       the preload logic is not built
   * - DR-20
     - A fabric reset cleared the held request's address and data while the core was
       copying them, so the core could write zero, or a mix of bits, to some register
     - high
     - fixed: the fabric's held address, direction and write data have no reset; the core
       copies them in the first cycle it sees the synchronized request
     - bench ``test=reset_fabric``: ``hresetn`` falls in 1 ns steps across the core's take of
       a coefficient write during a stream and of a CTRL write while idle; probe comparing
       what the core copied with the transfer on the bus (22 takes after the reset fell);
       the register holds the old or the new value and its neighbours are untouched
   * - DR-21
     - After a core reset in mid-traffic, an interconnect that was not reset delivered old
       read beats and completed an old write burst with new data
     - medium
     - specified: a core reset must also reset the interconnect's port to this block, which
       discards the port's outstanding transfers (interface note, Resets)
     - bench ``test=reset_core``: the memory discards on ``rst_n`` as the rule asks and fails
       on any read beat or response from before the reset and on a write beat without its
       address; ``rst_n`` pulsed with a read half delivered and a write burst half sent, and
       again with a response owed, then a stream checked against the model
   * - DR-22
     - ECO one could not hold a read of a tile whose write had just left the write queue,
       because its two flops cannot store the addresses of issued writes
     - medium
     - fixed in the base: a write's arbiter entry stays, marked issued, until its response
       returns, so ECO one can compare reads with writes that are issued but not yet answered
     - arbiter assertions that the issued entries equal the manager's outstanding writes
       and that no response comes without an issued entry (every bench run); ``make
       eco1-bench``: the read's ``arvalid`` follows the write's response in the case
       itself (8 hits in ``test=inplace``), and a copy of ECO one that ignores issued
       entries fails

Findings on release 1.0
-----------------------

Release 1.0 was read again before the sixteen-lane derivative was laid out (X-1 to X-3,
from its files and sign-off reports alone). The block keeps its released layout and RTL,
so the fixes are the derivative's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X-1
     - The synchronized core reset reached the far registers through up to 37 repair
       buffers in series (5.45 ns, recovery +0.94 ns); at sixteen lanes a longer chain
       could miss recovery, or sinks could leave reset on different edges
     - medium
     - fixed in the derivative: the reset is a balanced five-level tree built in a stage of
       its own and kept from later repair (doc/plan.rst, Sixteen-lane derivative)
     - ``make check-reset-tree``: every sink at one depth, spread at most 1.0 ns, recovery
       and removal met (r23: spread 0.362 ns, recovery +4.574 ns, removal +0.508 ns); the
       block's layout fails it (33 buffers deep, spread 3.9 ns)
   * - X-2
     - The worst setup path of the block was a coefficient bank's read driving 153 fF of
       wire after its 5.45 ns access; at sixteen lanes every coefficient bit is used
     - low
     - fixed in the derivative: the DOUT registers are fenced in the rows at each
       coefficient bank's pin edge
     - ``make report-bank-reads`` (``make x16-reports``): worst read +0.697 ns against the
       block's +0.519 ns, the first stage driving 69 fF against 154 fF (r23)
   * - X-3
     - The core's copy of ``hresetn`` changes no port under the minimum fabric reset at
       the allowed clocks, since the request is held low at least as long
     - low
     - specified: the interface note (Resets) says the copy is redundant for every legal
       fabric reset at the allowed clocks; the RTL stays as released, and Open items
       (Common to all designs) lists it as a weakness
     - the mutants that hold the copy high survive every bench run: ECO two's survivor 16
       (r18) and the derivative's survivor 15 (r24)

Findings on release 1.1
-----------------------

Release 1.1 was read again before the 150 MHz grade was laid out (X-4 and X-5, from its
files, pictures and run records alone). The released layouts keep their fill and routing,
so the fixes are the grade's, and both points stay listed among the released layouts'
weaknesses in Open items (Derivative).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X-4
     - The block held no decoupling cells: the flow filled with plain fill cells "since the
       decap cells break Metal1 spacing in this kit", which no run of ours had shown. At
       150 MHz the lane room switches about 5,000 flops and their clock leaves on one edge
       with no charge nearby, and a static IR figure says nothing of that droop
     - medium
     - fixed in the grade: the kit's decap cells take every gap of four sites or more
       before a final detailed route, plain fill the narrower gaps (doc/plan.rst, Speed
       grade at 150 MHz). A trial filled the grade's routed layout with decap cells after
       routing, and the kit's main deck found no marker on it, so the reason given in 1.0
       and 1.1 was wrong; the integration note now says what the runs show
     - ``make report-fill`` (decap cells and area by region) and the grade's sign-off drc
       and routing checks (r41, r42); the trial's drc run (r36)
   * - X-5
     - No clock trunk below the tree's root nets and no reset net had a non-default rule,
       and repair warned that neighbours could move the reset tree's top net by 0.64 of the
       supply (RSZ-9971); a glitch on an asynchronous reset net resets registers mid-frame
     - medium
     - fixed in part in the grade: the clock trunks and the reset tree's root and top
       three levels are routed at double spacing, and the tree's third level is driven by the
       largest buffer. The tree builder's own rule already covered its root nets (24 in the
       derivative), so the finding held only below them
     - ``make report-coupling`` and the routing stages' warnings, before and after (r35 to
       r40): no RSZ-9971 from the clock tree on, and the trunks' coupling share from 40% to
       33%, with no overflow in the channels. Still open: the rule did not lower the reset
       nets' coupling share (29% to 43% in every layout), and the reason was not found

Findings on release 1.2
-----------------------

Release 1.2 was read again before the grade took spare cells (X-6 to X-9, from its files,
pictures and run records alone).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X-6
     - The grade's GDS had not been through the kit's extra DRC rules, though it carries
       115,785 decap cells and double-spaced trunks, new to this project's layouts; an
       extra-rule marker in the decap arrays or at a trunk would reach the chip unseen
     - high
     - the kit's main and extra rules run on the grade's final GDS
       (signoff/alwar_ssq_x16_150_full_deck.toml): release 1.2's GDS passed with no marker in
       5,286 s, and so did the GDS with spares in 6,533 s (r54), and the metal-only revision's
       GDS in 3,874 s (r59)
     - ``signoff run signoff/alwar_ssq_x16_150_full_deck.toml --only drc``, with ``-D build=``
       for another build (r54, r59)
   * - X-7
     - Nothing showed that the trunk rule's double spacing was kept, since sign-off holds those
       nets to the LEF's spacing, and the reset nets' coupling share did not fall under the
       rule for a cause not found
     - medium
     - an own check measures, per net with a rule, the run beside another net's wire on the
       same layer closer than the rule's spacing, and fails above 5 um. The rule is kept: 0.0
       um of close run on 107,566 um of rule wire in release 1.2 and on 112,750 um in the
       grade with spares (r55). The cause: 41 to 48%
       of the reset nets' coupling is to wires crossing above and below, which spacing does
       not move, and on 67 to 85% of their length the track past the kept gap is taken, against
       44% for the trunks. A wider rule for the 14 reset nets alone, at four times the minimum
       spacing, took their coupling from 0.763 to 0.422 pF (share 36% to 22%) in a trial
       layout, leaving about the crossing part (r62). It changes every signal layer of the
       base, so it is not in the signed-off grade of release 1.3 and stays listed as the next
       base's setting; shielding was not tried
     - ``make check-ndr-spacing`` and its bad case (``check-ndr-spacing-fault``, a wire at
       minimum spacing along ``reset_tree_4_0_net`` for 478 um) in the grade's checks (r55);
       ``make report-coupling`` on the grade and the trial (r62)
   * - X-8
     - The grade's clock checks passed at the edge (clock slew 142.8 of 150 ps, port skew
       0.484 of 0.5 ns), and 19 groups of registers in a second fence kept a shared leaf, while
       a metal-only ECO can't touch the tree
     - low
     - wrong as to the margin carried: the spares themselves took port skew to 0.69 ns (r46),
       and the fix (one inferred gate hung higher, r52) brought the grade back inside
       sign-off's limits. Sign-off's report of the grade with spares (r56, and its release
       run, r61) gives clock slew 119.8 ps, inside 135 ps, and port skew 0.499 ns at the
       slow corner, not inside 0.45 ns: the AXI4 write-data registers span 1,440 um of the
       die's width (x from 590 to 2,027 um), and the farthest, ``u_axi.dout_data[84]``, gets
       its edge at 2.011 ns against a mean of 1.512 ns over the 291 port registers. The
       revision, whose tree is frozen, reads 0.499 ns too. Four fenced groups kept a shared
       leaf where 22 had (r45). The port-skew margin stays listed
     - the grade's sign-off clocks check (r56, r61), ``make x16-150-checks``
   * - X-9
     - The README had grown to about 330 lines, with three pictures, three release sections
       and a long list of open items
     - low
     - fixed: the README keeps the design, one picture, the targets with their runs, the
       status and how to build and test; the releases and open items moved to
       doc/releases.rst and doc/open_items.rst
     - reading the README

Review of the registered write-first decision
---------------------------------------------

The grade's metal-only revision registers ECO one's offer (doc/plan.rst, "Registered
write-first decision"). The changed plan went to one reviewer with the requirements, the
architecture, the interface and the plan alone. The reviewer worked the cases through a
cycle-level model of the arbiter with both forms side by side, over every reachable state
(51,400) and every reading of the plan that they found open, and found no port difference
and no case breaking the rule's properties. Their findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1-1
     - The check plan cannot see a wrong term: its one bad case, the grade without ECO one,
       differs only by the tile hold in the in-place run. With the next four-waiting term
       deleted, the ports differ only when four writes wait behind a stalled write channel
       with a read of another tile queued, which a run may never make
     - medium
     - probes in the revision's bench rebuild ECO one's flops and check every cycle's take
       against ECO one's, and count the derivation's cases. The forms without the pop or the
       push term stop a run there. The two four-waiting forms pass every run of the block:
       four waiting entries leave the manager write room, so four writes never wait two
       cycles running in the block, and its ports cannot show the term. The arbiters alone,
       side by side on random inputs and room, catch all four
     - ``make eco1-same-ports``, ``make eco1-registered-faults``, ``make eco1-arb-pair`` and
       ``make eco1-arb-pair-faults`` (r58)
   * - E1-2
     - The flop's input logic reads the hook's output, so spare gates 80 to 150 um away load
       the net that starts the path to the AXI4 address registers, which failed in r53, and
       the plan's timing argument does not count it
     - medium
     - kept, and measured: with the loads on it, the hook's path to ``u_axi.ar_addr[7]`` has
       +0.885 ns at sign-off's slow corner, and the revision's worst setup is the grade's own
       (+0.242 ns). A copy of the offer for the input logic was not needed
     - the revision's sign-off ``slack`` (r57)
   * - E1-3
     - The flop's input timing was asserted, not counted: the 20-bit compare is about seven
       spare levels, about 5.3 ns against 5.8 ns by r53's cost a level
     - low
     - counted: the input of ``offer_read`` has +0.982 ns at sign-off's slow corner, after a
       mapping pass that shortened the new nets by 16%
     - the revision's sign-off ``slack`` (r57)
   * - E1-4
     - The derivation needs a flush to empty the read queue, and nothing checks it; a read
       pushed in the flush cycle that survived would be offered into a tile with a write in
       use
     - low
     - the base drops a push in the flush cycle and empties the queue (``read_push`` has
       ``~flush_reads``), and the probes check the queue empty after every flush and that no
       read is taken two cycles running, the other fact the derivation needs
     - the revision's probed bench, all twelve runs (r58)
   * - E1-5
     - The spare stock was not counted again for the registered patch; r44's mapping had
       used all eight ``buf_2`` of the arbiter's group
     - low
     - counted by the mapping's report: 189 spares, 174 from the group and 13 from the
       nearest access kit (among them one ``buf_2`` and one ``buf_8``), one spare buffer for
       ``u_arb.read_head``
     - build/alwar_ssq_x16_150_eco1/reports/eco_spares.rpt (r57)

Points that the reviewer found open were settled in the plan: the offer flop drives the hook
with no gate, so no complement of ``read_pending`` is needed; a flush drops a push in its
own cycle and sets the head to entry 0; an entry stays in use until the cycle after its
response; an offered read holds back every write; and the flop takes the access gate's
leaf and the core reset. The interface now states ECO one's rule at the ports.
