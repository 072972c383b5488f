Runs
====

One row per run that decided something. WNS, TNS and hold are the slow corner in
``func`` (hold at the fast corner once the tree exists), in ns. Area is the placed
standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 75d3989, LANES 16
     - global placement, ideal clocks
     - +0.278
     - 0
     - -0.581 (removal, before the tree)
     - not routed
     - not routed
     - 2,026,823
     - r01_first_placement.rst
