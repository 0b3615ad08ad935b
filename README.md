# Umber-RRS

Umber-RRS is the read-recovery escalation sequencer and decoder dispatch of a 16-channel enterprise SSD controller, in ASAP7 at 850 MHz. Four identical hardened slices (`umber_slice`) each stage the read data of four NAND channels and escalate a codeword that fails to decode from hard decode through shifted-threshold rereads and a multi-sense soft read to die-parity rebuild. The top (`umber_rrs`) holds the dispatch arbiter, a tag-matched crossbar to six external LDPC decoders, status return, the rebuild XOR engine and the AHB-Lite configuration port. The design has 26 SRAMs.

![Final top after its fourth ECO round in run r9: four slices along the south edge, the crossbar band at the north, the accumulators at the east end](runs/images/umber_rrs-r9-final-eco.png)

## Status

| Level and revision | Sign-off | Run |
| --- | --- | --- |
| `umber_slice-base` | **SIGNOFF PASS** (whole run on a clean-clone build of commit 2eb36da, 27 checks; the same on 62d0a4b in r10) | r11, r10 |
| `umber_rrs-base` | **SIGNOFF PASS** (whole run on r11's routed top after the r12 ECO stage, flow of commit 6cd1c46, 28 checks; setup +0.98 ps, hold +5.1 ps); flat timing passes in both modes at SS and FF | r12 |
| `umber_slice-final` | **SIGNOFF PASS** (whole run on a clean-clone build of commit 2eb36da, 27 checks; the same on 62d0a4b in r10) | r11, r10 |
| `umber_rrs-final` | **SIGNOFF PASS** (whole run on r11's routed top after the r12 ECO stage, flow of commit 6cd1c46, 28 checks; setup +7.2 ps, hold +5.2 ps); flat timing fails setup by 3.1 ps at SS in func on slice 3's link loop, the other three mode and corner pairs pass | r12 |

Every level of both revisions gives SIGNOFF PASS (run r12 for the tops, r11 for the slices). The base revision's project checks pass too; the final revision's flat timing does not. Run r12 (`runs/r12-top-eco-stage.rst`) took both routed tops of r11 through their ECO stages to a clean round (base at its third, final at its second), and the base top then gave SIGNOFF PASS on a whole run, with flat timing, the top scan shift and reset simulations and compare-revisions passing. The final top gave SIGNOFF PASS too, but its flat timing misses setup by 3.1 ps on slice 3's link loop, so the final revision's project checks do not all pass. The base revision's build is not a `make signoff` from a clean checkout: it is r11's clean-clone build, taken on through r12's ECO stage. Run r9 (`runs/r9-top-slew-rounds.rst`) found that the slices' Liberty views carry no slew limit, so that 169 slice input pins of the base top were over 320 ps (up to 1.6 ns at SS) with no check failing. The top's constraints now set the limit for the whole design (commit b6daa78), and the ECO stage buffers the long nets over it in chains of at most 70 um towards each slice's pins, in a third and a fourth round (commit 62d0a4b). On the final top the fourth round met setup (+5.7 ps) and hold (+4.2 ps) by the flow's extraction, and its sign-off run passed slack, clocks, IR drop, routing, LVS, equivalence, the RTL comparison and the gate-level bench, and failed electrical on one chain buffer's input at 326.6 ps. The machine was then shut down, and run r9's build folder with every database of both tops was lost. Run r10 (`runs/r10-clean-rebuild.rst`) rebuilds both revisions from a clean clone of commit 62d0a4b, with the slices' views of commit a17b9ec, whose setup and hold checks carry the derates that OpenROAD's `write_timing_model` leaves out (about 22 ps at SS and 14 ps at FF for the median input). Both slices passed sign-off again in that build, and with the new views both tops met timing at global route with no overflow; that machine too was replaced before the tops were routed. Run r11 (`runs/r11-eco-judge-rebuild.rst`) rebuilds both revisions again from a clean clone of commit 2eb36da, with the top ECO changes below pulled in before the tops were placed. Both slices give SIGNOFF PASS a third time with the same figures. On a second working day with the same build folder both tops were routed and took their first ECO round, which met setup on both and was not clean on either (slew on both, hold on the base top, one route violation on the final top).

A whole `make signoff` of one revision took about 15 hours at 8 threads (slice to its views 3 hours, top to its route 40 minutes, the top's route about 3 hours, four ECO rounds of about 2 hours each, then the top's sign-off run), and this machine's working day is 8 hours, so no top can be signed off unless its build folder survives into a later session. Run r11's changes shorten the top's part: the ECO stage now ends at the first round that is clean by its own extraction and route (`flow/scripts/eco_judge.tcl`, commit 3c09e1f), its first round leaves setup to the threshold voltage pass after its route (commit 4fcbac6), and the top's first route stops at its twelfth iteration (commit 3c09e1f). If one round is enough, a revision needs about 9.5 hours from a clean checkout, still more than one working day. The judge was seen failing on the slice's first ECO round (-2.3 ps setup) and passing on its second, and it failed both tops' first rounds of r11 on their real misses. It reads setup with scan enable held low, as sign-off's functional mode does (commit 5acf3d2).

Since run r3 the RTL has three changes, each for a failing report or test: the crossbar loads its selects in the cycle after the grant (r3's setup miss of 91.4 ps at the top), the AHB unit drops a held transfer at every fabric reset (design review finding 14), and the slices' assertions start after 16 cycles of reset (r3's gate-level failures). The final revision (deadline-aware escalation) has its plan, a design review, a model, RTL behind `UMBER_FINAL` and bench runs, all passing. Its slice copies the base's pins and routes clean at 53.0% utilization against the specification's 55%.

Figures below name their run (records in `runs/`). The slices' sign-off figures are r6's whole runs with extracted parasitics and 5% derates, on commit af826f8, whose RTL last changed in commit 0284b66. The top's sign-off figures are r9's run on the final top after its fourth ECO round, whose flow is that of commit 62d0a4b, on the RTL of commit 0284b66, except where a row names r8's run on the base top after its third round (flow of commit 0d7724e with the slew step of 9d6e24d).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slice | 850 MHz (1.176 ns) at SS, uncertainty 35 ps | worst setup +1.5 ps base, +5.3 ps final (sign-off) | r6 |
| Core clock, top | as above | setup +0.98 ps base, +7.2 ps final (sign-off) | r12 |
| Hold at FF | no violation | slice +2.8 ps base, +6.1 ps final (sign-off); top +5.1 ps base, +5.2 ps final (sign-off) | r6, r12 |
| Hold buffers | (utilization) | slice 1,880 in r5 and r6 before the ECO stage's 107; top 2,570 at the tree, 52 at global route and 426 in the three ECO rounds (r7 and r8) | r6, r8 |
| Flat timing across both levels | no violation | base passes in func and shift at SS and FF (setup +11.2 ps, hold +2.8 ps); final setup -3.1 ps at SS in func on slice 3's link loop, the other three pairs pass | r12 |
| Port registers near the mean (design review finding 10) | within 5% of the period at every corner | slice 54.9 ps base, 49.9 ps final at SS against 58.8 (sign-off); top: every port-skew item passes (sign-off) | r6, r8 |
| Clock slew | 60 ps at TT | slice 49.2 ps base, 49.9 ps final (sign-off); top passes (sign-off) | r6, r8 |
| Signal slew | 320 ps | slice passes (sign-off); both tops pass (sign-off electrical) | r6, r12 |
| Fabric clock | 400 MHz, asynchronous | crossing bounded by set_max_delay 1.176 ns; port skew passes | r3 |
| Modes | func and shift | both judged by sign-off at SS, TT and FF | r6, r3 |
| Cells per slice | about 22,000 | 22,055 at synthesis; 25,364 routed and repaired (26,576 final) | r6 |
| Cells at the top | about 17,000 | 18,371 at synthesis; 24,683 routed and repaired | r4, r8 |
| SRAMs | 26 | 26 (six a slice, two accumulators) | r3 |
| Die outline | strip of about 4.5:1 | 603.072 x 144.72 um (4.2:1), the goal of the locked limits | r3 |
| Utilization per partition | 55% final, about 51% base | slice 50.2% base and 53.0% final, routed and repaired; top 13.5% | r6, r3 |
| Channels between slices | at most 12 um | 10.03 um; 5.028 um between slice 3 and the accumulators | r4 |
| SLVT share | at most 25% of cells | slice 13.7% base, 10.8% final; top 8.0% after the ECO stage | r6, r8 |
| Routing layers | slice M1 to M6, top M7, power M8 and M9 | as set; no signal wire above them | r6, r3 |
| Detailed routing | no violation | slice 0, both revisions (sign-off); both tops 0 (sign-off routing) | r6, r12 |
| DRC and LVS | clean | slice pass, both revisions (sign-off); both tops pass (sign-off drc and lvs) | r6, r12 |
| Static IR drop | 3% (0.8% slice, 2.2% top) | slice 0.485% base, 0.485% final (sign-off); top 1.15% VDD, 0.95% VSS with the bump sources (sign-off) | r6, r8 |
| Soft codeword at a decoder port | 432 cycles | 432 | bench |
| Grant to first beat | at most 6 cycles | the RTL assertion holds in every bench run; port turnaround 6 cycles | bench |
| Protocol models | pass | tag lifecycle 1,337,420 states, pipeline 420,049 states, final revision's ageing 187,694 states, no error | make model |
| Testbench, coverage, mutants | pass | 12 of 12 runs; lines 99.70%, branches 99.65%; mutants 27 of 30 and 16 of 20 at the top (r3's check), 27 of 30 and 17 of 20 over the base slice's modules, 28 of 30 and 15 of 20 over the final slice's (sign-off) | bench, r6 |
| Gate-level bench | pass | slice: 24 of 24 items, both revisions; top: 24 of 24 items, both revisions (sign-off) | r6, r8, r9 |
| Four-state reset simulation | no control output unknown after reset | pass, both revisions | r6 |
| Scan shift, every chain | no wrong bit | pass on r6's repaired slices (eight chains of 521 to 522 flip-flops base, 556 to 557 final) and on r8's repaired base top (5,168 shift cycles) | r6, r8 |

## Open items and known weaknesses

- The base top gives SIGNOFF PASS in run r12, with setup slack of only +0.98 ps at sign-off. The final top gives SIGNOFF PASS in the same run, but flat timing of the final revision reads -3.1 ps at SS in func on the loop from slice 3's `u_dispatch.main_entry[0]` through the top into its `dsp_ready` clock gate, where the top's own run passes by the slice's views (listed in `signoff/pending`). No release run from a clean checkout has been made, since one revision needs more than one working day of this machine. The slices' ECO stages were held as they were in r12 (`make -o slice-abstract -o slice-eco`), since the lines of `eco.tcl` changed since they ran are inside the top-only slew step, so their digests do not match the committed script and the next `make signoff` reruns them. The final top's sign-off run of r9 failed electrical on one pin, the input of a third-round chain buffer whose net the fourth round had read under 288 ps and left, and which the routes of its neighbours moved to 326.6 ps. Its drc, mutants and levels checks had not ended. The base top's fourth round had not ended. All of r9's databases were lost with the machine, and run r10 rebuilds both revisions from a clean clone; a stopped rebuild goes on from its build folder. Flat timing has not been run on the r9 tops. On r8's base top it failed on a setup path from slice 0 through the top back into slice 0 (-15.3 ps) and a hold path into slice 1 (-6.6 ps), because the slices' views carry no on-chip variation (listed in `signoff/pending`). Compare-revisions of the tops, `make handoff` for the tops and release 1.0 follow their sign-off.
- The slices' Liberty views, written by OpenROAD's `write_timing_model`, leave the constraints' derates out and carry no slew limit, and their checks are single values at a zero input slew. The top's constraints set the slew limit at the slices' pins. Since commit a17b9ec each input's setup and hold check is raised by what the derates cost its worst path inside the slice (on the base slice of r10: 18.5 to 34.0 ps at SS, 11.8 to 24.0 ps at FF), which should bring the top's own timing of paths across a slice's edge to flat timing's. No top built with these views has been routed yet, so flat timing has not confirmed it.
- Four ECO rounds take about 7 hours at 8 threads on the top, and the top's first detailed route about 3 hours, so `make signoff` cannot end within one working day of this machine. Since commit 3c09e1f the stage ends at the first clean round and the first route stops at its twelfth iteration, and since 4fcbac6 the first round leaves setup to the threshold voltage pass after its route. In run r11 the first round met setup on both tops but was clean on neither, so a top still needs at least two rounds. A stopped stage starts again from its first round, because its digest is written only at its end.
- Each ECO round's route moves the slice links' loop (`dsp_tag` to `dsp_ready`) and long nets' slew away from what the repair expected, because a resized driver's nets are routed again and the repair judges them by placement estimates, which read half the extracted slew on the long top nets of r8. The threshold voltage pass after the last route is exact but can only swap cells. In r11 every pin left over the slew limit after the first round was on a long net whose driver that round had resized. Since commit 4a491a3 such a net also gets a chain, which has not yet been routed on a top.
- The tops' ECO databases of r8 and r9 were made by rounds run partly by hand with the Makefile's own macros (after stops, and into side folders that were then moved into place), and the stage digests were written to match. The records say which commit each round ran with. Both are lost, and r10 runs the stage as the Makefile gives it.
- The ECO stage's clock slew step copies a slow leaf's buffer beside its far registers on the leaf's own input net. On the base top of r11 the two copies for the rebuild engine's skid registers hung on about 150 um of that net (up to 300 ps input slew, 135.1 ps through the copy at FF), and hold on scan paths into those registers fell to -52.2 ps after the route, because the repair had judged the copies by placement estimates. This is not fixed. The next slew round repairs hold on the extracted result.
- `make -n signoff` runs the sign-off recipe's shell line, because it calls `make`, and so starts the slice's sign-off run and empties its folder (run r11).
- The base slice's slack at sign-off is thin (+1.5 ps setup, +2.8 ps hold). Flat timing of run r8 reads the clock gate path in slice 0 at -15.3 ps, where the slice alone passes, so the slice's margin does not cover the clock it gets at the top.
- The ECO stage's detailed route stops with DRT-1231 on a scan enable pin of an untouched flip-flop in the second round of both slices, although the pin had its access point. The stage then repeats the repair session with that pin's net taken up before its only route (commit 9501a9e), which routed both slices clean in run r6. The cause inside the router is not known.
- Mutants 22 (`word_sop`) and 25 (`member_pointer`) of the slice's draw survive in both revisions. The specification gives no outcome at the pins that would tell 22 apart, and 25 changes nothing seen at the pins.
- The slice's input-port paths meet hold through hold buffers that the flow and the ECO stage add. A step that clocks the input registers from earlier taps was tried on a clock-tree database and gained little (16 of 191 registers moved), and is not in the flow.
- The final revision's slice synthesizes to 2,975 um2 of standard cells, over the plan's gate of 2,926 (96 entries), whose next step would be ages written only at their group's visit. Routed and repaired with the base's pins it measures 53.0% by the floorplan check, under 55%, so the step is held back. The bench of the final revision passes 12 of 12 runs with lines at 99.7% and branches at 99.5%; mutants 28 and 109 in the ageing logic survive. `make VARIANT=final` builds it in `build/final` and copies the base's pins, so the base must be placed first.
- The final revision's RTL is in the same files as the base's, behind `ifdef`s; both base netlists synthesize byte-identical to their parents with source attributes stripped. The flow still compares dates, so a build made before that change is redone unless its stage files are touched in order.
- The top's scan enable is timed in the flow's own mode at the functional period (-92.9 ps to slice 3's pin in r4's trial); sign-off holds it at 0 in `func`.
- Yosys merges the seven equal registers of the pipelined core reset into one flip-flop, which then drives every slice. No report shows a failure from it.
- With every lane holding a credit, a slice makes its multi-sense reads one at a time (interface document, Where requests meet). This bears on the final revision's tail latency.
- The channel models return planes in completion order, and the bench pulses `hresetn` only from the interface document's minimum low time up.
- The Murphi models do not check that a multi-sense read cannot starve behind member reads; the sequencer document argues it.
- The scan shift simulation and the four-state reset simulation are not part of CI, and CI's floorplan check runs on the slice only.
- The locked sign-off limits plan 44,000 cells a slice and 34,000 at the top, twice the specification's estimates. The size check passes at either figure.
- `make signoff` from a clean checkout has not run to its end. In run r6 the base slice took about 3 hours to reach its signed-off views, the base top's detailed route took 3 h 10 min in run r7, and its three ECO rounds took 1 h 51 min, 1 h 36 min and 1 h 54 min at 8 threads in r7 and r8. A stopped run goes on from its build folder with the stages that had ended.

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, `rumur` for the protocol models, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command of CI (`.ci/run`): lock, design, testbench, coverage and mutants at the top, lock, design and testbench of the slice, the slice through global placement with its early sign-off run and the floorplan check, and the top's early run on its synthesised netlist. |
| `make place` | Both levels through placement: slice, its abstract, then the top. |
| `make slice-route`, `make top-route` | A level through clock tree, routing, fill and GDS (the top after the slice and its views). |
| `make signoff` | Every level of the selected revision from a clean checkout to GDS and through its ECO stage, with `signoff run` on the slice beside the top's flow and then on the top (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), flat timing, the clock reports, the scan shift simulations of the routed levels and the reset simulation. It takes hours and runs outside CI. |
| `make slice-clocks`, `make top-clocks` | Insertion delay by group of sinks (registers, SRAMs and slices) at both corners. |
| `make flat-timing` | Setup and hold across both levels in both modes, from the final netlists and per-corner parasitics that the two `signoff run`s wrote (run it after them). |
| `make flat-timing-bad` | The flat timing check's own bad case: the top's parasitics without one net, which must fail. |
| `make slice-eco`, `make top-eco` | Timing repair on a level's routed database, in `build/<level>_eco`, whose result the views, the top and sign-off take: two rounds on the slice. On the top, up to four rounds, ending at the first that is clean by its own extraction and route (`flow/scripts/eco_judge.tcl`): the first, second and fourth repair hold and slew before their routes (slew chains of at most 70 um, also for a long net whose driver was resized, the fourth counting pins over 80% of the limit) and setup after them by threshold voltage alone, and the third repairs setup before its route. |
| `make VARIANT=final ...` | Any target for the final revision, built in `build/final` with `UMBER_FINAL` defined and the base revision's pins. |
| `make slice-grt`, `make top-grt` | A level through its clock tree and global route, where a change is judged before detailed routing. |
| `make compare-revisions` | Outline, pins and macros of the two revisions' routed databases at both levels; `make compare-revisions-bad` is its own bad case. |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and pin order of both levels, for the revision selected. |
| `make release` | `make signoff` for both revisions, the revision comparison and both sets of hand-off views. |
| `make top-congestion` | A few rounds of global routing on the placed top, to read the band's congestion. |
| `make model` | The Murphi models of the tag lifecycle, the sequencer pipeline and the final revision's ageing (outside CI). |
| `make reset-sim` | The four-state reset simulation in Icarus. |
| `make scan-sim`, `make scan-sim-top` | The scan shift simulation of the placed slice, or of the placed top with its slices. |

`build/` is a link to a folder outside the checkout (for example `ln -s /var/cache/umber-build build`), and every result can be rebuilt from committed files.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: package, wrappers (`lib/`), slice and top units |
| `models/` | Behavioural models of the two fakeram SRAMs that ship none |
| `tb/` | Self-checking testbench and reference model of `umber_rrs` |
| `model/` | Murphi models of the tag lifecycle, the sequencer pipeline and the final revision's ageing |
| `flow/` | Constraints by mode, ORFS configuration and Tcl hooks of both levels, floorplan check |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions read by `signoff` |
| `tests/` | Reset and scan simulations and the checks' own bad inputs |
| `doc/` | Specification, interface, sequencer, scan, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
