r59: the kit's full DRC deck on the metal-only revision
=======================================================

Finding X-6 asked for the kit's extra DRC rules on the grade's final GDS with its spares, which
r54 ran, and on the ECO one revision's GDS, which had not been run. The same configuration as
r54, on the revision's GDS from the clean build of 182a02d (final DEF e3cd36f9, the layout of
r57 and r60), beside the revision's repeated sign-off run and the own checks of r60:

.. code-block:: text

   signoff run signoff/alwar_ssq_x16_150_full_deck.toml --only drc \
     -D build=build/alwar_ssq_x16_150_eco1 --out build/signoff/x16_150_eco1_full_deck
   PASS  drc          3 of 3 items passed, 3874 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL alwar_ssq_x16_150-full-deck (not signed off): 1 passed; not run: (every other check)

No rule, main or extra, gave a marker on the revision: not on the reconnected spares, the
tie nets, the rerouted wires on Metal1 to Metal5, the decap arrays or the trunks. Its process
tree peaked at 15.1 GB. The run is PARTIAL because ``--only`` leaves the other checks out;
they are the revision's own sign-off run (r60).
