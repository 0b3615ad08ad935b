# Umber-RRS

Umber-RRS is the read-recovery escalation sequencer and decoder dispatch of a 16-channel enterprise SSD controller, in ASAP7 at 850 MHz. Four identical hardened slices (`umber_slice`) each stage the read data of four NAND channels and escalate a codeword that fails to decode from hard decode through shifted-threshold rereads and a multi-sense soft read to die-parity rebuild. The top (`umber_rrs`) holds the dispatch arbiter, a tag-matched crossbar to six external LDPC decoders, status return, the rebuild XOR engine and the AHB-Lite configuration port. The design has 26 SRAMs.

![Placed top level, slices along the south edge and the crossbar band at the north](runs/images/umber_rrs-p1-place.png)

## Status

The base revision is **not signed off**. Its RTL is complete at full size and passes the testbench and the mutant check. Both levels are placed on the designed floorplan with scan inserted. Clock trees, routing, GDS and the whole sign-off run are open, as is the final revision. Every check that does not pass yet is listed, with its reason, in `signoff/pending`.

Figures below come from commit FIGURE_COMMIT, in the runs named in the last column (records in `runs/`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
TARGET_ROWS

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, `rumur` for the protocol models, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command of CI (`.ci/run`): lock, design, testbench and mutants at the top, lock, design and testbench of the slice, the slice through global placement with its early sign-off run and the floorplan check, and the top's early run on its synthesised netlist. |
| `make place` | Both levels through placement: slice, its abstract, then the top. |
| `make model` | The Murphi models of the tag lifecycle and the sequencer pipeline (outside CI). |
| `make reset-sim` | The four-state reset simulation in Icarus. |
| `make scan-sim` | The scan shift simulation of the placed slice. |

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
