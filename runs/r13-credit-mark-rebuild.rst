r13: the credit mark laid out again
===================================

Commit 40cc9c6 changed the slice's RTL: each ingest lane now marks a host header as sent against a credit only when ``ch_admit`` was high at an edge before the one that took it, and only a marked header may take a credit's buffer. Every layout of the earlier RTL was therefore out of date, and the machine was new, so this run rebuilt both revisions from a clean clone of 40cc9c6 at 8 threads a stage. The views' commits da41c11 and 70b9688 were pulled into the clone before the slices' views were written, and the testbench of commit 25b844f was not (the slices' sign-off runs below ran the bench of 40cc9c6).

.. code-block:: text

   make signoff VARIANT=base SIGNOFF_ARGS=--record
   make slice-abstract VARIANT=final        (once the base slice was placed)

First pass
----------

Both slices reached their views in about two hours and their sign-off runs failed one check each. The size check passed on both with the new limits (22,022 and 24,041 cells at synthesis against 22,000 planned, within the check's 1.5 times). It also passed on both tops' synthesized netlists, read with ``signoff run signoff/umber_rrs.toml -D variant=X --only size`` (18,365 and 19,157 cells against 17,000, the slices' cells not counted).

.. code-block:: text

   umber_slice-base
   FAIL  clocks       9 of 10 items passed, 732 s
           fail port_skew/func/SS/core_clk: 0.071642 ns (at most 0.0588), u_dispatch.second_data[99]$_DFF_P_/CLK at 0.4459, mean 0.3743; 83 of 734 port registers over
   SIGNOFF FAIL umber_slice-base (not signed off): 26 passed; failed: clocks

   umber_slice-final
   FAIL  slack        35 of 36 items passed, 1712 s
           fail setup/func/SS: -0.020707 ns (at least 0), u_sequencer.status_entry_q[2]$_DFF_P_/QN to u_sequencer.g_group[8].u_group.u_gate.u_icg/ENA; 4 of 9634 endpoints miss, by 0.04069 ns in all
   SIGNOFF FAIL umber_slice-final (not signed off): 26 passed; failed: slack

.. list-table:: First pass, sign-off figures
   :header-rows: 1

   * - Slice
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Power (mW)
   * - Base
     - +4.4
     - +4.9
     - 3,615.3
     - 38.9
   * - Final
     - -20.7
     - +4.4
     - 3,907.9
     - 39.6

.. figure:: images/umber_slice-base-r13-first-pass.png

   Base slice after the first pass's ECO stage: the staging banks as two facing pairs, the context and retry tables at the link corner (north east), the channel pins on the south edge.

**Port skew of the base slice.** The sign-off run's clock arrivals of the slice's port registers, grouped by port, put the link output stage apart from the rest: ``dsp_data`` 424.3 to 440.7 ps and ``dsp_tag`` 428.6 to 435.4 ps, against about 350 ps for the other ports' registers. Those registers sit behind the output stage's clock gates, whose clock pins hung on leaf buffers (``clkbuf_leaf_7_core_clk_trunk_net_3`` at 252.9 ps at SS in the flow's extraction), so the gate and its own two buffer levels came on top of a full leaf arrival. The flow's gate balance step only delayed gates that are early. Runs r6 and r11 passed the same check at 54.9 ps, 3.9 ps inside the window, so the tree had little to spare before this change. The step now moves the clock pin of a late gate of port registers one buffer up the tree at a time, while that brings its registers nearer the free registers' mean (commit 7cffb0a). Gates of inner registers are left where they are, because an early trial that climbed every late gate loaded the upper tree and moved every register below it. On this run's clock tree database, read with placement parasitics:

.. code-block:: text

   gate_balance: u_dispatch.u_main_gate.u_icg, 137 registers (137 at ports), 79.1 ps late, 2 levels up, now -8.9 ps
   gate_balance: u_dispatch.u_second_gate.u_icg, 137 registers (3 at ports), 85.4 ps late, 2 levels up, now 4.7 ps
   gate_balance: u_sequencer.g_group\[6\].u_group.u_gate.u_icg, 64 registers (2 at ports), 39.7 ps late, 1 levels up, now -10.8 ps

**Setup of the final slice.** The second ECO round read -17.0 ps after the first round's route, repaired it to +5.4 ps by its estimate, and routed 20 nets and 23 of their neighbours. Sign-off then read -20.7 ps on the clock gate enables of the sequencer's entry groups. The top's rounds had met the same effect (run r8), and the top's answer, a threshold voltage pass on the round's own extraction after its route, is now also the last step of the slice's second round (commit 7cffb0a).

Second pass
-----------

Both slices were started again from their clock trees at 06:24 with commit 7cffb0a, and the tops' flows, which had reached placement with the first pass's views, were stopped.

At the gate balance step of the clock tree stage both slices moved the late gates of their port registers, read with placement parasitics:

.. code-block:: text

   umber_slice-base
   gate_balance: u_dispatch.u_main_gate.u_icg, 137 registers (137 at ports), 73.6 ps late, 2 levels up, now -8.9 ps
   gate_balance: u_dispatch.u_second_gate.u_icg, 137 registers (3 at ports), 80.5 ps late, 2 levels up, now -0.3 ps
   gate_balance: u_sequencer.g_group\[6\].u_group.u_gate.u_icg, 64 registers (2 at ports), 33.3 ps late, 1 levels up, now -8.7 ps

   umber_slice-final
   gate_balance: u_dispatch.u_main_gate.u_icg, 137 registers (137 at ports), 27.7 ps late, 1 levels up, now 0.5 ps
   gate_balance: u_dispatch.u_second_gate.u_icg, 137 registers (1 at ports), 39.4 ps late, 1 levels up, now 6.3 ps
   gate_balance: u_ingest.g_lane\[2\].u_lane.g_slot\[0\].g_position\[0\].u_gate.u_icg, 32 registers (1 at ports), 37.3 ps late, 1 levels up, now -5.4 ps
   gate_balance: u_sequencer.g_group\[2\].u_group.u_gate.u_icg, 96 registers (1 at ports), 29.7 ps late, 1 levels up, now -20.7 ps
   gate_balance: u_sequencer.g_group\[9\].u_group.u_gate.u_icg, 96 registers (2 at ports), 44.0 ps late, 1 levels up, now -3.3 ps
   gate_balance: u_sequencer.g_group\[2\].u_group.u_gate.u_icg, 96 registers, 19.4 ps early, 1 buffers of 37.6 ps, now -18.2 ps

After the route, the first ECO round's extraction (no derates) read the clock arrivals of the 722 registers that a probe script had found beside the slice's pins, scan paths left out:

.. list-table::
   :header-rows: 1

   * - Slice, after its route
     - Worst setup (ps)
     - Worst hold (ps)
     - Port registers' mean arrival (ps)
     - Farthest from the mean (ps)
   * - Base, first pass (sign-off, 6_final)
     - +4.4
     - +4.9
     - 367.5
     - 73.2 (``dsp_data``)
   * - Base, second pass
     - +2.4
     - -0.9
     - 370.7
     - 28.9 (``cfg_rdata[8]``)
   * - Final, second pass
     - -25.8
     - -2.5
     - 413.0
     - 42.7 (``dsp_data[35]``)

The first pass's row is read from its sign-off run's own arrivals, with derates. The second pass's slack is before its ECO stage, which repairs it.

The base slice's ECO stage ended with the threshold voltage pass reading setup +6.7 ps and hold +5.3 ps by its own extraction (no cell swapped), and the final slice's with +5.6 ps and +4.9 ps.

.. code-block:: text

   umber_slice-base
   PASS  clocks       10 of 10 items passed, 1207 s
   PASS  slack        36 of 36 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 1834 s
   SIGNOFF PASS umber_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   port_skew/func/SS/core_clk: 0.027445 ns (at most 0.0588), u_reread.rr_cmd[239]$_DFFE_PP_/CLK at 0.3375, mean 0.365; 0 of 734 port registers over

.. list-table:: Base slice, sign-off
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup at SS (ps)
     - +4.4
     - +5.0
   * - Hold at FF (ps)
     - +4.9
     - +5.3
   * - Port skew at SS (ps, limit 58.8)
     - 71.6
     - 27.4
   * - Clock slew at TT (ps, limit 60)
     - not read
     - 42.7
   * - Cell area (um2)
     - 3,615.3
     - 3,652.2
   * - Power (mW)
     - 38.9
     - 38.9

The project's own checks on the second pass: ``make scan-sim SCAN_STAGE=6_final`` passed on the base slice (eight chains of 523 to 524 flip-flops, 1,176 shift cycles, no wrong bit), and ``make reset-sim`` passed in both revisions (223 cycles, no unknown control output).

The final slice passed too, with its run slowed by the final top's route beside it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6561 s
   SIGNOFF PASS umber_slice-final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   port_skew/func/SS/core_clk: 0.035587 ns (at most 0.0588), u_reread.rr_cmd[252]$_DFFE_PP_/CLK at 0.3645, mean 0.4001; 0 of 739 port registers over

Its sign-off figures are setup +4.9 ps at SS, hold +4.9 ps at FF, clock slew 54.6 ps at TT, 3,929.6 um2 of cells and 39.6 mW. Its scan shift simulation ran on the next day (below).

Top
---

The base top was started from its floorplan as soon as the base slice's views were written. It was placed and given its clock tree, where no gate of port registers was late, and its global route then stopped:

.. code-block:: text

   M2                 871023        212063           24.35%             1 /  0 /  1
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   violation type: Horizontal congestion
           srcs: net:rr_cmd[165] net:rr_cmd[163] net:rr_cmd[149] ... net:net11142
           comment: capacity:23 usage:24 overflow:1
           bbox = (95.1900, 1.1400) - (95.7600, 1.7100) on Layer -

One gcell of M2 in the strip of port buffers under slice 0, among the reread command pins of its third channel, is one track short after ``repair_design`` added 44 buffers and the incremental route ran. Runs r10 and r11 routed the same top with no overflow. The cause was not looked into in this run, and the base top has no route on the current RTL. The final top, started at 08:02 once the base top was placed again, routed globally with no overflow (worst setup -22.7 ps in the flow's own report, which leaves scan enable free) and went on through its detailed route, which stopped at its last allowed iteration (12) with 3 violations, to fill and GDS by 09:53, before the session's runs were stopped. The previous landing of this record said that it was still routing; the route's log shows otherwise.

Top views
---------

The top's hand-off views had stopped in run r12 on ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm`` in ``write_timing_model``. Trial databases were made in a separate folder for this: the slice to placement and to its clock tree, with views written from each, and the top to its floorplan and placement. ``abstract.tcl`` was run on the top's floorplan with the placed slice's views, and on the placed top with propagated clocks (the stage renamed ``4_test``) and the views of the slice's clock tree, whose clock pin carries clock tree path arcs. ``write_timing_model`` passed on both, writing 2,826 pins, so the error was not reproduced. It comes from something in the routed and repaired top that these databases do not have. The top's clock tree stage of the trial stopped on ``[ERROR RSZ-0060] Max buffer count reached`` in its repair, with the placed slice's views, and no routed top was made.

The same script first failed on the top with ``[ERROR STA-2201] get_property -object_type must be specified with object name argument`` once its inputs were timed from their own clocks (commit da41c11), because ``find_timing_paths`` gives one path a group and some of the top's inputs reach several groups. It now takes the first path with a clock (commit 70b9688). On the floorplan trial the slow view then raised the checks of the 55 ``ahb_*`` inputs, now timed from ``hclk``, by up to 5.1 ps, every other pin was unchanged, and every ``ahb_*`` pin and ``hresetn`` is related to ``hclk``. The slice's slow view from the new script is byte-identical to the old script's.

Final top
---------

The machine and the build folder lasted into the next working day, so the final top went on from its routed database. Its ECO stage ran from the clone at 7cffb0a, with ``make top-eco VARIANT=final -o top-route`` so that no earlier stage was looked at again. It took 2 hours 20 minutes for three rounds, and the judge's own extraction read:

.. code-block:: text

   round 1: not clean (fast hold -24.0 ps, 1 electrical violations, 1 slew, slow setup -7.3 ps), the next round runs
   round 2: not clean (fast hold -1.2 ps, slow setup -10.0 ps), the next round runs
   round 3: slow hold 14.9 ps, fast hold 4.1 ps, slow setup 7.8 ps, fast setup 196.4 ps
            0 routing violations in 5_route_drc.rpt
            clean, the rounds after this one are left out

.. code-block:: text

   signoff run signoff/umber_rrs.toml -D variant=final --record     (40 minutes)

   PASS  size         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS umber_rrs-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures (written to ``runs/signoff.csv``) are setup +7.8 ps at SS, hold +4.1 ps at FF, 3,428.2 um2 of the top's own cells, 430,598 um of wire and 182.8 mW. The clone has no lock to compare, so its lock check was not applicable; the lock check runs in CI. The picture is ``runs/images/umber_rrs-final-r13-eco.png``.

.. image:: images/umber_rrs-final-r13-eco.png

The project's own checks on the final revision:

- ``make scan-sim VARIANT=final SCAN_STAGE=6_final``: pass, eight chains of 557 to 558 flip-flops, 1,244 shift cycles, no wrong bit.
- ``make scan-sim-top VARIANT=final SCAN_STAGE=6_final``: pass, nine chains (eight of 2,667 to 2,670 flip-flops through the slices and one of 96 in the top), 5,468 shift cycles, no wrong bit.
- ``make top-clocks slice-clocks VARIANT=final``: ran; the reports were read for the slice's insertion delay (registers 209.7 to 263.0 ps at FF).
- ``make flat-timing VARIANT=final``: fails hold at FF in both modes. Setup passes in every pair.

.. code-block:: text

   flat timing, mode func, corner slow
   worst setup slack 6.2 ps, worst hold slack 14.9 ps
   flat timing: PASS
   flat timing, mode func, corner fast
   worst setup slack 377.6 ps, worst hold slack -5.5 ps
   flat timing: FAIL, negative hold slack
   flat timing, mode shift, corner slow
   worst setup slack 508.9 ps, worst hold slack 28.1 ps
   flat timing: PASS
   flat timing, mode shift, corner fast
   worst setup slack 775.9 ps, worst hold slack -5.5 ps
   flat timing: FAIL, negative hold slack

   u_slice3/rbq_row[4]$_DFFE_PN_  -> u_rebuild.rbm_row[4]$_DFFE_PP_   -5.5 ps
   u_slice3/rbq_row[3]$_DFFE_PN_  -> u_rebuild.rbm_row[3]$_DFFE_PP_   -2.2 ps
   u_slice3/rbq_row[1]$_DFFE_PN_  -> u_rebuild.rbm_row[1]$_DFFE_PP_   -2.0 ps
   u_slice3/rbq_row[16]$_DFFE_PN_ -> u_rebuild.rbm_row[16]$_DFFE_PP_  -0.8 ps

The launch runs through slice 3's clock arm and its own tree (432.3 ps to the register's clock pin); the capture through the top's east arm, whose leaf ``clkbuf_leaf_37_core_clk_east_arm_net_4_regs`` adds 118.2 ps (537.1 ps), with 15.0 ps of reconvergence credit. The top's sign-off run, which times the slice by its Liberty view, read no hold path under +4.1 ps, so it reads these paths at least 9.6 ps more optimistic than flat timing. A report of the same path on the ECO stage's database with the flow's own extraction and the slice's fast view (a probe outside the Makefile) read +17.7 ps:

.. code-block:: text

                          flow's extraction, view     flat timing (sign-off parasitics)
   slice 3 clock pin      215.4                       (inside the slice's tree)
   rbm_row[4]/D           537.4                       531.7
   leaf input slew        230.6 ps (63.6 fF net from clkbuf_2_0__f_core_clk_east_arm_net_4_regs)
   rbm_row[4]/CLK         520.0                       537.1
   slack                  +17.7                       -5.5

Most of the difference is in the capture clock: the east arm's leaf buffer is driven through a slow net, whose delay the two extractions read 17 ps apart. The launch through the slice's view arrives 5.7 ps later than through the slice's netlist. The r12 setup miss on slice 3's link loop is gone on this database. The miss stands in ``signoff/pending``.

Final top's hold round
----------------------

``make top-eco-hold VARIANT=final`` (commit 44509d4) ran one more ECO round from the signed-off database, in which the 18 clock pins of ``u_rebuild.rbm_row*`` got 25 ps more hold uncertainty during the hold repair. The repair found 31 endpoints short of its margins and inserted 48 hold buffers; 167 nets were routed again, and the route stopped at its 25th iteration with 2 violations. It took 52 minutes. The judge:

.. code-block:: text

   eco_judge: slow hold 15.1 ps
   eco_judge: fast hold 4.7 ps
   eco_judge: slow setup 7.8 ps
   eco_judge: 1 pins over the slew limit          (_25076_/B, 348.5 ps against 320 ps)
   eco_judge: 2 routing violations in 5_route_drc.rpt
              (M3 spacing of net7909 against slice 2's ring, at y = 111.524 um)
   eco_judge: not clean (1 electrical violations, 1 slew, 2 routing violations)

So the signed-off database stayed the stage's result. On the round's own database a probe read the ``rbm_row`` hold paths at FF with the flow's extraction at +40.6 to +52.2 ps (``rbm_row[4]`` +42.0 ps, from +17.7 ps), which is 24.3 ps more than before on the worst path of flat timing; flat timing itself was not run on it. Commit 3856ccb makes a hold round that is not clean go on with the last slew round of ``make top-eco`` on its result (``make top-eco-hold-slew``), and that round was started on the final top at 15:57; it had no result at this landing.

Base top's route
----------------

The base top's global route had stopped on one M2 gcell in the port strip under slice 0 (above). Its cells there were read on the clock tree database: between x = 88 and 104 um and below the slice (y < 3 um) the placement had 67 output and 34 input port buffers, and the clock tree stage added 205 hold buffers and 10 input buffers there; the hold chains that were read lie on paths from input ports to slice 0's pins. The reread command outputs' buffers sit 2 to 5 um west of their ports, so each of those bits crosses the gcell twice (slice pin to buffer, buffer to port). The strip between the die edge and a slice is about 2.5 um high, and the ring kept clear of M1 to M3 round each slice took 0.5 um of it.

Two changes were tried, each as a global route alone on a copy of the clock tree database at 4 threads: M2 keeping all its tracks (``set_global_routing_layer_adjustment M2 0.0``), and the ring narrowed to 0.3 um on the slices' south side. Both routed with no overflow; the second is local to the strip and was taken (commit 59c68ad). With it the base top's clock tree was made again from the placed database and routed globally:

.. code-block:: text

   M2                 875618        208143           23.77%             0 /  0 /  0
   globalroute__timing__setup__ws -6.85729      (flow's own mode, scan enable free)
   globalroute__timing__hold__ws   4.90832

The final top of this run was routed with the 0.5 um ring of 7cffb0a, so a rebuild from 59c68ad or later routes it again.

``make top-route VARIANT=base -o top-place`` was then started from the clock tree (the route settings' digest covers ``global_route.tcl``, so the clock tree stage ran again and gave the same tree). Its detailed route stopped at its last allowed iteration (12) with 3 violations, and fill and GDS followed (the whole stage from the clock tree took 1 hour 16 minutes). The flow's final report read setup -47.5 ps and hold -13.7 ps on its own extraction in its own mode, which leaves scan enable free; the ECO stage works from there. ``make top-eco VARIANT=base -o top-route`` was started at 15:32 and had no result at this landing.

.. image:: images/umber_rrs-base-r13-route.png

Hand-off views of the final revision
------------------------------------

``make handoff VARIANT=final`` ran on the signed-off final revision in 6 minutes and ended with every file present and not empty: at the top ``umber_rrs.gds``, ``.lef``, ``_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``.v``, ``.pg.v``, three SPEF files, ``_func.sdc``, ``_shift.sdc`` and ``.pins`` (2,824 pins: north 936, south 1,632, east 142, west 114), and the same thirteen files of the slice. ``write_timing_model`` wrote all three corners of the top with no ORD-2018; each corner's run raised 2,848 check values by the derates. In the fast view every timing arc of the 55 ``ahb_*`` pins is related to ``hclk``, and the slow view of a trial run before it read the same. So the error of run r12 did not come back on this routed and repaired top. Its cause is still not known: r12's database was lost with that machine, and this run changed neither the tool nor the script's call of ``write_timing_model``.

The same runs warned ``[WARNING STA-0138] clock arg 'NULL' clock not found`` twice in each corner's run. A probe showed that the paths from ``core_rst_n`` and ``hresetn`` into their synchronizers have no start clock, and that ``abstract.tcl`` then sets their input delay with a clock of ``NULL`` because it checks for an empty name only. Their margins are then read as for an unconstrained input, which they are, so the views are as they would be without the call; the script was not changed in this run, because a change would write the slices' views again.

The three SPEF files of each level are byte-identical copies of the sign-off run's SS, TT and FF parasitics, which are identical to each other.

Not run
-------

On the base top of the current RTL: its route to the end, the ECO stage, sign-off, flat timing, its scan shift simulation, ``make handoff`` and compare-revisions. On the final top, the sign-off and flat timing of a hold round (below).
