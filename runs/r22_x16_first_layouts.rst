r22: first layouts of the sixteen-lane derivative
=================================================

The derivative was laid out with the block's settings, changed only in its top. Synthesis
gave 36,169 cells, and the outline came out at 2,444.64 x 1,753.92 um (4,287,698 um2, 46.0%),
under the derivative's goal of 4,330,000 um2. Placement and the tree passed, and global
routing stopped with overflow:

.. code-block:: text

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 11 tracks      (first route)
    GLOBAL ROUTE 14 tracks of overflow, routing again with Metal1 0.3 Metal2 0.45 Metal3 0.35 ...
    GLOBAL ROUTE 6 tracks of overflow, routing again with Metal1 0.3 Metal2 0.40 Metal3 0.30 ...
    GLOBAL ROUTE 4 tracks of overflow, routing again with Metal1 0.3 Metal2 0.35 Metal3 0.25 ...
    GLOBAL ROUTE 2 tracks of overflow, routing again with Metal1 0.3 Metal2 0.30 Metal3 0.20 ...
    Error: global_route.tcl, 78 global routing ends with 1 tracks of overflow

Every overflowing edge lay in one column of gcells, x 1,094.4 to 1,101.6 um and y 0 to 43 um,
horizontal except one, at the south edge west of the arbiter:

.. code-block:: text

    violation type: Horizontal congestion
        srcs: net:m_axi_rdata[10] net:m_axi_rdata[113] ... net:u_arb.g_read\[0\].entry\[15\] ...
        comment: capacity:26 usage:27 congestion:1
        bbox = (1094.4000, 7.2000) - (1101.6000, 14.4000) on Layer -

The channels between the banks, which the specification names as the congestion case, did
not overflow. The pins there were the read channel's: ``m_axi_araddr``, ``arid``,
``arlen``, ``rid``, ``rresp``, ``rvalid`` and the first ``rdata`` bits, 85 pins in the 94 um
from x 1,056 to 1,150 um, two tracks (0.96 um) apart, with their port buffers in front of
them and the arbiter's fenced read entries just east. We judged two changes at global
route, each from the same netlist and placement settings otherwise:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first route
     - easing steps
     - where
   * - r22a
     - none (the block's settings)
     - 11 tracks
     - stops after 4 with 1 track
     - x 1,094 to 1,102 um, south edge
   * - r22b
     - arbiter fence 40 um wider on each side
     - 2 tracks
     - 4, passes
     - moved to the fence's new edges (x 1,058 and 1,375 um)
   * - r22c
     - 8 easing steps
     - 11 tracks
     - 7, passes at Metal2 0.15 and Metal3 0.05
     - as r22a
   * - r22d
     - pins at least four tracks apart
     - 6 tracks
     - 1, passes
     - x 850 to 914 um, y 274 to 302 um, as the block's own easing

r22b showed that the wall of fenced registers adds to the crowding, but only moves it. r22c
routes only with Metal2 and Metal3 eased far below the block's, which slows detailed routing
everywhere to cure one column. r22d removes the cause: with the pins 1.92 um apart the same
stretch holds 48 pins instead of 85, every group still lies within its span (the read
group from 572 to 1,212 um), and global routing needs one easing step, as the block's does.
The derivative's settings take it (``pin_spacing``). Timing at global route was met in
every run (r22d: setup +0.507 ns at the slow corner, hold -0.020 ns before repair and
+0.007 ns after at the fast one).

runs/r22_x16_congestion_packed_pins.png is the congestion map of r22c, after its seven
easing steps. None of these runs went past global routing.
