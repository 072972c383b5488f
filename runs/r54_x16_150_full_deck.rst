r54: the kit's full DRC deck on the grade
=========================================

The grade's GDS had only been through the kit's main rules (X-6). signoff/alwar_ssq_x16_150_full_deck.toml
turns the extra rules on and runs only ``drc``, on a build given by ``-D build=``:

.. code-block:: text

   signoff run signoff/alwar_ssq_x16_150_full_deck.toml --only drc -D build=build/grade_v12
       (release 1.2's GDS, merged from DEF 6ea3b503, the r41 layout)
   PASS  drc          3 of 3 items passed, 5286 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

No rule, main or extra, gave a marker in the decap arrays, at the double-spaced trunks or
anywhere else. A first start of this run ended when the machine's disk filled; it was run
again from the start.

The same run on the GDS of the grade with spares (the grade's own build of 582fa38, DEF
6d419123), started again after the machine ran out of memory during a first start:

.. code-block:: text

   signoff run signoff/alwar_ssq_x16_150_full_deck.toml --only drc
   PASS  drc          3 of 3 items passed, 6533 s
           note: density was not checked

No marker, main or extra, on the spares or elsewhere. The ECO one revision's GDS was not run.
