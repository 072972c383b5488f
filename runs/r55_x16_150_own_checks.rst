r55: own checks of the grade with spares and of its ECO one revision
=====================================================================

The grade's own build of 582fa38 (``make x16-150 x16-150-handoff``, final DEF 6d419123,
r52's byte for byte) and the revision's (``make x16-150-eco1 x16-150-eco1-handoff``), then
``make x16-150-checks x16-150-checks-faults``, ``make x16-150-reports`` and ``make
x16-150-eco1-checks x16-150-eco1-checks-faults``.

The grade
---------

.. code-block:: text

   OUTLINE, FLOORPLAN, CLOCKS (after the tree and final), SCAN_SHIFT, RESET_RELEASE (slow and fast),
   RESET_TREE, IDLE_POWER, VIEWS (three corners), SAME_PINS, NDR_SPACING: CHECK PASSED
   equiv: placed netlist equal to the RTL in 33 s
   PASS idle power: 2.888 mW is 4.4% of the workload's 66.016 mW, standard cells at the typical corner (at most 15%)
   summary: 300 nets with a rule, 112749.5 um of wire, 0.0 um close (0.00%), limit 5 um a net
   PASS eco arbiter: 298 spare cells in the room's group (settings give 298)
   PASS eco arbiter: 19 leaves, largest 6 sinks (limit 6), free slots to 8: clk/u_cg_access 39

   spares 1691 cells, 20385 um2, ties included; starting utilization 46.04% + 1.54% = 47.58%
   spare flop clock pins: 70 on 65 leaves (62 leaves with one, one with two, two with three)
   idle power: spares 0.0130 mW of 2.8879 mW standard-cell power (0.45%)

The floorplan and clock checks first failed on the grade (``eco arbiter: no partial blockage
of its size``, ``found 1 ECO regions, expected 2``), since the room's blockage goes when the
spares take it. Both now find the room by its spare group where no blockage is left, and
passed again. Each bad case of the grade's set failed for its reason, the new one included:

.. code-block:: text

   FAIL close run: reset_tree_4_0_net runs 479.8 um beside other nets closer than trunk_ndr spacing
        (limit 5 um), 479.8 um of it beside u_xbar.stray_lane_q
   NDR_SPACING CHECK FAILED (1)

The revision
------------

.. code-block:: text

   CLOCKS (final layout), SCAN_SHIFT, IDLE_POWER, NDR_SPACING, VIEWS (three corners),
   RESET_RELEASE (slow and fast), SAME_PINS (against the derivative's LEF), LAYER_DIFF: CHECK PASSED
   PASS idle power: 2.888 mW is 4.4% of the workload's 66.064 mW, standard cells at the typical corner (at most 15%)
   PASS report: 8 chains of 5074 flops, netlist has 5074 scan flops
   PASS chain 0: length 712, 720 bits checked at scan_out[0], 0 wrong   (and chains 1 to 7)
   LAYER_DIFF CHECK PASSED (Metal1 to Metal5 and Via1 to Via4 differ; no other layer)
   bad case, one cell moved a site:
   FAIL Activ.drawing 1/0 differs ... FAIL GatPoly.drawing 5/0 ... FAIL Cont.drawing 6/0 ...
   LAYER_DIFF CHECK FAILED (6)

The revision's two new flops are spare flops that were clocked, reset and stitched at base,
so its chains keep their lengths, and the scan flush passes through them.
