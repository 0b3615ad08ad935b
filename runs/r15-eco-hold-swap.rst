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

The final slice's first ECO round copied 2 clock buffers for 2 leaves whose inputs were over 250 ps, and stopped once with DRT-1231 before routing 3,194 nets. These are buffer inputs, not register clock pins, so no register took the copies' extra hold margin. Its second round routed 367 nets, and its threshold voltage pass read the same figures as in r14 and found no hold path under the margin:

.. code-block:: text

   eco_vt: setup -59.7 ps, hold 5.0 ps before
   eco_vt: 80 cells swapped for setup, setup 5.1 ps, hold 5.0 ps
   eco_vt: 0 cells swapped for hold, setup 5.1 ps, hold 5.0 ps
   eco_vt: setup 5.1 ps, hold 5.0 ps after

The final slice reached its views 4 h 28 min after the run started, beside the base slice and then the base top.

The cell was on the worst hold path at FF, from the input ``cfg_addr[0]``, which r14's sign-off had read at +2.1 ps. The base slice's sign-off run then passed, with every other figure as in r14:

.. code-block:: text

   umber_slice-base
   PASS  slack        36 of 36 items passed, 237 s
           hold/func/FF 0.005382 ns (at least 0), u_ingest.g_lane[1]...word[3]$_DFF_P_/QN to u_ingest.g_lane[2]...word[4]$_DFF_P_/SI
   PASS  clocks       10 of 10 items passed, 1872 s
           port_skew/func/SS/core_clk 0.034299 ns (at most 0.0588), 0 of 734 port registers over
           slew/func/TT 32.313 ps (at most 60)
   PASS  electrical   13 of 13 items passed, 235 s
   figures: ... synth_cells=21942 ... cell_area_um2=3641.3 ... setup_slack_ns=0.005022 hold_slack_ns=0.005382
   SIGNOFF PASS umber_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. figure:: images/umber_slice-base-r15-eco.png

   Base slice after its ECO stage: the four staging banks, the context and retry tables at the link corner (north east), the channel pins on the south edge.

.. list-table:: Base slice, sign-off figures
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold at FF (ps)
     - Worst hold path
     - Port skew at SS (ps)
     - Cell area (um2)
   * - r14
     - +5.0
     - +2.1
     - from the input ``cfg_addr[0]``
     - 34.3
     - 3,641.3
   * - r15
     - +5.0
     - +5.4
     - scan path between ingest registers
     - 34.3
     - 3,641.3

The base slice's scan shift simulation on its repaired database and the base revision's four-state reset simulation were run beside the tops' flows, ahead of the order that ``make signoff`` gives them, and passed:

.. code-block:: text

   umber_slice: 1176 shift cycles, pattern seen by each chain longer than its length
   chain  length  inverting  bits checked  wrong  result
       0     524  no                  652      0  pass
       7     523  yes                 653      0  pass
   SCAN SIM PASS
   FOUR STATE PASS: 223 cycles, no unknown control output

Tops
----

Both tops were placed on their slices' views and globally routed with no overflow:

.. code-block:: text

   base   Total          4990406        730396           14.64%             0 /  0 /  0
   final  Total          4990174        717879           14.39%             0 /  0 /  0

With three flows and a sign-off run side by side on 15 cores, the base top's detailed route took about 35 minutes an iteration at first, against 1 h 44 min for all 12 in r14, and it was in its seventh iteration (98 violations) at this record's last update. The final top was in its detailed route. Neither top has an ECO result, and their sign-off runs, flat timing, scan shift simulations, hand-off views and compare-revisions were not run. The final slice's sign-off run then passed after 2 h 53 min, with r14's figures, so runs/signoff.csv was left unchanged by ``--record``:

.. code-block:: text

   figures: ... synth_cells=23867 ... cell_area_um2=4019.7 ... setup_slack_ns=0.003712 hold_slack_ns=0.004956
   SIGNOFF PASS umber_slice-final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The base top's detailed route was in its tenth iteration (19 violations) at the last reading. The build folder was then lost with the machine, so neither top of this run reached its ECO stage, and run r16 starts both revisions again.
