#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist with Verilator."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def fail(message):
    print(f"SCAN SIM FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd, minutes):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=60 * minutes)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {minutes} minutes, see {log}")
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
    if result.returncode:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def need_file(path, what):
    if not path or not Path(path).is_file():
        fail(f"{what} {path} not found")
    return Path(path).resolve()


def read_chains(path):
    chains = {}
    for line in need_file(path, "chain report").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def module_text(text, name):
    match = re.search(rf"^module {name}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {name} in the netlist")
    return match.group(0)


def instances(text):
    found = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        found.append({"cell": cell, "name": name.strip(), "pins": pins, "span": match.span()})
    return found


def netlist_of(design, work, name):
    design = need_file(design, "design")
    if design.suffix == ".v":
        return design
    if design.suffix != ".odb":
        fail(f"{design} is neither a netlist (.v) nor a database (.odb)")
    if not shutil.which("openroad"):
        fail("openroad not found")
    netlist = work / f"{name}.v"
    script = work / f"{name}_write.tcl"
    script.write_text(f"read_db {design}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / f"{name}_write.log", work, 10)
    return need_file(netlist, "written netlist")


def break_chain(text, chain):
    """Rewire the flop after the middle of a chain to skip it."""
    cells = instances(text)
    by_input = {}
    for cell in cells:
        if cell["cell"].startswith("SDF") and "SI" in cell["pins"]:
            by_input[cell["pins"]["SI"]] = (cell, "SI", "QN")
        elif re.match(r"(BUF|HB)", cell["cell"]) and "A" in cell["pins"]:
            by_input.setdefault(cell["pins"]["A"], (cell, "A", "Y"))
    trace = []
    net = f"scan_in[{chain}]"
    while net in by_input and len(trace) <= len(cells):
        cell, input_pin, output_pin = by_input[net]
        trace.append((cell, input_pin))
        net = cell["pins"].get(output_pin)
    flops = [index for index, (cell, pin) in enumerate(trace) if pin == "SI"]
    if len(flops) < 3:
        fail(f"chain {chain} has too few flops at this level to break")
    skipped = flops[len(flops) // 2]
    source = trace[skipped][0]["pins"]["SI"]
    target, pin = trace[skipped + 1]
    start, end = target["span"]
    statement = text[start:end]
    rewired = re.sub(rf"\.{pin}\(\s*{re.escape(target['pins'][pin])}\s*\)", f".{pin}({source} )", statement)
    print(f"broken copy: chain {chain} skips {trace[skipped][0]['name']} "
          f"({target['name']} now takes {source})")
    return text[:start] + rewired + text[end:]


def cell_models(work, used, defined):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lib_dir = flow_home / "platforms/asap7/lib/NLDM"
    libraries = sorted(path for path in lib_dir.glob("asap7sc7p5t_*_*VT_SS_nldm_*.lib*")
                       if re.search(r"_(L|R|SL)VT_SS_nldm_\d+\.lib", path.name))
    if not libraries:
        fail(f"no ASAP7 Liberty under {lib_dir}")
    macros = sorted(cell for cell in used if (lib_dir / f"{cell}.lib").is_file())
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += "write_verilog -noattr cells.v\ndesign -reset\n"
    script += "".join(f"read_liberty -lib {lib_dir / cell}.lib\n" for cell in macros)
    script += "write_verilog -noattr -blackboxes macros.v\n" if macros else ""
    (work / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", "cells.ys"], work / "cells.log", work, 5)
    if not macros:
        (work / "macros.v").write_text("")

    for file in ("cells.v", "macros.v"):
        defined |= set(re.findall(r"^module (\w+)", (work / file).read_text(), re.M))
    icg = (HERE / "icg.v").read_text()
    stubs = []
    for cell, connected in sorted(used.items()):
        if cell in defined:
            continue
        if cell.startswith("ICG"):
            stubs.append(f"`SCAN_ICG({cell})")
        elif not connected:
            stubs.append(f"module {cell}; endmodule")
        else:
            fail(f"no model for cell {cell}")
    (work / "extra.v").write_text(icg + "\n".join(stubs) + "\n")
    return [work / "cells.v", work / "macros.v", work / "extra.v"]


def testbench(ports, top, width, cycles):
    lines = ["module scan_tb;"]
    for direction, msb, lsb, name in ports:
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  logic {vector}{name};")
    lines.append(f"  logic [{width - 1}:0] pattern [{cycles}];")
    lines.append("  integer trace;")
    lines.append(f"  {top} dut (.*);")
    clocks = [name for _, _, _, name in ports if name in ("core_clk", "hclk")]
    held = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "hresetn": 1}
    lines.append("  initial begin")
    for direction, msb, lsb, name in ports:
        if direction == "input":
            lines.append(f"    {name} = '{held.get(name, 0)};")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append('    trace = $fopen("shift.out", "w");')
    lines.append("    repeat (4) @(negedge core_clk);")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge core_clk);")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #1;")
    lines.append('      $fwrite(trace, "%b\\n", scan_out);')
    lines.append("    end")
    lines.append("    $fclose(trace);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("  always #5 begin")
    for clock in clocks:
        lines.append(f"    {clock} = ~{clock};")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="stitched netlist (.v) or placed database (.odb)")
    parser.add_argument("--chains", required=True, help="scan_chains.rpt written with the stitch")
    parser.add_argument("--slice", help="slice netlist or database, for the top")
    parser.add_argument("--slice-chains", help="the slice's scan_chains.rpt, for the top")
    parser.add_argument("--work", required=True, help="folder for models, testbench and run")
    parser.add_argument("--break-chain", type=int, help="simulate a copy with this chain broken")
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    netlist = netlist_of(arguments.design, work, "design")
    text = netlist.read_text()
    top = re.search(r"^module (\w+)", text, re.M).group(1)
    expected = read_chains(arguments.chains)
    sources = []
    if top == "umber_rrs":
        if not arguments.slice or not arguments.slice_chains:
            fail("the top needs --slice and --slice-chains")
        slice_netlist = netlist_of(arguments.slice, work, "slice")
        slice_chains = read_chains(arguments.slice_chains)
        expected = {chain: (flops + slices * slice_chains.get(chain, (0, 0))[0], slices)
                    for chain, (flops, slices) in expected.items()}
        sources.append(slice_netlist)

    # flops on chains against flops in each netlist
    body = module_text(text, top)
    levels = [(body, arguments.chains)]
    if top == "umber_rrs":
        levels.append((module_text(slice_netlist.read_text(), "umber_slice"), arguments.slice_chains))
    for level_body, report in levels:
        level_flops = sum(1 for cell in instances(level_body) if cell["cell"].startswith("SDF"))
        listed = sum(flops for flops, _ in read_chains(report).values())
        if level_flops != listed:
            fail(f"{level_body.split()[1]} holds {level_flops} scan flops and its chain report lists {listed}")

    if arguments.break_chain is not None:
        text = break_chain(text, arguments.break_chain)
    (work / "design.v").write_text(text)
    sources.insert(0, work / "design.v")

    ports = [(direction, int(msb) if msb else None, int(lsb) if lsb else None, name.strip())
             for direction, msb, lsb, names in PORT.findall(body) for name in names.split(",")]
    width = next((msb + 1 for _, msb, _, name in ports if name == "scan_out"), 0)
    if set(expected) != set(range(width)):
        fail(f"{top} has {width} scan outputs and its chain report lists chains {sorted(expected)}")

    used = {}
    defined = set()
    for source in sources:
        source_text = source.read_text()
        defined |= set(re.findall(r"^module (\w+)", source_text, re.M))
        for cell in instances(source_text):
            used[cell["cell"]] = used.get(cell["cell"], False) or bool(cell["pins"])
    sources = cell_models(work, used, defined) + sources

    # pattern
    longest = max(length for length, _ in expected.values())
    cycles = 2 * longest + 128
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n"
                                              for row in pattern))
    (work / "scan_tb.sv").write_text(testbench(ports, top, width, cycles))

    # build and run
    command = ["verilator", "--binary", "-j", "2", "--top-module", "scan_tb", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
               "-Wno-MULTIDRIVEN", "--Mdir", "obj", "-o", "scan_sim", "-CFLAGS", "-O0"]
    command += [str(source) for source in sources] + ["scan_tb.sv"]
    run(command, work / "verilator.log", work, 20)
    run([str(work / "obj/scan_sim")], work / "run.log", work, 10)
    trace = [line.strip() for line in need_file(work / "shift.out", "shift trace").read_text().splitlines()]
    if len(trace) != cycles or any(len(line) != width for line in trace):
        fail(f"the run wrote {len(trace)} of {cycles} cycles")

    # compare every chain
    failures = 0
    print(f"{top}: {cycles} shift cycles, pattern seen by each chain longer than its length")
    print("chain  length  inverting  bits checked  wrong  result")
    for chain in range(width):
        length, _ = expected[chain]
        inverting = length % 2
        sent = [row[chain] for row in pattern]
        seen = [int(line[width - 1 - chain]) for line in trace]
        checked = range(length, cycles)
        wrong = sum(1 for cycle in checked if seen[cycle] != sent[cycle - length] ^ inverting)
        result = "pass"
        if wrong:
            failures += 1
            result = "FAIL"
            for lag in range(cycles - 64):
                for polarity in (0, 1):
                    if all(seen[cycle] == sent[cycle - lag] ^ polarity for cycle in range(lag, cycles)):
                        result += f", arrives intact at length {lag}" + (", inverted" if polarity else "")
                        break
                else:
                    continue
                break
            else:
                result += ", no length fits"
        print(f"{chain:5d}  {length:6d}  {'yes' if inverting else 'no':9s}  {len(checked):12d}  "
              f"{wrong:5d}  {result}")
    if failures:
        fail(f"{failures} of {width} chains")
    print("SCAN SIM PASS")


if __name__ == "__main__":
    main()
