# Echo engine

The echo engine is the echo-processing block of a four-channel APD lidar
receiver chip, in IHP SG13G2 at 137.5 MHz. Each channel partition
(`echo_channel`, hardened once and placed four times) removes the baseline
from two 10-bit samples per cycle, filters them, detects echoes with
cell-averaging CFAR, times them with interpolated edges and a walk-correction
table, and keeps up to four echo records and their waveform windows per shot.
The top level (`echo_engine`) decodes the in-band command stream, merges the
channels' records onto one 64-bit output stream, and holds the memory BIST
controller. The design holds ten SRAMs and about 76,500 placed cells.

![Top level placed with its four partitions](runs/echo_engine_place.png)

## Targets and results

Bench figures are from the landing checks at commit f6e8de8 (`signoff run
--only lock,design,bench,mutants` at both levels). Timing figures are from
the placement runs listed in `runs/runs.rst`, on placement parasitics with
ideal clocks, so they are estimates until the routed sign-off runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock period, slow corner, 5% OCV, 0.22 ns uncertainty | 7.272 ns | partition WNS +0.046 ns, top -0.007 ns at placement (plan: within 0.36 ns) | runs: "Chains ending at their pins", "Boundary registers kept" |
| Echo latency | 32 cycles | 27 cycles | bench `latency`, f6e8de8 |
| Shot drain | 200 cycles | 171 cycles | bench `workload`, f6e8de8 |
| BIST run, all ten SRAMs, both ports of the rings | 11,999 cycles | 5,131 cycles | bench `bist`, f6e8de8 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 27 / 14, partition 28 / 17 | f6e8de8 |
| Coverage, lines and branches | 90% | top 99.1% / 97.8%, partition 99.0% / 97.9% | f6e8de8 |
| Partition size estimate | 16,000 placed cells | 23,550 placed (TAPS = 6) | "Chains ending at their pins" |
| Top size estimate | 12,500 placed cells | 24,828 placed | "Boundary registers kept" |
| Clock insertion / skew across levels | 5.1 / 0.6 ns | not measured yet | |
| Static IR drop per rail, each level | 1.5% | not measured yet | |

## Status

The design is not signed off. The RTL, the testbench, the reference model
and the constraints are complete, and both levels are placed on their
designed floorplans within the placement target. Clock trees, routing, GDS
and the whole sign-off runs are the next work. The open items are:

- The top has 5,115 flops, more than its four scan chains of at most 1,000
  can hold. The partition chains will carry the rest at the top.
- Shots shorter than 16 words are not supported (see the specification,
  Shots).
- Four BIST-internal mutants survive the bench, since they only show with a
  faulty SRAM. The planted-fault runs in `tests/bist_fault` cover that kind.

Items of the sign-off command that are not met stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`rtl/channel`), the top (`rtl/top`) and shared wrappers (`rtl/common`) |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK in
`$PDK_ROOT/ihp-sg13g2` with its flow platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

## Tests

The landing checks run with

    bash tests/run_ci.sh

which `.ci/run` calls after installing what it needs.
