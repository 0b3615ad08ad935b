r15: both revisions again, with hold repair after the ECO routes
================================================================

The build folder of r14 was lost with its machine before either top's ECO stage had a result, so this run builds both revisions again from a clean clone, on the RTL of commit 11d2dd2. In r14 the top's ECO rounds had left hold short after their routes three times (-7.2, -14.4 and -2.3 ps on the base top, -32.7 ps on the final top), twice behind clock buffers that the round had copied, whose nets the repair before the route judges by placement estimates. The clone therefore takes three flow changes:

- Commit 1f87b71: the threshold voltage pass after a round's route also repairs hold. A cell of a hold path under the margin that has 20 ps of setup to spare takes the next slower threshold voltage of the same layout, judged on the round's own extraction. Registers moved to a copied clock buffer get 30 ps more hold margin in the repair before the route.
- Commit 0622f44: the top's fourth ECO round is judged, and a fifth slew round follows it unless it is clean.

The steps of ``make signoff`` ran as separate makes, so that the top's ECO stage could still change while the slices and the tops' routes ran:

.. code-block:: text

   make slice-abstract VARIANT=base
   make slice-abstract VARIANT=final                 (once the base slice was placed)
   signoff run signoff/umber_slice.toml -D variant=V -j 4 --record   (beside the top's flow)
   make top-route VARIANT=V                          (final once the base top was placed)
   make top-eco VARIANT=V
   signoff run signoff/umber_rrs.toml -D variant=V --record
   make flat-timing slice-clocks top-clocks scan-sim scan-sim-top reset-sim VARIANT=V

The hold pass was first run for its mechanics on the base slice's placed database with placement estimates and a 30 ps margin: 246 cells in 6 passes, none taken back. Its first version stopped with an assertion in ``PathExpanded``, because it read a pin's slack while it still held the paths that ``find_timing_paths`` had returned, and the read freed them.

Slices
------

The two slices' detailed routes ran side by side and took about 55 minutes each. The base slice's first ECO round stopped once with DRT-1231 on one pin and routed 95 nets on its second try. Its second round had nothing to route, and its threshold voltage pass swapped one cell for hold:

.. code-block:: text

   eco_vt: setup 5.4 ps, hold 2.3 ps before
   eco_vt: 0 cells swapped for setup, setup 5.4 ps, hold 2.3 ps
   eco_vt: hold pass 1, 1 cells swapped (0 taken back for setup or slew), setup 5.4 ps, hold 5.4 ps
   eco_vt: setup 5.4 ps, hold 5.4 ps after

The final slice's first ECO round copied 2 clock buffers for 2 leaves whose inputs were over 250 ps, and stopped once with DRT-1231 before routing 3,194 nets.
