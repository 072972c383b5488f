r36 to r40: decap cells and a non-default rule in the grade
============================================================

Two findings on release 1.1 (doc/design_review.rst, X-4 and X-5) are taken up in the grade.
Runs r36 to r40 add them to the layout of r35, one step at a time, and r39 and r40 mend the
clock checks that the steps broke; r40's settings are the grade's.

Decap cells (X-4)
-----------------

Trial on the r28 layout (``make decap-after-route-case``, tests/cases/decap_after_route.tcl):
the routed database filled after its last detailed route with ``sg13g2_decap_8`` and
``sg13g2_decap_4``, and plain fill only where neither fits, which placed 123,702 decap cells.
``signoff run signoff/alwar_ssq_x16_150.toml -D build=... --only drc,routing`` on it: drc
PASS, the kit's main rules with no marker in 2,497 s (three times the time of a layout with
plain fill). The kit's deck finds no Metal1 spacing marker on decap cells placed after
routing in this layout. So the reason that the block's flow gave for plain fill ("the decap
cells break Metal1 spacing in this kit") was never shown by a run of ours; it came from the
kit's flow notes. The same run's routing check was stopped after 70 minutes with two of its
tiles done, so it gave no verdict; none of the raw markers of those two tiles lay within
0.5 um of a decap cell.

The grade places its decap cells before a final detailed route instead, so that the router
sees their Metal1 (flow/detail_route.tcl, ``decap_cells``): once the hold round has left the
placement final, decap cells take every gap of four sites or more, plain fill cells of one
and two sites take the rest, every signal wire is removed and the nets are routed again
along their global routes. The filler placer stops on a gap that no listed cell fits
(DPL-0002, the first try of r36), so the narrow fill cells go in with the decap cells.

.. code-block:: text

   r36: 115,790 decap cells, 1,423,683 um2; the router's own check 0 markers
        flow's final timing +0.202 ns (r35: +0.165); sign-off timing PASS (setup, hold, all corners)

``make report-fill`` counts them by region of the floorplan (r40; decap % is the decap
cells' share of the area that decap and fill cells take):

.. code-block:: text

   region                      decap_8  decap_4    decap um2     fill    fill um2 decap %
   south band                    48867     2646     639853.6    37695    129236.1    83.2
   lane room                     42577     4808     575656.5    55526    187719.6    75.4
   channel u_ib1-u_ib0            1675      155      22398.8     7508     26829.5    45.5
   channel u_ib3-u_ib2            1974      172      26319.7     6799     24227.7    52.1
   channel u_ib5-u_ib4            1880      179      25176.6     7156     25566.7    49.6
   channel u_ib7-u_ib6            1659      178      22362.5     7945     28379.0    44.1
   channel u_rb0-u_cb0            1941      200      26103.8     9039     32245.5    44.7
   channel u_rb2-u_cb1            1693      185      22845.1    10045     35910.6    38.9
   beside the banks               4647      349      61553.5     4651     15827.0    79.5
   total                        106913     8872    1422270.1   146364    505941.8    73.8

The lane room holds 47,385 decap cells (0.576 mm2) among the lanes' flops. Plain fill keeps
about a quarter of the free area, in gaps of one to three sites, and about half in the
channels, where the rows between the fenced read registers are short.

Non-default rule (X-5)
----------------------

The derivative's tree builder already gives its root nets a rule of its own (``CTS_NDR_0``,
24 nets in the released derivative, 36 in the grade), so "no net has a non-default rule"
does not hold; but the trunk nets below those roots and the whole reset tree were routed at
the minimum. The global-route stage now assigns a rule of its own (``trunk_ndr``) to every
clock trunk net (each clock net that drives a clock buffer or gate, from the ports down to
the nets above the leaves) that has no rule yet, and to the reset tree's root net and top
levels (flow/global_route.tcl, ``ndr_width``, ``ndr_spacing``, ``ndr_reset_nets``).

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - nets
     - overflow, first / final route
     - RSZ-9971 from the tree on (stage: nets, worst net, share of the supply)
   * - r35
     - none
     - -
     - 1 / 0, no easing
     - cts 0.65 (``reset_tree_3_9_net``), global route 0.66 (``reset_tree_1_588_net``),
       detailed route 0.66 (``reset_tree_1_191_net``)
   * - r36
     - double spacing, minimum width
     - 263 trunks, reset root and levels 5 and 4
     - 1 / 0 after one easing step (3 tracks before it; 1 track in the ``u_ib5``/``u_ib4``
       channel at the first route, 0 at the final)
     - cts 0.65, global route 0.63, detailed route 0.64 (all ``reset_tree_3_9_net``)
   * - r37
     - double width and spacing
     - 263 trunks, reset root and levels 5 to 3
     - 0 / 0, no easing, 0 in every channel
     - global route 0.62, detailed route 0.63 (``reset_tree_3_9_net``)
   * - r38
     - as r37, level 3 driven by ``sg13g2_buf_16`` (was ``buf_8``)
     - 206 trunks, reset root and levels 5 to 3
     - 0 / 0, no easing, 0 in every channel
     - none

The stitching stage, before the tree and before the rule, still prints RSZ-9971 for
``reset_tree_3_3_net`` at 0.71 in r38 (0.64 for ``reset_tree_5_0_net`` in the released
derivative). The channels kept their room in every run (``channel_mouths.rpt`` of the
global-route stage).

Coupling from the final extraction (``make report-coupling``): the part of each net's
capacitance that couples to other nets, summed over the group.

.. list-table::
   :header-rows: 1

   * - nets
     - derivative, released (no rule)
     - r35 (no rule)
     - r36
     - r37
     - r38
   * - clock trunks (``clknet_<level>_*``)
     - 40.2% of 9.51 pF
     - 39.6% of 9.51 pF
     - 31.7% of 8.96 pF
     - 31.6% of 10.26 pF
     - 32.6% of 10.59 pF
   * - ``reset_tree_5_0_net``
     - 25.7% of 0.131 pF
     - 30.1% of 0.148 pF
     - 34.8% of 0.163 pF
     - 34.8% of 0.183 pF
     - 29.0% of 0.181 pF
   * - ``reset_tree_4_*_net`` (2)
     - 36.7% of 0.364 pF
     - 33.4% of 0.382 pF
     - 33.3% of 0.401 pF
     - 32.4% of 0.483 pF
     - 36.4% of 0.488 pF
   * - ``reset_tree_3_*_net`` (10)
     - 38.4% of 1.250 pF
     - 35.9% of 1.501 pF
     - -
     - 38.0% of 1.698 pF
     - 35.4% of 1.745 pF

The rule took the trunks' coupling share from about 40% to 32%. It did not lower the
reset nets' share, which stayed between 29% and 38% with the rule at double spacing and at
double width; we did not separate how much of it comes from wires crossing on the layers
above and below, which spacing does not move. What cleared repair's warning was the
stronger driver on the third level (r38), which the warning itself names as a cure. Timing
stayed met in the flow: +0.202 (r36), +0.217 (r37), +0.274 ns (r38).

r38 and r39: the clock checks
-----------------------------

``signoff run ... --only timing`` on r38 passed setup (+0.084 ns) and hold but failed
``clocks``: a port register, ``u_wb.pixels_q[72]``, clocked at 2.176 ns against a mean of
1.646 (0.53 ns, at most 0.5), and 186.3 ps of clock slew at ``u_xbar.half1_q[74]`` at the
typical corner (at most 150). r36, with the rule at the minimum width and the reset tree as
in r35, had passed them. r39 took the rule back to the minimum width (double spacing only):
the port skew passed, and the slew still failed, 192.67 ps at the same register (setup
+0.014 ns). Its leaf, ``clknet_leaf_90``, clocked three coefficient registers at ``u_cb0``'s
pin edge (y 816 um) and three window registers at ``u_ib3``'s (y 1,107 um): the tree
builder had put registers of two fences, with ``u_cb0`` and ``u_ib3`` between them, on one
leaf, and the router took its wire round the column along the die's west edge (x 1.9 um).

r40: leaves split by fence
--------------------------

The clock-tree stage now gives a leaf's registers in a second fence a leaf buffer of their
own, driven from the leaf's parent where that net has room (``split_fenced_leaves``): 31
leaf buffers in r40, and 19 groups on parents without room, which kept their leaf. Sign-off's
timing group then passed whole: setup +0.250 ns, hold +0.096 ns, clocks 16 of 16 (slew and
port skew included).

.. code-block:: text

   r40: rule on 206 trunks and 14 reset nets (root, levels 5 to 3), 36 trunks with the tree builder's own
        global route: 1 / 0 tracks of overflow (first / final), one easing step, 0 in every channel
        RSZ-9971: stitching stage only (reset_tree_3_3_net, 0.71, before the tree and the rule)
        coupling: trunks 32.9% of 9.70 pF, reset_tree_5_0_net 39.4% of 0.160 pF,
                  reset_tree_4_* 43.2% of 0.424 pF, reset_tree_3_* 35.0% of 1.443 pF
        decap cells: 115,785, 1,422,270 um2

So for X-5: the trunks' coupling share fell by about a fifth and repair no longer warns
from the tree on, but the spacing rule did not lower the reset nets' coupling share in any
of these layouts (29% to 43%), and the reason was not found. That part stays open and is
listed in Open items (150 MHz grade).
