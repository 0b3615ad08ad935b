# Umber-RRS

Umber-RRS is the read-recovery escalation sequencer and decoder dispatch of a 16-channel enterprise SSD controller, in ASAP7 at 850 MHz. Four identical hardened slices (`umber_slice`) each stage the read data of four NAND channels and escalate a codeword that fails to decode from hard decode through shifted-threshold rereads and a multi-sense soft read to die-parity rebuild. The top (`umber_rrs`) holds the dispatch arbiter, a tag-matched crossbar to six external LDPC decoders, status return, the rebuild XOR engine and the AHB-Lite configuration port. The design has 26 SRAMs.

![Placed top level of run r2: four slices along the south edge with a free strip above each, the crossbar band at the north, the accumulators at the east end](runs/images/umber_rrs-r2-place.png)

## Status

The base revision is **not signed off**. Its RTL is frozen at commit 835c437 (specification, RTL freeze and outline goal), and it passes the testbench, coverage and the mutant check. Run r2 (`runs/r2-first-detailed-routes.rst`) is the first pass of both levels into detailed routing. Both levels routed globally with no overflow, and their detailed routes were stopped before they finished, so neither level has a GDS, a final netlist or a whole `signoff run` yet. The flow's own checks of the globally routed levels (scan shift, clock report, grant and link paths) ran. The final revision is not started. Every check that does not pass yet is listed, with its reason, in `signoff/pending`.

Figures below come from the RTL of commit 835c437 with the testbench of commit 23540eb and the flow of commits 0277140 to 12605c9, in the runs named in the last column (records in `runs/`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slice | 850 MHz (1.176 ns) at SS, uncertainty 35 ps | worst setup -38.5 ps, TNS -0.29 ns after global routing (propagated clocks, global-route parasitics) | r2 |
| Core clock, top | as above | worst setup -119.3 ps, TNS -7.37 ns after global routing in flow mode, on `scan_en` paths that functional sign-off holds at 0; not yet judged with extracted parasitics | r2 |
| Hold at FF | no violation | slice -83.5 ps, top -13.1 ps after global routing; 2,746 and 4,306 hold buffers after the trees (4,777 and 5,569 in run r1) | r2 |
| Clock balance across levels | slices' registers with the top's | mean arrival at SS after the tree: slice registers 803.1 ps, top registers 802.7 ps (placement parasitics, M5 clock wires); slice pins within 30 ps of each other | r2 |
| Port registers near the mean (design review finding 10) | within 5% of the period at every corner | not met: the top's registers spread from 836.7 to 1,041.4 ps at SS after global routing (platform wire estimate) | r2 |
| Fabric clock | 400 MHz, asynchronous | crossing bounded by set_max_delay 1.176 ns; early run passes | CI |
| Modes | func and shift | both in each SDC; early runs pass sdc, constrained, exceptions | CI |
| Cells per slice | about 22,000 | 22,207 at synthesis; 26,177 after the tree and hold repair | r2 |
| Cells at the top | about 17,000 | 18,338 at synthesis; 27,347 after the tree and hold repair | r2 |
| SRAMs | 26 | 26 (six a slice, two accumulators) | p2 |
| Die outline | strip of about 4.5:1 | 603.072 x 144.72 um (4.2:1), which 55% with the final revision's cells gives on the outline grid | r2 |
| Utilization per partition | 55% final, about 51% base | slice 50.9% base, 55.0% final (estimate, base cells plus 8%); top 13.4% | r2 |
| Channels between slices | at most 12 um | 10 um | p2 |
| SLVT share | at most 25% of cells | slice 10.5%, top 8.2% | r2 |
| Routing layers | slice M1 to M6, top M7, power M8 and M9 | as set in the flow | r2 |
| Static IR drop | 3% (0.8% slice, 2.2% top) | not run | r2 |
| Soft codeword at a decoder port | 432 cycles | 432 | bench workload |
| Grant to first beat | at most 6 cycles | the RTL assertion holds in every bench run; port turnaround 6 cycles (bound 8 at the ports) | bench |
| Protocol models | pass | tag lifecycle 1,337,420 states, pipeline 420,049 states, no error | make model |
| Testbench, coverage, mutants | pass | 12 of 12 runs; lines 99.7%, branches 99.6%; mutants 26 of 30 and 16 of 20 | CI |
| Four-state reset simulation | no control output unknown after reset | pass, 223 cycles | make reset-sim, r2 |
| Scan shift, every chain | no wrong bit | pass: slice 8 chains of 521 or 522, top 8 core chains of 2,512 to 2,517 and the hclk chain of 93, on the globally routed databases | r2 |

## Open items and known weaknesses

- Neither level finished detailed routing: the slice had 204 violations after 6 iterations, 193 of them in one spot of the column between staging banks 0 and 1, and the top 340 after 22, when they were stopped. Both had stopped improving. IR drop, DRC, LVS, extracted timing, flat timing and every other check of a routed level are unmeasured, and `make flat-timing` has not run on real data.
- Slice 3's `cfg_rdata[18]` pin stops the top's detailed router with DRT-0206 whatever the straps beside it. The top leaves that net unrouted (`flow/umber_rrs/global_route.tcl`), so the top's layout has one open until the slice's pins reach past its abstract's blockage.
- The top's registers spread over about 200 ps at SS, so its port registers are not all near their mean and design review finding 10 is not met. In the slice, the tree builder gave one ingest lane gate a subtree with a net of 48 fF and a 252 ps slew at FF, the slice's worst hold path after global routing.
- Hold repair still needs about 2,700 buffers in the slice and 4,300 at the top, and it runs before global routing, so hold misses that the routed wires add are repaired by nobody yet. An ECO stage on the routed database is the next step.
- The top's tree was built and balanced with the slice's views from its clock-tree stage, not from its routed database.
- The top's flow-mode timing times `scan_en` at the functional period (so that hold repair sees the shift paths), and its worst setup paths start there. Sign-off holds `scan_en` at 0 in `func`.
- `make signoff` has not run from a clean checkout as one command. Run r2 ran its steps one by one.
- With every lane holding a credit, a slice makes its multi-sense reads one at a time (interface document, Where requests meet). This bears on the final revision's tail latency.
- The channel models return planes in completion order. The bench also requires due rereads and multi-sense reads of a slice in cyclic entry order, multi-sense and member reads issued under steady host reads, and the first transfer after a fabric reset answered with its own data. A fabric reset shorter than the minimum low time of `hresetn` in the interface document lets that transfer reach the AHB unit before its reset does, so the bench pulses `hresetn` only from that minimum up.
- A fabric reset that begins while a transfer taken after an earlier one is still held does not drop that transfer. It is performed after the reset, and a held write then takes whatever write data the master drives at that time. The interface document states this, and the bench checks only the read case.
- The mutant check passes with no margin over all modules (26 of 30). Survivor 105 cannot be reached from the ports, and survivors 3, 7, 17, 28, 96, 97 and 107 still lack a test.
- The Murphi models do not check that a multi-sense read cannot starve behind member reads; the sequencer document argues it. The models leave out the command order and the new recovery-read priority.
- The scan shift simulation and the four-state reset simulation are not part of CI.
- The locked sign-off limits plan 44,000 cells a slice and 34,000 at the top, twice the specification's estimates. The size check passes at either figure.

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, `rumur` for the protocol models, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command of CI (`.ci/run`): lock, design, testbench, coverage and mutants at the top, lock, design and testbench of the slice, the slice through global placement with its early sign-off run and the floorplan check, and the top's early run on its synthesised netlist. |
| `make place` | Both levels through placement: slice, its abstract, then the top. |
| `make slice-route`, `make top-route` | A level through clock tree, routing, fill and GDS (the top after the slice and its views). |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on both levels, flat timing, the clock reports, the scan shift simulations of the routed levels and the reset simulation. It takes hours and runs outside CI. |
| `make slice-clocks`, `make top-clocks` | Insertion delay by group of sinks (registers, SRAMs and slices) at both corners. |
| `make flat-timing` | Setup and hold across both levels in both modes, from the final netlists and each slice's own parasitics. |
| `make top-congestion` | A few rounds of global routing on the placed top, to read the band's congestion. |
| `make model` | The Murphi models of the tag lifecycle and the sequencer pipeline (outside CI). |
| `make reset-sim` | The four-state reset simulation in Icarus. |
| `make scan-sim`, `make scan-sim-top` | The scan shift simulation of the placed slice, or of the placed top with its slices. |

`build/` is a link to a folder outside the checkout (for example `ln -s /var/cache/umber-build build`), and every result can be rebuilt from committed files.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: package, wrappers (`lib/`), slice and top units |
| `models/` | Behavioural models of the two fakeram SRAMs that ship none |
| `tb/` | Self-checking testbench and reference model of `umber_rrs` |
| `model/` | Murphi models of the tag lifecycle and the sequencer pipeline |
| `flow/` | Constraints by mode, ORFS configuration and Tcl hooks of both levels, floorplan check |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions read by `signoff` |
| `tests/` | Reset and scan simulations and the checks' own bad inputs |
| `doc/` | Specification, interface, sequencer, scan, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
