r64: the core's answer out of the core reset, in all six layouts
=================================================================

The core's read data and error flag (``u_regs.rdata_q``, ``u_regs.err_q``) lost their
asynchronous reset (commit 4837b38), so that a core reset can no longer change them while the
fabric samples them. The change is in RTL that every design shares, so every layout was laid
out again from synthesis with the committed flow, and the two block revisions and the grade's
metal-only revision were laid into the new bases as before. A rebuild of the last commit
before the change (8fc1df1) first reproduced all six released DEFs (77db91ed, 6c10ec63,
cf3ab35b, 32315bee, 6d419123, e3cd36f9).

Timing of the new layouts
-------------------------

The first layouts from the new RTL, with the flow as it was, met the flow's own routed timing
in all six, but sign-off's slow corner missed in the derivative and had little left in the
block. The worst paths all end at the register reads, ``u_regs.req_addr`` through the read
mux into ``u_regs.rdata_q``. Synthesis maps that mux differently once the register has no
reset, and in these layouts its gates drive long wires: a ``nand3_1`` into 86 fF at 1.29 ns
of slew in the derivative, a ``nand4_1`` into 104 fF at 1.86 ns in the block. The flow's
final report reads the nominal extraction, where those paths passed by 0.33 to 0.38 ns. The
same read in the released base was a different gate chain with 1.06 ns to spare in the flow's
timing.

The grade already repairs setup on the routed wires at sign-off's capacitance (r34). The block
and the derivative now do the same (commit 39e645a), with a routed margin of 0.35 ns, and the
grade keeps its own margin of 0.05 ns, so its layout did not move. Sign-off's slow-corner
setup slack (``--only slack``):

.. list-table::
   :header-rows: 1

   * - layouts
     - base
     - ECO one
     - ECO two
     - derivative
     - grade
   * - released (r63)
     - +0.526
     - +0.190
     - +0.525
     - +0.454
     - +0.242
   * - new RTL, flow as released
     - +0.059
     - +0.059
     - +0.054
     - -0.104
     - +0.274
   * - routed repair, margin 0.05 ns
     - +0.097
     - +0.097
     - +0.092
     - +0.173
     - +0.274
   * - routed repair, margin 0.35 ns
     - +0.419
     - +0.419
     - +0.419
     - +0.328
     - +0.274

Antennas
--------

The first clean ``make signoff`` with those settings (commit 39e645a) passed the derivative,
the grade and the grade's revision, and failed ``antenna`` in the block and both its
revisions on one net:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net47169 on Metal3 at u_rb1.u_macro/A_ADDR[2]
   (ratio 201.33, at most 200.00)

The hold and setup round re-routes about 600 nets after the first detailed route, and the
flow's own antenna check passed this one where OpenROAD's check, which sign-off runs, reads
201.33 on the same DEF. The route stage now bridges every net within 5% of the limit on its
detailed wires and routes them again (commit 541a770): 30 nets in the block, after which
OpenROAD's check finds no violation on any of the six DEFs and sign-off's slack is as in the
last row above. That run was stopped, and its own checks left unfinished.

The clean run
-------------

The second clean ``make signoff SIGNOFF_FLAGS=--record`` (commit 541a770) was stopped too:
the block and the derivative, laid out from the new netlists with their outlines sized from
utilization, came out one site (0.96 um) narrower than released, every pin moved, and the
grade's pin check failed against the new derivative. Both now take their released core size
and a pin table written from the released abstract view (commit 782df98).

A clean clone of 782df98 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` from 02:25 to 03:58 (5,560 s), with a CI run of the same commit and,
later, the trials of r65 beside it. The block's and the grade's final DEFs are a9a0312f and
282e37aa, ECO one's c18d5168, ECO two's d00e88b5, the revision's ba1840df.

.. code-block:: text

   02:45  SIGNOFF FAIL alwar_ssq_x16 (not signed off): 28 passed; failed: clocks
   02:57  SIGNOFF PASS alwar_ssq_x16_150: 29 passed
   03:07  SIGNOFF PASS alwar_ssq-base: 29 passed
   03:08  SIGNOFF PASS alwar_ssq_x16_150-eco1: 30 passed
   03:20  SIGNOFF PASS alwar_ssq-eco1: 30 passed
   03:20  SIGNOFF OPEN alwar_ssq-eco2 (not signed off): 29 passed; open: mutants

   design                  setup    hold   logic cells   power (mW)   IR drop
   alwar_ssq-base         +0.481  +0.094        30,482        66.87    0.106%
   alwar_ssq-eco1         +0.481  +0.094        30,655        66.91    0.107%
   alwar_ssq-eco2         +0.396  +0.094        30,344        66.56    0.106%
   alwar_ssq_x16_150      +0.274  +0.083        33,982        77.92    0.114%
   alwar_ssq_x16_150-eco1 +0.274  +0.083        37,338        77.96    0.114%

The derivative's failure and its fix are run r65, which also rebuilt the block and the grade
from the fixed commit to the same DEFs.

The own checks beside the runs: 60 passed, and every bad case that ``make signoff`` builds
failed for the reason it was made for. ``make bench-faults``, which ``make signoff`` does not
run, was run in the same clone afterwards: all fourteen bad copies failed their runs as
expected, the new one (``answer_reset``) with "core answer changed between its acknowledge and
the fabric's sample with rst_n fallen". ``make check-views``
failed on the base and both ECO revisions at the slow corner, where the four arcs of
``m_axi_rvalid`` differ from the block's own timing by 0.016 to 0.033 ns against a tolerance
of 0.015 ns; that miss stays open (Open items). The revision's layer check found Metal1 to
Metal5 and Via1 to Via4 changed and the base layers, the pins and the top metals the same, and
its picture counts 16,287 shapes added and 9,675 removed. ECO one's registered offer gave
ECO one's outputs in the same cycles, and its wrong forms were caught.

Not run on these layouts: the kit's full DRC deck with its extra rules, and the release bars.

.. figure:: r64_block_layout.png
   :width: 60%

   The block's final layout of r64 on its released die and pins.
