r03: hold into the SRAM write ports after routing
=================================================

Fast-corner hold into the SRAM write ports fell from +0.100 ns (the repair margin) at global
route to +0.028 ns after routing, worst ``u_rb1.u_macro/A_DIN[20]``: the library asks
0.320 ns of hold, and the SRAM clock comes 127 ps after the launching leaf, most of it OCV
on the uncommon clock path.

Fix: one hold repair on extracted wires after detailed routing (margin 0.06 ns), with the
nets of new or moved cells routed again: 224 hold buffers and 437 nets. The next sign-off
timing run then failed electrical on ``load_slew46032/X`` at 307.7 fF (limit 300): the hold
repair had shrunk a buf_2 on 1.45 mm of wire. That repair may no longer shrink cells, and
repair_design follows it with a 12% capacitance margin.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold, fast, flow
     - +0.028 ns
     - +0.111 ns
   * - setup, slow, sign-off
     - 0.393 ns
     - 0.385 ns
   * - hold, fast, sign-off
     - 0.038 ns
     - 0.098 ns
   * - electrical
     - pass, then 1 pin over after the first fix
     - pass
