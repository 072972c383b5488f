Releases
========

Each release of Alwar-SSQ is a tagged commit whose build was judged by the sign-off
command's release bars (``signoff run --release``). The block ``alwar_ssq`` and its two
ECO revisions came first, then the sixteen-lane derivative ``alwar_ssq_x16``, then the
derivative's 150 MHz grade ``alwar_ssq_x16_150``. A later release leaves the designs of
the earlier ones as they were released.

Release 1.0
-----------

Release 1.0 is commit c9e18a6, tagged ``v1.0``. It is the build of run r20 (a clean
checkout of 389b933) with the sign-off record that r19 and r20 wrote alike.
``signoff run --release`` on that build (run r21) gave:

.. list-table::
   :header-rows: 1

   * - revision
     - release verdict
     - setup / hold slack (ns)
     - cells added
     - idle power
   * - base
     - ``SIGNOFF PASS alwar_ssq-base``
     - +0.526 / +0.085
     - none
     - 2.400 mW, 4.6%
   * - ECO one
     - ``SIGNOFF PASS alwar_ssq-eco1``
     - +0.190 / +0.085
     - 186 (0.43%)
     - 2.401 mW, 4.6%
   * - ECO two
     - ``SIGNOFF FAIL alwar_ssq-eco2``: mutants, 25 of 30 caught
     - +0.525 / +0.086
     - 52 (0.12%)
     - 2.424 mW, 4.7%

**ECO two is not signed off.** A release takes no pending row, and its mutant figure
stays one short of the bar after three attempts (run r18). It is delivered with its views
for the battery variant. The other figures of r20 are in the README's table of targets.

Each revision's views come from ``make handoff``, ``make eco1-handoff`` and ``make
eco2-handoff`` and are written to build/alwar_ssq/handoff, build/eco1/handoff and
build/eco2/handoff: GDS, LEF abstract, netlist, ``func`` and ``shift`` SDC, and a SPEF and
a Liberty view for each of the slow, typical and fast corners (integration notes).

Open or not run at this release:

- the open items of the block and its revisions (Open items)
- the kit's extra DRC rules within the release run itself (they ran on the same layouts
  in r17)
- density
- a timing comparison of the views against the sign-off command's own port timing

.. figure:: ../runs/latest_layout.png
   :width: 60%

   ``alwar_ssq``, 13 lanes, 137 MHz, 2,417.76 x 1,735.02 um

Release 1.1
-----------

Release 1.1 adds the derivative ``alwar_ssq_x16`` and is commit 203e6a8, tagged ``v1.1``,
which records run r25. ``signoff run signoff/alwar_ssq_x16.toml --release`` on it (run
r26) gave ``SIGNOFF PASS alwar_ssq_x16`` (30 passed), and the kit's full DRC deck, extra
rules included, found no marker on the derivative's GDS. The block and its revisions are
as released in 1.0, with the same layouts and verdicts.

The derivative differs from the block's layout in three settings, which the plan
derives: pins four tracks apart, a balanced reset tree built in a stage of its own, and
the coefficient registers fenced at their banks (runs r22 to r24). Its figures are in
the README's table of targets.

``make x16-handoff`` writes the derivative's views to build/alwar_ssq_x16/handoff: GDS,
LEF abstract, netlist, ``func`` and ``shift`` SDC, and a SPEF and a Liberty view for each
of the slow, typical and fast corners, all named ``alwar_ssq_x16``. The integration notes
say how the two blocks are told apart.

.. figure:: ../runs/x16_layout.png
   :width: 60%

   ``alwar_ssq_x16``, 16 lanes, 137 MHz, 2,444.64 x 1,753.92 um

Release 1.2
-----------

Release 1.2 adds the 150 MHz grade ``alwar_ssq_x16_150`` and is commit 97702ca, tagged
``v1.2``, which records runs r28 to r41. ``signoff run signoff/alwar_ssq_x16_150.toml
--release`` on it (run r43) gave ``SIGNOFF PASS alwar_ssq_x16_150`` (30 passed, lock and
record included). The block, its revisions and the derivative are as released in 1.0
and 1.1.

The grade is the derivative's RTL under its own top at 6.666 ns, on the derivative's die
and pins (``make check-same-pins``), so a chip's slot takes either grade. The two are told
apart by their names and views, not by a register (integration notes).

No RTL changed. The classes of path that the faster clock failed at the first placement
were closed in the layout, cheapest first (runs r28 to r41):

- the read registers and their enable logic fenced at the banks' pins
- the banks clocked 0.25 ns or more ahead of their read registers
- setup repaired on the routed wires at sign-off's capacitance
- clock leaves split where they spanned two fences

The grade also holds 115,785 decap cells and routes its clock trunks and the reset tree's
top levels at double spacing (findings X-4 and X-5).

``make x16-150-handoff`` writes its views to build/alwar_ssq_x16_150/handoff: GDS, LEF
abstract, netlist, ``func`` and ``shift`` SDC, and a SPEF and a Liberty view for each of
the slow, typical and fast corners, all named ``alwar_ssq_x16_150``.

Release 1.3
-----------

Release 1.3 puts 1,414 spare cells into the base layers of the 150 MHz grade
``alwar_ssq_x16_150`` and adds ECO one laid into those spares in metal only, as the revision
``alwar_ssq_x16_150-eco1``. The block, its revisions and the derivative are as released in
1.0 and 1.1, with the same final DEFs (r60). Release 1.2's grade, without spares, stays
buildable from its tag.

The spares (doc/plan.rst, Spare cells in the grade) sit in a dense group in the arbiter's ECO
room by the AXI4 pins and in kits over the access and execute sequencers, the register block
and the lane room, with their inputs tied and their outputs open. The spare flops are clocked
from the leaves around them and stitched into the scan chains with D tied. The grade with
them keeps the derivative's die and pins and signs off again under its name (r56, r60).

The revision is ECO one with the arbiter's offer registered a cycle ahead (doc/plan.rst,
Registered write-first decision), because ECO one's own decision, laid onto fixed spares,
missed 150 MHz by 1.214 ns (r53). It gives ECO one's outputs in the same cycles (r58). It
reconnects 189 spares, adds, moves and resizes no instance, and changes Metal1 to Metal5 and
Via1 to Via4 only; a route held to Metal1 to Metal4 still removed Metal5 shapes (r57f). The
integration notes say how a chip tells the grade and its revision apart and which masks
differ.

Release 1.3 is commit eec89fb, tagged ``v1.3``, which records the figures of the clean
``make signoff`` of 182a02d (run r60) in runs/signoff.csv. ``signoff run
signoff/alwar_ssq_x16_150.toml --release`` and ``signoff run
signoff/alwar_ssq_x16_150_eco1.toml --release`` on it (run r61) gave ``SIGNOFF PASS
alwar_ssq_x16_150`` (30 passed) and ``SIGNOFF PASS alwar_ssq_x16_150-eco1`` (31 passed), lock
and record included. The kit's full DRC deck found no marker on either GDS (r54, r59).

.. list-table::
   :header-rows: 1

   * - design
     - release verdict
     - setup / hold slack (ns)
     - cells
     - idle power
   * - grade ``alwar_ssq_x16_150``
     - ``SIGNOFF PASS alwar_ssq_x16_150``
     - +0.242 / +0.005
     - 1,414 spare cells in the base
     - 2.888 mW, 4.4% (of 66.016 mW, r60)
   * - revision ``alwar_ssq_x16_150-eco1``
     - ``SIGNOFF PASS alwar_ssq_x16_150-eco1``
     - +0.242 / +0.006
     - 189 spares reconnected, none added or moved
     - 2.888 mW, 4.4% (of 66.072 mW, r60)

In r60 the revision's sign-off run was killed for memory with two others beside it and passed
alone, and one bad case of the grade's clock check could not be built; its script was mended
after the tag (commit e2b0d32), and ``make signoff`` now runs two sign-off runs at a time.
Open or not run at this release: the open items of the grade and its revision (Open items),
among them the thin hold margin, the port skew at 0.499 ns of 0.5, and the reset nets' wider
rule, which a trial showed (r62) but the release does not carry.

``make x16-150-handoff`` and ``make x16-150-eco1-handoff`` write the views of each to
build/alwar_ssq_x16_150/handoff and build/alwar_ssq_x16_150_eco1/handoff: GDS, LEF abstract,
netlist, ``func`` and ``shift`` SDC, and a SPEF and a Liberty view for each of the slow,
typical and fast corners, all named ``alwar_ssq_x16_150``.

After release 1.3
-----------------

Every design has changed since release 1.3, and no release carries the change yet. The core's
read data and error flag of the register handshake have no reset (commit 4837b38), so a core
reset can no longer change them while the fabric samples them. The interface note's Response
timing and Resets give the outcome at a core reset. All six designs were laid out again, the
block and the derivative on their released outlines and pins: a clean ``make signoff`` of
782df98 (r64) passed the base, ECO one, the grade and the grade's revision, left ECO two OPEN
on its mutants as before, and failed the derivative's clock slew, which f833f39 mended (r65).
The layouts of releases 1.0 to 1.3 stay buildable from their tags.

The integration notes (Clocks) and the interface note's port table now give ``clk`` a lowest
frequency of 25 MHz. The register handshake that needs it is the same in every release, so
the limit holds for releases 1.0 to 1.3 as well.
