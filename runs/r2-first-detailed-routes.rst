r2: clock tree fixes and the first detailed routes
=================================================

Run r2 took the base revision of both levels from synthesis into detailed routing, on the RTL of commit 835c437 (unchanged since run r1) and the flow of commits 0277140 to 12605c9. Threads were pinned at 8 for the slice and 6 for the top. Corners, derates and uncertainty are those of run r1. The slice's final placement is the same as its first one in this run, because the pin change described below was reverted, and the two gave the same tree and 2,746 hold buffers.

.. image:: images/umber_slice-r2-place.png
   :alt: Placed slice of run r2, four staging banks along the north edge with the datapath columns between banks 0 and 1 and between banks 2 and 3, the context and retry tables at the north-east corner

.. image:: images/umber_rrs-r2-place.png
   :alt: Placed top of run r2, four slices with an empty strip above each, the crossbar band along the north edge and the accumulators at the east end

SRAM clocks
-----------

In run r1 each SRAM clock pin hung on its nearest register leaf, so an SRAM was clocked with its registers and every SRAM input took its 50 ps of hold from buffers (16 on one staging bank input). ``post_cts.tcl`` now drives each SRAM clock pin from a ``BUFx4`` beside it and moves that buffer's input up the tree, one level at a time, until the SRAM is clocked at least 45 ps ahead of the mean register arrival at FF, but not more than 90 ps:

.. code-block:: text

   post_cts: u_reread.u_retry_table.u_ram clk from delaynet_13_core_clk, registers 211.8 ps, SRAM 148.7 ps (fast)
   post_cts: u_staging.g_bank\[0\].u_bank.u_ram clk from delaynet_13_core_clk, registers 214.9 ps, SRAM 166.3 ps (fast)
   post_cts: u_staging.g_bank\[3\].u_bank.u_ram clk from core_clk_regs, registers 220.2 ps, SRAM 170.9 ps (fast)
   post_cts: u_rebuild.g_accumulator\[0\].u_ram.u_ram clk from core_clk_trunk_net_5, registers 329.9 ps, SRAM 273.6 ps (fast)

A first version chose the level from the arrival at the driving buffer alone. It left every SRAM at the registers' arrival (211 ps), because the wire to the SRAM and the new buffer add about 70 ps below the root.

Clock gates
-----------

``gate_balance.tcl`` delays each clock gate whose registers arrive more than 15 ps before the free registers' mean at SS, with ``BUFx2`` cells ahead of the gate's clock pin, sized from the delay of the first one (about 30 ps at SS). It delayed 45 gates with 52 buffers in the slice and 12 gates with 24 buffers at the top (lines from the slice and from an earlier placement of the top):

.. code-block:: text

   gate_balance: u_dispatch.u_main_gate.u_icg, 137 registers, 57.0 ps early, 2 buffers of 32.7 ps, now -0.2 ps
   gate_balance: u_sequencer.g_group\[10\].u_group.u_gate.u_icg, 64 registers, 31.0 ps early, 1 buffers of 30.4 ps, now 0.6 ps
   gate_balance: u_config.u_fail_log.g_entry\[6\].u_gate.u_icg, 26 registers, 77.7 ps early, 2 buffers of 35.8 ps, now 17.2 ps

Hold buffers after the tree, with the 8 ps margin of run r1:

.. list-table::
   :header-rows: 1

   * - Slice
     - Hold buffers
   * - Run r1: SRAMs on their leaves, gates as built
     - 4,777
   * - Gates delayed, SRAMs at the registers' arrival
     - 3,132
   * - Gates delayed, SRAMs 45 to 90 ps ahead
     - 2,746

The top took 4,306 hold buffers (5,569 in run r1).

Top clock arms
--------------

Each early slice arm is now delayed at its slice pin until it is within 12 ps of the latest, before the top's tree is delayed to the slices' register mean. With the slice views of this run's clock-tree stage (insertion delay 253.5 to 408.7 ps at SS):

.. code-block:: text

   clock_balance: slice registers 803.1 ps (pins and 331.1 inside), top registers 802.7 ps, difference 0.5 ps
   clock_balance: u_slice3/core_clk at 454.5 ps
   clock_balance: u_slice2/core_clk at 480.2 ps
   clock_balance: u_slice1/core_clk at 484.0 ps
   clock_balance: u_slice0/core_clk at 469.4 ps

The arms ended within 24 ps of each other (470.3 to 493.8 ps), since a ``BUFx4`` step is about as large as the spread, and within 30 ps after the top's tree was delayed, against 55 ps in run r1.

Global route
------------

The slice routed with no overflow at 29.3% of its resources. The top left one overflowed gcell on M4 under the crossbar after 30 rounds, and ORFS's incremental route after power recovery, which allows no congestion, then stopped:

.. code-block:: text

   M4              847070        221639           26.17%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

M4 now keeps 95% of its tracks (90% on the other layers), and the top routed with no overflow at 13.8%.

Timing with global-route parasitics and propagated clocks (ORFS's report of the stage, flow mode, in which ``scan_en`` is free and timed at the functional period):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, r1
     - Slice, r2
     - Top, r1
     - Top, r2
   * - Worst setup at SS (ps)
     - -78.4
     - -38.5
     - -27.8
     - -119.3
   * - TNS (ns)
     - -0.85
     - -0.29
     - -0.78
     - -7.37
   * - Worst hold at FF (ps)
     - -29.1
     - -83.5
     - -85.4
     - -13.1

The top's worst setup paths start at ``scan_en``, which the flow times at the functional period so that hold repair also sees the shift paths. Functional sign-off holds ``scan_en`` at 0 and shift mode runs at 10 ns, so those paths are not judged there. The slice's worst setup path is an input port (``rbm_row[15]``) into its register through six hold buffers. Its worst hold path is a shift path between two gated ingest registers, whose gate's subtree has a net of 48 fF with a 252 ps slew at FF after global routing:

.. code-block:: text

   clkbuf_0_u_ingest.g_lane[2].u_lane.g_slot[0].g_position[2].u_gate.gated_clk/Y (BUFx24_ASAP7_75t_L)
                252.14   83.99  315.27 ^ clkbuf_2_1__f_u_ingest.g_lane[2].u_lane.g_slot[0].g_position[2].u_gate.gated_clk/A
                                -83.54   slack (VIOLATED)

The tree builder spreads a lane gate's 32 registers over a column about 60 um tall, and its subtree for them has that one long net. Hold repair ran before global routing and did not see it.

Grant and link paths of slices 0 and 3 (design review finding 1), on the top's globally routed database with the slice's clock-tree views (``make top-link-paths REPORT_STAGE=5_1_grt REPORT_SDC=5_1_grt.sdc``):

.. code-block:: text

   == u_slice0 grant
   u_slice0/dsp_gnt[2] (umber_slice)    1873.78 1134.20  739.58 (MET)
   == u_slice0 link
   u_slice0/dsp_ready (umber_slice)     1735.19 1721.59   13.60 (MET)
   u_crossbar.g_hard[0].u_port.u_stage.out_data[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1918.28 1735.61  182.66 (MET)
   == u_slice3 grant
   u_slice3/dsp_gnt[1] (umber_slice)    1836.26 1249.48  586.78 (MET)
   == u_slice3 link
   u_slice3/dsp_ready (umber_slice)     1685.54 1684.62    0.92 (MET)
   u_crossbar.u_member.u_stage.out_valid$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1904.06 1640.76  263.30 (MET)

The five-cycle chain still holds without the spare band register. ``dsp_ready`` into slice 3 is met by 0.9 ps, against 19.6 ps in run r1.

Clock arrivals after global routing, from the project's clock report (``make slice-clocks top-clocks CLOCK_STAGE=5_1_grt``, placement parasitics with the platform's wire estimate):

.. code-block:: text

   umber_slice, corner slow (max arrivals)
     core_clk registers                  4175  min   409.7  mean   455.4  max   500.7 ps
     core_clk SRAMs and blocks              6  min   346.3  mean   354.1  max   361.2 ps
   umber_slice, corner fast (min arrivals)
     core_clk registers                  4175  min   218.0  mean   246.7  max   278.8 ps
     core_clk SRAMs and blocks              6  min   186.5  mean   190.7  max   197.8 ps
   umber_rrs, corner slow (max arrivals)
     core_clk registers                  3426  min   836.7  mean   916.2  max  1041.4 ps
     core_clk SRAMs and blocks              6  min   532.9  mean   659.0  max   857.4 ps

The SRAMs lead the slice's registers by about 56 ps at FF. The top's registers spread over 205 ps at SS, so its port registers cannot all lie within 5% of the period of the mean, and design review finding 10 is not met.

Slice pins and the top's router
-------------------------------

The top's detailed route stopped after its first iteration with the same connectivity error as in run r1, on the same net:

.. code-block:: text

   Error: cfg_rdata\[114\] 1 pin not visited #guides = 11
   Error: checkConnectivity break, net cfg_rdata\[114\]
   frPathSeg: begin (454860 111024 ) end ( 454860 111132 ) layerNum 10
   [ERROR DRT-0206] checkConnectivity error.

The net ends at slice 3's ``cfg_rdata[18]``, an M5 pin on the slice's north edge. The slice's abstract blocks each of its layers over the whole outline, pins included, so the router reaches every pin at the slice's edge. For this pin its route begins on that edge, and the connectivity check does not count it as joined. The pin stood 48 nm west of one of the band's M5 supply straps, which began 1.27 um above the slice, but four other slice pins stand as close to a strap and routed.

Three fixes were tried. The first two were judged at the end of the top's first detailed-route iteration:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Slice pins lengthened from 0.084 to 0.288 um
     - Same error. In the slice, about 140 violations stayed after ten iterations, all between the longer pins and the slice's own M5 straps, which run to its edge. Reverted.
   * - Rows of a 3.2 um strip above each slice cut, and the band's M5 straps kept out of it
     - Same error, with no strap near the pin. The strip is kept, because it gives every north pin room.
   * - The net marked special before global routing
     - The route went on (17,310 violations after the first iteration). The net is an open in the layout.

The last is a stopgap that lets the rest of the top be routed and judged. The fix is to let the pins reach past the abstract's blockage (for example a pin extension beyond the slice's edge, or an abstract that blocks only what the slice uses), which needs the slice to be placed again.

Detailed route
--------------

Both levels' detailed routes were stopped before they finished, so run r2 has no routed database, GDS, final netlist or SPEF at either level. The slice's first detailed route (the same placement and tree) was stopped after its second iteration for the pin change above. With the longer pins the slice's route stayed at about 140 violations from the fifth iteration on, all between pins and the slice's own M5 straps, which ran to its edge. The slice's M5 straps now end at the core. Its grid on the globally routed database was rebuilt from the changed ``pdn.tcl`` (``pdngen -ripup`` and ``pdngen``, with the same 109 PDN-0110 notes as at the floorplan), and the detailed route restarted from there. Violations after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Slice, long pins, straps to the edge
     - Slice, default pins, straps to the core
     - Top
   * - 0
     - 16,472
     - 15,492
     - 17,310
   * - 1
     - 4,409
     - 3,944
     - 5,289
   * - 2
     - 3,652
     - 3,320
     - 4,993
   * - 3
     - 515
     - 444
     - 1,119
   * - 5
     - 256
     - 204
     - 515
   * - last seen
     - 141 (iteration 9)
     - 204 (iteration 5)
     - 340 (iteration 21)

At the slice's fifth iteration 193 of its 204 violations lay in one spot, x 20 to 30 um and y 40 to 50 um, in the column between staging banks 0 and 1, mostly on M2 to M4 among the ingest lanes' gated clock nets and hold buffers. Both levels had stopped improving: the slice by a few violations an iteration, and the top at about 340 from its thirteenth iteration on. The slice's hot spot needs its placement changed (fewer cells at the banks' pins in that column), and the top's remaining shorts need their own diagnosis.

At the fifth iteration 307 of the top's 515 violations were on M5 (286 of them shorts). 160 of those lay on the slices' south edge, between the wires to the slices' pins and the top's supply nets. Most of the rest were on M2 under the crossbar (x 315 to 336 um).

Sign-off
--------

No ``signoff run`` reached a routed database in run r2. The checks that need no layout (lock, design, bench, coverage, mutants and the early runs of both levels) run in CI on every landing. The project's own checks ran on the globally routed databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation (``make scan-sim scan-sim-top SCAN_STAGE=5_1_grt``)
     - pass: slice 8 chains of 521 or 522, top 8 core chains of 2,512 to 2,517 and the hclk chain of 93, with the slices' own globally routed netlists
   * - Four-state reset simulation (``make reset-sim``)
     - pass, 223 cycles
   * - Clock report (``make slice-clocks top-clocks``)
     - figures above; the top's spread fails design review finding 10
   * - Grant and link paths (``make top-link-paths``)
     - met, figures above
   * - Floorplan check on the slice's globally routed database, with its rebuilt grid
     - pass (50.9% utilization, 10.5% SLVT)

Not run or not finished
-----------------------

- Detailed routing of both levels, fill, GDS, the slice's abstracts from its routed database, and every ``signoff run`` on a routed database.
- Flat timing across both levels (``make flat-timing``), which needs both final netlists and parasitics. Its script was corrected in this run (it called a command that ``sta`` lacks) but has not run on real data.
- ``make signoff`` from a clean checkout.
- Hold repair with routed parasitics (an ECO stage on the routed database), the gated subtrees' long nets, and the top's register spread.
- The top's ``cfg_rdata[114]`` net stays unrouted, which ``routing`` and ``lvs`` will report.
- The slice's grid was rebuilt on its globally routed database rather than from the floorplan. A build from the committed files places the slice with the new grid from the start, which may change its placement slightly.
