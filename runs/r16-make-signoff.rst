r16: make signoff as committed, both revisions from a clean clone
==================================================================

The build folder of r15 was lost with its machine while both tops were in detailed route. Runs r14 and r15 ran the steps of ``make signoff`` as separate makes. This run uses ``make signoff`` itself, as committed at 52ec7ac, on the RTL of commit 11d2dd2, in a clean clone with its build folder outside the clone:

.. code-block:: text

   make top-synth VARIANT=V                          (beside the slice's flow; seconds)
   make signoff VARIANT=base SIGNOFF_ARGS=--record
   make slice-abstract VARIANT=final                 (once the base slice was placed)
   make signoff VARIANT=final SIGNOFF_ARGS=--record  (once the base top was placed)

The final revision takes its pins from the base revision's placed databases, so its slice starts once the base slice is placed, and its ``make signoff`` once the base top is placed.

Before the run, the two checks that commits fe851a5 and f0c723e add to CI were run on 52ec7ac: ``make recipe-check`` parsed 165 recipe lines in each revision with no error, and ``make eco-stage-check`` passed its 4 cases. On the Makefile of 12c113f the first fails with the error above, in both revisions, and the second with 22 items.

Results
-------

The run started at 10:59 on 15 cores, both revisions side by side.

Base slice: routed at 11:38 (detailed route 2 violations in its last pass before 0), ECO stage and views by 12:14, with the figures of r15 (the threshold voltage pass swapped the same one cell for hold, 2.3 to 5.4 ps). Its sign-off run beside the top's flow passed at 12:49, with r15's figures, so ``--record`` left runs/signoff.csv unchanged:

.. code-block:: text

   figures: ... synth_cells=21942 ... cell_area_um2=3641.3 power_mw=38.853 setup_slack_ns=0.005022 hold_slack_ns=0.005382
   SIGNOFF PASS umber_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Base top: global route with no overflow (14.64% of the tracks, as in r15), in detailed route at 12:53 (17,768 violations after its first pass).

Final slice: routed, in its ECO stage at 12:53.

At 14:53:

- Final slice: ECO stage and views written (its threshold voltage pass ended at setup 5.1 ps and hold 5.0 ps by its own extraction); its sign-off run is beside the final top's flow.
- Base top: detailed route ended at its twelfth iteration with 11 violations (14:35), then fill, GDS and the layout picture. ``make top-eco`` then started its first round (``umber_rrs: routed database changed``), whose repair before the route resized 53 drivers for slew and buffered the nets still over 288 ps, and it is in that round's detailed route.
- Final top: globally routed, in detailed route (102 violations at about its seventh iteration).

.. figure:: images/umber_rrs-base-r16-route.png

   Base top of r16 after its detailed route, fill and GDS, before the ECO stage: four slices along the south edge, the crossbar band at the north, the accumulators at the east end.
