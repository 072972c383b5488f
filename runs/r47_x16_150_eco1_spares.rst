r47 to r53: ECO one laid into the grade's spares
================================================

``make x16-150-eco1`` lays ECO one into the routed grade by reconnecting spare cells
(doc/plan.rst, ECO one in metal only). r47 and r49 are the routing attempts, r53 the
revision as built from r52's base.

Routing on four metal layers (r47, r49)
---------------------------------------

The touched nets (351: 174 new, 179 base nets that gain or lose loads, tie nets) are routed
in a session of their own. The router moves wires of untouched nets too, so the nets whose
wires must stay are made special with their shapes held.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - run
     - nets held, layers
     - router
   * - r47a
     - every untouched net; Metal1 to Metal4
     - 9 violations after 28 rounds (spacing to held wires at anchor pins, two shorts)
   * - r47b
     - every untouched net; Metal1 to Metal5
     - stalled at 10 violations; stopped
   * - r47c
     - nets with a wire on Metal5 (5,871 nets, 254,646 shapes); Metal1 to Metal4
     - 2 violations (Metal2 spacing and a short in the arbiter's group)
   * - r49a
     - the same, on r49's base with the group spread wider
     - 3 violations beside held wires at ``u_arb.g_write[3].addr[12]``
   * - r49b
     - none; Metal1 to Metal5
     - 0 violations in 8.5 s, two loops routed again

So the revision changes Metal5 and Via4 too. Two faults followed: a tie net of the group
came out of the router as a ring on Metal1 three times over, and the flow counts such rings
on nets that a tie cell drives and lists them (``ECO TIE RINGS``), while any other wiring
fault stops the step. In r53 no ring was left.

The revision (r53)
------------------

.. code-block:: text

   eco_cone: 182 new cells (180 gates, 2 flops, 0 ties), 134 base anchors, 1 hook pins
   spares used           185 of 1414
   base instances        unchanged (305146)
   nets touched          362 (179 base nets rerouted, 185 new)
   spare fanout buffers  3
     u_arb.g_write[3].used: spare_arbiter_15 drives 4 new loads
     u_arb.g_write[2].used: spare_arbiter_32 drives 4 new loads
     u_arb.read_head: spare_u_access4_3 drives 5 new loads
   ECO CHECKS 0 router violations, 0 wiring faults, 0 antenna violations
   final    slow  setup worst   -1.016  TNS    -26.077  failing 67

Sign-off of the revision (``signoff run signoff/alwar_ssq_x16_150_eco1.toml``):

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, coverage, crossings, antenna, equiv,
         parasitics, electrical, corners, grid, gatesim, macros, frozen (9 of 9), mutants, clocks,
         constrained, exceptions, sdc, power, rtl
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -1.2141 ns (at least 0), u_arb.g_write[2].used$_DFFE_PN0P_/Q
         to u_axi.ar_addr[7]$_DFFE_PN0P_/D; 80 of 10906 endpoints miss, by 33.78 ns in all

``frozen`` held the base layers, the clock tree, the ports, the pins, the outline and the top
metals; ``equiv`` proved the routed netlist equal to the revision's synthesized netlist, and
``rtl`` to its patched RTL. signoff/pending lists the setup miss, and a run with that row
reads ``OPEN slack``.

The first build of the revision copied the cone without synthesis's buffers and joined every
new load to its base net, and sign-off's electrical check found ``u_arb.read_head`` driving
29 pins and a spare ``nor4_1`` driving 20, against the limit of 8; it also read setup at
-1.309 ns. The cone now keeps synthesis's buffers, and a base net over the limit drives its
new loads through a free spare buffer.

GDS layers against the grade (``make report-layer-diff``, 163 s):

.. code-block:: text

   layer                gds     only in base  only in revision   XOR um2  status
   Metal1.drawing       8/0             1099              1311   108.336  allowed
   Via1.drawing         19/0             395               784    37.600  allowed
   Metal2.drawing       10/0            2381              4502  1822.194  allowed
   Via2.drawing         29/0             851              1440    80.038  allowed
   Metal3.drawing       30/0            1997              3687  3328.079  allowed
   Via3.drawing         49/0             225               502    26.245  allowed
   Metal4.drawing       50/0             568              1081   931.822  allowed
   Via4.drawing         66/0             138               166    10.974  allowed
   Metal5.drawing       67/0             258               317  1033.622  allowed
   (Activ, GatPoly, Cont, pSD, NWell, pins, text, TopVia1, TopMetal1, TopVia2, TopMetal2: same)
   LAYER_DIFF CHECK PASSED

The limiting path at the flow's slow corner runs from ``u_arb.g_write[2].used`` through five
spares (``nor4_1``, ``inv_1``, ``o21ai_1``, ``a21oi_1``, ``nor4_1``), of which the last drives
about 150 um to the hook buffer ``u_arb.u_read_offer.u_cell`` (0.84 ns), then through the
issue decision's logic to ``u_axi.ar_addr[7]``. The hook stands about 90 um east of the
arbiter's room, and the used registers about 25 um east of it. One mapping was tried; a
restructured patch was not written, so the period stays missed (signoff/pending).
