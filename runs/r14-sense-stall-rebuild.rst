r14: credits under a stalled command path, laid out again
=========================================================

Commit 11d2dd2 changed the slice's sequencer: a multi-sense read waiting in the command slot keeps credits out of the triple that it will take only while the command path is open, so that a channel holding ``rr_ready`` low no longer stops the credits of the other three. Every layout of the earlier RTL was therefore out of date. The build folder of r13 was still on the machine, but a logic change inside the slice cannot be made by the project's ECO scripts, which repair timing and routing only, so this run rebuilt both revisions from a clean clone at 8 threads a stage. The clone was taken at commit a980fa5, which also gives every top ECO round 25 ps more hold margin on the rebuild engine's ``rbm_row`` registers (the flat-timing miss of r13), takes up the nets of a slice's pins within 10 um of a pin that the router found without access point, and no longer sets an input delay with a ``NULL`` clock in the views' script. The documents, models and testbench of commits b2b2d48 and cf7cd94 were pulled into the clone before any sign-off run.

.. code-block:: text

   make signoff VARIANT=base SIGNOFF_ARGS=--record
   make slice-abstract VARIANT=final        (once the base slice was placed)
   make signoff VARIANT=final SIGNOFF_ARGS=--record   (once the base top was placed)

Slices
------

The base slice took 1 h 18 min from synthesis to its views (synthesis and floorplan 2 minutes, placement 6, clock tree 5, global route 3, detailed route 27 with no violation left, the ECO stage and views 35). Its second ECO round's threshold voltage pass read setup +5.4 ps and hold +2.3 ps by the flow's own extraction and swapped no cell.

.. code-block:: text

   umber_slice-base
   PASS  slack        36 of 36 items passed, 346 s
   PASS  clocks       10 of 10 items passed, 601 s
   PASS  mutants      2 of 2 items passed, 1875 s
   figures: ... synth_cells=21942 ... cell_area_um2=3641.3 ... power_mw=38.853 period_ns=1.176 setup_slack_ns=0.005022 hold_slack_ns=0.002081
   SIGNOFF PASS umber_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst hold path at FF starts at the input ``cfg_addr[0]`` (+2.1 ps, timed from the slice's own input delay), and the worst path between the slice's registers holds by +11.4 ps at TT and +17.7 ps at SS. The bench of commit cf7cd94, with ``sense_stall``, ran in this sign-off run.

The final slice reached its views in 2 h 1 min, and its sign-off run failed electrical:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1138 s
           fail slew/func/SS: 14 pins over; worst clkbuf_leaf_5_core_clk_trunk_net_4_regs/A 0.3443 ns (at most 0.32), clkbuf_leaf_1_core_clk_trunk_net_4_regs/A 0.3439 ns (at most 0.32)
           fail slew/func/FF: 15 pins over; worst clkbuf_leaf_5_core_clk_trunk_net_4_regs/A 0.3803 ns (at most 0.32), clkbuf_leaf_1_core_clk_trunk_net_4_regs/A 0.3799 ns (at most 0.32)

The tree builder had hung 20 BUFx24 leaf buffers of the slice's south-west corner (x 3 to 43 um, y 3 to 19 um) on the level-3 buffer ``clkbuf_3_3_0_core_clk_trunk_net_4_regs`` at (65.5, 61.3) um, so their common input net ran up to 100 um. The clock tree database already had this, and r13's final slice, whose leaf buffers hung on level-4 buffers beside them, did not. The ECO stage's clock step copied a driver only for register clock pins over 60 ps, and the threshold voltage pass found nothing to swap on a BUFx24_SL driver. Commit dcf86de makes a clock buffer input over 250 ps a slow sink of its net for that step, so that the driver is copied beside its far loads and the old driver, left with no load, is removed. The final slice's ECO stage then ran again from its route (its first round added 2 clock buffers for 2 nets), and the final top, which had reached detailed routing on the failed views, was stopped and starts again from them. The base slice's ECO stage ran with the commit before; its sign-off electrical check passed.

In the final slice's second ECO stage the first round copied 2 clock drivers for 2 nets and routed 3,194 nets (one DRT-1231 stop on a scan enable pin and a repeat, 56 minutes), and the second round found no clock buffer or register clock pin to copy for. Its threshold voltage pass read setup -59.7 ps after the route, swapped 80 cells to +5.1 ps, and left no pin over the slew limit (the first stage had left 15):

.. code-block:: text

   eco: 0 clock buffers added for 0 leaves
   eco_vt: setup -59.7 ps, hold 5.0 ps before
   eco_vt: 80 cells swapped for setup, setup 5.1 ps, hold 5.0 ps
   eco_vt: slew pass 1, 0 pins over the limit, 0 drivers to swap
   eco_vt: setup 5.1 ps, hold 5.0 ps after

.. figure:: images/umber_slice-final-r14-eco.png

   Final slice after its second ECO stage: the four staging banks, the context and retry tables at the link corner (north east), the channel pins on the south edge.

Its sign-off run then passed:

.. code-block:: text

   umber_slice-final
   PASS  electrical   13 of 13 items passed, 1109 s
   PASS  clocks       10 of 10 items passed, 6657 s
           port_skew/func/SS/core_clk 0.04619 ns (at most 0.0588), 0 of 740 port registers over
   figures: ... synth_cells=23867 ... cell_area_um2=4019.7 ... power_mw=39.557 period_ns=1.176 setup_slack_ns=0.003712 hold_slack_ns=0.004956
   SIGNOFF PASS umber_slice-final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Final slice, sign-off figures
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Worst signal slew at TT (ps)
     - Port skew at SS (ps)
     - Cell area (um2)
   * - r13 (earlier RTL)
     - +4.9
     - +4.9
     - not read
     - 35.6
     - 3,929.6
   * - r14, first ECO stage
     - passed (figure not kept)
     - passed (figure not kept)
     - 356.7 (14 pins over 320)
     - passed (figure not kept)
     - not kept
   * - r14, after dcf86de
     - +3.7
     - +5.0
     - 300.6
     - 46.2
     - 4,019.7

Its sign-off run took 2 h 8 min beside two top flows, most of it in the bench's Verilator build, gate-level simulation and mutants.

Base top
--------

The base top was placed on the base slice's views and routed with the 0.3 um south ring. Global route left no overflow, and the detailed route ran its 12 iterations in 1 h 44 min and left 3 violations for the ECO stage. The flow's own report at that point reads setup -42.1 ps with the scan enable free (no sign-off mode has that path) and hold -3.0 ps. The first ECO round gave the 18 ``rbm_row`` clock pins their 25 ps of extra hold margin.

.. figure:: images/umber_rrs-base-r14-route.png

   Base top after its detailed route: four slices along the south edge, the crossbar band at the north, the accumulators at the east end.

The base top's first ECO round (one DRT-1231 stop on a scan enable pin of the crossbar and a repeat) was not clean by its judge, and nor was its second:

.. code-block:: text

   eco_judge: not clean (fast hold -7.2 ps, 2 electrical violations, 2 slew), the next round runs
   eco: 2 clock buffers added for 2 leaves                       (second round)
   eco_judge: slow setup 11.0 ps
   eco_judge: not clean (fast hold -14.4 ps), the next round runs

The second round's worst hold paths, read on its result with its own extraction at FF, are scan and data paths between neighbouring registers of the rebuild engine and the crossbar's member stage (``u_rebuild.failed_entry[4]`` to ``[5]`` -14.4 ps, ``u_crossbar.u_member.u_stage.skid_data[128]`` -13.5 ps), whose capture clock arrives 80.3 ps after the launch (448.9 against 368.6 ps). This is the same effect as in r11 and r12: the round's clock step put copies of a slow leaf's buffer beside its far registers, and the repair before the route did not see the new arrivals. The third round, which repairs setup before its route and ends without the threshold voltage pass, repaired hold and slew but left setup short:

.. code-block:: text

   eco_judge: fast hold 5.2 ps
   eco_judge: 0 pins over the slew limit
   eco_judge: slow setup -12.5 ps
   eco_judge: not clean (slow setup -12.5 ps), the next round runs

The fourth and last round, a slew round that ends with the threshold voltage pass, met setup but left hold and slew short by its own extraction, and it becomes the stage's result without a judge, as the stage is written:

.. code-block:: text

   eco_vt: setup -22.0 ps, hold -2.3 ps before
   eco_vt: 17 cells swapped for setup, setup 14.8 ps, hold -2.3 ps
   eco_vt: 2 cells swapped for slew, 2 pins over the limit
   eco_vt: setup 14.8 ps, hold -2.3 ps after

The round's last extraction and the base top's sign-off run that was to follow it ended with the session, unfinished. By the extraction above that run would have failed hold and electrical.

Final top
---------

The final top was placed on the second final slice views, and its detailed route left 3 violations for the ECO stage. Its first ECO round copied 2 clock buffers for one leaf, and after its route it was not clean:

.. code-block:: text

   eco_vt: setup -76.6 ps, hold -32.7 ps before
   eco_vt: 67 cells swapped for setup, setup 17.2 ps, hold -32.7 ps
   eco_judge: not clean (fast hold -32.7 ps, 1 electrical violations, 1 slew), the next round runs

The hold paths of this round were not read. Its second round ended with the session, unfinished.

The build folder did not survive into the next session, so no top of this run has an ECO result, a sign-off run, flat timing, a scan shift simulation or hand-off views, and compare-revisions and the reset simulation were not run on the current RTL. Run r15 builds both revisions again.
