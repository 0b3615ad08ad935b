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

  The round's judge (15:45) found it not clean, and the stage went on to its second round:

  .. code-block:: text

     eco_judge: slow hold 10.1 ps
     eco_judge: fast hold -8.3 ps
     eco_judge: 13 pins over the slew limit
     eco_judge: slow setup 28.5 ps
     eco_judge: 0 routing violations in 5_route_drc.rpt
     eco_judge: not clean (fast hold -8.3 ps, 13 electrical violations, 13 slew), the next round runs

  The 13 pins are between 322.8 and 327.8 ps against 320 ps.

- Final top: global route with no overflow (14.39% of the tracks), detailed route ended at its twelfth iteration with 3 violations (15:15).

Both ECO stages stopped in their repair sessions, the final top's first round at 15:39 and the base top's second at 15:49, on the same error (the base top's lines):

.. code-block:: text

   eco: 18 clock pins matching u_rebuild.rbm_row*/CLK repaired with 25 ps more hold margin
   [ERROR FLW-0955] eco: no timing pin for the copied clock's load u_crossbar.u_member.u_stage.skid_data\[126\]$_DFF_P_/CLK
   Error: eco.tcl, 620 FLW-0955
   make[1]: *** [Makefile:345: top-eco] Error 1

So ``make signoff`` ended with a failure in both revisions, after the slices' sign-off runs and before the tops' (``umber_rrs-V: make top-eco failed, so the top's sign-off run and the checks after it did not run``). This record's earlier update had both stages still running, which was wrong: their logs had already stopped.

Second pass
-----------

Each round's clock step copies the buffer of a slow leaf beside its far registers, and since commit 1f87b71 the registers moved to a copy get 30 ps more hold margin. The step keeps their clock pins by their odb names, which for a bit of a Yosys register keep the escapes of its brackets (``skid_data\[126\]$_DFF_P_``). eco.tcl escaped the brackets of each name once more before ``get_pins``, so no pin matched. The base top's first round had copied no clock buffer, and no earlier top round had run with that margin, so the line had not met such a name before. On the base top's database the old lookup finds no pin and the new one, which escapes only bare brackets, finds the register's clock pin. Commit 154a360 mends it.

The round keys cover eco.tcl, so every ECO round of both levels would have run again. The fixed line runs only for registers moved to a copied clock buffer, and the logs of all four slice rounds and of the base top's first round have none (``eco: 0 clock buffers added for 0 leaves``, or copies that drive only clock buffers), so those rounds give the same result with the fixed script. Their ``round.key`` files and the slices' stage digests were written again with the Makefile's own key function, after it had given back the old keys from the old script. The clone was pulled to 154a360 and ``make signoff VARIANT=V SIGNOFF_ARGS=--record`` started again in both revisions at 17:33. The base top's first round was kept and judged again with the same figures, and its second round started.

At 17:41 the kernel killed the final top's first round in its detailed route (18 GB at 80% of the first pass) when the machine's 47 GB ran out, with the base top's second round routing beside it and both slices' sign-off runs compiling their testbenches. A 24 GB swap file was added to the machine (outside the project). The final revision's ``make signoff`` then waited only on its slice's sign-off run, which had passed 13 checks in 66 minutes on the loaded machine. That run was stopped, since the first pass had signed off the same slice database, and the final revision's ``make signoff`` was started again at 18:40, so that the slice's sign-off run went beside the top's ECO stage again.

Base top ECO stage, second pass
-------------------------------

The first round was kept. Each later round read the extraction of the round before it, so the figures below are the judge's, on each round's own extraction and route:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair before the route
     - Route
     - Setup at SS
     - Hold at FF
     - Slew
   * - 1 (slew, first pass)
     - 53 drivers resized, chains on the nets still over 288 ps
     - 0 violations
     - +28.5 ps
     - -8.3 ps
     - 13 pins over
   * - 2 (slew)
     - 1 clock buffer copied, 6 buffers in 5 chains, 10 hold buffers; 92 nets
     - 0 violations
     - +27.9 ps
     - -12.1 ps
     - clean
   * - 3 (setup)
     - 4 hold buffers; 23 nets
     - 0 violations
     - -6.9 ps
     - +4.7 ps
     - clean
   * - 4 (last slew)
     - 85 buffers in 66 chains, 4 hold buffers; 574 nets
     - 0 violations after 19 passes
     - +13.1 ps
     - -0.6 ps
     - clean
   * - 5 (last slew, the stage's result)
     - 16 buffers in 14 chains, 11 hold buffers; 164 nets
     - 0 violations after 14 passes
     - +11.5 ps
     - +2.8 ps
     - 1 pin at 346.6 ps

Every hold miss of rounds 1, 2 and 4 ends at a register of the crossbar's member stage (``u_crossbar.u_member.u_stage.skid_data``), which is clocked through its clock gate ``u_skid_gate`` and a gated branch of the tree. Read on round 2's database at FF, its clock arrives at 474.3 ps by the early path, against 381.1 ps at the soft port's output register that launches the scan path into it:

.. code-block:: text

   332.2 ^ clkbuf_leaf_3_core_clk_centre_arm_net_0/Y (BUFx24_ASAP7_75t_L)
   380.1 ^ u_crossbar.u_member.u_stage.u_skid_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   396.9 ^ clkbuf_0_u_crossbar.u_member.u_stage.skid_clock/Y (BUFx24_ASAP7_75t_L)
   418.6 ^ clkbuf_2_1_0_u_crossbar.u_member.u_stage.skid_clock/Y (BUFx24_ASAP7_75t_L)
   474.2 ^ eco_clock_buffer_0/Y (BUFx24_ASAP7_75t_L)
   474.3 ^ u_crossbar.u_member.u_stage.skid_data[124]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The second round copied that leaf's buffer (``eco_clock_buffer_0``) beside ``skid_data[124]`` and ``[126]``, which made their clock about 10 ps later, and its hold repair, which judges the copy's nets by placement estimates, added no buffer on the scan path into ``skid_data[124]``, although those pins had 30 ps more margin. After the route that path missed by 12.1 ps. The third round repaired it from the routed extraction. In the fourth round's result the worst path is ``u_slice2/dsp_data[125]`` into ``skid_data[126]/D`` (-0.6 ps, capture clock 550.4 ps). The fifth round (20:17 to 21:11) repaired it. Its judge found one pin over the slew limit by the flow's own extraction (``_24749_/A1``, 346.6 ps against 320 ps), so the round was not clean, and as the stage is written its result is the stage's and sign-off decides.

Final top ECO stage
-------------------

The first round ran from 18:42 to 20:09. Before its route it copied 2 clock buffers for one leaf, put 88 buffers in 57 chains and 225 hold buffers, and routed 1,133 nets. Its threshold voltage pass took setup from -76.6 to +17.2 ps, and hold from -32.7 to -24.5 ps at FF, with 1 pin over the slew limit, so it was not clean. The second round (20:10 to 21:02) added 9 hold buffers and 6 buffers in 4 chains, routed 84 nets to 0 violations, and was clean, so it ended the stage:

.. code-block:: text

   eco_judge: slow hold 13.7 ps
   eco_judge: fast hold 5.0 ps
   eco_judge: 0 pins over the slew limit
   eco_judge: slow setup 17.1 ps
   eco_judge: 0 routing violations in 5_route_drc.rpt
   eco_judge: clean, the rounds after this one are left out

.. figure:: images/umber_rrs-final-r16-eco.png

   Final top of r16 after its ECO stage.

Sign-off and the project's checks
---------------------------------

Both ``make signoff`` runs ended with a failure, from their own checks and, in the base revision, from the top's sign-off run. Their sign-off results:

.. code-block:: text

   SIGNOFF PASS umber_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 132 s
           fail slew/func/SS: 1 pins over; worst _24749_/A1 0.3466 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _24749_/A1 0.3466 ns (at most 0.32)
   SIGNOFF FAIL umber_rrs-base (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS umber_slice-final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS umber_rrs-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The failing pin ``_24749_/A1`` reads 310.9 ps at TT and 292.8 ps at FF. It is the far end of net7576, which the buffer ``place7586`` (BUFx2_ASAP7_75t_SL, at x = 400.8 um) drives from 121 um away; the fifth round's threshold voltage pass swapped one driver for slew and left this pin over the limit. The base top's sign-off run read setup at +11.5 ps and hold at +1.0 ps, and the final top's at +16.4 ps and +4.5 ps. ``--record`` wrote every level's rows of runs/signoff.csv; the slices' figures did not change.

Flat timing (``make flat-timing``, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Revision
     - func, SS setup / hold
     - func, FF setup / hold
     - shift, SS setup / hold
     - shift, FF setup / hold
   * - base
     - +11.5 / +17.4
     - +401.4 / **-3.5**
     - +404.9 / +26.0
     - +745.9 / +5.3
   * - final
     - **-1.7** / +5.0
     - +391.7 / +5.0
     - +434.2 / +24.7
     - +733.9 / +5.1

The base revision's miss is ``u_slice2/u_dispatch.dsp_data[123]`` into ``u_crossbar.u_member.u_stage.skid_data[124]/D``, whose clock arrives through the member stage's clock gate and ``eco_clock_buffer_0`` at 553.0 ps, against 410.5 ps at the launching register inside slice 2. The final revision's miss runs from ``u_slice0/u_dispatch.main_entry[5]`` out of slice 0, through the top's request logic (``place8135``, ``place8134``, ``_19123_`` to ``_19128_``) and back into slice 0 through a hold buffer on its input (``u_slice0/hold5813``, 128.5 ps) to the enable of ``u_dispatch.u_main_gate``. Both stand in signoff/pending.

The scan shift simulations passed at all four levels (slices eight chains of 523 to 524 and of 557 to 558, tops nine chains with 5,184 and 5,468 shift cycles), the four-state reset simulation passed in both revisions (223 cycles), and the clock reports of both levels were written. ``make compare-revisions`` then passed (``umber_slice: compare_revisions: PASS, 760 pins, 6 macros``, ``umber_rrs: compare_revisions: PASS, 2826 pins, 6 macros``).

Hand-off
--------

``make handoff VARIANT=base`` ran from r16's databases in 5 minutes and wrote all thirteen files of each level (at the top ``umber_rrs.gds``, ``.lef``, ``_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``.v``, ``.pg.v``, three SPEF files, ``_func.sdc``, ``_shift.sdc`` and ``.pins`` with 2,826 pins). The top's views were written from the fifth ECO round's database, which is not signed off. ``write_timing_model`` raised no ORD-2018 at any corner (each corner's run raised 2,848 check values by the derates), and the new Liberty clock check passed at every corner:

.. code-block:: text

   liberty_clocks: 1 ahb_* pins without a timing group: ahb_htrans[0]
   liberty_clocks: PASS, 89 of 90 ahb_* pins timed by 144 groups, all on hclk, in .../umber_rrs_fast.lib

``make handoff VARIANT=final`` then wrote all thirteen files of each level from the signed-off databases, with the same result of the Liberty clock check (89 of 90 ``ahb_*`` pins timed, all on ``hclk``).

Sixth round on the base top
---------------------------

Commit 5b383a8 adds a sixth round of the same kind after a fifth that is not clean. It was run on the base top's fifth round with the Makefile's own round and judge functions (21:37 to 22:35), beside the sign-off runs above. Before its route it copied one clock buffer, put 4 buffers in 3 chains and 23 hold buffers, and routed 125 nets; the route stopped at its 25th pass with one violation. Its judge:

.. code-block:: text

   eco_judge: fast hold 0.3 ps
   eco_judge: 0 pins over the slew limit
   eco_judge: slow setup 30.5 ps
   eco_judge: 1 routing violations in 5_route_drc.rpt
   eco_judge: not clean (fast hold 0.3 ps, 1 routing violations), the next round runs

   violation type: Metal Spacing
           srcs: obstruction:  obstruction:  obstruction:  net:fail_record\[16\]
           bbox = (290.4840, 111.5240) - (290.5020, 111.5410) on Layer M3

As the stage is written, the fifth round's result stays. The judge's last line reads ``not clean ... the next round runs``, because its message does not know that the sixth round is the last.

``make signoff VARIANT=base SIGNOFF_ARGS=--record`` then ran again in the clone pulled to ef95259 (22:38 to 00:01), with the stage's digest removed so that the stage's changed recipe ran. Every round was kept by its key and judged again, and the stage ended as committed:

.. code-block:: text

   /var/cache/.../build/umber_rrs_eco6: kept, its start and settings are unchanged
   eco_judge: not clean (fast hold 0.3 ps, 1 routing violations), the next round runs
   umber_rrs: the sixth ECO round is not clean, the fifth round's result stays
   SIGNOFF PASS umber_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  electrical   11 of 13 items passed, 107 s
   SIGNOFF OPEN umber_rrs-base (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures equal those of the second pass, so runs/signoff.csv did not change. Flat timing read the same four pairs (hold -3.5 ps at FF in func), both scan shift simulations and the reset simulation passed again, and ``make signoff`` ended with a failure from flat timing.

Open after this run
-------------------

- The base top's slew pin, and flat timing in both revisions, stand in signoff/pending.
- Release 1.0 is not made.
