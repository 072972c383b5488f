Alwar-SSQ plan
==============

Alwar-SSQ is the vector engine of a smart-camera vision processor. It is a decoupled
access-execute stream engine: an access sequencer moves 12-bit pixel tiles between an
AXI4 manager and on-chip banks, and an execute sequencer issues one SIMD bundle per core
cycle from the banks through an operand crossbar into a 16-lane multiply-accumulate
array. Firmware programs both sides over AHB-Lite. The split into an access unit and an
execute unit that trade tokens through short queues, and the read-first memory
arbitration, follow "Functionally Parallel Architecture for Array Processors" (sections
"Decoupling the units", "Basic mode of queue and FIFO operation" and "Memory transfer
controller").

The block is hardened flat in IHP SG13G2 as one level, ``alwar_ssq``. Its ports,
registers, descriptors and the rules that a testbench checks are in the interface note
(doc/interface.rst). This plan gives the structure behind them, the clocking, the
floorplan and the budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``ssq_lane`` x ``LANES``
     - ``clk_lane``
     - operand and coefficient registers, 12u x 8s multiply, 24-bit saturating accumulate, round and clamp
   * - ``ssq_xbar``
     - ``clk_lane``
     - window halves at the input banks' outputs, coefficient register, a 32-to-1 pixel select per lane
   * - ``ssq_exec_seq``
     - ``clk_exec``
     - execute descriptors, four-level loops, issue decision, bank addresses, E1 to E6 control, branch and steer
   * - ``ssq_access_seq``
     - ``clk_access``
     - access descriptors, fetch and drain loops, input slot ownership, steer handling
   * - ``ssq_mem_arb``
     - ``clk_access``
     - read queue (2), write queue (4), one request a cycle, read first
   * - ``ssq_axi_mgr``
     - ``clk_access``
     - AXI4 channels, outstanding reads, beat routing to the input banks, write data from the result banks
   * - ``ssq_writeback``
     - ``clk_access``
     - lane results into the result banks, eight pixels a cycle
   * - ``ssq_token_queue`` x 5
     - ``clk``
     - in_ready, in_free, out_ready, out_free (two entries), steer (one entry)
   * - ``ssq_regs``
     - ``clk``
     - control, status, counters, gate enables, core half of the register handshake, coefficient access
   * - ``ssq_ahb_if``
     - ``hclk``
     - AHB-Lite subordinate, fabric half of the handshake, ``irq``
   * - wrappers
     - both
     - ``ssq_sram_2p256x32``, ``ssq_sram_1p256x64``, ``ssq_clock_gate``, ``ssq_sync``, ``ssq_reset_sync``

The descriptor tables sit in the sequencer that reads them, behind its root clock gate,
so that they cost no clock power while the block is idle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - banks
     - macro
     - count
     - port A
     - port B
   * - input (``u_ib0`` to ``u_ib7``)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 8
     - write, AXI read data
     - read, execute side
   * - result (``u_rb0`` to ``u_rb3``)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - write, lane results
     - read, AXI write data
   * - coefficient (``u_cb0``, ``u_cb1``)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - execute reads, AHB reads and writes in a stolen issue slot
     -

Input bank b holds pixels 2b and 2b+1 of each 16-pixel row word, and each bank takes its
own read address, so one read returns any 16 consecutive pixels that start on an even
column. A bank holds two tile slots of 128 addresses (2,048 pixels). A result bank holds
two pixels a word, so the four result banks take eight pixels a cycle and hold two result
slots of 1,024 pixels. The two coefficient banks hold 256 vectors of 16 signed 8-bit
coefficients, lanes 0 to 7 in bank 0.

The wrappers tie the BIST inputs off and the delay pins to 1, as the macros' datasheet
asks. Synthesis shares each tie cell among up to eight pins.

The read access time at the slow corner is 5.25 to 5.50 ns from the clock (the
macros' Liberty, over its load range), so every DOUT goes straight into a register at
the pins and nothing else shares that cycle. The address, enable and data pins have a
hold requirement of up to 0.85 ns at the slow corner, which the layout meets with hold
buffers at the pins.

Execute pipeline
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - E0 issue
     - token status, stall terms, issue, loop step; bank, coefficient and control registers loaded
   * - E1 address
     - addresses travel to the banks, which sample them at the end of the cycle
   * - E2 read
     - input and coefficient banks read; DOUT registered into the window half that the read names
   * - E3 align
     - crossbar select; operand and coefficient registered at the lane
   * - E4 multiply
     - 20-bit signed product registered
   * - E5 accumulate
     - load or saturating add into the 24-bit accumulator, sticky SAT flag
   * - E6 round
     - 25-bit round add, arithmetic shift, clamp to 0 to 4,095, result registered
   * - W1, W2
     - lanes 0 to 7, then 8 to 15, registered at the result banks' port A

The issue decision in E0 reads only registers: the queues' empty and full flags, each
loop level's terminal flag, the close-after-close flag, the preload flag, the coefficient
request and the sequencer state. The bundle's fields come from the loop registers as they stand, and
the decision only enables the registers, so the loop step is one add after the decision.
Steps are stored in incremental form, which holds the rewind of the inner levels.

The E0 registers hold a separate read address for each input bank: bank b reads word
W/16, or the next word when b is below (W mod 16)/2, where W is the window base. The
addresses then have all of E1 to cross the 1 to 1.5 mm from the sequencer to the far
banks.

Window schedule. For a group that starts at pixel P, the window base is W = P rounded
down to even. The bundle at level-0 index 0 reads 16 pixels from W into half 0, and the
bundle at index 1 reads from W + 16 into half 1, so the window holds 32 consecutive
pixels. Lane i at tap offset dx takes pixel P + dx + i, so the window covers any
``LANES`` from 12 to 16 and filters up to 16 taps wide. A read lands at the end of its own
bundle's E2, which is after the bundle before it has aligned, so the next filter row
needs no bubble. At 16 lanes the first bundle of a row from an odd P also needs pixel
W + 16, so it is preceded by one issue cycle that only reads W + 16 into half 1. That read
lands after the previous bundle has aligned, so it costs one cycle per filter row from an
odd start, and a 1x1 kernel loses nothing, because the read fills its close-after-close
stall. The flag that asks for it is computed a bundle ahead from the step's low bit, so no
loop adder feeds the issue decision. Below 16 lanes the offset never reaches 16 and the
logic is not built. A 5x5 group therefore gives ``LANES`` results every 25 cycles (30
from odd starts at 16 lanes).

Write-back moves eight results a cycle, so a group takes two cycles. A closing bundle
that follows a closing bundle in the next cycle stalls for one cycle, which lets a 1x1
kernel issue every other cycle and leaves a 5x5 kernel untouched.

The accumulator saturates at each add, so once it saturates the result depends on the
order of the taps. With 25 taps of 4,095 x 127 the sum can reach 13.1 million, past the
24-bit range, which is why the rule is stated. The reference model follows it.

Tiles, tokens and recovery
--------------------------

The access side keeps the input slots full and drains the result slots. Tokens pass
between the sides through five queues:

.. list-table::
   :header-rows: 1

   * - queue
     - from
     - to
     - entries
     - token
   * - in_ready
     - access
     - execute
     - 2
     - slot, epoch
   * - in_free
     - execute
     - access
     - 2
     - slot, epoch
   * - out_ready
     - execute
     - access
     - 2
     - slot, epoch
   * - out_free
     - access
     - execute
     - 2
     - slot
   * - steer
     - execute
     - access
     - 1
     - kind, access descriptor, returned slots

Reads are 64-byte bursts and writes 32-byte bursts. No burst crosses a 4 KB boundary.
The arbiter takes one request a cycle and a pending read wins, as in the reference
article's memory transfer controller. A write's entry stays in the arbiter's queue,
marked issued, and is released in the cycle after its write response is accepted. The
waiting writes are the unissued entries. The manager allows four write bursts
outstanding in any case, and a full queue takes a new write in the cycle an entry is
released, so sharing the four entries costs the drain no cycle. ECO one can then compare
a read with every write that has not been answered, including one that left the waiting
queue a cycle earlier.

Execute steers access in two cases:

- a data-dependent branch, taken on a lane flag (any lane saturated, or lane 0's
  accumulator negative) at the end of a loop level;
- a descriptor marked in-place, which reads a region that an earlier result tile writes,
  so that a prefetched tile may be stale.

In the cycle that it posts a steer, execute also empties its in_ready queue, gives back
every input slot it holds, and flips its epoch. The access side stops issuing reads,
drops the data still owed to it by counting beats, takes back both input slots, drops in_ready
and in_free tokens of the old epoch (out_ready tokens of the old epoch are still drained)
and restarts from the named descriptor. Taking back both slots, rather than those the
steer names, is what keeps a slot from being lost to a token in flight. An in-place steer is
posted only after execute has written back the last result of the tile, and the restart
waits until out_ready is empty, no result tile is being drained, the arbiter holds no
entry and no write response is outstanding. AXI4 does not order a read after a write on the other channel, so nothing
short of the write response is safe.

Recovery budget, from the cycle the steer is posted to the first re-issued
``m_axi_arvalid``, with no write to drain and ``m_axi_arready`` high:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - execute pushes the steer token
   * - 1
     - the steer queue shows it; the access side pops it, flushes its reads and flips its epoch
   * - 2
     - the fetch loop is loaded from the named descriptor
   * - 3
     - the first read request enters the arbiter
   * - 4
     - the arbiter passes it to the AXI manager
   * - 5 to 6
     - ``m_axi_arvalid`` rises from its register

The bound is six cycles, and the RECOVERY register records the last one. The Murphi
models of doc/model_check.rst check the protocol before the RTL, at two slots,
two-entry queues and one steer.

Clocks, gating and scan
-----------------------

``clk`` enters at the middle of the south edge. Three root clock gates sit beside the
root buffer:

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - drives
     - enable
   * - ``u_cg_lane``
     - ``clk_lane``
     - lanes, crossbar, input banks' port B, coefficient banks
     - run, coefficient access, execute pipeline busy
   * - ``u_cg_exec``
     - ``clk_exec``
     - execute sequencer and its descriptors
     - run, descriptor write, coefficient access, execute pipeline busy
   * - ``u_cg_access``
     - ``clk_access``
     - access sequencer and its descriptors, arbiter, AXI manager, write-back, input
       banks' port A, result banks
     - run, descriptor write, access side busy

Each enable is an OR of registers, so the enable path is one gate deep. Control, status,
counters, token queues and the core half of the handshake stay on the ungated clock.
Synthesis adds leaf gates for registers with enables. Every gate is the library's gate
with a test enable. The three root gates take ``test_mode`` on it. The leaf gates take
``scan_en`` instead: with ``test_mode`` there, a leaf gate stays open for the whole of test
mode, and its registers then load every cycle in capture as well as in shift.

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flops at balanced lengths,
chain 7 the ``hclk`` flops, so no chain mixes clocks, and no chain ends on a
synchronizer's first stage. In ``test_mode`` the reset synchronizer is bypassed so that
``rst_n`` comes from its port.

Clock domain crossings
----------------------

All crossings are between the AHB interface and the core.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - ``hs_req``
     - ``hclk`` to ``clk``
     - two-flop synchronizer
   * - ``hs_addr``, ``hs_write``, ``hs_wdata``
     - ``hclk`` to ``clk``
     - held stable while ``hs_req`` is high, and through a fabric reset (no reset), copied
       by the core in the first cycle it sees the synchronized request
   * - ``hs_ack``
     - ``clk`` to ``hclk``
     - two-flop synchronizer
   * - ``hs_rdata``, ``hs_err``
     - ``clk`` to ``hclk``
     - loaded on the edge that raises ``hs_ack`` and held while it is high, with no reset,
       sampled after the synchronized acknowledge
   * - ``core_ready``, ``irq_level``
     - ``clk`` to ``hclk``
     - two-flop synchronizer, levels
   * - ``hresetn``
     - ``hclk`` to ``clk``
     - two-flop synchronizer of the fabric's reset state

The register handshake is four-phase: the fabric raises the request with address and
data held, the core acknowledges once the access is done, the fabric drops the request
and the core drops the acknowledge. The idle state of every level is its reset state in
both domains. Crossing paths are bounded at 7.0 ns by set_max_delay.

Resets
------

Each domain has its own reset. ``rst_n`` is released into the core through a reset
synchronizer. ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite systems do,
so the ``hclk`` flops take it directly and only its copy into the core is synchronized.
A transfer in the first ``hclk`` cycle after ``hresetn`` rises is therefore accepted.

The sign-off constraints bound ``hresetn`` at 7.0 ns as an asynchronous input. Timed as an
``hclk`` input with the AHB-Lite budget (8.0 ns late, 0.0 ns early), its path into the
core's synchronizer would start 8.0 ns after the edge and could never meet the 7.0 ns
crossing bound. We therefore time the release with that budget in a check of its own
(``make check-reset-release``). It reads the functional constraints with ``hresetn`` as an
``hclk`` input, leaves the synchronizer's crossing to sign-off, and requires non-negative
recovery, removal, setup and hold slack on every ``hclk`` register behind ``hresetn``, at
the slow corner with maximum RC and at the fast corner with minimum RC. The first-cycle
transfer is also covered by the bench.

The core ignores a request level until it has seen it low after either reset, so neither
reset alone can replay or invent a register write. A transfer that waits on the core
when the core enters reset ends with ERROR, because the synchronized core-ready level
falls, unless the fabric has already seen the core's acknowledge. A transfer that has
reached the core when the fabric enters reset completes in the core, and its acknowledge is
dropped. The fabric's held address, direction and write data have no reset for that reason:
cleared by the fabric's reset while the core copies them, they would hand the core a mix of
old and cleared bits. The core's read data and error flag have no reset for the same reason
in the other direction. They are loaded on the edge that raises the acknowledge, and the
fabric samples them without a synchronizer once it sees the acknowledge, which can be just
after a core reset falls. ``hresetn`` is held low for at
least two ``hclk`` cycles and at least three ``clk`` cycles, longer than the core's view of
the request and of the fabric's reset state (two ``clk`` cycles, or three with a late first
synchronizer stage), so the fabric cannot load a new transfer into them before the core has
either copied the old one or seen the reset. ``rst_n`` is held low for at least three
``hclk`` cycles, so that a request that the fabric raises on its last view of the core's
ready level rises before the core is released, and the released core waits for it to fall.

A core reset must reset the interconnect's port to this block as well (see the interface
note). The AXI manager forgets its outstanding bursts in reset, and old read beats or a
half-sent write burst would otherwise be taken for new ones.

Floorplan
---------

The outline follows from 46% starting utilization, counted as the standard-cell area of
the synthesized netlist with scan flops in, plus macro area, over core area, at a width
to height ratio of about 1.4. The macro area is 12 x 702.83 x 136.97 um plus
2 x 784.48 x 118.78 um, 1.342 mm2. With 13 lanes and the review fixes and ECO hooks the
netlist's cells take 563,660 um2, so the core is 1,905,221 / 0.46 = 4.14 mm2:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,417.76 x 1,735.02 um (4.195 mm2)
   * - core
     - 2,408.16 x 1,719.90 um (4.142 mm2), width to height 1.400
   * - starting utilization
     - 46.00%
   * - after the tree, repair and routing
     - 48.0% (r06)

These are the figures of runs r12 to r19. The review fixes of r12 made the die one site
(0.48 um) wider than in r06. The outline is fixed from here on, and the locked goal on
``die_area_um2`` (at most 4,220,000 um2) holds it for the base and both ECO revisions.

.. code-block:: text

    north
    +-------------+---------------------------+-------------+
    | IB0         |                           | IB4         |
    |  channel    |   lane array              |  channel    |
    | IB1         |   (lanes 0-7 west,        | IB5         |
    | IB2         |    8-15 east),            | IB6         |
    |  channel    |   crossbar and window     |  channel    |
    | IB3         |   halves between them     | IB7         |
    | CB0         |                           | CB1         |
    |  channel    |   execute sequencer,      |  channel    |
    | RB0         |   write-back, tokens,     | RB2         |
    | RB1         |   access sequencer        | RB3         |
    +-------------+---------------------------+-------------+
    | AHB i/f     |  AXI manager, arbiter, read and write data |
    +-------------------------------------------------------+
    west: s_ahb_*, irq, hclk, hresetn   south: m_axi_*, clk, rst_n   east: scan and test

- Two macro columns against the west and east edges, seven macros each, and a logic spine
  between them. The macros' pins are on their lower edge (R0), so macros face each other
  in pairs across horizontal channels, one of each pair mirrored (MX). The west column is
  also mirrored east to west (MY) so its pins lie at the spine end.
- The input banks sit highest, four a side, beside the lane array, because the crossbar
  is the widest flow: 256 bits from the banks to 16 lanes. The coefficient banks sit next
  to the lanes they feed, and the result banks lowest, next to the AXI write path.
- Channels are 100 to 120 um. Pin edges get a halo of 10 um and other edges the full
  halo, so each channel keeps rows for the DOUT registers, the address registers and the
  tie cells at the pins. Soft blockages keep other logic out of the channels.
- Two ECO regions, sized from the ECOs: at least 3,100 um2 free by the arbiter and
  1,600 um2 free by the lane root gate's enable logic, kept by partial placement
  blockages. Clock leaves in both regions take at most six sinks.
- The arbiter's cells are fenced around its room, up to the root gates' row. The root gates'
  enable registers on the running clock (``busy``, ``coef_busy``, the two descriptor-write
  flags, ``waking``) and the kept register ``u_lane_hold`` are fenced in a strip of three rows
  along the top of the lane room, so that a running-clock leaf with spare slots lies beside the
  room that ECO two fills.

Power grid
----------

Supply nets are VDD and VSS. Metal1 follows the rows. TopMetal1 straps run north to
south and TopMetal2 straps east to west over the whole block, and the TopMetal2 straps
are the block's supply pins. Metal5 straps run east to west across each SRAM to pick up
its Metal4 supply pins (VDD!, VDDARRAY!, VSS!). Signals stay on Metal1 to Metal5. The
static IR drop limit is 3% of the supply on each net. This level is checked against all
of it, with ideal supplies at the TopMetal2 pins, and uses under 0.1%. The chip's grid up
to those pins must keep within the rest.

Budgets
-------

Core stage. Of the 7.299 ns period, the slow corner takes about 0.45 ns of flop
clock-to-output, 0.15 ns of setup, 0.22 ns of uncertainty, 0.35 ns of 5% OCV on a
7 ns path and 0.2 ns of scan mux, which leaves about 5.6 ns for logic and wire.

SRAM read stage. 5.25 to 5.50 ns of access time, about 5.7 ns with the late derate,
leaves about 0.7 ns for the wire to the DOUT register after uncertainty and setup.

AXI4 ports. 3.3 ns outside in each direction leaves about 3.5 ns inside, so every
``m_axi_*`` input goes into a register and every output comes from one, placed within a
few hundred microns of its pin.

AHB-Lite and ``irq``. 8.0 ns outside on a 20 ns clock, with 0.6 ns of uncertainty.

Scan ports. 10 ns outside in ``shift`` on a 40 ns clock.

Idle power. Enabled with no stream in flight, the three root gates are closed, and what
still runs is the clock root up to the gates and the ungated flops of ``ssq_regs``, the
token queues and ``ssq_ahb_if``, which stay under 400.

Throughput. On the 256 x 64 stripe with a 5x5 filter, a tile of 4 output rows of 256
pixels takes 16 groups x 4 rows x 25 bundles = 1,600 bundles, and the stripe takes 15
tiles. The fetch of the next tile (4 KB, 256 beats) and the drain of the last (2 KB, 128
beats) overlap the 1,600 cycles, so issue is lost only between tiles. The bench prints
``FIGURE issue_pct``, which must be at least 90.

ECO hooks
---------

Each ECO changes one function of the base, and in a flat netlist that function has no net of
its own. The base therefore gives each ECO a kept cell to re-drive, so that an ECO adds cells
and reconnects a few pins, and leaves every other cell and wire of the base as it is:

.. list-table::
   :header-rows: 1

   * - cell
     - in the base
     - re-driven by
   * - ``u_arb.u_read_offer`` (buffer)
     - carries "a read is queued", which selects read or write for the AXI manager
     - ECO one, which withholds the offer while a write must go first
   * - ``u_lane_hold`` (register on the running clock)
     - holds 0; its output is a stall term of the issue decision
     - ECO two, whose closed state it becomes

ECO two also re-drives the enable pin of the lane root gate. Both kept cells are marked
do-not-touch in the layout once the scan chains are stitched, so repair neither removes
nor moves them.

ECO revisions
-------------

Both revisions start from the signed-off base database, each on its own. The RTL change of
each is a patch in eco/, applied to a copy of rtl/; the revision's netlist comes from
synthesizing that copy, and the layout edit takes from it only the logic behind the
re-driven pins (flow/eco.tcl, scripts/eco_cone.py). Existing placement and the clock tree
stay frozen, new flops join an existing leaf of the right clock and the nearest scan chain,
and only the touched nets are routed again.

ECO one (``eco1``) serves a write first in two cases. The read at the head of the
arbiter's queue is held while any write entry in use, waiting or issued, lies in the same
4 KB tile (address bits 31:12, which no burst crosses), and a write is offered whenever all
four entries wait. A held read is not offered: a waiting write goes in its place, and with
none waiting nothing is issued. An entry stays in use until the cycle after its write
response, so a held read raises ``m_axi_arvalid`` only after the last response to its
tile. The tile compare is registered, so the read-or-write choice reads flops only. Its
flop, ``tile_hold``, is also set for the cycle after a write push and after a cycle with
the read queue empty while an entry was in use, and the second flop, ``previous_head``,
keeps the last cycle's read pointer, so that a read that has just become the head waits
one cycle while any entry is in use. Only in those cycles could the registered compare
miss a match, so no read is offered while its tile has a write in use. The hold cannot
deadlock, because no write waits for a read: issued writes are answered, waiting writes
issue while the read is held, and the drain loop keeps pushing. The extra hold cycles cost
no read bandwidth, since the AXI manager takes a read at most every second cycle, and with
no entry in use there are none, so the recovery bound and the in-place restart are
unchanged. The four 20-bit compares make the revision about 175 gates and two flops,
above the 120 gates first estimated; comparing fewer address bits would hold reads that
need no holding.

ECO two (``eco2``) holds the lane gate closed with the kept register ``u_lane_hold``,
whose output is also a stall term of issue. The gate's enable becomes BUSY or execute
active while the hold is clear, or a coefficient access in flight, so an access from AHB
opens the gate whatever the hold. A cycle is quiet when BUSY is set, E1 (bundle and read
flag), E2 to E6 and W1 to W3 are empty, and the execute sequencer is neither running nor
draining nor waiting with an input slot held or a token in in_ready. The hold is set after
a quiet cycle in which a steer is posted, or after four quiet cycles in a row, and stays
set while the cycles stay quiet. Three new flops on the running clock keep the state, a
two-bit count of quiet cycles and a recovery bit. A tile can start only in a cycle that is
not quiet, so the hold is clear from the next cycle, the first in which a bundle can
issue. The gate samples its enable high while the clock is low in that cycle and gives the
lanes an edge at its end, one cycle before the bundle's first need at the end of E1. START
is taken with BUSY low in the cycle before, and a branch test happens while draining, so
neither finds the gate held. DR-6 cannot occur: in the cycle before the hold is set every
stage is empty and nothing can enter E1, because issue and the preload read need the run
state, and while the hold stays set the sequencer stays out of it and the hold itself
stalls issue.

RTL freeze
----------

The RTL was frozen at commit 878339f, after the full sign-off runs had called for their last
changes (the faults the bench found, the AHB decode of the bench's inputs, the release
timing of rready and bready). From then on CI runs coverage as well as the bench and
mutants, and a change to rtl/ needs its reason from a report, a review finding or a
failing test. Since then rtl/ has changed for the second review of the plan (DR-19, DR-20 and
DR-22 of the design review), for a held-request load seen in the simulation of a fabric
reset, for the ECO hooks above, without which each ECO edit would have had to rebuild
logic cones of the base, and for the core's read data and error flag, which lost their reset
so that a core reset cannot change them while the fabric samples them (Resets). That last
change laid every design out again (r64, r65).

Sixteen-lane derivative
-----------------------

The derivative ``alwar_ssq_x16`` is the same RTL with ``LANES`` at 16, the lane count of
the specification's plan, so that a 5x5 filter yields 16 output pixels every 25 cycles.
Its top (rtl/alwar_ssq_x16.v) is written by scripts/derive_top.sh from the block's top,
with only the module name and the parameter changed, and ``make check-derived`` fails if
the committed copy differs. Adding it left the block's netlist and layout as they were. The
derivative has its own design file (design_x16.json, whose bench defines ``SSQ_DUT`` so
that the unchanged testbench instantiates it), build folder (build/alwar_ssq_x16) and
layout settings (flow/settings_x16.tcl), which the flow reads after the block's and which
change only what this section derives. ``make x16`` lays it out and ``make x16-handoff``
writes its views.

Outline. The same rule as the block's gives the outline. At sixteen lanes synthesis gives
36,169 cells (33,468 without buffers and ties in sign-off's count, against 30,639 at 13
lanes), and with scan flops counted they take 606,472 um2:

.. list-table::
   :header-rows: 1

   * - figure
     - block, 13 lanes
     - derivative, 16 lanes
   * - standard cells with scan flops
     - 563,667 um2
     - 606,472 um2
   * - macros
     - 1,341,561 um2
     - 1,341,561 um2
   * - core
     - 2,408.16 x 1,719.90 um
     - 2,435.04 x 1,738.80 um
   * - die
     - 2,417.76 x 1,735.02 um (4,194,862 um2)
     - 2,444.64 x 1,753.92 um (4,287,698 um2)
   * - starting utilization
     - 46.00%
     - 46.0%

The derivative's locked goal holds its die at 4,330,000 um2 at most.

Data flow and channels. The lane count changes the lanes and the crossbar's output, not
the banks. The eight input banks still give the window halves 256 bits on their port B
pins (32 each, 192 of them pixel bits), and the coefficient banks give 128 bits, of which
the lanes now use all 128 (104 at 13 lanes). What grows is the crossbar's output to the
lanes, 16 x 12 operand bits and 16 x 8 coefficient bits, which stays inside the spine.
The macro columns are therefore the block's, stacked from the north edge with the same
orientations and 112.51 um channels, and the wider core adds 26.88 um to the spine and
18.90 um to the south band. scripts/report_channels.tcl reads each channel of the
floorplan with its grid (``make x16-reports``):

.. list-table::
   :header-rows: 1

   * - channel
     - signal pins of the two banks
     - tracks left by the grid: Metal2, Metal3, Metal4, Metal5
   * - four input-bank channels (``u_ib1``/``u_ib0`` and the like)
     - 744
     - 1,453 of 1,464, 265 of 267, 1,455 of 1,464, 260 of 267
   * - two result/coefficient channels (``u_rb0``/``u_cb0``, ``u_rb2``/``u_cb1``)
     - 718
     - the same

Metal2 and Metal4 run along a channel and Metal3 and Metal5 across its mouth. The grid
takes little in the channels, because the SRAM straps on Metal5 stay inside the macros'
outlines and only the TopMetal1 straps' via stacks land in a channel's rows. Each input
channel's 64 port B bits leave through 265 Metal3 and 260 Metal5 tracks, so the channels
are not where the derivative's routing is tight.

Lane room. The spine between the columns' halos is 785.76 x 1,311.66 um (1.031 mm2, from
758.88 x 1,311.66 um in the block) above a south band of 427.14 um. Sixteen lanes of
about 920 cells each and a crossbar of 4,507 cells take it, against 13 lanes and 4,169
cells in the block.

Pins. The pin placer packs a group's pins two tracks apart. In the first layouts of the
derivative the read channel's address, control and data pins stood that close over the
150 um in front of the arbiter, and the horizontal routing over them overflowed by one
track after every easing step (run r22). The derivative's pins stand at least four tracks
(1.92 um) apart, which halves their density there and leaves every group within its span.

Reset distribution. The synchronized core reset drives 4,912 reset pins. In the block,
repair buffers it as they come, which left up to 37 buffers in series before the far
registers (recovery +0.94 ns at sign-off). The derivative builds it as a tree in a stage of
its own between placement and stitching (flow/reset_tree.tcl): the sinks are halved
along the longer side of their box until each group fits one driver of at most eight
loads, each driver stands at the centre of what it drives, and the top one at the
synchronizer. That gives five levels (614 x ``sg13g2_buf_4``, 77 and 10 x
``sg13g2_buf_8``, 2 and 1 x ``sg13g2_buf_16``), with the leaves in the ECO regions kept to
five loads. The tree is then marked do-not-touch, since later repairs resized its buffers
and chained slew buffers behind them, and the stage stops if the tree misses an
electrical limit. ``make check-reset-tree`` requires every sink at the same depth, an
arrival spread of at most 1.0 ns, and non-negative recovery at the slow corner and
removal at the fast one (run r23).

Coefficient reads. A coefficient bank's read takes 5.4 ns at the slow corner, so its
register must stand at the pins. In the block the placer put some of ``u_xbar.coef_q``
far off, and a ``u_cb0`` read drove 153 fF through a buffer (slack +0.526 ns). The
derivative fences the registers that take a coefficient bank's DOUT into the four rows
kept open at that bank's pin edge, found by following each DOUT net through the enable
logic (``dout_fenced_banks``).

Speed grade at 150 MHz
----------------------

The grade ``alwar_ssq_x16_150`` is the derivative's function, outline and pins with the
core clock at 6.666 ns, for 9.5% more throughput in the same chip slot. Its top
(rtl/alwar_ssq_x16_150.v) is written by scripts/derive_top.sh as the derivative's is, with
``LANES`` at 16, and ``make check-derived`` checks both. No RTL changed: every class of
path that the faster clock strains was closed in the layout, so the released netlists and
layouts of the block and the derivative stay as they are. The grade has its own design
file (design_x16_150.json, whose clock entry gives 6.666 ns, so the held testbench runs at
that period), configuration, build folder (build/alwar_ssq_x16_150) and layout settings
(flow/settings_x16_150.tcl, read after the derivative's), and ``make x16-150`` and ``make
x16-150-handoff`` build it.

Clocks and budgets. The mode files read the core period from ``SSQ_CLK_PERIOD_NS`` and the
crossing bound from ``SSQ_CROSSING_NS``, which the grade's settings and its sign-off modes
set to 6.666 and 6.4 ns (one period less the block's margin). ``hclk``, scan shift and the
port budgets are the block's: AXI4 keeps 3.3 ns outside at the faster clock, AHB-Lite and
``irq`` 8.0 ns on ``hclk``. Of the 6.666 ns, the core stage loses the same 0.45 ns of
clock-to-output, 0.22 ns of uncertainty, 0.2 ns of scan mux and about 0.33 ns of OCV as at
7.299, which leaves about 5.0 ns for logic and wire, 0.63 ns less than the block. A bank
read is the edge: the access is 5.265 ns at the slow corner, 5.53 ns with the late derate,
and with the register's 0.34 ns of setup and the uncertainty it leaves 0.58 ns for the
pin's wire and the register's enable, against 1.2 ns at 7.299 ns.

Outline and pins. The grade keeps the derivative's core, 2,435.04 x 1,738.80 um
(``core_size``), rather than sizing its own: synthesis at 6.666 ns gives 36,634 cells and
607,702 um2 with scan flops counted (606,472 at 7.299), so the starting utilization is
46.04% against the specification's 46%. The pin placer follows the netlist, and on the same
core it put 365 of the 483 pins elsewhere than in the derivative (r28), so the grade takes
the derivative's pins from a table (flow/pins_x16.tcl, one ``place_pin`` a pin, written from
the derivative's hand-off LEF by scripts/write_pin_table.py, ``make pin-table``). ``make
check-same-pins`` compares the two hand-off LEFs: the same outline, pin names, directions,
layers and shapes. The block and the derivative keep their released cores and pins in the
same way (flow/pins_block.tcl, flow/pins_x16.tcl), since the netlists of the core reset fix
sized each die one site narrower and the pin placer moved every pin (r64).

Closing the period. At the first placement with the new clock (r28) the failing endpoints
were the bank reads into the crossbar (278, worst -0.278 ns) and into the AXI4 write data
(29, -0.218), with a few in the issue decision and the access sequencer that timing repair
sizes away; the root gates' enables, the port paths, the register reads and the crossings
had room. Each class was fixed at its cause, cheapest first:

- Placement. The result banks' write data registers stood in the south band, up to 0.12 pF
  of wire from the read pins. They are fenced at their bank's pin edge with the enable
  logic in front of them (``dout_fence_logic``): fenced alone, registers leave that logic
  behind on the long wire (r29). The input banks' window registers are fenced the same way;
  the coefficient registers keep the derivative's fence without their logic (r30).
- Clock tree. With the registers at the pins the reads still passed or missed by up to
  0.2 ns from one placement to the next (r30 to r33). Each bank's clock buffer now hangs
  higher up its branch, at the first net whose arrival is 0.25 ns or more ahead of its
  leaf's and which has room, with an inverter or a buffer so that the bank keeps the leaf's
  sense (``sram_clock_lead``). The banks then lead their read registers by 0.25 to 0.55 ns;
  their inputs had 2.47 ns of setup slack or more to give (r34).
- Sizing. Sign-off times the slow corner at 1.12 times the extracted capacitance, where the
  flow's routed timing read the nominal extraction; one register read of the read
  multiplexer passed the flow by 0.1 ns and missed sign-off by 0.24 ns. The routed timing
  now reads each corner at sign-off's capacitance and repairs setup with the hold round
  (``routed_corner_parasitics``, ``routed_setup_margin``), which sized up four cells (r35).

No multicycle path or other exception was added. The root gates stay at the root, so the
lanes' and the two sides' clocks stop where they did, and idle power is measured at
6.666 ns with the workload (``make x16-150-checks``).

Decoupling. The grade fills every gap of four sites or more with the kit's
``sg13g2_decap_8`` and ``sg13g2_decap_4`` once its placement is final, before a last
detailed route of every signal net, so that the router keeps its wires clear of the cells'
Metal1 (``decap_cells``); plain fill takes the gaps of one to three sites, where no decap
cell fits. ``make report-fill`` counts the decap cells and their area in each region of the
floorplan.

Non-default rule. The clock trunks (every clock net that drives a clock buffer or gate,
from the ports down to the nets above the leaves) and the reset tree's root and top three
levels are routed at twice the minimum spacing and the minimum width (``ndr_width``,
``ndr_spacing``); trunk nets that the tree builder already gave its own rule keep it. The
rule comes after the tree is built, and at double width the wider trunks put a port
register's clock 0.53 ns after the mean (r38). The reset tree's third level is driven by
the largest buffer, as the two above it are. ``make report-coupling`` reads those nets'
coupling capacitance from the final extraction.

Leaves across fences. With the read registers fenced at the banks, the tree builder put
registers at the pin edges of two banks, one on each side of a macro, on one leaf, and its
wire ran around the column (192.7 ps of clock slew against 150, r39). A leaf's registers in
a second fence get a leaf buffer of their own, driven from the leaf's parent where that has
room (``split_fenced_leaves``).

Spare cells in the grade
------------------------

The grade's base layers carry spare cells, so that a late change such as ECO one can be laid
into a routed grade by changing metal and via layers only. We sized the set on ECO one first.
Its patched RTL, synthesized at 6.666 ns onto the spare kinds alone, gives 174 new cells
(r44): 73 ``xnor2``, 26 ``inv_1``, 20 ``a22oi``, 13 ``nor4``, 12 ``nand4``, five each of
``a21oi`` and ``xor2``, four each of ``nand2``, ``nand3``, ``nor3`` and ``o21ai``, two ``nor2``
and two flops, plus eight ``buf_2`` where synthesis buffers a high fanout. The arbiter's group
holds that with about a third to spare. The kits hold the general set for small fixes
elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - kind
     - arbiter group
     - each kit
     - all (31 kits)
   * - ``sg13g2_xnor2_1`` / ``xor2_1``
     - 100 / 12
     - 2 / 2
     - 162 / 74
   * - ``sg13g2_inv_1`` / ``inv_4``
     - 36 / 4
     - 4 / 1
     - 160 / 35
   * - ``sg13g2_nand2_1`` / ``nand3_1`` / ``nand4_1``
     - 10 / 8 / 18
     - 4 / 2 / 1
     - 134 / 70 / 49
   * - ``sg13g2_nor2_1`` / ``nor3_1`` / ``nor4_1``
     - 10 / 8 / 18
     - 4 / 2 / 1
     - 134 / 70 / 49
   * - ``sg13g2_a21oi_1`` / ``o21ai_1`` / ``a22oi_1``
     - 10 / 10 / 28
     - 2 / 2 / 2
     - 72 / 72 / 90
   * - ``sg13g2_mux2_1``
     - 8
     - 2
     - 70
   * - ``sg13g2_buf_2`` / ``buf_8``
     - 8 / 2
     - 2 / 1
     - 70 / 33
   * - ``sg13g2_sdfrbpq_1``
     - 8
     - 2
     - 70
   * - cells
     - 298
     - 36
     - 1,414

- The spares are placed after global placement (flow/spares.tcl). The arbiter's group takes the
  arbiter's ECO room by the AXI4 pins, laid over its rows with even gaps, and joins the
  arbiter's fence. The room's partial blockage goes, since the detailed placer keeps fenced cells
  out of it, and the room's box stays on the block for the stages that find the ECO regions.
- The kits stand at k-means centres of the unfenced registers of the access sequencer (6), the
  execute sequencer (6), the register block (3) and the lanes (16). Kits at the banks' pin edges
  joined their fences in a first layout, and the tree then split their leaves (r45).
- Every input is tied low through a tie cell shared by at most 12 inputs (277 tie cells), and
  every output stays open. Gates, tie cells and tie nets are dont_touch, so repair, buffering
  and fill leave them. The spares are FIRM after the first legalization.
- Each spare flop is clocked by the domain clock of the register nearest to it (its port or
  the root gate above it, past any gate that synthesis inferred), takes that register's reset
  and the scan enable, and is stitched into a chain of its clock with D tied. A flop that ECO
  one uses is on the access gate's clock already, as the arbiter's registers are, so the change
  adds no sink to the tree, and the scan flush covers the spares. The tree builder stops on a
  dont_touch sink, so the flops are left free.
- The spares add 18,374 um2 of cells and 2,011 um2 of tie cells to the 607,702 um2 of the
  grade, so the starting utilization goes from 46.04% to 47.58%. Their 70 flops put one clock
  pin on each of 62 leaves, two on one and three on two. In the idle window they draw
  0.013 mW of the 2.888 mW of standard-cell power (0.45%), and idle power stays at 4.4% of
  the workload's 66.016 mW (r55). ``make x16-150-reports`` writes these figures by kind and
  region (report-spares).

With the spare flops among its sinks, the tree under the access gate grew a level, and the AXI4
read data registers behind ``clockgate$_5``, a gate that synthesis inferred, came 0.69 ns
after the mean of the port registers (r46). That gate takes its clock from a net of its branch
about 0.3 ns earlier (``raised_gates``, r52).

ECO one in metal only
---------------------

The revision ``alwar_ssq_x16_150-eco1`` is ECO one (eco/eco1.patch on a copy of the grade's
RTL) laid into the routed grade by reconnecting spares (``make x16-150-eco1``):

1. Synthesis of the patched RTL onto the spare kinds alone (``SYNTH_CELLS``), with plain flops
   whose scan twin is the spare flop.
2. The cone behind the hook pin ``u_arb.u_read_offer.u_cell/A`` is copied out of that netlist
   with its buffers (scripts/eco_cone.py ``--keep-buffers``), since no repair follows.
3. Each new cell takes the nearest free spare of its kind to the mean of the nets it joins,
   cells with the most base pins first (flow/eco_spares.tcl). A base net that would exceed the
   fanout limit of eight gets a free spare buffer for its new loads. A new flop's spare must be
   clocked from the flop's clock already, and its reset moves only if it sits on another tree.
4. The touched nets lose their wires and are routed in a session of their own, read from the
   DEF, in which every net with a wire above the allowed layers is special with its shapes
   held (flow/eco_route.tcl). Their wiring is spliced into the edited DEF (flow/splice_nets.py),
   and the result is checked for router rules, wiring and antennas (flow/eco_finish.tcl).

On Metal1 to Metal4 the router did not close (r47): with every other net held it left nine
violations, and with only the nets that have Metal5 wires held it left two or three, all beside
held wires at the anchor registers' pins and in the arbiter's group. With Metal5 free it closed
with none (r49), so the revision changes Metal1 to Metal5 and Via1 to Via4, and the grid's
TopVia1, TopMetal1, TopVia2 and TopMetal2 are frozen in its sign-off configuration.

At 150 MHz the write-first rule does not fit one cycle on fixed spares. The first mapping left
setup at -1.016 ns at the flow's slow corner (r53): from ``u_arb.g_write[2].used`` through five
spare gates, two of them ``nor4_1`` driving 100 to 150 um of wire, into the hook buffer and the
issue decision's logic to the AXI4 address registers. The block's ECO one cost 0.34 ns with
fresh cells beside the hook and repair, and here the spares stand 80 to 150 um from the hook
and the anchor registers. Of the 6.666 ns, the hook's output must arrive about 3.8 ns before
the AXI4 address registers' edge, which leaves the new logic ahead of it only the flops'
clock-to-output and one gate.

Registered write-first decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision therefore takes ECO one with its offer registered (eco/eco1_registered.patch on a
copy of the grade's RTL), with the same requests at the AXI4 ports in the same cycles. ECO one
decides in the cycle itself: the offer is ``read_pending & ~write_first``, with
``write_first = four_waiting | tile_hold | head_moved`` from its two flops ``tile_hold`` and
``previous_head`` and the entries' used and issued flags. The registered form has one flop,
``offer_read``, set at each edge to what ECO one's offer will be in the next cycle, and it
drives the hook buffer directly, so that no gate lies between flops and the hook:

.. code-block:: text

   offer_read <= read_pending_next & ~write_first_next

   read_pending_next = ~flush_reads & (read_push | read_count[1] | read_count[0] & ~read_pop)
   write_first_next  = |tile_match                               (ECO one's tile_hold input)
                     | write_push                                (ECO one's tile_hold input)
                     | any_used & (read_empty | read_pop)        (tile_hold input; head moves)
                     | three_waiting & (write_push | four_waiting) & ~write_take

with ``tile_match`` ECO one's four compares of the head's tile against the entries in use (whose
OR ECO one registers as ``tile_hold``),
``three_waiting`` true when at least three entries wait, and ``read_push``, ``read_pop``,
``write_push`` and ``write_take`` the arbiter's own terms. Each line matches one term of ECO
one's offer in the next cycle t+1, computed in cycle t:

1. ``read_pending`` at t+1, exactly: the read count holds 0 to 2, a flush empties it and drops
   a push in the same cycle, and otherwise a push adds one and a pop takes one.
2. ``tile_hold`` at t+1 is its input at t, the first three terms of ``write_first_next``
   without the pop.
3. ``four_waiting`` at t+1, exactly: a push adds one waiting entry, a take removes one, and a
   response releases only an issued entry. Four wait at t+1 when none is taken at t and either
   four wait at t or three wait and one is pushed; a push into a full queue reuses the entry
   released in the same cycle, which was issued.
4. ``head_moved`` at t+1 is a change of ``read_head`` with an entry in use at t+1. The head
   changes by a pop, or by a flush, which empties the read queue, so that no read is offered
   at t+1 and the hold does not matter. The registered form holds after a pop when an entry was
   in use at t or one is pushed at t; ECO one holds when one is in use at t+1. The two differ
   only when the pop's cycle released the last entry in use and pushed none. Then at t+1 no
   entry is in use, so no write can be offered, and no read can be taken either, because the
   AXI4 manager takes a read at most every second cycle (the pop's take sets ``ar_valid``,
   and ``read_room`` needs it clear). Nothing is issued at t+1 in either form, and the state
   after t+1 is the same.

After a reset both forms offer nothing, since the read queue is empty. So in every cycle in
which the manager can take a request, the offer is ECO one's, and the requests, their order
and their cycles at the ports are ECO one's. The rule's own properties follow: no read is
offered while an entry in use lies in its tile, a write is offered when four wait, and the
hold ends after the last response to the tile. The cost is one flop fewer than ECO one and
about fifteen gates more (``three_waiting``, the next read count and the take and pop terms,
whose read of ``issue_ready`` synthesis copies from the manager); the four 20-bit compares
are unchanged. The input of ``offer_read`` has the whole cycle, less the flop's setup: its
latest terms come from the hook's own output through the take and pop terms, and from the
head's tile through the compares.

Two mapping rules serve the registered form (eco/eco.mk, flow/eco_spares.tcl). The room
holds 100 ``xnor2`` and 12 ``xor2``, and with both kinds allowed synthesis chose 36 ``xor2``
for the compares, so that the mapping took two dozen from kits 100 um and more from the
arbiter, and the compare path missed by 1.0 ns (r57): the revision's synthesis leaves
``xor2`` out. And the room holds 8 ``nor3`` for 10 needed; a NOR may take a wider NOR spare,
whose extra inputs stay on their tie low, where that spare is nearer by more than 20 um than
the nearest of its own kind.

The derivation rests on four facts of the base, which the revision keeps: a flush empties
the read queue, drops a read pushed in its own cycle and sets the head to entry 0; a write
entry stays in use until the cycle after its response; an offered read holds back every
write, since ``issue_write`` is the offer's complement; and the manager's ``read_room`` needs
``ar_valid`` clear. The flop is a spare scan flop of the arbiter's group, clocked from the
access gate's leaf and reset by the core reset, as ECO one's flops are.

The revision is checked with ECO one's probed checks (offer, four waiting, release, stuck,
read after response) at sixteen lanes and 6.666 ns, with sign-off's bench and mutants, and by
two own checks. ``make eco1-same-ports`` runs the probed bench on the grade with ECO one's
patch and with the registered patch and compares, cycle by cycle, every change of the
design's outputs; its bad case is the grade without ECO one, whose traffic differs in the
in-place run. In the registered revision's bench, probes rebuild ECO one's two flops from the
same registers and check in every cycle that the revision takes the request ECO one would
take, that the read queue is empty after a flush and that no read is taken two cycles
running, and count the derivation's cases that each run reaches. In the block, four writes
never wait two cycles running: four waiting entries mean none is issued, so the manager has
write room and takes one at once. The next four-waiting term therefore changes nothing that
the block's bench can see, and a third check, ``make eco1-arb-pair`` (tb/tb_arb_pair.sv), runs
the two arbiters alone side by side on the same random inputs, with the manager's room drawn
at random but no read taken two cycles running, and compares every cycle's take. Four wrong
forms of the offer (no next four-waiting term, the current four-waiting in its place, no pop
term, no push term) must each give a mismatch there (``make eco1-arb-pair-faults``), and the
two without the pop or the push term must also stop a run of the block's bench
(``make eco1-registered-faults``).
