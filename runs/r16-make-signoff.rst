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

At 16:15:

- Final slice: its sign-off run passed at 15:39 with r14's figures, so ``--record`` left runs/signoff.csv unchanged:

  .. code-block:: text

     figures: ... synth_cells=23867 ... cell_area_um2=4019.7 power_mw=39.557 setup_slack_ns=0.003712 hold_slack_ns=0.004956
     SIGNOFF PASS umber_slice-final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Base top: the first ECO round's detailed route reached 0 violations. Its threshold voltage pass after the route, on its own extraction:

  .. code-block:: text

     eco_vt: setup -31.4 ps, hold -18.6 ps before
     eco_vt: 34 cells swapped for setup, setup 28.5 ps, hold -18.6 ps
     eco_vt: 52 cells swapped for hold, setup 28.5 ps, hold -8.3 ps
     eco_vt: 1 cells swapped for slew, 13 pins over the limit
     eco_vt: setup 28.5 ps, hold -8.3 ps after

  The round's judge (15:45) found it not clean, and the stage went on to its second round, which was in its repair session at this record's last update:

  .. code-block:: text

     eco_judge: slow hold 10.1 ps
     eco_judge: fast hold -8.3 ps
     eco_judge: 13 pins over the slew limit
     eco_judge: slow setup 28.5 ps
     eco_judge: 0 routing violations in 5_route_drc.rpt
     eco_judge: not clean (fast hold -8.3 ps, 13 electrical violations, 13 slew), the next round runs

  The 13 pins are between 322.8 and 327.8 ps against 320 ps.

- Final top: global route with no overflow (14.39% of the tracks), detailed route ended at its twelfth iteration with 3 violations (15:15), and its ECO stage is in its first round.

Neither top has reached its sign-off run. The runs end with the session.
