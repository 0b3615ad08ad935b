Runs
====

Every run that decided something, newest last. Slack is the worst setup slack at SS (0.63 V, 100 C) with the specification's uncertainty and 5% derates, read by OpenSTA at the stage named. Placement rows use placement parasitics and ideal clocks, later rows propagated clocks and the stage's own parasitics. TNS is in ns, and hold is the worst hold slack at FF. Utilization is standard-cell area over core less macros. Overflow is the count of overflowed gcells that global routing left. A DRC count appears only for a run that reached detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - p1
     - RTL of about 01:10, not committed separately
     - ``umber_slice``
     - global route (trial)
     - -155.6, +4.7 after the SDC fix
     - -430, 0 after
     - -11
     - 0
     - not run
     - 23,653
     - 46.9%
   * - p1
     - same
     - ``umber_rrs``
     - global route (trial, stopped)
     - -117.7, +49.1 after the SDC fix
     - -92, 0 after
     - -2.6
     - not converged after 30 min
     - not run
     - 21,227
     - 14.9%
   * - p2
     - 4d7b15d RTL, flow e16aae6
     - ``umber_slice``
     - placement
     - -15.7
     - -0.016
     - -10.5
     - not run
     - not run
     - 22,493
     - 44.7%
   * - p2
     - 4d7b15d RTL, flow e16aae6
     - ``umber_rrs``
     - placement
     - +21.5
     - 0
     - -2.4
     - not run
     - not run
     - 21,239
     - 14.9%
   * - r1
     - 835c437 RTL, flow 789832b
     - ``umber_slice``
     - global route (propagated clocks, placement parasitics)
     - -78.4
     - -0.85
     - -29.1
     - 0 (58 and 880 in earlier tries)
     - 25,326 after the first detailed-route iteration; not finished
     - 28,150
     - 51.9%
   * - r1
     - 835c437 RTL, flow 789832b
     - ``umber_rrs``
     - global route (propagated clocks, placement parasitics)
     - -27.8
     - -0.78
     - -85.4
     - 0 (53 in an earlier try)
     - 14,543 after the first iteration, then DRT-0206
     - 27,286
     - 12.7%
   * - r2
     - 835c437 RTL, flow 0277140 to 12605c9
     - ``umber_slice``
     - detailed route, stopped before it finished
     - -38.5 at global route
     - -0.29 at global route
     - -83.5 at global route
     - 0
     - 204 after 6 iterations
     - 26,177
     - 50.9%
   * - r2
     - 835c437 RTL, flow 0277140 to 12605c9
     - ``umber_rrs``
     - detailed route, stopped before it finished
     - -119.3 at global route (``scan_en`` free)
     - -7.37 at global route
     - -13.1 at global route
     - 0 (1 before the M4 adjustment)
     - 340 after 22 iterations
     - 27,347
     - 13.4%
   * - r3
     - 835c437 RTL, flow 817ad2a to 435ffb3
     - ``umber_slice``
     - GDS, whole sign-off run
     - -28.7 extracted (sign-off)
     - -0.216
     - -7.5
     - 0
     - 0 after 8 iterations
     - 27,245
     - 52.0%
   * - r3
     - 835c437 RTL, flow 817ad2a to 435ffb3
     - ``umber_rrs``
     - GDS, whole sign-off run
     - -91.4 extracted (sign-off)
     - -2.42
     - -22.6
     - 0
     - 46 after 25 iterations (the cap)
     - 27,603
     - 13.5%
   * - r4
     - a9e120a RTL, flow 0aa9b05 to de6e314
     - ``umber_slice``
     - detailed route, stopped after 7 iterations (chains ordered over whole runs)
     - -4.5 at global route
     - -0.008 at global route
     - not read
     - 0
     - 542 after 7 iterations
     - not read
     - not read
   * - r4
     - a9e120a RTL, flow 0aa9b05 to 9bf44bb
     - ``umber_slice``
     - detailed route (chains ordered in windows of 48), stopped in iteration 4 at the end of a session
     - -13.4 at global route
     - -0.018 at global route
     - -3.0 at global route
     - 0
     - 1,042 after 3 iterations
     - 25,498 at global route
     - 49.5% at global route
   * - r4
     - 27be339 RTL, flow 441d922 to 95e1278, r3's slice views (trial)
     - ``umber_rrs``
     - global route
     - -92.9 (``scan_en`` free, to slice 3's pin)
     - -0.17
     - not read
     - 0
     - not run
     - not read
     - not read
   * - r5
     - 6b30801 RTL, flow e2c617f
     - ``umber_slice``
     - detailed route, flow's final report (before the ECO stage)
     - -22.2 (-2.2 at global route)
     - -0.004 at global route
     - -6.3 (+0.6 at global route)
     - 0
     - 0 after 6 iterations
     - 27,613 instances
     - 50.0%
   * - r5
     - 6b30801 RTL (final revision), flow 2144a70
     - ``umber_slice``
     - detailed route, flow's final report (before the ECO stage)
     - -7.0 (+0.03 at global route)
     - 0 at global route
     - -0.1 (+4.2 at global route)
     - 0
     - 0 after 8 iterations
     - 28,896 instances
     - 53.0%
   * - r5
     - 6b30801 RTL, flow e2c617f, ECO stage 35ac11e
     - ``umber_slice``
     - GDS after two ECO rounds, whole sign-off run: SIGNOFF PASS
     - +1.5 extracted (sign-off)
     - 0
     - +2.8
     - 0
     - 0
     - 25,364 standard cells
     - 50.2%
   * - r5
     - 6b30801 RTL (final revision), flow 2144a70, ECO stage 35ac11e
     - ``umber_slice``
     - GDS after two ECO rounds, whole sign-off run: SIGNOFF FAIL on mutants alone (25 of 30)
     - +5.3 extracted (sign-off)
     - 0
     - +6.1
     - 0
     - 0 (sign-off)
     - 26,576 standard cells
     - 53.0%
   * - r6
     - af826f8, clean checkout on a new machine
     - ``umber_slice``
     - GDS after two ECO rounds, whole sign-off run: SIGNOFF PASS
     - +1.5 extracted (sign-off)
     - 0
     - +2.8
     - 0
     - 0 after 6 iterations, 0 after each ECO round
     - 25,364 standard cells
     - 50.2%
   * - r6
     - af826f8 (final revision), clean checkout
     - ``umber_slice``
     - GDS after two ECO rounds, whole sign-off run: SIGNOFF PASS
     - +5.3 extracted (sign-off)
     - 0
     - +6.1
     - 0
     - 0 after 9 iterations, 0 after each ECO round
     - 26,576 standard cells
     - 53.0%
   * - r7
     - 5827c6e flow, r6's build folder
     - ``umber_rrs``
     - detailed route (2 ring violations), first ECO round routed clean, second round stopped in its route
     - +0.2 at global route; -50.5 and -162.3 read by the ECO rounds' own extraction before repair
     - 0 at global route
     - +5.0 at global route
     - 0
     - 2 after 25 iterations, 0 after the first ECO round
     - 2,570 and 52 hold buffers at tree and global route
     - not measured
   * - r7
     - 5827c6e flow (final revision), r6's build folder
     - ``umber_rrs``
     - detailed route (2 ring violations), first ECO round stopped in its route
     - +0.2 at global route
     - 0 at global route
     - +5.1 at global route
     - 0
     - 2 after 25 iterations
     - 2,104 and 87 hold buffers at tree and global route
     - not measured
   * - r8
     - e5b371f flow for two ECO rounds, 0d7724e and 9d6e24d for the third; r7's build folder
     - ``umber_rrs``
     - GDS after three ECO rounds, whole sign-off run: SIGNOFF FAIL (electrical, levels)
     - +7.6 extracted (sign-off); -72.0 after the second round
     - 0
     - +4.8
     - 0 (r7's global route)
     - 0 after each ECO round (sign-off routing passes)
     - 24,683 standard cells, 3,048 hold buffers in all
     - not measured
   * - r8
     - e5b371f flow (final revision), r7's build folder
     - ``umber_rrs``
     - two ECO rounds routed clean; the third was running at this landing
     - -7.2 extracted by the flow after the second round
     - -0.016
     - +4.3
     - 0 (r7's global route)
     - 2 after the first round's 25 iterations, 0 after the second round
     - not measured
     - not measured
   * - r9
     - b6daa78 flow for the third ECO round, 62d0a4b for the fourth; r8's build folder
     - ``umber_rrs``
     - final revision: GDS after four ECO rounds; sign-off failed electrical on 1 pin and passed slack, LVS, routing, IR, clocks and gatesim; drc, mutants and levels had not ended when the machine was shut down and the build was lost
     - +5.7 extracted by the flow after the fourth round
     - 0
     - +4.2
     - 0 (r7's global route)
     - 0 after each ECO round (sign-off routing passes)
     - not measured
     - not measured
   * - r9
     - b6daa78 flow for the third ECO round, 62d0a4b for the fourth; r8's build folder
     - ``umber_rrs``
     - base revision: third round routed clean (+5.1 ps setup, -19.3 ps hold, 71 pins over the slew limit); fourth round still in its detailed route when the machine was shut down and the build was lost
     - +5.1 extracted by the flow after the third round
     - 0
     - -19.3 after the third round
     - 0 (r7's global route)
     - 0 after the third round
     - not measured
     - not measured
   * - r10
     - 62d0a4b with a17b9ec's views, clean clone
     - ``umber_slice``
     - both revisions: GDS after the ECO stage, views with the derates; SIGNOFF PASS for base and final (27 checks each)
     - +1.8 base, +5.3 final (flow's extraction after the ECO stage)
     - 0
     - +2.7 base, +5.7 final
     - 0
     - 0 (sign-off routing passes)
     - not measured
     - not measured
   * - r10
     - 62d0a4b with a17b9ec's views, clean clone
     - ``umber_rrs``
     - base: detailed route running at the landing (15 violations in its eighth iteration); final: global route
     - base: core_clk met at global route; final +4.2 at global route
     - base -43.8 (one bounded scan_en path in the flow's mode); final 0
     - +5.1 base, +5.0 final at global route
     - 0 both
     - not ended
     - 3,243 base and 2,854 final hold buffers at the tree
     - not measured
   * - r11
     - 2eb36da, clean clone, with the top ECO changes up to 8fa574f pulled in before the tops were placed
     - ``umber_slice``
     - both revisions: GDS after the ECO stage; SIGNOFF PASS for base and final (27 checks each), r10's figures
     - +1.5 base, +5.3 final (sign-off)
     - 0
     - +2.8 base, +6.1 final (sign-off)
     - 0
     - 0 (sign-off routing passes)
     - 22,055 base and 23,853 final at synthesis
     - not measured
   * - r11
     - as above; second day with 5acf3d2 (judge)
     - ``umber_rrs``
     - both: detailed route to its twelfth iteration, then the first ECO round and its judge (not clean); the second rounds were stopped
     - +20.3 base, +7.7 final after the round (flow's extraction, scan enable low)
     - not read
     - -52.2 base, +1.7 final after the round (flow's extraction)
     - 0 both at global route
     - route 4 base, 2 final; after the round 0 base, 1 final; slew 11 base, 4 final pins over 320 ps
     - 3,243 base and 2,854 final hold buffers at the tree, 71 and 149 at global route, 154 and 235 in the round
     - not measured
   * - r12
     - 6cd1c46 on r11's routed tops
     - ``umber_rrs``
     - ECO stage from its first round: base clean at its third round, final at its second (judge); whole sign-off runs after two stale pending rows were taken out: SIGNOFF PASS for both tops
     - +0.98 base, +7.2 final (sign-off)
     - not read
     - +5.1 base, +5.2 final (sign-off)
     - 0 both at global route
     - 0 both after the stage; 0 both (sign-off routing, drc and lvs pass)
     - 154, 243 and 3 hold buffers in the base top's rounds, 235 and 119 in the final top's
     - not measured
   * - r13
     - 40cc9c6 (credit mark), views of da41c11 and 70b9688
     - ``umber_slice``
     - both revisions: GDS after the ECO stage; SIGNOFF FAIL, base on clocks (port skew 71.6 ps against 58.8 ps), final on slack (26 checks passed each)
     - +4.4 base, -20.7 final (sign-off)
     - not read
     - +4.9 base, +4.4 final (sign-off)
     - not read
     - 0 (sign-off routing passes)
     - 22,022 base and 24,041 final at synthesis
     - not measured
   * - r13, second pass
     - 7cffb0a (gate climb, slice ECO ends with the threshold voltage pass)
     - ``umber_slice``
     - both revisions from the clock tree: SIGNOFF PASS for both (27 checks each; port skew 27.4 ps base, 35.6 ps final)
     - +5.0 base, +4.9 final (sign-off)
     - not read
     - +5.3 base, +4.9 final (sign-off)
     - not read
     - 0 (sign-off routing passes)
     - as above
     - not measured
   * - r13
     - 7cffb0a
     - ``umber_rrs``
     - base: global route stopped (GRT-0232, one M2 gcell 24 of 23 tracks in the port strip under slice 0); final: global route with no overflow, then detailed route to its last allowed iteration (3 violations), fill and GDS
     - -22.7 final at global route (flow's report, scan enable free)
     - not read
     - not read
     - 1 base, 0 final
     - not reached
     - not read
     - not measured
   * - r13, tops
     - 7cffb0a (final top to its ECO stage), 59c68ad (base top from its clock tree)
     - ``umber_rrs``
     - final: ECO stage clean at its third round (judge), SIGNOFF PASS (28 checks), flat timing fails hold at FF (-5.5 ps), ``make handoff`` writes every view; base: global route with no overflow after the south ring was narrowed, detailed route to its last allowed iteration (3 violations), fill and GDS; ECO stage started
     - +7.8 final (sign-off); -6.9 base at global route (flow's report, scan enable free)
     - not read
     - +4.1 final (sign-off); +4.9 base at global route
     - 0 both
     - final 0 after the ECO stage (sign-off routing, drc and lvs pass); base 3 before its ECO stage
     - 19,157 final at synthesis
     - not measured
   * - r14
     - a980fa5 (stalled-path credits, RTL of 11d2dd2), bench of cf7cd94
     - ``umber_slice``
     - base: GDS after the ECO stage, SIGNOFF PASS (27 checks); final: SIGNOFF FAIL on electrical (leaf clock buffer inputs up to 380.3 ps at FF behind one far level-3 buffer)
     - +5.0 base (sign-off)
     - not read
     - +2.1 base (sign-off, at the input ``cfg_addr[0]``)
     - 0 both
     - 0 both (sign-off routing passes)
     - 21,942 base at synthesis
     - not measured
   * - r14, final slice again
     - dcf86de (clock buffer inputs over 250 ps in the ECO clock step)
     - ``umber_slice``
     - final: ECO stage again from its route, no pin over the slew limit; SIGNOFF PASS (27 checks)
     - +3.7 (sign-off)
     - not read
     - +5.0 (sign-off)
     - 0
     - 0 (sign-off routing passes)
     - 23,867 at synthesis
     - not measured
   * - r14, tops
     - a980fa5 (base to its route, its ECO stage with the eco.tcl of dcf86de), dcf86de (final)
     - ``umber_rrs``
     - base: global route with no overflow, detailed route to its 12th iteration (3 violations), ECO rounds 1 and 2 not clean (hold -7.2 ps and 2 pins over the slew limit, then hold -14.4 ps behind two copied clock buffers), round 3 not clean (setup -12.5 ps, hold +5.2 ps), round 4 not clean either (setup +14.8 ps, hold -2.3 ps, 2 pins over the slew limit) and the stage's result, its sign-off run ended unfinished with the session; final: routed on the second final slice views (3 violations), ECO round 1 not clean (hold -32.7 ps, 1 pin over the slew limit, setup +17.2 ps after its threshold voltage pass), round 2 ended unfinished with the session; the build folder was lost
     - -42.1 base after the route (flow's report, scan enable free); +10.8, +11.0, -12.5 and +14.8 base after ECO rounds 1 to 4
     - not read
     - -3.0 base after the route; -7.2, -14.4, +5.2 and -2.3 base after ECO rounds 1 to 4
     - 0 base
     - base 3 before its ECO stage
     - not read
     - not measured
   * - r15
     - 0622f44 (ECO hold repair by threshold voltage, fifth top round), RTL of 11d2dd2
     - ``umber_slice``
     - base: GDS after the ECO stage (one cell swapped for hold), SIGNOFF PASS (27 checks); final: ECO stage with r14's figures, SIGNOFF PASS (27 checks; setup +3.7 ps, hold +5.0 ps)
     - +5.0 base (sign-off)
     - not read
     - +5.4 base (sign-off)
     - 0 base
     - 0 base (sign-off routing passes)
     - 21,942 base at synthesis
     - not measured
   * - r15, tops
     - 0622f44
     - ``umber_rrs``
     - base: global route with no overflow, detailed route in its tenth iteration (19 violations) at the last reading; final: global route with no overflow, in detailed route; the build folder was lost with the machine, so neither top has an ECO result or a sign-off run
     - not read
     - not read
     - not read
     - 0 both
     - not reached
     - not read
     - not measured
   * - r16
     - 52ec7ac, then 3a3ee70 from the second pass (``make signoff`` as committed, both revisions from one clean clone), RTL of 11d2dd2
     - both
     - sign-off of all four levels: SIGNOFF PASS ``umber_slice-base``, ``umber_slice-final`` and ``umber_rrs-final``; ``umber_rrs-base`` fails electrical on one pin (346.6 ps against 320 ps) after its fifth ECO round; flat timing misses in both revisions (base hold -3.5 ps, final setup -1.7 ps); scan shift and reset simulations pass; ``make compare-revisions`` passes
     - +11.5 base top, +16.4 final top (sign-off)
     - not read
     - +1.0 base top, +4.5 final top (sign-off)
     - 0 both tops
     - 0 all four levels (sign-off routing)
     - 21,942 and 23,867 slices, 18,365 and 19,157 tops at synthesis
     - not measured
