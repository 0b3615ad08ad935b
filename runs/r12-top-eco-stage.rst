r12: the tops' ECO stages on run r11's routed tops
=====================================================

This run went on from run r11's build folder, which survived on the same machine. Both slices were signed off in that build, and both tops had been routed (base 4 and final 2 violations after twelve iterations). The tops' ECO stages were run again from their first rounds with the slew chain rule of commit 4a491a3, as the Makefile gives them, at 8 threads each, side by side.

How the stage was started
-------------------------

The slice's ECO digest covers ``eco.tcl``, so ``make top-eco`` would have run both slices' ECO stages again first (about 75 minutes each, with a route peak of 13.4 GB beside two top routes of 19.7 GB). Every line that changed in ``eco.tcl`` since the slices' stages ran lies inside the slew step, which runs only where ``ECO_SLEW_RESIZE`` is 1, and only the top's rounds set it. The slices' rounds would therefore repeat exactly, so the tops' stages were started with the slices' stages and views held as they were:

.. code-block:: text

   make top-eco VARIANT=base -o slice-abstract -o slice-eco
   make top-eco VARIANT=final -o slice-abstract -o slice-eco

The slices' stages were not run again in this run, so their digests do not yet match the committed ``eco.tcl``, and the next ``make signoff`` of each revision runs them again.

A fault in the chain rule
-------------------------

Both first rounds stopped in their repair session, about six minutes in, on the new rule's first real use:

.. code-block:: text

   [ERROR STA-2204] get_property  is not an object.
   Error: eco.tcl, 499 STA-2204

The rule found a far pin again by a ``get_pins`` pattern made from its full name with its brackets escaped. Names that already carry escaped brackets (such as ``member_data\[108\]``) were escaped twice and matched nothing, and the empty result reached ``get_property``. The trial of r11 had run on other nets and had not met such a name. The pin is now found among its net's pins by its full name, and a name that is not on the net stops the round with its own message (commit 6cd1c46). Both stages were started again at 08:58.

Rounds
------

Both stages ended at a round that the judge read as clean, the base top at its third round (12:32) and the final top at its second (12:32). Each figure below is the flow's own extraction, read by ``eco_judge.tcl`` or the threshold voltage pass:

.. list-table::
   :header-rows: 1

   * - Round
     - Base top
     - Final top
   * - 1 (slew round), before its route
     - 2 clock buffers copied, 49 drivers resized, 50 far pins given a chain (76 buffers in 55 chains), 154 hold buffers, 939 nets to route
     - 38 drivers resized, 22 far pins given a chain (63 buffers in 45 chains), 235 hold buffers, 1,071 nets to route; the route stopped on DRT-1231 (``u_crossbar.g_hard[0].u_port.u_stage.out_data[97]/SE``) and the session was repeated with that net taken up
   * - 1, route and judge
     - 7,367, 798, 499, 32, 2, 2, 0 violations; 35 cells swapped, setup +5.6 ps, hold -22.8 ps at FF, 12 pins over the slew limit: not clean
     - 4,904, 419, 328, 16, 4, 4, 0 violations; setup +7.0 ps, hold -3.4 ps at FF, no pin over: not clean
   * - 2 (slew round), before its route
     - 4 drivers resized, 5 far pins given a chain (8 buffers), 243 hold buffers, 899 nets to route
     - 6 drivers resized, 6 far pins given a chain (8 buffers), 119 hold buffers, 405 nets to route
   * - 2, route and judge
     - 2,312, 192, 119, 0 violations; 27 cells swapped, setup +7.5 ps, hold +4.6 ps, 5 pins over: not clean
     - 1,256, 131, 111, 9, 4, 4, 0 violations; no swap, setup +7.2 ps, hold +4.6 ps, no pin over, no route violation: clean
   * - 3 (setup round), before its route
     - ``repair_design`` found the 2 nets of the 5 pins (2 buffers), no setup endpoint, 3 hold buffers, 23 nets to route
     -
   * - 3, route and judge
     - 258, 62, 48, 7, 6, 6, 0 violations; setup +7.5 ps, hold +4.8 ps, no pin over, no route violation: clean
     -

The base top's first-round hold miss has the cause found in run r11. The clock slew step again copied the leaf buffer of the rebuild engine's skid registers beside them on the leaf's 150 um input net, and the scan path from ``u_crossbar.g_soft[0].u_port.u_stage.out_data[68]`` into ``u_rebuild.u_rebuilt_stage.skid_data[127]/SI`` was short by 22.8 ps, with 220.8 ps of slew at ``eco_clock_buffer_1/A``. The second round repaired hold on the extracted result, as planned. Its 5 pins over the limit were on two nets whose drivers had not been over before the route (``net8179``, a BUFx2 with loads 50 to 107 um away, up to 437.4 ps, and ``net7394``, a BUFx3 driving ``u_slice3/cfg_wdata[10]`` about 210 um away, 350.0 ps). The setup round's ``repair_design`` buffered both on their extracted wires. The final top's first-round hold miss (-3.4 ps) was on channel inputs into slice 3 (``ch_data[485]`` and others), which the second round repaired.

The base top after its ECO stage:

.. image:: images/umber_rrs-base-r12-eco.png

Sign-off
--------

The first sign-off runs of both tops (``signoff run signoff/umber_rrs.toml -D variant=VARIANT -j 7 --record``, from 12:34) passed every check that had ended by 12:49 (placement, size, structure, design, grid, equiv, crossings, parasitics, corners, slack with all 36 items, macros, exceptions, clocks, constrained, lvs, sdc) and failed electrical alone, with 13 of 14 items passed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 300 s
           fail pending/*: nothing fails under the pending row umber_rrs:electrical: remove the row

A run of levels alone on the base top (``--only levels``, into a folder of its own) failed the same way on its pending row. Both rows were taken out of ``signoff/pending`` (commit 9184a8b), the two runs were stopped, and whole runs of both tops were started again at 14:36. Their result is not in this record at this landing.

The project's own checks on both repaired tops, run beside the first sign-off runs:

.. code-block:: text

   make scan-sim-top SCAN_STAGE=6_final   base: SCAN SIM PASS (nine chains, 5,168 shift cycles)
                                          final: SCAN SIM PASS
   make reset-sim                         both: FOUR STATE PASS: 223 cycles, no unknown control output
   make top-link-paths (6_final)          base: u_slice0/dsp_ready +40.79 ps, u_slice3/dsp_ready +19.95 ps (MET)

What was not run
----------------

- Flat timing, compare-revisions of the tops and the tops' hand-off views, which need the tops' sign-off runs.
- The slices' ECO stages with the committed ``eco.tcl`` (see above). The slices' sign-off runs of r11 stand.
- The judge's figures are the flow's own extraction, not sign-off's. Sign-off's slack passed on both tops in the stopped runs.

Whole sign-off runs
-------------------

The runs started again at 14:36 ended:

.. code-block:: text

   SIGNOFF PASS umber_rrs-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
     setup_slack_ns=0.000976 hold_slack_ns=0.005141 cell_area_um2=3429.4 power_mw=179.99
   SIGNOFF PASS umber_rrs-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
     setup_slack_ns=0.0072 hold_slack_ns=0.005214

Their ``--record`` renewed the tops' rows of ``runs/signoff.csv``. The project's checks that followed:

.. code-block:: text

   make flat-timing VARIANT=base    func slow: setup +11.2 ps, hold +10.5 ps   PASS
                                    func fast: hold +2.8 ps                     PASS
                                    shift slow and fast                         PASS
   make flat-timing VARIANT=final   func slow: setup -3.1 ps                    FAIL
                                    func fast, shift slow and fast              PASS (hold +5.2 ps at FF)
   make compare-revisions           umber_slice: PASS, 760 pins, 6 macros
                                    umber_rrs: PASS, 2826 pins, 6 macros
   make handoff VARIANT=base        stopped in top-abstract: [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

The final revision's flat miss is the slice link loop: from ``u_slice3/u_dispatch.main_entry[0]`` out of slice 3, through ``place7737`` and ``place7736`` (BUFx3, 85 and 101 ps) and the arbiter's compare, back into slice 3 and its clock gate ``u_dispatch.u_first_gate``. The top's own run, timed by the slice's views, passes the same loop. It was not repaired in this run.

The hand-off's top views crashed in OpenROAD's ``write_timing_model`` on the top, whose instances include the slices as blocks. The cause was not looked into, and no hand-off view of either top was written.
