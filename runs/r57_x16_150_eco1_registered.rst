r57: ECO one with its offer registered, on the grade's spares
============================================================

r53 laid ECO one into the grade's spares and missed 150 MHz by 1.214 ns at sign-off: five
spares between the write entries' used flags and the hook buffer. The revision now takes ECO
one with its offer registered (doc/plan.rst, Registered write-first decision;
eco/eco1_registered.patch), and each attempt below was built with ``make x16-150-eco1`` on
the grade's routed base (DEF 6d419123) in a trial folder. Slack is the flow's slow corner
after the revision's own extraction, unless it says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - attempt
     - change
     - result
   * - r57a
     - the decision registered as ``write_first``, one NOR of it and ``read_empty`` into the
       hook
     - 194 cells; the hook's path met (+0.073 ns), but its two NORs came from a kit
       (``spare_u_access5_7``) and from 135 um off, and the hook buffer took 0.63 ns
   * - r57b
     - the offer itself registered (``offer_read``), no gate before the hook
     - 195 cells, 36 of them ``xor2``, of which the room holds 12: two dozen came from kits
       100 um and more away, and the compare path into ``offer_read`` missed by 1.016 ns
       (``a22oi_1`` 1.89 ns, a kit ``xor2_1`` 2.01 ns)
   * - r57c
     - the revision's synthesis leaves ``xor2`` out (eco/eco.mk)
     - 188 cells, 79 ``xnor2``; -0.596 ns: the room holds 8 ``nor3`` for 10, and the other two
       came from kits, each 1.0 to 1.3 ns
   * - r57d
     - a NOR may take a wider NOR spare, its extra inputs left on their tie low, where that
       spare is nearer by more than 20 um (``eco_wider_spares``)
     - flow +0.193 ns (the grade's own worst path); sign-off -0.040 ns on the offer flop's
       own loop: hook output, a kit ``buf_2``, an ``o21ai_1`` driving 68 fF (0.98 ns), a kit
       ``nand3_1`` (1.14 ns), back into ``offer_read``
   * - r57e
     - after the nearest-first choice, moves to free spares and swaps between new cells while
       they shorten the new nets' half perimeter (flow/eco_spares.tcl)
     - 6 passes, 63 moves, 155 swaps, the new nets from 25,700 to 21,654 um; sign-off setup
       +0.242 ns, the grade's own worst path
   * - r57f
     - r57e with the route held to Metal1 to Metal4 (``eco_route_layers``)
     - 0 router violations, 0 wiring faults, setup as r57e; but Metal5 and Via4 still differ
       (306 and 170 shapes only in the grade, none added): 68 of the touched base nets, among
       them the read entries' tile bits, carry Metal5 wires in the grade, and a rerouted net
       loses all its wires. The grade's setting stays Metal1 to Metal5

The revision as built (r57e, the committed flow; build/alwar_ssq_x16_150_eco1, DEF
e3cd36f9, the same as the trial's):

.. code-block:: text

   eco_cone: 188 new cells (187 gates, 1 flops, 0 ties), 147 base anchors, 1 hook pins
   eco_cone: new flop u_arb.offer_read$_DFF_PN0_
   spares used           189 of 1414 (0.06% of 305146 instances)
   base instances        unchanged (305146)
   nets touched          395 (207 base nets rerouted, 189 new)
   spare fanout buffers  1
     u_arb.read_head: spare_arbiter_15 drives 6 new loads
   refinement: 6 passes, 63 moves, 155 swaps, new cells' nets 25700 um to 21654 um
   ECO CHECKS 0 router violations, 0 wiring faults, 0 antenna violations
   final    slow  setup worst    0.193  TNS      0.000  failing 0
   final    fast  hold  worst    0.104  TNS      0.000  failing 0

174 of the spares come from the arbiter's group and 13 from the nearest access kit
(``spare_u_access5_*``), where the anchors from the access sequencer are. The new flop is
``spare_arbiter_110``, on the access gate's leaf that clocked it at base and in its scan
chain as stitched; ``make x16-150-eco1-checks`` finds the clocks and the scan flush as before.

Sign-off's timing items on that build (``signoff run signoff/alwar_ssq_x16_150_eco1.toml
--only timing -D build=build/trial_reg_eco1``), and its function items:

.. code-block:: text

   PASS  electrical, parasitics, corners, clocks, constrained, exceptions, sdc
   FAIL  slack        39 of 40 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
         alwar_ssq_x16_150-eco1:slack:setup/func/slow_1p08V_125C: remove the row
   figures: period_ns=6.666 setup_slack_ns=0.24206 hold_slack_ns=0.006003

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed
   PASS  mutants      2 of 2 items passed

The row was removed. The revision's own paths at sign-off's slow corner: the hook to
``u_axi.ar_addr[7]`` +0.885 ns and to ``u_axi.aw_addr[8]`` +0.932 ns, and ``offer_read``'s
own input +0.982 ns. The worst setup path is the grade's own, from the input bank
``u_ib0`` to ``u_xbar.half1_q[14]`` (+0.242 ns, as r56).

GDS layers against the grade (``make x16-150-eco1-checks``, report-layer-diff, 306 s):

.. code-block:: text

   layer                gds     only in base  only in revision   XOR um2  status
   Metal1.drawing       8/0             1234              1534   116.514  allowed
   Metal2.drawing       10/0            2658              4949  1947.107  allowed
   Via1.drawing         19/0             427               877    41.684  allowed
   Via2.drawing         29/0             961              1550    88.190  allowed
   Metal3.drawing       30/0            2271              3937  3911.688  allowed
   Via3.drawing         49/0             247               517    27.580  allowed
   Metal4.drawing       50/0             633              1184  1209.585  allowed
   Via4.drawing         66/0             159               214    13.465  allowed
   Metal5.drawing       67/0             294               399  1203.529  allowed
   (every other layer: same)
   LAYER_DIFF CHECK PASSED
