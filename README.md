# Umber-RRS

Umber-RRS is the read-recovery escalation sequencer and decoder dispatch of a 16-channel enterprise SSD controller, in ASAP7 at 850 MHz. Four identical hardened slices (`umber_slice`) each stage the read data of four NAND channels and escalate a codeword that fails to decode from hard decode through shifted-threshold rereads and a multi-sense soft read to die-parity rebuild. The top (`umber_rrs`) holds the dispatch arbiter, a tag-matched crossbar to six external LDPC decoders, status return, the rebuild XOR engine and the AHB-Lite configuration port. The design has 26 SRAMs.

![Final top after its ECO stage in run r16: four slices along the south edge, the crossbar band at the north, the accumulators at the east end](runs/images/umber_rrs-final-r16-eco.png)

## Status

The RTL is that of commit 11d2dd2. Run r16 (`runs/r16-make-signoff.rst`) ran `make signoff VARIANT=base` and `VARIANT=final` with `SIGNOFF_ARGS=--record` from one clean clone, which started at commit 52ec7ac and was pulled to 3a3ee70 before the tops' ECO stages ran again. Between the two the flow changed only in eco.tcl (commit 154a360), and the rounds and slice stages that ran before it were kept because the fix does not touch them. Every figure of `runs/signoff.csv` is from r16.

| Level and revision | `signoff run` (r16) | Project checks (r16) |
| --- | --- | --- |
| `umber_slice-base` | **SIGNOFF PASS**, 27 checks; setup +5.0 ps, hold +5.4 ps, port skew 34.3 ps | scan shift passes (eight chains of 523 to 524) |
| `umber_rrs-base` | not signed off: electrical fails on one pin at 346.6 ps against 320 ps at SS (`_24749_/A1`), SIGNOFF OPEN with that miss in `signoff/pending`; 27 checks pass; setup +11.5 ps, hold +1.0 ps | flat timing fails hold by 3.5 ps at FF in func; scan shift passes (nine chains, 5,184 shift cycles); reset simulation passes |
| `umber_slice-final` | **SIGNOFF PASS**, 27 checks; setup +3.7 ps, hold +5.0 ps, port skew 46.2 ps | scan shift passes (eight chains of 557 to 558) |
| `umber_rrs-final` | **SIGNOFF PASS**, 28 checks; setup +16.4 ps, hold +4.5 ps, port skew 26.1 ps | flat timing fails setup by 1.7 ps at SS in func; scan shift passes (nine chains, 5,468 shift cycles); reset simulation passes |

The design is therefore not signed off, and release 1.0 is not made. The three misses stand in `signoff/pending` with their paths. `make compare-revisions` passed on r16's databases (760 slice pins, 2,826 top pins, six macros at each level).

The base top's ECO stage ran five rounds, and its fifth round's route moved one net over the slew limit. Since commit 5b383a8 a sixth round of the same kind follows a fifth that is not clean, and its result is the stage's only if its own judge finds it clean. That round ran on r16's base top with the Makefile's own round function: it met slew and setup (+30.5 ps) and held at +0.3 ps at FF, but its route ended with one M3 spacing violation (net `fail_record[16]` against an obstruction at x = 290.5 um, y = 111.5 um), so it is not clean and the fifth round stays the stage's result. `make signoff VARIANT=base` then ran again at commit ef95259 with the stage's rounds kept: the sixth round was judged not clean by the stage itself, and every figure above came out the same, with the base top's electrical miss now reported as open (`SIGNOFF OPEN`) because it stands in `signoff/pending`. The flat timing misses are 1.7 and 3.5 ps, inside the 4 to 6 ps by which flat timing has read the tops' paths worse than the slices' views; no ECO for them has been run.

Each figure below names the run that measured it (records in `runs/`). Those of r14, r15 and r16 and the testbench row are of the current RTL. Run r13 used the RTL of commit 40cc9c6, and runs up to r12 the RTL before it, whose slices' sign-off figures are those of r6 and whose tops' are those of r12 unless a row names r8.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slice | 850 MHz (1.176 ns) at SS, uncertainty 35 ps | worst setup +5.0 ps base, +3.7 ps final (sign-off) | r16 |
| Core clock, top | as above | worst setup +11.5 ps base, +16.4 ps final (sign-off) | r16 |
| Hold at FF | no violation | slice +5.4 ps base, +5.0 ps final; top +1.0 ps base, +4.5 ps final (sign-off) | r16 |
| Hold buffers | (utilization) | slice 1,880 in r5 and r6 before the ECO stage's 107; top 2,570 at the tree, 52 at global route and 426 in the three ECO rounds (r7 and r8) | r6, r8 |
| Flat timing across both levels | no violation | base: hold -3.5 ps at FF in func, from slice 2's `dsp_data[123]` into the crossbar member stage's `skid_data[124]`; final: setup -1.7 ps at SS in func, from slice 0's `main_entry[5]` through the top into slice 0's dispatch clock gate; every other pair passes | r16 |
| Port registers near the mean (design review finding 10) | within 5% of the period at every corner | at SS against 58.8 ps: slice 34.3 ps base, 46.2 ps final; top 32.5 ps base, 26.1 ps final (sign-off) | r16 |
| Clock slew | 60 ps at TT | slice 32.3 ps base, 43.8 ps final; top 57.0 ps base, 46.9 ps final (sign-off) | r16 |
| Signal slew | 320 ps | slices pass (worst 314.5 ps base, 309.9 ps final at SS); final top passes (287.9 ps at SS); base top fails on one pin, 346.6 ps at SS (310.9 ps at TT) (sign-off electrical) | r16 |
| Fabric clock | 400 MHz, asynchronous | crossing bounded by set_max_delay 1.176 ns; port skew passes | r3 |
| Modes | func and shift | both judged by sign-off at SS, TT and FF | r6, r3 |
| Cells per slice | about 22,000 | 21,942 base and 23,867 final at synthesis (r14), within the size check's 1.5 times 22,000 (sign-off size passes); 25,364 base routed and repaired in r6 | r14, r6 |
| Cells at the top | about 17,000 | 18,365 base and 19,157 final at synthesis (sign-off size passes, run alone); 24,683 base routed and repaired in r8 | r13, r8 |
| SRAMs | 26 | 26 (six a slice, two accumulators) | r3 |
| Die outline | strip of about 4.5:1 | 603.072 x 144.72 um (4.2:1), the goal of the locked limits | r3 |
| Utilization per partition | 55% final, about 51% base | slice 50.2% base and 53.0% final, routed and repaired; top 13.5% | r6, r3 |
| Channels between slices | at most 12 um | 10.03 um; 5.028 um between slice 3 and the accumulators | r4 |
| SLVT share | at most 25% of cells | slice 13.7% base, 10.8% final; top 8.0% after the ECO stage | r6, r8 |
| Routing layers | slice M1 to M6, top M7, power M8 and M9 | as set; no signal wire above them | r6, r3 |
| Detailed routing | no violation | all four levels pass (sign-off routing) | r16 |
| DRC and LVS | clean | all four levels pass (sign-off drc and lvs) | r16 |
| Static IR drop | 3% (0.8% slice, 2.2% top) | slice 0.485% VDD, 0.428% VSS in both revisions; top 1.47% VDD, 1.33% VSS base and 1.45% VDD, 1.47% VSS final, with the bump sources (sign-off) | r16 |
| Soft codeword at a decoder port | 432 cycles | 432 | bench |
| Grant to first beat | at most 6 cycles | the RTL assertion holds in every bench run; port turnaround 6 cycles | bench |
| Protocol models | pass | tag lifecycle 1,337,420 states, pipeline 420,049 states, final revision's ageing 187,694 states, no error | make model |
| Testbench, coverage, mutants | pass | 12 of 12 runs in both revisions at commit cf7cd94, with the credit edge sweep and the stalled command path case (`sense_stall`); lines 99.70%, branches 99.65%; mutants 27 of 30 and 16 of 20 at the top (r3's check), 27 of 30 and 17 of 20 over the base slice's modules, 28 of 30 and 15 of 20 over the final slice's (sign-off) | bench, r6 |
| Gate-level bench | pass | slice and top, 24 of 24 items in both revisions (sign-off) | r16 |
| Four-state reset simulation | no control output unknown after reset | pass in both revisions (223 cycles) | r16 |
| Scan shift, every chain | no wrong bit | pass on all four routed and repaired levels: slices eight chains of 523 to 524 (base) and 557 to 558 (final), tops nine chains with 5,184 (base) and 5,468 (final) shift cycles | r16 |

## Open items and known weaknesses

- Flat timing of r16 misses in both revisions, by less than the 4 to 6 ps by which it has read the top's paths worse than the top's sign-off run, which times the slices by their views. The base top's miss (hold -3.5 ps) ends at the crossbar member stage's `skid_data` registers, whose clock passes the stage's clock gate, a gated branch of the tree and a buffer that the ECO stage copied, and arrives up to 140 ps after that of the registers around them. The final top's miss (setup -1.7 ps) runs from slice 0's dispatch registers through the arbiter's request logic back into slice 0's dispatch clock gate. Every top ECO round repairs the hold of the rebuild engine's `rbm_row` registers with 25 ps more margin (`TOP_HOLD_EXTRA`), which met flat timing's hold there in r16, and no such margin is set for either of these paths. `make top-eco-hold`, a separate round with that margin for a top routed before commit a980fa5, is outside `make signoff` and did not run in r16.
- `make handoff VARIANT=base` wrote all thirteen files of both levels from r16's databases, the base top's from its fifth ECO round, which is not signed off. `write_timing_model` ran at all three corners of that top with no ORD-2018, so the error of run r12 did not come back, and its cause is still not known. In every corner's view of the top, 89 of the 90 `ahb_*` pins are timed, all on `hclk`; `ahb_htrans[0]` has no check. `make handoff VARIANT=final` wrote every file of both levels too, with the same result of the Liberty clock check.
- The three SPEF files of each level in the hand-off are identical, because the sign-off run's SS, TT and FF parasitics are identical.
- The gate climb of commit 7cffb0a has been judged only on the base slice's clock tree by placement estimates. The tops of r16 were built with it, and its effect there was not read.
- The slices' Liberty views, written by OpenROAD's `write_timing_model`, leave the constraints' derates out and carry no slew limit, and their checks are single values at a zero input slew. Each input's setup and hold check is raised by what the derates cost its worst path inside the slice, and the top's constraints set the slew limit at the slices' pins.
- The top's ECO rounds judge repairs by placement estimates before their routes, and a route moves the slice links' loop and long nets' slew from what the repair expected. The threshold voltage pass after the last route is exact but can only swap cells.
- The slice's tree builder hung 20 leaf buffers of the final slice of r14 on one level-3 buffer up to 100 um away (inputs up to 380.3 ps at FF). The clock tree step itself is unchanged; since commit dcf86de the ECO stage copies the driver of any clock buffer whose input is over 250 ps beside its loads.
- Hold inside a slice has read 4 to 6 ps worse in flat timing than in the slice alone in earlier runs. The slices of r16 hold by +5.4 ps (base) and +5.0 ps (final) at FF alone, and flat timing of r16 found no hold miss inside a slice.
- The top's ECO stage takes its fifth round's result unless its sixth round is clean. The base top of r16 is the first to run the fourth round's judge and the fifth round; the sixth round ran once, on that top (not clean, one route violation), and otherwise only with the stand-in flow command of `make eco-stage-check`. Each round's clock slew step can copy a leaf buffer whose nets it judges by placement estimates until the route, and the base top's hold misses after the routes of r16's rounds 1, 2 and 4 (-8.3, -12.1 and -0.6 ps) all ended at the crossbar member stage's gated clock branch, those of rounds 2 and 4 behind a buffer that round 2 had copied.
- The ECO stage's clock slew step copies a slow leaf's buffer beside its far registers on the leaf's own input net. On the base top of r11 and r12 this left hold on scan paths into the rebuild engine's skid registers at -52.2 and -22.8 ps after the first round's route, which the next round repaired.
- The ECO stage's detailed route stops with DRT-1231 on a scan enable pin of an untouched flip-flop in some rounds, although the pin had its access point, and in the base top's first round of r13 it stopped on slice 2's pins `ch_admit[0]` and then `rr_valid[0]`. The stage then repeats the repair session with that pin's net taken up before its route, and since commit a980fa5 with the nets of every pin of the same slice within 10 um of it. The cause inside the router is not known.
- `make -n signoff` runs the sign-off recipe's shell line, because it calls `make`, and so starts the slice's sign-off run and empties its folder.
- The recipe check only parses. The stage check runs the top's ECO stage alone, with a stand-in flow command. CI runs no other long target's recipe, so their logic is checked only when they run.
- The specification's sustained rate (0.833 to 0.841 beats a cycle a slice with all sixteen channels at full rate) comes from a run that is not one of the testbench's runs.
- The credit edge test sweeps one channel of slice 0 with one seed. A header four cycles before the pulse can only be placed with a second header on another lane, because the block gives no credit to a lane whose header is at the sequencer.
- Mutants 22 (`word_sop`) and 25 (`member_pointer`) of the slice's draw survive in both revisions. The specification gives no outcome at the pins that would tell 22 apart, and 25 changes nothing seen at the pins.
- The slice's input-port paths meet hold through hold buffers that the flow and the ECO stage add.
- The final revision's slice synthesizes to 2,975 um2 of standard cells, over the plan's gate of 2,926 (96 entries). Routed and repaired with the base's pins it measured 53.0% by the floorplan check in r6, under 55%.
- The final revision's RTL is in the same files as the base's, behind `ifdef`s. The flow compares dates, so a build made before a change is redone unless its stage files are touched in order.
- The top's scan enable is timed in the flow's own mode at the functional period. Sign-off holds it at 0 in `func`.
- Yosys merges the seven equal registers of the pipelined core reset into one flip-flop, which then drives every slice. No report shows a failure from it.
- With every lane holding a credit, a slice makes its multi-sense reads one at a time (interface document, Where requests meet). This bears on the final revision's tail latency.
- The channel models return planes in completion order, and the bench pulses `hresetn` only from the interface document's minimum low time up.
- The Murphi models do not check that a multi-sense read cannot starve behind member reads, and they do not model the ingest lanes' credit mark. At two entries they never reach a credit that a stalled command path lets into the triple held for a multi-sense read (their state counts did not change with that rule), so only the testbench covers it.
- The final revision's twelve bench runs take about 38 s together against the sign-off bench's limit of 40 s.
- The scan shift simulation and the four-state reset simulation are not part of CI, and CI's floorplan check runs on the slice only.

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, `rumur` for the protocol models, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command of CI (`.ci/run`): the recipe check, the ECO stage check and the Liberty clock check's bad case below, then lock, design, testbench, coverage and mutants at the top, lock, design and testbench of the slice, the slice through global placement with its early sign-off run and the floorplan check, and the top's early run on its synthesised netlist. |
| `make place` | Both levels through placement: slice, its abstract, then the top. |
| `make slice-route`, `make top-route` | A level through clock tree, routing, fill and GDS (the top after the slice and its views). |
| `make signoff` | Every level of the selected revision from a clean checkout to GDS and through its ECO stage, with `signoff run` on the slice beside the top's flow and then on the top (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), flat timing, the clock reports, the scan shift simulations of the routed levels and the reset simulation. If `make top-eco` fails, it says so and stops before the top's sign-off run, with a failure. It takes hours and runs outside CI. |
| `make recipe-check` | Every recipe of the Makefile and `flow/handoff.mk` in both revisions, expanded by make and parsed by `/bin/sh -n` in place of make's shell, so that nothing runs (`flow/check/recipes.sh`); `make recipe-check-bad` is its own bad case, a recipe with one parenthesis too many. |
| `make eco-stage-check` | `make top-eco` with a stand-in for the top's flow command that runs no tool (`tests/eco/run.sh`): which rounds run with which settings, which result the stage takes, that unchanged inputs run no round and that a stopped stage keeps its finished rounds; `make eco-stage-check-bad` is its own bad case, the stage with its judge's test turned round. |
| `make slice-clocks`, `make top-clocks` | Insertion delay by group of sinks (registers, SRAMs and slices) at both corners. |
| `make flat-timing` | Setup and hold across both levels in both modes, from the final netlists and per-corner parasitics that the two `signoff run`s wrote (run it after them). |
| `make flat-timing-bad` | The flat timing check's own bad case: the top's parasitics without one net, which must fail. |
| `make slice-eco`, `make top-eco` | Timing repair on a level's routed database, in `build/<level>_eco`, whose result the views, the top and sign-off take: two rounds on the slice. On the top, up to six rounds, ending at the first that is clean by its own extraction and route (`flow/scripts/eco_judge.tcl`): the first, second, fourth, fifth and sixth repair hold and slew before their routes (slew chains of at most 70 um, also for a long net whose driver was resized, the last three counting pins over 80% of the limit) and setup and hold after them by threshold voltage alone, and the third repairs setup before its route. The fifth round's result is the stage's unless the sixth, on its result, is clean. Every top round repairs the hold of the clock pins in `TOP_HOLD_EXTRA` (the rebuild engine's `rbm_row` registers) with 25 ps more margin, and on both levels registers moved to a copied clock buffer get 30 ps more (`ECO_COPY_HOLD_EXTRA`). A round whose folder holds its result and the key of its start database, scripts, constraints and settings (`round.key`) is kept, so a stopped stage goes on from its first unfinished round. |
| `make top-eco-hold` | For a top routed before commit a980fa5 only, outside `make signoff`: one more top ECO round from the stage's result that repairs hold at the clock pins of `TOP_HOLD_EXTRA` with extra margin, followed by the last slew round if it is not clean (`make top-eco-hold-slew`); its result replaces the stage's only when clean. Since a980fa5 every round of `make top-eco` takes that margin. It has run once, at commit 44509d4, on r13's final top (`runs/r13-credit-mark-rebuild.rst`). |
| `make VARIANT=final ...` | Any target for the final revision, built in `build/final` with `UMBER_FINAL` defined and the base revision's pins. |
| `make slice-grt`, `make top-grt` | A level through its clock tree and global route, where a change is judged before detailed routing. |
| `make compare-revisions` | Outline, pins and macros of the two revisions' routed databases at both levels; `make compare-revisions-bad` is its own bad case. |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and pin order of both levels, for the revision selected. It fails if a file is missing or empty, or if a timing group of an `ahb_*` pin in the top's Liberty views is related to any clock but `hclk` (`flow/check/liberty_clocks.awk`; `make liberty-clocks-bad` is its own bad case, in CI). |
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
