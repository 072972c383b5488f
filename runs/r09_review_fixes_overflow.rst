r09: review fixes, global route overflow under a strap
======================================================

The first layout after the fixes of DR-19, DR-20 and DR-22 (preload at 16 lanes, unreset
held request, retained write entries; the 13-lane netlist gains only the arbiter's issued
flags) stopped in global routing with the settings of r08:

.. code-block:: text

    GLOBAL ROUTE 1 tracks of overflow, routing again with Metal1 0.3 Metal2 0.45 Metal3 0.35 ...
    GLOBAL ROUTE 2 tracks of overflow, routing again with Metal1 0.3 Metal2 0.40 Metal3 0.30 ...
    Error: global_route.tcl, 78 global routing ends with 2 tracks of overflow

Both overflowing edges were vertical, at x 856 to 892 um and y 216 um, capacity 11 against
a usage of 12, with nets of the access sequencer's drain descriptors. A VSS TopMetal1 strap
runs at x 858.3 to 861.3 um, and its via stacks down to every Metal1 rail take about six
Metal2 and six Metal4 tracks from each 7.2 um gcell it crosses. The cells there filled half
the area, no more than elsewhere; the new placement had put the descriptor column's dense
end under the strap.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow after the last step (tracks)
   * - r08 settings, two easing steps
     - 2
   * - routability-driven global placement, two steps
     - 3 (5 before easing; the same gcell and two by the AXI pins)
   * - r08 placement, four easing steps (Metal2 0.30, Metal3 0.20 at the end)
     - 0

Routability-driven placement moved no cell out from under the strap, so it was dropped.
The flow now eases Metal2 and Metal3 in up to four steps. With four, detailed routing
ended with 0 violations and 0 antenna violations, and the flow's own timing read setup
+0.403 ns and hold +0.277 ns (slow), +0.106 ns (fast) on the extracted layout. Not run on
this layout: sign-off and the own checks; r10 runs them from a clean checkout.
