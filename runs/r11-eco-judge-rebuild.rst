r11: clean rebuild, and a top ECO stage that ends at its first clean round
===========================================================================

Run r10's build folder was lost with its machine, as r9's had been. This run rebuilds both revisions once more from a clean clone of commit 2eb36da at the Makefile's 8 threads a flow: ``make signoff VARIANT=base SIGNOFF_ARGS=--record`` started at 20:52, and the final revision's slice followed once the base slice was placed (21:06), by a script outside the repository that runs ``make slice-abstract VARIANT=final`` and then, once the base top is placed, ``make signoff VARIANT=final SIGNOFF_ARGS=--record``. The tops' netlists were synthesized beside the slices (``make top-synth`` for both revisions), since they need no slice view.

Why the top's stage changed
---------------------------

A whole ``make signoff`` of one revision took about 15 hours in runs r7 to r10 at 8 threads: 2 h 40 min for the slice to its views, 1 h 15 min for the top to global route, about 3 hours for the top's detailed route and four ECO rounds of about 2 hours each, then the top's sign-off run. The machine's working day is 8 hours, and each of the last two started on a new machine with an empty build folder, so no top has reached its sign-off run since r9. Three changes, each from an earlier run's figures, shorten the top's part:

- The ECO stage ends at the first round that is clean by its own extraction and route (commit 3c09e1f). ``flow/scripts/eco_judge.tcl`` reads the round's 6_final database with the parasitics that the round's last session extracted, once a corner before and after the constraints as ``parasitics.tcl`` does, and writes ``eco_clean.txt`` only if setup and hold slack are at least 1 ps at both corners, ``report_check_types`` lists no slew, capacitance or fanout violation, and the round's route report holds no violation. The Makefile then moves that round's folder to ``build/umber_rrs_eco`` and leaves the later rounds out.
- The first round repairs hold and slew before its route and setup after it by threshold voltage alone, as the third and fourth rounds do (commit 4fcbac6). The routed tops of r7 read -50.5 ps setup; the threshold voltage pass of r9's third rounds took -54.1 ps and -10.5 ps to +5.1 and +7.9 ps without moving a wire; and each setup repair before a route had moved the slice link loop (``dsp_tag`` to ``dsp_ready``) by 77 to 170 ps. The round that repairs setup before its route is now the second, which runs only if the first is left short.
- The top's first detailed route stops at its twelfth iteration (was 25), since r7's routes stood at two violations from the twelfth to the 25th at about 1.5 minutes an iteration and the ECO round's route cleared both. The ECO rounds' routes keep 25 iterations (commit b478a96), since r9's last round reached 0 only in its twentieth.

The judge on the slice's rounds
-------------------------------

The judge's first run, on the base slice's first ECO round of this run, crashed in OpenSTA's slew violation count, which needs the checks that ``report_check_types`` sets up. With that report run first (commit 8fa574f) it read both of the slice's rounds (``make slice-eco-judge ECO_JUDGE_FOLDER=...``). The first round is its bad case: it must not be clean.

.. code-block:: text

   first round (umber_slice_eco1)            second round (umber_slice_eco)
   eco_judge: slow setup -2.3 ps             eco_judge: slow setup 1.8 ps
   eco_judge: slow hold 9.9 ps               eco_judge: slow hold 10.5 ps
   eco_judge: fast setup 103.1 ps            eco_judge: fast setup 103.1 ps
   eco_judge: fast hold 1.3 ps               eco_judge: fast hold 2.7 ps
   eco_judge: 0 lines VIOLATED in            eco_judge: 0 lines VIOLATED in
     report_check_types                        report_check_types
   eco_judge: 0 pins over the slew limit     eco_judge: 0 pins over the slew limit
   eco_judge: 0 routing violations in        eco_judge: 0 routing violations in
     5_route_drc.rpt                           5_route_drc.rpt
   eco_judge: not clean (slow setup          eco_judge: clean, the rounds after
     -2.3 ps), the next round runs             this one are left out

The second round's file ``eco_clean.txt`` was removed again afterwards, so that the slice's folder is as the Makefile made it. The slice's own stage keeps its two rounds: its sources, and with them its digest, are unchanged.

Slices
------

The base slice repeated run r10 stage for stage: detailed route 13,241, 2,695, 2,302, ... violations; the ECO stage's first round read -17.1 ps setup at SS and -6.4 ps hold at FF by its own extraction and left -2.3 ps and +1.3 ps; the second round stopped once on DRT-1231 and was repeated by the stage, as in r6 and r10, and left +1.8 ps setup and +2.7 ps hold. One round of the slice took about 37 minutes (extraction 1, repair and route 30, final report and GDS 4, extraction 2).

The base slice's whole sign-off run beside the top's flow ended with ``SIGNOFF PASS umber_slice-base: 27 passed``, with r6's and r10's figures (setup +1.531 ps, hold +2.834 ps, 22,055 cells at synthesis). Its ``--record`` wrote 18 figures to the clone's ``runs/signoff.csv``, equal to those committed, so the file is unchanged. The final slice's views were written at 00:11; its run (``make signoff VARIANT=final SIGNOFF_ARGS=--record``, beside its top's flow) ended with ``SIGNOFF PASS umber_slice-final: 27 passed`` (setup +5.252 ps, hold +6.129 ps, 23,853 cells), again r10's figures.

Tops
----

The base top's detailed route began at 00:32, 42 minutes after the slice's views, with r10's tree and global route figures (3,243 hold buffers at the tree, no overflow). Its global route used 23.0% of M2, 12.2% of M3, 23.7% of M4, 6.8% of M5, 19.3% of M6 and 0.2% of M7 over the whole die, the slices' area included. The route's iterations repeat r10's: 17,289 violations in 24 min 32 s, 5,160 in 33 min 34 s. The final top's route began at about 01:07 and counted 17,830 in its first iteration (26 min 55 s). The two routes' peaks were 17.3 and 16.8 GB so far, beside the final slice's sign-off run.

At 02:29 the base top's route had counted 17,289, 5,160, 4,497, 769, 203, 52, 24, 15 and 15 violations in its first nine iterations, r10's sequence, and the final top's 17,830 and 4,902 in its first two. The routes, the tops' ECO stages with the changes above, their sign-off runs and flat timing had not ended at this landing; the session's end stops them.

Second working day
------------------

The machine and its build folder survived into the next working day, so the run went on from the tops' global routes, whose detailed routes had been stopped with the session. A dry run of ``make -n signoff`` was used to see what the Makefile would do next. Because the recipe calls ``make``, GNU make ran its shell line, which started the base slice's sign-off run and emptied that run's folder, and the run was stopped. The base slice's sign-off run was then repeated beside the base top's flow (``make signoff VARIANT=base SIGNOFF_ARGS=--record``, from 03:18). It ended ``SIGNOFF PASS umber_slice-base: 27 passed`` with the same figures, and its ``--record`` left ``runs/signoff.csv`` unchanged. The final top went on through ``make top-eco VARIANT=final``, since its slice's sign-off run had already passed on the same sources.

Both routes were started again from ``5_1_grt.odb`` and repeated the first day's counts as far as those had gone:

.. code-block:: text

   base   17289 5160 4497 769 203 52 24 15 15 5 4 4 4   2 h 35 min, peak 17.2 GB, 4 spacing violations
   final  17830 4902 4707 537 130 23 6 6 2 2 2 2       2 h 04 min, peak 19.0 GB, 2 violations

The flow's report of each routed top (its own mode, with scan enable left free) reads the worst setup path from ``scan_en`` into the fabric's flip-flops (base ``u_ahb.ahb_hrdata[10]`` at -35.4 ps, final ``u_ahb.request_address[1]`` at -39.2 ps). That is the bound on scan enable at a 0 ps budget, a path that neither of sign-off's modes has. The judge would have read it as a setup miss on any round that the threshold voltage pass leaves it on, so ``eco_judge.tcl`` now reads setup with scan enable held low, as sign-off's functional mode does (commit 5acf3d2). Hold, slew, capacitance and fanout are read as before, in the flow's mode. On the slice's two rounds the judge gave the figures above again, not clean at -2.3 ps and clean at +1.8 ps.

First ECO round on the tops
---------------------------

Both tops ran the first round of commit 4fcbac6 as the Makefile gives it. Hold and slew were repaired before the route and setup after it by threshold voltage, and the judge then read the result:

.. code-block:: text

   final: eco: 38 drivers resized for slew, 23 nets still with pins over 288.0 ps with their extracted wires
          [INFO RSZ-0032] Inserted 235 hold buffers.       eco: 1025 nets to route
          route 4438 379 251 9 3 3 1 ... 1 (25 iterations)
          eco_vt: 47 cells swapped for setup, setup 7.7 ps, hold 1.7 ps
          eco_judge: not clean (4 electrical violations, 4 slew, 1 routing violations), the next round runs
   base:  eco: 2 clock buffers added for 1 leaves
          eco: 49 drivers resized for slew, 28 nets still with pins over 288.0 ps with their extracted wires
          [INFO RSZ-0032] Inserted 154 hold buffers.       eco: 855 nets to route
          route 6511 503 358 21 3 3 0
          eco_vt: 40 cells swapped for setup, setup 20.3 ps, hold -52.2 ps
          eco_judge: not clean (fast hold -52.2 ps, 11 electrical violations, 11 slew), the next round runs

Setup was met on both tops after the threshold voltage pass, with the slice link loop in place, so the change of commit 4fcbac6 did what it was for. Neither round is clean. The causes were read from the rounds' databases:

- Slew. Every pin left over the 320 ps limit (4 on the final top at 322 to 344 ps, 11 on the base top at 322 to 352 ps) is on a net whose driver the round had resized from BUFx3 to BUFx16f and whose loads stand 110 to 200 um away. The step judged the resized drivers on their old extracted wires, where they read under 288 ps, but the route gave those nets new wires. Ten of the base top's pins are loads of one net (``net7635``, 13 loads about 115 um west of its driver). The step now gives such a pin a chain as well, when it is more than ``ECO_SLEW_STEP`` (70 um) from its driver (commit 4a491a3). Its selection was run on a copy of the final top's round result up to the chains (``eco: 2 pins more than 70 um from their driver take a chain although resized under 288.0 ps``, 13 buffers in 10 chains), and the session was stopped before its route.
- Base hold. The round's clock slew step copied the leaf buffer of the rebuild engine's skid registers (``clkbuf_4_12__f_u_rebuild.u_rebuilt_stage.skid_clock``, at x 454 um, with registers from x 318 to 380 um) into two copies beside the far registers, on the leaf's own input net. The copies then hang on about 150 um of that net, read 246 and 300 ps of input slew, and ``eco_clock_buffer_1`` takes 135.1 ps at FF. The hold repair had judged the copies by placement estimates, so the scan path from ``u_crossbar.g_soft[0].u_port.u_stage.out_data[68]`` to ``u_rebuild.u_rebuilt_stage.skid_data[127]/SI`` came out of the route at -52.2 ps (also -42.9 and -13.5 ps on two more). This is not fixed.
- Final route. One M3 spacing violation between ``fail_record[20]`` and the obstruction of the ring at slice 2's north edge (295.09, 111.52 um) stood alone from the route's seventh count to its last.

The second round of the stage as it then stood repairs setup before its route, which neither top needed. The Makefile's second top round is now a slew round too, and the setup round is the third (commit 4a491a3). Both stages were stopped in their second rounds at about 07:40, since no round could end before this landing. Their first rounds' folders (``umber_rrs_eco1``) stay in the build, but the stage starts again from its first round, because it writes its digest only at its end and ``eco.tcl`` has changed. The slice's ECO digest also covers ``eco.tcl``, so the slices' ECO stages run again too, although the new step runs only in the top's slew rounds.

The new second round was then tried outside the Makefile, on copies of both first rounds' results, with the Makefile's slew round settings and commit 4a491a3's ``eco.tcl``, at 8 threads for the final top and 6 for the base top. Both trials were stopped in their routes at this landing, so their results are not known:

.. code-block:: text

   final: eco: 9 drivers resized for slew, 8 nets still with pins over 288.0 ps with their extracted wires
          eco: 2 pins more than 70 um from their driver take a chain although resized under 288.0 ps
          eco: 13 buffers in 10 chains inserted along long wires
          [INFO RSZ-0032] Inserted 46 hold buffers.        eco: 232 nets to route
          route 1498 after its first iteration (20 min), stopped in its second
   base:  eco: 7 drivers resized for slew, 5 nets still with pins over 288.0 ps with their extracted wires
          eco: 7 pins more than 70 um from their driver take a chain although resized under 288.0 ps
          eco: 11 buffers in 8 chains inserted along long wires
          [INFO RSZ-0046] Found 22 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 32 hold buffers.        (hold -52.2 ps, +5.0 ps by the estimates)
          eco: 210 nets to route, stopped in its first iteration

The final top's routed layout (before its ECO stage):

.. image:: images/umber_rrs-final-r11-route.png

What was not run
----------------

- No top ECO stage reached a clean round, so no top sign-off run, flat timing, top clock report, top scan shift simulation, compare-revisions of the tops or hand-off of the tops has run.
- The new slew chain rule ran only up to its chains on a copy of one database. Its route and effect are not known.
- The rounds' judge figures are the flow's own extraction (OpenROAD's RC extraction with the platform's rules), not sign-off's.
