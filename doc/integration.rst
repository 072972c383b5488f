Alwar-SSQ integration notes
===========================

Alwar-SSQ is placed in the chip as one flat hard block, ``alwar_ssq``, with its 14 SRAMs
inside. It has 481 signal pins on three edges (AXI4 on the south, AHB-Lite and the
interrupt on the west, scan and test on the east), takes its supply through the TopMetal2
straps of its own grid, and runs from two asynchronous clocks, ``clk`` at 137 MHz and
``hclk`` at 50 MHz. These notes give what the chip needs to place, connect, time and test
it. Figures name the run they come from. Run r20, the last sign-off of all three
revisions and the build of release 1.0, reproduced the layouts of r12 to r19 exactly, so
its figures equal those marked r19.

Revisions and views
-------------------

The block comes in three revisions. Both ECO revisions are laid into the routed base
database, so all three share one boundary.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - views written by
     - build folder
     - sign-off (r20)
   * - base
     - read-first arbitration, lane gate open while a stream is in flight
     - ``make handoff``
     - build/alwar_ssq
     - SIGNOFF PASS
   * - ECO one (``eco1``)
     - a write is served first once four writes wait, or when a pending read's tile
       matches a write in use
     - ``make eco1-handoff``
     - build/eco1
     - SIGNOFF PASS
   * - ECO two (``eco2``)
     - the lane array's root gate also closes during recovery and after four idle cycles
     - ``make eco2-handoff``
     - build/eco2
     - SIGNOFF OPEN on mutants alone

An ECO target lays its revision into the base's routed database first if that has not
been done. Each target writes the views below into the handoff folder of its build
folder.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``alwar_ssq.gds``
     - layout, merged with the kit's cell and SRAM layouts
   * - ``alwar_ssq.lef``
     - abstract: outline, pins and obstructions
   * - ``alwar_ssq.v``
     - routed netlist without fill cells and without supply ports
   * - ``alwar_ssq_func.sdc``, ``alwar_ssq_shift.sdc``
     - each mode's constraints, written out behind the clock tree
   * - ``alwar_ssq_slow.spef``, ``alwar_ssq_typ.spef``, ``alwar_ssq_fast.spef``
     - parasitics at maximum, nominal and minimum RC
   * - ``alwar_ssq_slow.lib``, ``alwar_ssq_typ.lib``, ``alwar_ssq_fast.lib``
     - timing views (libraries ``alwar_ssq_slow``, ``alwar_ssq_typ`` and ``alwar_ssq_fast``)

Each timing view is written in a session of its own, with its own corner's libraries and
RC alone, because a session that holds several corners gives every view the slow
corner's clock-to-output. The views are written from the functional constraints without
the input drivers, so their arcs do not contain the assumed driver.

.. list-table::
   :header-rows: 1

   * - view
     - standard cells
     - SRAMs
     - RC
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - maximum
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - minimum

The SRAM libraries are those of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
``RM_IHPSG13_1P_256x64_c2_bm_bist``. The kit's fast SRAM view is at -55 C, against -40 C
for the cells. Sign-off timed setup at the slow corner and hold at the fast corner, each
with 5% OCV.

For flat timing of the chip, the netlist is read with the SPEF of the same corner. The
written SDC files should be used rather than the block's constraint sources, which call
the sign-off command's SDC procedures to find the mean clock arrival at the registers.

Run r20 wrote this set for all three revisions. ``make check-views`` timed each block at
each corner with that corner's libraries, SPEF and functional constraints and found every
port arc of its view within 9.1 ps. The slow and fast SPEFs are the flow's nominal
extraction with every capacitance scaled by 1.12 and 0.88, as sign-off times those
corners. The views carry the block's 5% derates in
their setup and hold arcs but none in their clock-to-output arcs, so the chip's own
derates must cover those. Up to r14 all three views were written from one nominal SPEF,
and the slow view was then up to 132 ps optimistic.

Boundary of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary is the same in all three revisions. The ECO patches leave the top module's
port list as it is, and each revision's sign-off configuration holds the placement, clock
tree, ports, pins and outline of the base frozen, with only the new flops excepted. The
frozen check found no change to any of them in either revision (r13, r14 and r19).
One LEF and one pin plan therefore serve all three, and a chip can take a later revision
without touching its floorplan or routing.

The timing views differ a little, because each revision adds cells inside and routes
its touched nets again. Inside the block, setup slack at the slow corner is +0.526 ns in
the base, +0.190 ns in ECO one (the read queue's head through the new offer to the AXI
manager's write address) and +0.525 ns in ECO two, and hold slack at the fast corner is
+0.085, +0.085 and +0.086 ns (r19). Each revision's views were checked against its own
block, not against each other's. The chip should time each revision with its own views.

Sixteen-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``alwar_ssq_x16`` is the block's RTL at 16 lanes, laid out on its own
outline (doc/plan.rst, Sixteen-lane derivative). A chip may take either block, or both.
They are told apart by name and by register:

- The cell, the top module of the netlist, the GDS top cell, the LEF macro and the timing
  libraries are named ``alwar_ssq_x16`` (libraries ``alwar_ssq_x16_slow``,
  ``alwar_ssq_x16_typ`` and ``alwar_ssq_x16_fast``), and every view file carries that name.
  ``make x16-handoff`` writes them to build/alwar_ssq_x16/handoff.
- The ID register's lane count reads 16 (``0x5351_0110``) against 13 (``0x5351_010D``), so
  firmware finds the lane count from the block itself, as the interface note allows
  for 12 to 16 lanes.
- Both GDS files hold the kit's cell and SRAM layouts under the kit's names. The copies are
  the same, and a chip that takes both blocks keeps one of each.

The derivative has no ECO revision. Its port list, pin edges and layers, supply, clocks,
resets, scan chains and port budgets are the block's, and so are the constraints, written
into its own ``alwar_ssq_x16_func.sdc`` and ``alwar_ssq_x16_shift.sdc``. Where it differs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``alwar_ssq`` (r20)
     - ``alwar_ssq_x16`` (r24)
   * - die
     - 2,417.76 x 1,735.02 um (4,194,862 um2)
     - 2,444.64 x 1,753.92 um (4,287,698 um2)
   * - core
     - 2,408.16 x 1,719.90 um
     - 2,435.04 x 1,738.80 um
   * - pins
     - two tracks (0.96 um) apart at the least
     - four tracks (1.92 um) apart at the least, in the same spans from the middle of
       each edge
   * - setup slack, slow corner / hold slack, fast corner
     - +0.526 / +0.085 ns
     - +0.454 / +0.075 ns
   * - core reset recovery, slow corner
     - +0.94 ns
     - +4.56 ns (a balanced reset tree)
   * - static IR drop, worst rail
     - 0.077%
     - 0.093% (VDD)
   * - workload power, typical corner (sign-off's figure)
     - 65.66 mW
     - 68.13 mW

The AXI4, AHB-Lite and scan groups keep their spans about the middle of their edges, so
their absolute positions move with the wider and taller outline. The exact positions are
those of each block's abstract.

150 MHz speed grade
~~~~~~~~~~~~~~~~~~~

The grade ``alwar_ssq_x16_150`` is the derivative's function at a core clock of 6.666 ns
(doc/plan.rst, Speed grade at 150 MHz). It fits the derivative's slot: the same die,
2,444.64 x 1,753.92 um, the same pin names, directions, layers and shapes (``make
check-same-pins`` compares the two LEF abstracts), the same supply pins and grid, the same
resets, scan chains and ports. A chip's floorplan and routing take either grade.

The two grades are told apart by name and by their views, not by a register:

- The cell, the netlist's top module, the GDS top cell, the LEF macro and the timing
  libraries are named ``alwar_ssq_x16_150`` (libraries ``alwar_ssq_x16_150_slow``,
  ``_typ`` and ``_fast``); ``make x16-150-handoff`` writes them to
  build/alwar_ssq_x16_150/handoff.
- The ID register reads the same, ``0x5351_0110`` (16 lanes), in both grades, since the
  RTL is the same. Firmware cannot tell them apart and does not need to; the chip's clock
  setup must know which grade it holds.

Where the grade differs from the derivative (figures of the grade's layout, r40, and of
the derivative's, r25):

.. list-table::
   :header-rows: 1

   * - figure
     - ``alwar_ssq_x16``
     - ``alwar_ssq_x16_150``
   * - ``clk`` period in the ``func`` constraints
     - 7.299 ns (137 MHz)
     - 6.666 ns (150 MHz)
   * - bound on crossings and on ``rst_n`` and ``hresetn`` (``set_max_delay``)
     - 7.0 ns
     - 6.4 ns
   * - AXI4 budget outside the block
     - 3.3 ns each way, of 7.299
     - 3.3 ns each way, of 6.666: the chip's interconnect keeps its 3.3 ns at the faster
       clock
   * - AHB-Lite and ``irq`` on ``hclk``, scan shift
     - 8.0 ns of 20 ns; 40 ns
     - the same
   * - mean clock arrival at the registers, slow corner
     - 1.318 ns
     - 1.644 ns
   * - AXI4 clock-to-output in the slow Liberty view
     - 3.07 to 3.80 ns
     - 3.53 to 4.37 ns
   * - setup slack inside, slow corner / hold slack, fast corner
     - +0.454 / +0.075 ns
     - +0.250 / +0.096 ns
   * - decoupling
     - plain fill only
     - 115,785 decap cells, 1.42 mm2
   * - clock trunks and the reset tree's top nets
     - minimum spacing below the tree's roots
     - twice the minimum spacing

The grade's tree is 0.33 ns deeper on average, and its banks are clocked up to 0.55 ns
ahead of the registers that take their reads (useful skew, doc/plan.rst), so its Liberty
arcs are not the derivative's. A chip that balances its clock against the block, or that
times its ports, must use the views of the grade it holds. The input and output budgets
count from the mean arrival at the block's registers, as for the other blocks.

The grade's spares and its metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade now carries 1,414 spare cells and 277 tie cells in its base layers (doc/plan.rst,
Spare cells in the grade), so its layout, netlist and views are not release 1.2's. Its slot,
pins and supply are as above. ECO one can be laid into it as the revision
``alwar_ssq_x16_150-eco1`` (``make x16-150-eco1``, ``make x16-150-eco1-handoff``), which
keeps every cell where it is and changes only metal and via layers:

- Masks that differ from the grade's: Metal1 to Metal5 and Via1 to Via4 (r57, r64). The base
  layers (Activ, GatPoly, Cont, the implants and wells), the pins, TopVia1, TopMetal1,
  TopVia2 and TopMetal2 are the same shape for shape (``make report-layer-diff``). Metal5 and
  Via4 change because 68 of the base nets that gain loads carry Metal5 wires; a route held to
  Metal1 to Metal4 still removed 306 Metal5 shapes (r57f).
- Its function is ECO one with the arbiter's offer registered, which issues the same AXI4
  requests in the same cycles as ECO one (r58), so firmware and the system see ECO one.
- Its cell, netlist top, GDS top cell, LEF macro and libraries keep the name
  ``alwar_ssq_x16_150``, as ECO one does in the block, so the chip tells the two apart by the
  hand-off folder and by the ECO's behaviour, not by a register: the ID register reads
  ``0x5351_0110`` in both. A chip that holds the revision must use the revision's views.
- It meets 150 MHz with the grade's margins: setup +0.274 ns (the grade's own worst path) and
  hold +0.083 ns on r64's layouts, as in release 1.3 (+0.242 and +0.006 ns there, the revision's
  own paths +0.885 ns and more, r57), whose revision passed the release bars (r61).

.. figure:: ../runs/x16_150_eco1_changes.png
   :width: 70%

   What the revision changes against the grade, over the grade's die: the wires and the
   router's vias that it adds (red) and removes (blue), almost all in and around the arbiter's
   ECO room by the AXI4 pins at the south edge and up to the access sequencer's kit that it
   uses. Metal1 1,640 shapes added and 1,283 removed, Metal2 5,345 and 2,868, Metal3 4,266 and
   2,370, Metal4 1,250 and 779, Metal5 344 and 331, Via1 1,052 and 586, Via2 1,638 and 983,
   Via3 571 and 298, Via4 181 and 177 (``make x16-150-eco1-picture`` on the build of r64).

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value (r12 to r19)
   * - die
     - 2,417.76 x 1,735.02 um (4.195 mm2)
   * - core
     - 2,408.16 x 1,719.90 um, width to height 1.400
   * - core margins
     - 7.56 um south and north, 4.8 um west and east
   * - starting utilization
     - 46.00%

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
   * - Metal1
     - row rails, signals
   * - Metal2 to Metal4
     - signals, and the SRAMs' supply pins, which run north to south on Metal4
   * - Metal5
     - signals, and supply straps 2 um wide at a 20 um pitch inside each SRAM's outline
   * - TopMetal1
     - VDD and VSS straps, 3 um wide at a 60 um pitch, north to south over the whole block
   * - TopMetal2
     - VDD and VSS straps, 3 um wide at a 60 um pitch, east to west over the whole block,
       which are the block's supply pins

The chip may route no signal over the block. Metal1 to Metal5 carry the block's own
signals everywhere, and the grid covers the block on TopMetal1 and TopMetal2. The abstract
obstructs every layer from Metal1 to TopMetal2 over the block, the gaps between the
straps included. The block's timing was extracted with nothing above it.

Pins
----

Every interface is routed to the block from the edge that holds its pins. The AXI4
interconnect is across the die, which is why its budget is the tight one.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position
   * - south
     - ``clk``, ``rst_n``
     - 2
     - Metal2
     - within 6 um of the middle of the edge, below the root clock gates
   * - south
     - ``m_axi_ar*``, ``m_axi_r*`` (read address and data)
     - 183
     - Metal2
     - from 10 to 650 um west of the middle
   * - south
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*`` (write address, data and response)
     - 185
     - Metal2
     - from 10 to 650 um east of the middle
   * - west
     - ``s_ahb_*``, ``irq``, ``hclk``, ``hresetn``
     - 93
     - Metal3
     - in the band below the macro columns, from 10 um above the core's south edge to
       20 um below the lowest SRAM
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - Metal3
     - as on the west edge

The pin counts come from the RTL. The exact positions are those of the abstract. The
floorplan check in CI holds every group to its edge and every signal pin to Metal1 to
Metal5.

The ports that AXI4 lets a manager leave out are absent (size, burst type, strobes,
cache, protection, lock, QoS and region). The interconnect must give the defaults that
the interface note assumes for them (AXI4 manager): INCR bursts, 16-byte beats and every
write strobe set.

Supply
------

The block has one supply, VDD and VSS. The SRAMs' array supply (``VDDARRAY!``) is joined
to VDD inside. The TopMetal2 straps are the block's supply pins. Since TopMetal2 is the
kit's top metal, the chip joins them on TopMetal2 itself, with straps that continue or
overlap the block's straps at their positions in the abstract. The block has no ring.

The specification allows 3% of static IR drop on each rail. The block's own drop,
measured with ideal supplies at its TopMetal2 pins, takes a small share of it, and the
chip keeps the rest for its grid up to those pins:

.. list-table::
   :header-rows: 1

   * - revision
     - block, worst rail (r19)
     - left to the chip
   * - base
     - 0.077% (VDD; VSS 0.072% in r12)
     - 2.92%
   * - ECO one
     - 0.079%
     - 2.92%
   * - ECO two
     - 0.077%
     - 2.92%

The drop is computed at the workload's power: 65.7 mW at the typical corner in the base,
65.7 mW in ECO one and 65.4 mW in ECO two (r19).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - south, middle
     - 7.299 ns (137 MHz)
     - 40 ns (25 MHz)
     - 0.22 ns
     - 0.05 ns
   * - ``hclk``
     - west
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous. They need no phase relation. ``clk`` must run at 25 MHz
or faster, and the reset widths in Resets count cycles of both. Every path from one to the
other lies inside the block. The uncertainties
above are those the block was signed off with, so they must cover the jitter of the
clocks that the chip delivers. The constraints take a 50% duty cycle. ``clk`` enters at
the middle of the south edge, where the tree's root buffer and the three root clock gates
stand. The mean clock arrival at the registers, the block's insertion delay, is 1.18 ns
for ``clk`` and 0.83 ns for ``hclk`` at the slow corner, and 0.50 and 0.34 ns at the fast
corner (r19). The timing views carry it. Port skew, the spread of the port registers'
clock arrival, was 0.240 ns against a limit of 0.5 ns (r19).

The crossings are all inside the block, between the AHB-Lite interface and the core
(the plan, Clock domain crossings):

.. list-table::
   :header-rows: 1

   * - what crosses
     - scheme
     - constraint
   * - request and acknowledge of the register handshake, core ready, interrupt level, the
       fabric's reset state
     - two-flop synchronizer
     - 7.0 ns maximum delay between the clocks, no hold check
   * - address, direction and write data, and the read data and error flag
     - held stable by the four-phase handshake
     - the same bound
   * - ``rst_n`` to the core
     - reset synchronizer, bypassed in test mode
     - 7.0 ns maximum delay from the port, no hold check

The chip adds no crossing at the block's boundary, as long as each interface is driven
and sampled on the clock named in the budgets below.

Resets
------

Each clock has its own reset, and each can be asserted alone (the interface note, Resets,
gives what the block does then). The chip must keep these rules:

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - rule for the chip
   * - ``rst_n``
     - asynchronous
     - asynchronous, synchronized to ``clk`` inside
     - hold it low for at least three ``hclk`` cycles, and reset the interconnect's port to
       this block with it, by driving that port's reset from ``rst_n`` or asserting both
       together
   * - ``hresetn``
     - asynchronous
     - on a rising ``hclk`` edge, from an ``hclk`` register, at most 8.0 ns and at least
       0.0 ns after the edge
     - hold it low for at least two ``hclk`` cycles and at least three ``clk`` cycles

The interconnect rule exists because the AXI manager forgets its outstanding bursts in
reset, so old read beats, or the rest of a half-sent write burst, would otherwise be taken
for new ones (the design review, DR-21).

``hresetn`` is used directly by the ``hclk`` registers, so that a transfer in the first
``hclk`` cycle after its release is accepted. Its release must therefore meet their
recovery and removal times. The sign-off constraints bound ``hresetn`` at 7.0 ns as an
asynchronous input, because it also feeds the core's synchronizer, whose crossing bound
the 8.0 ns AHB-Lite budget would exceed. The reset-release check (the plan, Resets) times
it as an AHB-Lite input of ``hclk``, 8.0 ns late and 0.0 ns early, at both corners:
recovery +9.774 ns at the slow corner and removal +0.237 ns at the fast corner, in all
three revisions (r20). A release that does not come from an ``hclk`` register inside that
budget breaks it.

While scan shifts, both resets must stay high, since every scan flop has an
asynchronous reset.

Port budgets
------------

The budgets are the time outside the block. They count from the mean arrival of the
clock at the block's registers, not from its clock pin. Every input is assumed to be
driven by an ``sg13g2_buf_4`` (the clock and reset inputs too), and every output to
drive 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
     - modes
   * - ``m_axi_*``
     - ``clk``
     - 0.0, 3.3 ns
     - 0.0, 3.3 ns
     - functional and shift
   * - ``s_ahb_*``
     - ``hclk``
     - 0.0, 8.0 ns
     - 0.0, 8.0 ns
     - functional and shift
   * - ``irq``
     - ``hclk``
     -
     - 0.0, 8.0 ns
     - functional and shift
   * - ``hresetn``
     - ``hclk``
     - 0.0, 8.0 ns (reset-release check; sign-off bounds it at 7.0 ns as asynchronous)
     -
     - functional
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0.0, 10.0 ns
     - 0.0, 10.0 ns
     - shift
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 0.0, 10.0 ns
     - 0.0, 10.0 ns
     - shift
   * - ``scan_in[*]``, ``scan_out[*]``
     - as above
     - 0.0, 1.8 ns (a quarter of the ``clk`` period)
     - 0.0, 1.8 ns
     - functional
   * - ``rst_n``
     - none
     - asynchronous
     -
     -
   * - ``scan_en``, ``test_mode``
     - none
     - constant in each mode
     -
     -

Every ``m_axi_*`` input goes into a register and every output comes from one, placed
near its pin, so the block's side of each AXI path is one register and a short wire. All
budgets were met in r19, with setup slack of +0.526 ns in the functional mode and
+1.710 ns in shift, and hold slack of +0.085 ns at the fast corner.

Scan
----

Full scan uses eight chains. No chain mixes clocks, and every chain begins and ends near
the east edge.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops (r12)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 669
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 668
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 669
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 669
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 669
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 668
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 669
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 90

ECO one adds its two flops to chain 6 and ECO two its three flops to chain 5 (r13), so
the longest chain has 671 flops in either ECO revision. Our shift simulation, which
pushes a pattern through all eight chains, has run on the base netlist as stitched,
before the clock tree and repair, and not on the routed netlist of any revision.

To shift, the chip holds ``test_mode`` and ``scan_en`` high, both resets high, and runs
both clocks at 40 ns. A load of the longest chain then takes 669 cycles in the base and
671 in the ECO revisions, about 26.8 us. ``test_mode`` holds the three root clock gates
open and takes the core reset from its port past the synchronizer. The leaf clock gates
that synthesis inferred open on ``scan_en`` instead, so that in capture their registers
still follow their enables. The chains need no phase relation between the two clocks, and
our shift simulation drives both from one source.

``scan_en`` and ``test_mode`` are constant in both sign-off modes, so no mode times their
changes. The layout gave ``scan_en`` a buffer tree by timing it at 1.8 ns from ``clk``,
but the chip must still let it settle between shift and capture. Capture with
``test_mode`` high is not a sign-off mode. At the shift period its functional paths have
far more time than at 7.299 ns, but its hold has not been checked on its own.

What the block does not provide
-------------------------------

- Memory test. The BIST ports of all 14 SRAMs are tied off in their wrappers, so the chip
  has no BIST access to them. The coefficient banks can be written and read over
  AHB-Lite. The input and result banks are reached only through streams.
- Test patterns. We write no ATPG patterns and no test compression, and no at-speed
  capture is constrained.
- Clock generation. Both clocks come from the ports, with no PLL, divider or clock
  multiplexer inside, and the test clocks come in on the same ports.
- Power-on reset. Both resets come from the chip.
- Power management. There is one supply and no power switch, retention, isolation or
  level shifter. Idle power is saved by clock gating alone.
- Decoupling. The block and the derivative hold no decap cells; their free rows take
  plain fill cells. Their flow gave the kit's flow notes as the reason (decap cells
  breaking Metal1 spacing), which no run of ours had shown: the 150 MHz grade's routed
  layout, filled with 123,702 decap cells after its last route, passed the kit's main DRC
  rules with no marker (r36). The grade holds decap cells in every gap of four sites or
  more, placed before its final detailed route (doc/plan.rst, Speed grade at 150 MHz).
- Metal fill. The GDS carries no density fill, and the chip's fill covers the block.
- Density. The GDS was checked with the kit's main and extra DRC rules (862, no marker on
  any revision, r17), but density was not checked, since the block has no fill.
