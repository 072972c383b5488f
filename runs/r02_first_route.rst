r02: first routed layout and first full sign-off
================================================

The 13-lane netlist (33,292 synthesized cells) went from placement to GDS in about two
minutes on 8 threads: eight scan chains stitched by location, the clock tree, global and
detailed routing on Metal1 to Metal5, fill and the KLayout merge. The full sign-off run
took 19.5 minutes with the extra rules off.

Clock tree. With the SRAM clock pins hung on the leaves of their DOUT registers, the leaf
drivers ended 217 to 806 um from the pins and hold at the slow corner was -0.753 ns
(TNS -34.7 ns, worst ``u_rb2.u_macro/A_DIN[0]``) before repair. The DOUT registers spread
along the 700 um pin edge, so the SRAM clock arrived late on a long leaf wire. Each SRAM
clock pin now has a buffer of its own at the pin, driven from the parent of the leaf that
holds most of its registers; the SRAM clock then arrives 0 to 130 ps ahead of its DOUT
registers' mean (slow corner, extracted).

Global route overflow by layer adjustment, Metal1 to Metal5:

.. list-table::
   :header-rows: 1

   * - adjustments
     - overflow (tracks)
   * - 0.3 0.65 0.5 0.15 0.15
     - 17, access sequencer column at x 885 um
   * - 0.3 0.6 0.5 0.1 0.1
     - 2
   * - 0.3 0.5 0.4 0.05 0.05
     - 0

Detailed routing ended with 0 violations and 0 antenna violations. The sign-off run passed
drc (0 markers), lvs, routing, antenna, grid, macros, placement, slack (setup 0.434 ns,
hold 0.035 ns), clocks, sdc, constrained, exceptions, corners, parasitics, equiv, rtl,
crossings, structure and size. It failed electrical::

    capacitance/func/slow_1p08V_125C: u_cb1.u_macro/A_DOUT[38] 89.44 fF (at most 64),
    u_cb0.u_macro/A_DOUT[45] 69.59 fF

Setup repair after global routing had rebuilt a cone and removed the buffer that held the
DOUT load, so A_DOUT[38] drove 300 um of wire. repair_design now runs again after setup
and hold repair in the tree and global-route stages, with a 20% capacitance margin; the
largest read data load became 45.0 fF. The function checks did not run, since the bench
was not yet in design.json.
