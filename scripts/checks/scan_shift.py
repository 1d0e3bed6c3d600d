#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, load_design, main_guard, need_file, progress  # noqa: E402

PERIOD_NS = 40
MAX_CHAIN = 1000
RESET_PIPE = re.compile(r"(^|[./])(reset_pipe\d+_q|u_reset_sync\.stage\d+_q)")


# Chains traced from each scan input port
def next_stage(design, index, net, seen):
    """Scan data pins and scan output ports behind a net, through buffers and inverters"""
    found = []
    stack = [(net, 0)]
    while stack:
        net, parity = stack.pop()
        if net in seen:
            raise CheckError(f"scan path loops at net {net}")
        seen.add(net)
        for load in design.loads(net):
            kind = design.kind(load)
            if kind in ("buffer", "inverter"):
                cell = design.cells[load.cell]
                output = index.get((load.instance, cell.outputs[0]))
                if output is not None:
                    stack.append((output, parity ^ (kind == "inverter")))
            elif kind == "flop" and load.pin == "SCD":
                found.append((load.instance, parity))
            elif kind == "port" and load.pin.startswith("scan_out"):
                found.append((load.pin, parity))
    return found


def trace_chains(design, index):
    module = design.modules[design.top]
    ports = [bit for port in module.ports if port == "scan_in" for bit in module.port_bits(port)]
    chains = {}
    for port in ports:
        net = index.get(("", port))
        if net is None:
            raise CheckError(f"scan input {port} is not connected")
        flops = []
        parities = []
        parity = 0
        seen = set()
        while True:
            stages = next_stage(design, index, net, seen)
            if len(stages) != 1:
                where = flops[-1] if flops else port
                names = ", ".join(name for name, _ in stages[:4]) or "nothing"
                raise CheckError(f"chain from {port} forks or ends after {where}: {names}")
            name, stage_parity = stages[0]
            parity ^= stage_parity
            if name.startswith("scan_out"):
                chains[port] = {"out": name, "flops": flops, "parities": parities, "parity": parity}
                break
            flops.append(name)
            parities.append(parity)
            net = index.get((name, "Q"))
            if net is None:
                raise CheckError(f"scan flop {name} has no Q net")
    return chains


def port_order(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def read_order(path):
    """The flow's scan order report: scan_in, flops and scan_out of each chain"""
    need_file(path, "scan order report")
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                continue
            key, value = words
            if key == "scan_in":
                current = {"flops": [], "out": None}
                chains[value] = current
            elif key == "flop" and current is not None:
                current["flops"].append(value.replace("\\", ""))
            elif key == "scan_out" and current is not None:
                current["out"] = value
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


# Cell models from Liberty, with non-blocking flops so that gated clocks do not race
def liberty_expression(text):
    text = re.sub(r"([A-Za-z_]\w*)'", r"~\1", text)
    text = re.sub(r"\)'", ")", text) if "'" in text else text
    if "'" in text:
        raise CheckError(f"cannot translate Liberty function {text}")
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


def cell_model(cell):
    inputs = cell.inputs
    outputs = cell.outputs
    inouts = [pin for pin, direction in cell.pins.items() if direction == "inout"]
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs] + \
        [f"inout wire {pin}" for pin in inouts]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    kind = cell.kind
    if kind == "clock_gate":
        enable = "GATE | SCE" if "SCE" in inputs else "GATE"
        lines += ["  reg enable;", f"  always @* if (!CLK) enable = {enable};", "  assign GCLK = CLK & enable;"]
    elif kind == "flop":
        ff = cell.ff
        clock = ff["clocked_on"].strip()
        edge = "negedge" if clock.startswith(("!", "~")) or clock.endswith("'") else "posedge"
        clock = clock.strip("!~'")
        lines.append("  reg IQ;")
        sensitivity = [f"{edge} {clock}"]
        body = []
        if "clear" in ff:
            lines.append(f"  wire clear = {liberty_expression(ff['clear'])};")
            sensitivity.append("posedge clear")
            body.append("if (clear) IQ <= 1'b0;")
        if "preset" in ff:
            lines.append(f"  wire preset = {liberty_expression(ff['preset'])};")
            sensitivity.append("posedge preset")
            body.append(("else " if body else "") + "if (preset) IQ <= 1'b1;")
        body.append(("else " if body else "") + f"IQ <= {liberty_expression(ff['next_state'])};")
        lines.append(f"  always @({' or '.join(sensitivity)}) {' '.join(body)}")
        lines.append("  wire IQN = ~IQ;")
        for pin in outputs:
            lines.append(f"  assign {pin} = {liberty_expression(cell.functions[pin])};")
    elif kind == "latch":
        latch = cell.latch
        lines.append("  reg IQ;")
        if "clear" in latch:
            lines.append(f"  always @* if ({liberty_expression(latch['clear'])}) IQ = 1'b0; "
                         f"else if ({liberty_expression(latch['enable'])}) IQ = {liberty_expression(latch['data_in'])};")
        else:
            lines.append(f"  always @* if ({liberty_expression(latch['enable'])}) IQ = {liberty_expression(latch['data_in'])};")
        lines.append("  wire IQN = ~IQ;")
        for pin in outputs:
            lines.append(f"  assign {pin} = {liberty_expression(cell.functions[pin])};")
    else:
        for pin in outputs:
            if pin not in cell.functions:
                raise CheckError(f"cell {cell.name} pin {pin} has no function")
            lines.append(f"  assign {pin} = {liberty_expression(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def macro_stub(module):
    """An SRAM with its ports alone: no SRAM pin takes part in a shift"""
    ports = []
    for port in module.ports:
        width = module.ranges.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        ports.append(f"{module.directions[port]} wire {vector}{port}")
    lines = [f"module {module.name} ({', '.join(ports)});"]
    for port in module.ports:
        if module.directions[port] == "output":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule")
    return "\n".join(lines)


def testbench(top_module, cycles, scan_width):
    ports = []
    for port in top_module.ports:
        width = top_module.ranges.get(port)
        ports.append((port, top_module.directions[port], width))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port, direction, width in ports:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  logic {vector}{port};")
    lines += [
        f"  logic [{scan_width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer results;",
        f"  {top_module.name} dut ({', '.join(f'.{port}({port})' for port, _, _ in ports)});",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    results = $fopen("results.txt", "w");',
    ]
    for port, direction, width in ports:
        if direction != "input":
            continue
        value = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b0"}.get(port, "'0")
        lines.append(f"    {port} = {value};")
    # Pulse the reset pin, which reaches every reset directly in test mode
    lines += [
        f"    #{PERIOD_NS};",
        "    rst_n = 1'b1;",
        f"    #{PERIOD_NS};",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{PERIOD_NS // 2};",
        '      $fwrite(results, "%b\\n", scan_out);',
        "      clk = 1'b1;",
        f"      #{PERIOD_NS // 2};",
        "      clk = 1'b0;",
        "    end",
        "    $fclose(results);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a stitched netlist")
    parser.add_argument("netlist", help="the level's stitched netlist")
    parser.add_argument("partitions", nargs="*", help="netlists of the partitions that it instantiates")
    parser.add_argument("--order", action="append", default=[],
                        help="the flow's scan order report of the level, held against the traced chains")
    parser.add_argument("--out", help="work folder, by default build/checks/scan_shift/<top>")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise CheckError(f"tool {tool} is missing")

    # Read, link and trace
    start = time.time()
    netlists = [args.netlist] + args.partitions
    for path in netlists:
        need_file(path, "netlist")
    with open(args.netlist) as handle:
        match = re.search(r"^\s*module\s+(\w+)", handle.read(), re.M)
    if not match:
        raise CheckError(f"{args.netlist} holds no module")
    top = match.group(1)
    progress(f"Reading {', '.join(netlists)}")
    design = load_design(top, netlists)
    index = design.pin_index()
    progress(f"Linked {top}: {len(design.instances)} instances in {time.time() - start:.1f} s")
    chains = trace_chains(design, index)
    if not chains:
        raise CheckError(f"{top} has no scan_in port")
    failures = []
    chained = set()
    for port, chain in sorted(chains.items(), key=lambda item: port_order(item[0])):
        length = len(chain["flops"])
        resets = [flop for flop in chain["flops"] if RESET_PIPE.search(flop)]
        chained.update(chain["flops"])
        note = f", reset pipe flops {', '.join(resets)}" if resets else ""
        progress(f"Chain {port} -> {chain['out']}: {length} flops{', inverting' if chain['parity'] else ''}{note}")
        if length == 0:
            failures.append(f"chain {port} holds no flop")
        if length > MAX_CHAIN:
            failures.append(f"chain {port} holds {length} flops, over the limit of {MAX_CHAIN}")
    scan_flops = sorted(path for path, cell in design.instances.items()
                        if cell in design.cells and design.cells[cell].kind == "flop" and "SCD" in design.cells[cell].pins)
    other_flops = sorted(path for path, cell in design.instances.items()
                         if cell in design.cells and design.cells[cell].kind == "flop" and "SCD" not in design.cells[cell].pins)
    progress(f"{len(chained)} of {len(scan_flops)} scan flops in {len(chains)} chains, {len(other_flops)} flops without scan")
    for flop in [flop for flop in scan_flops if flop not in chained][:10] + other_flops[:10]:
        failures.append(f"flop {flop} is in no chain")
    if len(chained) != len(scan_flops) or other_flops:
        failures.append(f"{len(scan_flops) - len(chained) + len(other_flops)} flops are in no chain")
    reset_flops = [flop for flop in chained if RESET_PIPE.search(flop)]
    if top == "echo_engine" and not reset_flops:
        failures.append("no reset pipe or synchronizer flop found in the chains")

    # Hold the chains to the flow's order reports
    reported_ports = set()
    for path in args.order:
        reported = read_order(path)
        reported_ports.update(reported)
        progress(f"Comparing {len(reported)} chains of {path}")
        for port, chain in reported.items():
            traced = chains.get(port)
            if traced is None:
                failures.append(f"{path}: chain from {port} is not in the netlist")
            elif traced["flops"] != chain["flops"] or traced["out"] != chain["out"]:
                position = next((i for i, (a, b) in enumerate(zip(traced["flops"], chain["flops"])) if a != b),
                                min(len(traced["flops"]), len(chain["flops"])))
                failures.append(f"{path}: chain {port} differs from the netlist at flop {position} "
                                f"({len(chain['flops'])} reported, {len(traced['flops'])} traced)")
    if args.order:
        for port in chains:
            if port not in reported_ports:
                failures.append(f"chain from {port} is in no order report")
    for failure in failures[:30]:
        progress(f"FAIL {failure}")

    # Patterns: random fill, then twice a load that holds 0 in every reset pipe flop when
    # complete (first with 1 in every other flop, then random), then a random flush
    ordered = sorted(chains, key=port_order)
    longest = max(len(chains[port]["flops"]) for port in ordered)
    complete = [2 * longest, 3 * longest]
    cycles = 4 * longest + 2
    generator = random.Random(args.seed)
    streams = {}
    for port in ordered:
        flops = chains[port]["flops"]
        stream = [generator.randint(0, 1) for _ in range(cycles)]
        parities = chains[port]["parities"]
        for number, edge in enumerate(complete):
            for position, flop in enumerate(flops):
                if RESET_PIPE.search(flop):
                    stream[edge - 1 - position] = parities[position]
                elif number == 0:
                    stream[edge - 1 - position] = 1 ^ parities[position]
        streams[port] = stream
    width = len(ordered)
    bit_of = {port: int(port_order(port)[1]) for port in ordered}
    scan_width = design.modules[top].ranges.get("scan_in", (0, 0))[0] + 1

    # Write the models, the bench and the stimulus
    out = args.out or os.path.join("build", "checks", "scan_shift", top)
    os.makedirs(out, exist_ok=True)
    used = sorted(set(design.instances.values()))
    with open(os.path.join(out, "cells.v"), "w") as handle:
        handle.write("// Generated by scripts/checks/scan_shift.py from the cells' Liberty functions\n")
        for name in used:
            if name in design.cells:
                handle.write(cell_model(design.cells[name]) + "\n")
            elif name in design.macros:
                handle.write(macro_stub(design.macros[name]) + "\n")
    with open(os.path.join(out, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench(design.modules[top], cycles, scan_width) + "\n")
    with open(os.path.join(out, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * scan_width
            for port in ordered:
                word[scan_width - 1 - bit_of[port]] = str(streams[port][cycle])
            handle.write("".join(word) + "\n")
    progress(f"Wrote models of {len(used)} cells and a bench of {cycles} cycles at {PERIOD_NS} ns to {out}")

    # Build with Verilator
    build = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-CFLAGS", "-O1", "-Mdir", "obj", "-o", "scan_shift",
               "scan_shift_tb.sv", "cells.v"] + [os.path.abspath(path) for path in netlists]
    progress(f"Building with Verilator ({args.jobs} jobs)")
    start = time.time()
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(os.path.join(out, "build.log")) as log:
            errors = [line.rstrip() for line in log if "%Error" in line][:10]
        for line in errors:
            progress(line)
        raise CheckError(f"Verilator build failed, see {out}/build.log")
    progress(f"Built in {time.time() - start:.0f} s")

    # Shift and compare: the output before edge t+1 is the input of cycle t - length
    start = time.time()
    results_path = os.path.join(out, "results.txt")
    if os.path.exists(results_path):
        os.remove(results_path)
    with open(os.path.join(out, "run.log"), "w") as log:
        status = subprocess.run([os.path.join("obj", "scan_shift")], cwd=out, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(results_path):
        raise CheckError(f"simulation failed with status {status}, see {out}/run.log")
    with open(results_path) as handle:
        results = [line.strip() for line in handle if line.strip()]
    progress(f"Shifted {len(results)} cycles in {time.time() - start:.0f} s")
    if len(results) != cycles:
        raise CheckError(f"simulation wrote {len(results)} of {cycles} cycles")
    out_bit = {}
    for port in ordered:
        out_bit[port] = int(port_order(chains[port]["out"])[1])
    faults = 0
    for port in ordered:
        length = len(chains[port]["flops"])
        stream = streams[port]
        parity = chains[port]["parity"]
        position = scan_width - 1 - out_bit[port]
        wrong = [cycle for cycle in range(length, cycles)
                 if results[cycle][position] not in "01" or int(results[cycle][position]) != stream[cycle - length] ^ parity]
        if wrong:
            faults += 1
            first = wrong[0]
            progress(f"FAIL chain {port} -> {chains[port]['out']}: {len(wrong)} of {cycles - length} bits wrong, "
                     f"first at cycle {first}")
        else:
            progress(f"PASS chain {port} -> {chains[port]['out']}: {cycles - length} bits out after exactly {length} shifts")
    progress(f"scan_shift {top}: {len(ordered)} chains, {faults} failed in simulation, {len(failures)} other faults")
    return 1 if faults or failures else 0


if __name__ == "__main__":
    main_guard(main)
