r44 to r52: spare cells in the grade
====================================

The grade takes spare cells in its base layers (doc/plan.rst, Spare cells in the grade).
These runs size the set, place it, and mend the clock checks that the spares moved. Each
layout is a trial folder built from the grade's floorplan with the settings of the step, and
judged by ``signoff run signoff/alwar_ssq_x16_150.toml -D build=FOLDER``.

Sizing (r44)
------------

ECO one's patched RTL synthesized at 6.666 ns onto the spare kinds alone, and its cone
copied against release 1.2's netlist (scripts/eco_cone.py):

.. code-block:: text

   eco_cone: 174 new cells (172 gates, 2 flops, 0 ties), 134 base anchors, 1 hook pins
   eco_cone: sg13g2_xnor2_1 73, sg13g2_inv_1 26, sg13g2_a22oi_1 20, sg13g2_nor4_1 13, sg13g2_nand4_1 12,
             sg13g2_a21oi_1 5, sg13g2_xor2_1 5, sg13g2_nand2_1 4, sg13g2_nor3_1 4, sg13g2_nand3_1 4,
             sg13g2_o21ai_1 4, sg13g2_nor2_1 2, sg13g2_dfrbpq_1 2

The arbiter's group was sized on this with about a third to spare (298 cells), and each of
the 31 kits holds 36 cells of the general set.

Placement and the clock checks
------------------------------

.. code-block:: text

   SPARES 1414 cells in 32 groups, 18374 um2, 277 tie cells

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - run
     - change
     - sign-off
   * - r45
     - spares placed; spare flops on the clock port; kits at the centres of all registers
     - clocks FAIL: port skew 0.733 ns (40 of 291 port registers over 0.5 ns); all else PASS
   * - r46
     - spare flops on their domain clock (the root gate above the nearest register); kits at
       centres of unfenced registers and in no fence
     - clocks FAIL: port skew 0.690 ns, the six ``u_axi.bank_data[16:21]`` behind
       ``clockgate$_5``; slack FAIL: input hold -0.023 ns (fast) into ``u_axi.beats_held[0]``
       and -0.013 ns (slow) into ``u_axi.fill_done_reg``
   * - r48
     - the tree builder's level balancing
     - not run: the final DEF was r46's byte for byte
   * - r49
     - the arbiter's group spread 20 um beyond the room; an estimated lead for every inferred
       gate of port registers, which moved none
     - clocks FAIL: clock slew 159.25 ps at the typical corner on ``u_xbar.half0_q[35]``
       (11 pins over 150)
   * - r50
     - every inferred gate of port registers hung about 0.25 ns higher
     - not run: most gates went up to the root gate's net and global routing overflowed by
       one track
   * - r51
     - ``clockgate$_5`` hung two repeater levels higher
     - not run: the tree stage stopped, as both nets above were full
   * - r52
     - ``clockgate$_5`` on the nearest net of its branch 0.3 to 0.55 ns ahead by the estimate
       (``raised_gates``), on r46's placement
     - every item through ``ir`` PASS (clocks 16 of 16, slack 39 of 39); ``lvs`` and
       ``drc`` PASS in a run of their own on the grade's build (see below)

Along the way the tree stage hung on r46's first layout: a leaf that drove flops and a leaf
buffer took that buffer's own output net as the parent of its new half, which closed a loop
that the leaf search then walked forever. The leaf fixes now take no parent below the leaf and
move no repeater, and the split of fenced leaves leaves dont_touch sinks where they are.

In r46 the flow's own estimate after the tree put every inferred gate of port registers
within 0.13 ns of the mean, while the extracted layout put ``clockgate$_5``'s registers 0.69
ns late (2.184 ns against 1.5 at the slow corner): a pair of ``inv_1`` below the gate is slow
on routed wire. Hung 0.33 ns higher, the gate's registers came at 1.641 ns (r52).

.. code-block:: text

   GATE clockgate$_5 now clocked from clknet_3_1__f__00901_, 0.333 ns ahead, 276.3 um away
   FENCED LEAVES 39 leaf buffers added for registers of another fence, 4 groups left without room

   r52  final slow setup +0.193 ns, hold +0.328 ns; fast setup +2.132, hold +0.104 (flow's view)

r52's settings are the grade's, and ``make x16-150`` rebuilds its final DEF byte for byte
(6d419123). The machine ran out of memory while r52's sign-off run was in its last items
(a stray run of ``make -n signoff`` had started three more sign-off runs, since make runs a
recipe that calls make even under ``-n``), and the run ended after ``ir``. Its ``routing``,
``lvs`` and ``drc`` items ran again on the grade's own build of the same DEF (``signoff run
signoff/alwar_ssq_x16_150.toml --only routing,lvs,drc``): lvs 11 of 11 and drc 3 of 3
PASS. Not done: the clock slew and port skew margins that X-8 asked for (135 ps and
0.45 ns); the sign-off command prints these figures only when they fail.
