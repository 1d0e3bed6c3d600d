#!/usr/bin/env python3
# SRAM pin paths

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, load_design, main_guard, need_file, progress  # noqa: E402

# Ten SRAMs in the engine, two in each partition
EXPECTED_SRAMS = {"echo_channel": 2, "echo_engine": 10}
PASS_THROUGH = ("buffer",)
# Enables, whose registers must take the reset synchronously so that no enable moves between edges
ENABLE_PIN = re.compile(r"_(MEN|WEN|REN|BIST_EN|BIST_MEN|BIST_WEN|BIST_REN)$")


def pin_role(port):
    if port.endswith("_CLK"):
        return "clock"
    if port.endswith("_DLY"):
        return "delay"
    if port.endswith("_DOUT"):
        return "read"
    if "_BIST_" in port:
        return "bist"
    return "functional"


def trace_back(design, index, net):
    """Follow buffers back from a net to the cell that sets its value, and that cell's pin"""
    through = []
    while True:
        if net.startswith("'"):
            return "constant " + net[1:], through, None
        drivers = design.drivers(net)
        if len(drivers) != 1:
            return ("undriven" if not drivers else f"{len(drivers)} drivers"), through, None
        driver = drivers[0]
        kind = design.kind(driver)
        if kind in PASS_THROUGH:
            through.append(driver.cell)
            cell = design.cells[driver.cell]
            net = index.get((driver.instance, cell.inputs[0]))
            if net is None:
                return f"buffer {driver.instance} with an open input", through, None
            continue
        if kind == "tie0":
            return "constant 0", through, driver
        if kind == "tie1":
            return "constant 1", through, driver
        if kind == "flop" and driver.pin in ("Q", "Q_N"):
            return "register", through, driver
        if kind == "port":
            return f"port {driver.pin}", through, driver
        return f"{kind} {driver.cell} ({driver.instance or driver.pin})", through, driver


def asynchronous_pins(cell):
    """Each asynchronous clear or preset pin of a flop, with the value that holds it inactive"""
    pins = []
    for group in ("clear", "preset"):
        function = cell.ff.get(group)
        if function is None:
            continue
        text = function.replace(" ", "")
        low = re.fullmatch(r"(\w+)'|!(\w+)", text)
        if low:
            pins.append((low.group(1) or low.group(2), "1"))
        elif re.fullmatch(r"\w+", text):
            pins.append((text, "0"))
        else:
            raise CheckError(f"cannot read the {group} function {function} of {cell.name}")
    return pins


def asynchronous_faults(design, index, bit, flop):
    """Faults of a register that drives an enable: a clear or preset not tied inactive"""
    faults = []
    for pin, inactive in asynchronous_pins(design.cells[flop.cell]):
        net = index.get((flop.instance, pin))
        if net is None:
            faults.append(f"{bit} comes from {flop.instance} ({flop.cell}), whose asynchronous {pin} is open")
            continue
        source, _, driver = trace_back(design, index, net)
        if source == "register":
            source = f"register {driver.instance}"
        if source != f"constant {inactive}":
            faults.append(f"{bit} comes from {flop.instance} ({flop.cell}), whose asynchronous {pin} is driven by "
                          f"{source} instead of a tie to {inactive}")
    return faults


def trace_forward(design, index, net, sinks, depth=0):
    """Collect every load behind a net, looking through buffers"""
    if depth > 64:
        raise CheckError(f"buffer loop behind net {net}")
    for load in design.loads(net):
        if design.kind(load) in PASS_THROUGH:
            cell = design.cells[load.cell]
            output = index.get((load.instance, cell.outputs[0]))
            if output is not None:
                trace_forward(design, index, output, sinks, depth + 1)
            continue
        sinks.append(load)


def check_sram(design, index, instance, cell_name, report):
    model = design.macros[cell_name]
    counts = {"register": 0, "constant": 0, "bist register": 0, "bist constant": 0, "read": 0, "clock": 0,
              "enable": 0}
    failures = []
    for port in model.ports:
        role = pin_role(port)
        for bit in model.port_bits(port):
            net = index.get((instance, bit))
            if net is None:
                if role == "read":
                    failures.append(f"{bit} is open, so its bit is neither read nor tested by BIST")
                else:
                    failures.append(f"{bit} is open")
                continue
            if role == "clock":
                counts["clock"] += 1
                continue
            if role == "read":
                sinks = []
                trace_forward(design, index, net, sinks)
                flops = [sink for sink in sinks if design.kind(sink) == "flop" and sink.pin == "D"]
                if len(sinks) == 1 and len(flops) == 1:
                    counts["read"] += 1
                else:
                    described = ", ".join(f"{sink.instance or 'port'}/{sink.pin} ({design.kind(sink)})"
                                          for sink in sinks[:4]) or "nothing"
                    failures.append(f"{bit} feeds {len(sinks)} loads ({len(flops)} flop data pins): {described}")
                continue
            source, through, driver = trace_back(design, index, net)
            if role == "delay":
                if source != "constant 1":
                    failures.append(f"{bit} is {source}, it must be tied to 1")
                continue
            prefix = "bist " if role == "bist" else ""
            if source == "register":
                counts[prefix + "register"] += 1
                if ENABLE_PIN.search(port):
                    faults = asynchronous_faults(design, index, bit, driver)
                    failures += faults
                    counts["enable"] += not faults
            elif source.startswith("constant"):
                counts[prefix + "constant"] += 1
            else:
                path = " through " + ", ".join(through) if through else ""
                failures.append(f"{bit} comes from {source}{path}")
    verdict = "PASS" if not failures else "FAIL"
    report.write(f"{verdict} {instance} ({cell_name}): {counts['register']} functional inputs from registers, "
                 f"{counts['constant']} tied, {counts['read']} read bits each into one flop, "
                 f"{counts['bist register']} BIST inputs from registers, {counts['bist constant']} tied, "
                 f"{counts['enable']} enables from registers without an asynchronous reset\n")
    progress(f"{verdict} {instance} ({cell_name}): {counts['register']} functional inputs from registers, "
             f"{counts['constant']} tied; {counts['read']} read bits each into one flop; "
             f"{counts['bist register']} BIST inputs from registers, {counts['bist constant']} tied; "
             f"{counts['enable']} enables from registers without an asynchronous reset")
    for failure in failures[:20]:
        progress(f"  {failure}")
        report.write(f"  {failure}\n")
    if len(failures) > 20:
        progress(f"  and {len(failures) - 20} more")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description="Check the paths between every SRAM pin and its register")
    parser.add_argument("netlist", help="the level's netlist (synthesized, placed or final)")
    parser.add_argument("partitions", nargs="*", help="netlists of the hardened partitions that the level instantiates")
    parser.add_argument("--top", help="top module, by default the first module of the netlist")
    parser.add_argument("--srams", type=int, help="SRAMs that the top holds, by default the design's count")
    parser.add_argument("--report", help="report file, by default under build/checks/sram_paths")
    args = parser.parse_args()

    start = time.time()
    netlists = [args.netlist] + args.partitions
    for path in netlists:
        need_file(path, "netlist")
    progress(f"Reading {', '.join(netlists)}")
    top = args.top
    if top is None:
        with open(args.netlist) as handle:
            for line in handle:
                words = line.replace("(", " ").split()
                if words[:1] == ["module"]:
                    top = words[1]
                    break
    if top is None:
        raise CheckError(f"{args.netlist} holds no module")
    design = load_design(top, netlists)
    index = design.pin_index()
    progress(f"Linked {top}: {len(design.instances)} instances, {len(design.nets)} nets in {time.time() - start:.1f} s")

    srams = sorted((path, cell) for path, cell in design.instances.items() if cell.startswith("RM_IHPSG13_"))
    expected = args.srams if args.srams is not None else EXPECTED_SRAMS.get(top)
    report_path = args.report or os.path.join("build", "checks", "sram_paths", f"{top}.txt")
    os.makedirs(os.path.dirname(report_path), exist_ok=True)
    failures = 0
    with open(report_path, "w") as report:
        report.write(f"netlists {' '.join(netlists)}\n")
        if expected is None:
            progress(f"FAIL no SRAM count is known for {top}")
            failures += 1
        elif len(srams) != expected:
            progress(f"FAIL {top} holds {len(srams)} SRAMs, the design has {expected}")
            report.write(f"FAIL {len(srams)} SRAMs, expected {expected}\n")
            failures += 1
        else:
            progress(f"PASS {top} holds its {expected} SRAM{'s' if expected != 1 else ''}")
        for path, cell in srams:
            failures += check_sram(design, index, path, cell, report)
    progress(f"Wrote {report_path}")
    progress(f"sram_paths {top}: {len(srams)} SRAMs, {failures} faults, {time.time() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    main_guard(main)
