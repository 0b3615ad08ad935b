# Umber-RRS

Umber-RRS is the read-recovery escalation sequencer and decoder dispatch of a 16-channel enterprise SSD controller, in ASAP7 at 850 MHz. Four identical hardened slices (`umber_slice`) each stage the read data of four NAND channels and escalate a codeword that fails to decode from hard decode through shifted-threshold rereads and a multi-sense soft read to die-parity rebuild. The top (`umber_rrs`) holds the dispatch arbiter, a tag-matched crossbar to six external LDPC decoders, status return, the rebuild XOR engine and the AHB-Lite configuration port. The design has 26 SRAMs.

![Base top after its ECO stage in run r12: four slices along the south edge, the crossbar band at the north, the accumulators at the east end](runs/images/umber_rrs-base-r12-eco.png)

## Status

The RTL changed at commit 11d2dd2. A multi-sense read that waits in a slice's command slot no longer keeps credits out of the triple that it will take while the command register waits for the reread generator, so a channel that holds `rr_ready` low no longer stops the credits of the other three (interface document, Where requests meet). Every layout made before that commit is of the earlier RTL. Runs r14 and r15 signed off both slices on it, but their build folders were lost before either top's ECO stage had a result. Neither top has been signed off on the current RTL, so the design is not signed off and release 1.0 is not made. Run r16 (`runs/r16-make-signoff.rst`) runs `make signoff VARIANT=base` and `VARIANT=final` with `--record` from a clean clone of commit 52ec7ac. It signed off both slices again with their earlier figures, and both tops are in their ECO stages; the base top's first round was judged not clean and its second round runs.

The recipes of `make signoff` parse in both revisions (`make recipe-check`, in CI), and the top's ECO stage runs its rounds in the order that the Makefile gives when a stand-in replaces the flow command (`make eco-stage-check`, in CI). On a real top the stage's first four rounds have run (r14's base top), with the Makefile from before the fourth round's judge and the fifth round were added; those two have run only with the stand-in. In r16 the stage as committed judged the base top's first round and went on to its second.

`runs/signoff.csv` holds the figures of each level's last sign-off run with `--record`: the base slice's from r15 and the final slice's from r14, on the current RTL, the base top's from r12 and the final top's from r13, on earlier RTLs. No top of the current RTL has such a run.

| Level and revision | Current RTL (commit 11d2dd2) | Earlier RTL (commit 40cc9c6) |
| --- | --- | --- |
| `umber_slice-base` | **SIGNOFF PASS** (r15, flow of commit 0622f44, and r16 under `make signoff` at 52ec7ac with the same figures, 27 checks; setup +5.0 ps, hold +5.4 ps, port skew 34.3 ps); scan shift simulation (eight chains of 523 to 524) and the base revision's reset simulation pass | SIGNOFF PASS (r13 second pass, 27 checks; setup +5.0 ps, hold +5.3 ps, port skew 27.4 ps); scan shift and reset simulations pass |
| `umber_rrs-base` | r16: global route with no overflow, detailed route 11 violations after 12 iterations, ECO round 1 not clean by its judge (setup +28.5 ps, hold -8.3 ps at FF, 13 pins at 322.8 to 327.8 ps against 320 ps), round 2 running at this commit; r15: global route with no overflow, build lost in its detailed route (19 violations at its tenth iteration); r14: ECO stage ended after four rounds without a clean one (last round: setup +14.8 ps, hold -2.3 ps at FF, 2 pins over the slew limit, by its own extraction), build lost before its sign-off run ended; not signed off | routed (r13); its ECO stage stopped three times on DRT-1231 and gave no result; not signed off |
| `umber_slice-final` | **SIGNOFF PASS** (r15, flow of commit 0622f44, and r16 under `make signoff` at 52ec7ac, 27 checks; setup +3.7 ps, hold +5.0 ps, the figures of r14); the first ECO stage of r14 had failed electrical on leaf clock buffer inputs (up to 380.3 ps) | SIGNOFF PASS (r13 second pass, 27 checks; setup +4.9 ps, hold +4.9 ps, port skew 35.6 ps); scan shift and reset simulations pass |
| `umber_rrs-final` | r16: global route with no overflow, detailed route 3 violations after 12 iterations, ECO round 1 running at this commit; r15: global route with no overflow, build lost in its detailed route; r14: first ECO round not clean (hold -32.7 ps at FF, 1 pin over the slew limit), build lost in its second round; not signed off | SIGNOFF PASS (r13, 28 checks; setup +7.8 ps, hold +4.1 ps); flat timing fails hold by 5.5 ps at FF; `make handoff` wrote every view |

`make handoff VARIANT=final` wrote every view of both levels of the final revision from r13's signed-off databases, and `write_timing_model` raised no ORD-2018 on that routed top; the error of run r12 was not reproduced and its cause is not known. No view of the base top has been written. In r16, with both revisions side by side on 15 cores, the base revision's `make signoff` took 1 h 15 min to the slice's views, 2 h 30 min more to the routed top and about an hour for the top's first ECO round, and the slice's sign-off run took 35 minutes beside the top's flow. A top whose ECO stage needs more than two rounds, then its sign-off run, therefore does not end within one working day of such a machine, and is signed off only when a build folder lasts into a later session.

Each figure below names the run that measured it (records in `runs/`). Those of r14 and r15 and the testbench row are of the current RTL. Run r13 used the RTL of commit 40cc9c6, and runs up to r12 the RTL before it, whose slices' sign-off figures are those of r6 and whose tops' are those of r12 unless a row names r8.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slice | 850 MHz (1.176 ns) at SS, uncertainty 35 ps | worst setup +5.0 ps base (r15, sign-off), +3.7 ps final (r14, sign-off) | r15, r14 |
| Core clock, top | as above | neither top signed off on the current RTL; on earlier RTLs setup +7.8 ps final (r13, sign-off) and +0.98 ps base (r12, sign-off) | r13, r12 |
| Hold at FF | no violation | slice +5.4 ps base (r15, sign-off), +5.0 ps final (r14, sign-off); top +4.1 ps final (r13, sign-off), base +5.1 ps in r12 (sign-off) | r15, r14, r13, r12 |
| Hold buffers | (utilization) | slice 1,880 in r5 and r6 before the ECO stage's 107; top 2,570 at the tree, 52 at global route and 426 in the three ECO rounds (r7 and r8) | r6, r8 |
| Flat timing across both levels | no violation | final: hold -5.5 ps at FF in func and shift, from slice 3's rbq_row registers into the rebuild engine's rbm_row registers; setup passes in all four pairs (+6.2 ps at SS in func). Base on the earlier RTL passed (setup +11.2 ps, hold +2.8 ps) | r13, r12 |
| Port registers near the mean (design review finding 10) | within 5% of the period at every corner | slice 34.3 ps base, 46.2 ps final at SS against 58.8 (r14, sign-off); top: every port-skew item passes (sign-off; final r13, base r12) | r14, r13, r12 |
| Clock slew | 60 ps at TT | slice 32.3 ps base, 43.8 ps final (r14, sign-off); top passes (sign-off; final r13, base r12) | r14, r13, r12 |
| Signal slew | 320 ps | both slices pass (r14, sign-off electrical; worst 265.1 ps base, 300.6 ps final at TT); final top passed in r13, base top in r12 | r14, r13, r12 |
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
| Detailed routing | no violation | both slices pass (r14, sign-off routing); final top passed in r13, base top in r12 | r14, r13, r12 |
| DRC and LVS | clean | both slices pass (r14, sign-off drc and lvs); final top passed in r13, base top in r12 | r14, r13, r12 |
| Static IR drop | 3% (0.8% slice, 2.2% top) | slice 0.485% base, 0.485% final (sign-off); top 1.15% VDD, 0.95% VSS with the bump sources (r8, sign-off); the final top's ir check passes (r13) | r6, r8, r13 |
| Soft codeword at a decoder port | 432 cycles | 432 | bench |
| Grant to first beat | at most 6 cycles | the RTL assertion holds in every bench run; port turnaround 6 cycles | bench |
| Protocol models | pass | tag lifecycle 1,337,420 states, pipeline 420,049 states, final revision's ageing 187,694 states, no error | make model |
| Testbench, coverage, mutants | pass | 12 of 12 runs in both revisions at commit cf7cd94, with the credit edge sweep and the stalled command path case (`sense_stall`); lines 99.70%, branches 99.65%; mutants 27 of 30 and 16 of 20 at the top (r3's check), 27 of 30 and 17 of 20 over the base slice's modules, 28 of 30 and 15 of 20 over the final slice's (sign-off) | bench, r6 |
| Gate-level bench | pass | slice: 24 of 24 items, both revisions; top: 24 of 24 items, both revisions (sign-off) | r6, r8, r9 |
| Four-state reset simulation | no control output unknown after reset | pass, base revision on the current RTL (223 cycles, r15); final revision on the earlier RTL (r13) | r15, r13 |
| Scan shift, every chain | no wrong bit | pass on r15's repaired base slice (eight chains of 523 to 524 flip-flops); on the earlier RTL, pass on r13's repaired final slice (557 to 558) and final top (nine chains, 5,468 shift cycles); no top of the current RTL run yet | r15, r13 |

## Open items and known weaknesses

- The south ring kept clear of M1 to M3 round each slice is 0.3 um since commit 59c68ad, after the base top's global route of r13 stopped on one M2 gcell over capacity (24 of 23 tracks) in the port strip under slice 0. With it that top routed globally with no overflow. The final top of r13 was routed with the earlier 0.5 um ring. Run r14 is the first to route both tops with it.
- Flat timing of r13's final revision missed hold by 5.5 ps at FF, in func and shift, on four paths from slice 3's `rbq_row` registers into the rebuild engine's `rbm_row` registers (in `signoff/pending` until r14's flat timing). The top's sign-off run, which times the slices by their views, read no hold path under +4.1 ps, and the ECO stage's extraction read the worst of them at +17.7 ps; most of the difference is in the capture clock, whose leaf buffer is driven through a net with a 230.6 ps slew at FF. Since commit a980fa5 every top ECO round repairs the hold of those registers with 25 ps more margin (`TOP_HOLD_EXTRA`). The clock net's slew itself is not repaired. `make top-eco-hold`, a separate round with that margin for a top routed before a980fa5, ran on r13's final top and was not clean; it is outside `make signoff`.
- `make handoff` wrote every view of the final revision. The error of run r12 (ORD-2018 in `write_timing_model` on the routed top) was not reproduced on r13's final top, and its cause is not known. 
- The three SPEF files of each level in the hand-off are identical, because the sign-off run's SS, TT and FF parasitics are identical.
- The gate climb of commit 7cffb0a has been judged only on the base slice's clock tree by placement estimates. It also acts at the top, where no run has used it.
- The slices' Liberty views, written by OpenROAD's `write_timing_model`, leave the constraints' derates out and carry no slew limit, and their checks are single values at a zero input slew. Each input's setup and hold check is raised by what the derates cost its worst path inside the slice, and the top's constraints set the slew limit at the slices' pins.
- The top's ECO rounds judge repairs by placement estimates before their routes, and a route moves the slice links' loop and long nets' slew from what the repair expected. The threshold voltage pass after the last route is exact but can only swap cells.
- The slice's tree builder hung 20 leaf buffers of the final slice of r14 on one level-3 buffer up to 100 um away (inputs up to 380.3 ps at FF). The clock tree step itself is unchanged; since commit dcf86de the ECO stage copies the driver of any clock buffer whose input is over 250 ps beside its loads, and the final slice's ECO stage then left no pin over the limit. The base slice's ECO stage of r14 ran with the commit before, and its sign-off electrical check passed, so the next `make signoff` reruns that stage for the changed script.
- Hold inside a slice has read 4 to 6 ps worse in flat timing than in the slice alone. The base slice of r15 holds by +5.4 ps at FF and the final slice of r14 by +5.0 ps, and flat timing of the current RTL has not run.
- The top's ECO stage takes its fifth round's result whatever the round's judge finds, and sign-off then decides. The fourth round of the base top of r14 left hold at -2.3 ps and 2 pins over the slew limit by its own extraction. The fourth round's judge and the fifth round have run only with the stand-in flow command of `make eco-stage-check`.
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
| `make top-eco-hold` | For a top routed before commit a980fa5 only, outside `make signoff`: one more top ECO round from the stage's result that repairs hold at the clock pins of `TOP_HOLD_EXTRA` with extra margin, followed by the last slew round if it is not clean (`make top-eco-hold-slew`); its result replaces the stage's only when clean. Since a980fa5 every round of `make top-eco` takes that margin. |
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
