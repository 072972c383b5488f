r01: first placement on the designed floorplan
==============================================

The first full-size netlist (LANES 16, 36,316 synthesized cells, 33,851 without
buffers and ties) was placed on the floorplan of flow/floorplan.tcl: two columns of seven
macros, 112.5 um channels, 10 um pin-edge halos and the two ECO regions. Synthesis took
11 s and placement 17 s on 8 threads.

.. image:: r01_place.png

Floorplan figures from the floorplan stage:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,444.64 x 1,753.92 um
   * - core
     - 2,435.04 x 1,738.80 um, width to height 1.400
   * - starting utilization
     - 46.0% (606,519 um2 of cells with scan flops, 1,341,561 um2 of macros)
   * - after placement
     - 48% (port and repair buffers)
   * - channels
     - 112.5 um between pin edges, four rows open beside each pin edge
   * - ECO room, arbiter
     - 80 x 75.6 um, 6,048 um2 free after placement (3,100 needed)
   * - ECO room, lane gate
     - 60 x 56.7 um, 3,402 um2 free after placement (1,600 needed)

Timing at the slow corner with 5% OCV and ideal clocks, from
build/alwar_ssq/reports/place_timing.rpt::

    worst slack max 0.278
    tns max 0.000
    worst slack min -0.581

The hold figure is the removal check from the reset synchronizer into the access side
before any clock tree exists, and is left to hold repair after the tree.

Findings that changed the next run:

- The placer's own buffering left chains of buf_1 on the window-half enable, 2.9 ns late;
  placement now runs with ``-keep_resize_below_overflow 0``.
- The arbiter's registers landed 252 um from their ECO room, near the write path; they
  are now held in a region 80 um around it.
- Synthesis warned that the reset synchronizer's test bypass was built from gates ahead
  of the reset pins. The wrapper now instantiates one library mux.
- The count set LANES to 13 (30,895 cells without buffers and ties, against 29,795 at 12
  and 31,738 at 14).

Not checked in this run: clock tree, routing, IR drop, DRC and LVS.
