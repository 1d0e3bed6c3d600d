#!/usr/bin/env python3
# Assembled gate-level simulation

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, main_guard, need_file, progress, read_verilog  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES = {
    "RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

TOP = "echo_engine"
PARTITION = "echo_channel"
PARTITION_INSTANCES = [f"u_channel{index}" for index in range(4)]
SRAM_COUNT = 10
BENCH = "tb/echo_engine_tb.sv"
DESIGN = "designs/echo_engine.json"
CONFIG = "signoff/echo_engine.toml"
CASES = ["bist", "workload"]

# The kit's flop models change Q within the clock edge's evaluation, so a flop behind more
# zero-delay clock buffers than its driver would take the new value. Each flop output is
# therefore registered once more with a nonblocking assignment, and each SRAM's read data
# is delayed, so that every register takes the value from before the edge.
SRAM_OUTPUT_DELAY_NS = 0.1


# Netlists: one module each, the top placing the partition four times
def read_netlists(top_path, partition_path):
    top_modules = read_verilog(top_path)
    partition_modules = read_verilog(partition_path)
    if TOP not in top_modules:
        raise CheckError(f"{top_path} does not define {TOP}")
    if PARTITION not in partition_modules:
        raise CheckError(f"{partition_path} does not define {PARTITION}")
    if PARTITION in top_modules:
        raise CheckError(f"{top_path} defines {PARTITION} itself")
    extra = sorted(set(top_modules) - {TOP}) + sorted(set(partition_modules) - {PARTITION})
    if extra:
        raise CheckError(f"the netlists define further modules: {', '.join(extra)}")
    top = top_modules[TOP]
    partition = partition_modules[PARTITION]

    placed = sorted(name for cell, name, _ in top.instances if cell == PARTITION)
    if placed != PARTITION_INSTANCES:
        raise CheckError(f"{TOP} places {PARTITION} as {', '.join(placed) or 'nothing'}, "
                         f"expected {', '.join(PARTITION_INSTANCES)}")
    top_cells = [cell for cell, _, _ in top.instances if cell != PARTITION]
    partition_cells = [cell for cell, _, _ in partition.instances]
    top_srams = [cell for cell in top_cells if cell.startswith("RM_IHPSG13_")]
    partition_srams = [cell for cell in partition_cells if cell.startswith("RM_IHPSG13_")]
    srams = len(top_srams) + len(PARTITION_INSTANCES) * len(partition_srams)
    progress(f"{TOP}: {len(top_cells)} cells and SRAMs, {len(placed)} partitions; "
             f"{PARTITION}: {len(partition_cells)} cells and SRAMs; "
             f"{len(top_cells) + len(placed) * len(partition_cells)} in the assembled engine")
    if srams != SRAM_COUNT:
        raise CheckError(f"the assembled engine holds {srams} SRAMs, expected {SRAM_COUNT}")
    return set(top_cells) | set(partition_cells)


def split_modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S)}


def timing_check_arguments(body, task):
    return [[item.strip() for item in match.split(",")]
            for match in re.findall(rf"\${task}\s*\(([^;]*)\)\s*;", body)]


def check_signal(event):
    return re.sub(r"^(posedge|negedge)\s+", "", event.split("&&&")[0].strip())


# Kit cell models: flop outputs after the edge, no timing checks, and the reset copy
def derive_cell_model(body):
    registered = 0
    if re.search(r"\bihp_dff", body):
        body, registered = re.subn(
            r"^(\s*)buf \((Q|Q_N), (\w+)\);",
            r"\1reg registered_\2;\n\1always @(posedge \3 or negedge \3) registered_\2 <= \3;\n\1buf (\2, registered_\2);",
            body, flags=re.M)

    # Tie the notifier of the timing checks, which Verilator ignores, so that it adds no event to every flop
    body = re.sub(r"^(\s*)reg notifier;", r"\1wire notifier = 1'b0;", body, flags=re.M)

    # Verilator drives the delayed copies named in $setuphold, but not those of $recrem,
    # which leaves every flop with a reset pin held in reset. Drive the missing ones.
    driven = set()
    for arguments in timing_check_arguments(body, "setuphold"):
        driven.update(name for name in arguments[7:9] if name)
    copies = []
    for arguments in timing_check_arguments(body, "recrem"):
        for event, copy in zip(arguments[0:2], arguments[7:9]):
            if copy and copy not in driven:
                copies.append(f"\tassign {copy} = {check_signal(event)};")
                driven.add(copy)
    if copies:
        body = re.sub(r"endmodule$", "\n".join(copies) + "\nendmodule", body)
    return body, registered, len(copies)


def write_cell_models(path, used):
    source = need_file(os.path.join(CELL_MODELS, "sg13g2_stdcell.v"), "cell models")
    with open(source) as handle:
        text = handle.read()
    modules = split_modules(text)
    missing = sorted(cell for cell in used if not cell.startswith("RM_IHPSG13_") and cell not in modules)
    if missing:
        raise CheckError(f"cells without a model in {source}: {', '.join(missing)}")
    flops = 0
    outputs = 0
    copies = 0
    for name, body in modules.items():
        derived, registered, added = derive_cell_model(body)
        if name in used and re.search(r"\bihp_dff", body):
            flops += 1
            if registered == 0:
                raise CheckError(f"flop {name} has no output buffer in {source}")
        outputs += registered
        copies += added
        text = text.replace(body, derived)
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/checks/assembled_sim.py from {source}\n")
        handle.write(text)
    progress(f"Cell models: {outputs} flop outputs registered after the edge, "
             f"{copies} reset copies driven, {flops} flop types used")
    if flops == 0:
        raise CheckError("the netlists use no flop of the kit")


# Kit SRAM models, with the read data delayed like a flop output
def sram_sources(used, out):
    sources = []
    cores = set()
    for macro in sorted(cell for cell in used if cell.startswith("RM_IHPSG13_")):
        sources.append(need_file(os.path.join(SRAM_MODELS, f"{macro}.v"), "SRAM model"))
        prefix = next((prefix for prefix in SRAM_CORES if macro.startswith(prefix)), None)
        if prefix is None:
            raise CheckError(f"no core model known for SRAM {macro}")
        cores.add(SRAM_CORES[prefix])
    for core in sorted(cores):
        source = need_file(os.path.join(SRAM_MODELS, core), "SRAM core model")
        with open(source) as handle:
            text = handle.read()
        text, delayed = re.subn(r"^assign\s+(\w+_DOUT)\s*=", rf"assign #({SRAM_OUTPUT_DELAY_NS}) \1 =", text, flags=re.M)
        if delayed == 0:
            raise CheckError(f"no read data output to delay in {source}")
        path = os.path.join(out, core)
        with open(path, "w") as handle:
            handle.write(f"// Generated by scripts/checks/assembled_sim.py from {source}\n")
            handle.write(text)
        sources.append(path)
        progress(f"SRAM core {core}: {delayed} read data outputs delayed by {SRAM_OUTPUT_DELAY_NS} ns")
    return sources


# Runs: the design's own cases, then the stuck-cell cases of the sign-off configuration
def stuck_cell_bench():
    with open(need_file(CONFIG, "sign-off configuration"), "rb") as handle:
        config = tomllib.load(handle)
    benches = [bench for bench in config.get("extra_bench", []) if "tb/stuck_cell_tb.sv" in bench.get("files", [])]
    if len(benches) != 1:
        raise CheckError(f"{CONFIG} holds {len(benches)} stuck-cell benches, expected 1")
    bench = benches[0]
    runs = []
    for plusargs in bench.get("plusargs", []):
        words = plusargs.split()
        expect = next((word.split("=", 1)[1] for word in words if word.startswith("+bist_expect=")), None)
        if expect is None or not re.fullmatch(r"[0-9a-fA-F]+", expect):
            raise CheckError(f"{CONFIG}: stuck-cell run without a BIST result to expect: {plusargs}")
        runs.append({"name": f"stuck_{expect}", "plusargs": words, "faults": bin(int(expect, 16)).count("1")})
    if not runs:
        raise CheckError(f"{CONFIG}: the stuck-cell bench has no runs")
    return bench["top"], bench["files"], runs


def check_scan_inputs(path, cases):
    """The bench must hold the scan inputs at 0, as in functional use"""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    for port in ("scan_en", "scan_in"):
        values = re.findall(rf"^\s*{port}\s*(?:<=|=)\s*([^;]+);", text, re.M)
        if len(values) != 1 or not re.fullmatch(r"(\d+'[bdh])?0+", values[0].strip()):
            raise CheckError(f"{path} sets {port} to {', '.join(values) or 'nothing'}, expected 0 once")

    # Allow test_mode from bit 4 of the case's control lines, and hold that bit at 0 in every case run here
    values = [value.strip() for value in re.findall(r"^\s*test_mode\s*(?:<=|=)\s*([^;]+);", text, re.M)]
    from_cases = [value for value in values if re.fullmatch(r"ctl_file\[[^\]]+\]\[4\]", value)]
    constants = [value for value in values if re.fullmatch(r"(\d+'[bdh])?0+", value)]
    if not constants or len(from_cases) + len(constants) != len(values):
        raise CheckError(f"{path} sets test_mode to {', '.join(values) or 'nothing'}, "
                         "expected 0 or bit 4 of the case's control lines")
    if from_cases:
        for case in cases:
            ctl = need_file(os.path.join(ROOT, "tests", "cases", case, "ctl.hex"), "case control lines")
            with open(ctl) as handle:
                for number, line in enumerate(handle, 1):
                    word = line.split("//")[0].strip()
                    if not word:
                        continue
                    if not re.fullmatch(r"[0-9a-fA-F]+", word):
                        raise CheckError(f"{ctl}:{number}: unreadable control line {line.strip()}")
                    if int(word, 16) & 0x10:
                        raise CheckError(f"{ctl}:{number}: the case sets test_mode, which this check runs at 0")
    progress(f"{path} holds scan_en and scan_in at 0, and test_mode at 0 in cases {', '.join(cases)}")


def judge(run, status, log_path):
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    figures = [line for line in lines if line.startswith("FIGURE")]
    faults = [line for line in lines if line.startswith("stuck cell:")]
    failure = next((line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line or "%Fatal" in line), None)
    last = next((line for line in reversed(lines) if not line.startswith("- ") and not re.match(r"^\[\d+\] ", line)), "")
    if failure:
        return False, failure, figures, faults
    if status != 0:
        return False, f"ended with status {status}", figures, faults
    if last != "BENCH PASS":
        return False, f"no BENCH PASS at the end of the log, last line: {last[:120]}", figures, faults
    if len(faults) != run["faults"]:
        return False, f"{len(faults)} SRAMs took the stuck cell, the run expects {run['faults']}", figures, faults
    return True, "", figures, faults


def run_all(runs, binary, period, logs, jobs, timeout):
    waiting = list(runs)
    active = []
    failed = 0
    while waiting or active:
        while waiting and len(active) < jobs:
            run = waiting.pop(0)
            log_path = os.path.join(logs, f"{run['name']}.log")
            handle = open(log_path, "w")
            command = [binary] + run["plusargs"] + [f"+period_ns={period}"]
            process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
            progress(f"Running {run['name']}: {' '.join(run['plusargs'])}")
            active.append((run, process, handle, log_path, time.time()))
        time.sleep(2)
        for entry in list(active):
            run, process, handle, log_path, start = entry
            status = process.poll()
            if status is None and time.time() - start > timeout:
                process.kill()
                process.wait()
                handle.close()
                active.remove(entry)
                failed += 1
                progress(f"FAIL {run['name']}: no result after {timeout} s, see {log_path}")
                continue
            if status is None:
                continue
            handle.close()
            active.remove(entry)
            passed, reason, figures, faults = judge(run, status, log_path)
            for line in figures + faults:
                progress(f"  {line}")
            if passed:
                progress(f"PASS {run['name']} in {time.time() - start:.0f} s")
            else:
                failed += 1
                progress(f"FAIL {run['name']} in {time.time() - start:.0f} s: {reason}, see {log_path}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Run the bench on the top's netlist with the partition's netlist placed four times")
    parser.add_argument("top_netlist")
    parser.add_argument("partition_netlist")
    parser.add_argument("--out", default="build/checks/assembled_sim", help="work folder, relative to the repository")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs and simulations at once")
    parser.add_argument("--build-timeout", type=int, default=2400, help="seconds")
    parser.add_argument("--run-timeout", type=int, default=1500, help="seconds for each simulation")
    args = parser.parse_args()
    top_path = os.path.abspath(need_file(args.top_netlist, "top netlist"))
    partition_path = os.path.abspath(need_file(args.partition_netlist, "partition netlist"))
    os.chdir(ROOT)
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise CheckError(f"tool {tool} is missing")
    out = os.path.abspath(args.out)
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)

    # Read and count
    start = time.time()
    progress(f"Reading {top_path} and {partition_path}")
    used = read_netlists(top_path, partition_path)
    progress(f"Read in {time.time() - start:.0f} s")

    # Collect sources
    bench_top, bench_files, stuck_runs = stuck_cell_bench()
    with open(need_file(DESIGN, "design file")) as handle:
        period = json.load(handle)["clocks"][0]["period_ns"]
    cells = os.path.join(out, "sg13g2_stdcell.v")
    write_cell_models(cells, used)
    sources = [need_file(path, "bench source") for path in [BENCH] + [f for f in bench_files if f != BENCH]]
    run_cases = sorted(set(CASES) | {word.split("=", 1)[1] for run in stuck_runs for word in run["plusargs"]
                                     if word.startswith("+test=")})
    check_scan_inputs(BENCH, run_cases)
    sources += [top_path, partition_path]
    sources += sram_sources(used, out)
    sources += [need_file(os.path.join(CELL_MODELS, "sg13g2_udp.v"), "cell primitives"), cells]

    # Keep the partition a module of its own, so that its code is compiled once for all four
    control = os.path.join(out, "assembled_sim.vlt")
    with open(control, "w") as handle:
        handle.write(f'`verilator_config\nno_inline -module "{PARTITION}"\n')
    sources.insert(0, control)

    # Build once around the stuck-cell bench, whose fault modules stay idle without their plusargs
    build = os.path.join(out, "obj")
    binary = os.path.join(build, "bench")
    if os.path.exists(binary):
        os.remove(binary)
    # Leave out the DFG optimization: with it, scheduling this netlist took six minutes, not one
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps", "-fno-dfg",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--top-module", bench_top, "-Mdir", build, "-o", "bench"] + sources
    progress(f"Building {bench_top} with Verilator ({args.jobs} jobs) in {build}")
    start = time.time()
    build_log = os.path.join(out, "build.log")
    with open(build_log, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.build_timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"Verilator build took more than {args.build_timeout} s, see {build_log}")
    if status != 0 or not os.path.exists(binary):
        with open(build_log, errors="replace") as log:
            for line in [line.rstrip() for line in log if "%Error" in line][:10]:
                progress(line)
        raise CheckError(f"Verilator build failed with status {status}, see {build_log}")
    progress(f"Built in {time.time() - start:.0f} s")

    # Simulate
    runs = [{"name": case, "plusargs": [f"+test={case}"], "faults": 0} for case in CASES] + stuck_runs
    start = time.time()
    failed = run_all(runs, binary, period, logs, args.jobs, args.run_timeout)
    progress(f"Ran {len(runs)} simulations in {time.time() - start:.0f} s, {args.jobs} at once")
    progress(f"assembled_sim: {len(runs) - failed} of {len(runs)} runs passed on {args.top_netlist} "
             f"with {args.partition_netlist}")
    return 1 if failed else 0


if __name__ == "__main__":
    main_guard(main)
