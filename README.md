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

![Top level routed with its four partitions](runs/echo_engine_route.png)

## Targets and results

Bench figures are from the landing checks at commit f6e8de8 (`signoff run
--only lock,design,bench,mutants` at both levels). The partition's routed
figures are from its first whole sign-off run (18:10, on the partition built
by the flow committed in bbded70, extracted parasitics, all three modes at
the slow, typical and fast corners). The top's figures are from the flow's
own report on its first routed database, which has not had a sign-off run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 at 7.272 ns | partition +0.227 ns; top -0.086 ns (flow report) | partition sign-off; top route, bbded70 |
| Hold, fast corner, 50 ps | slack >= 0 | partition +0.039 ns; top +0.027 ns (flow report) | as above |
| Echo latency | 32 cycles | 27 cycles | bench `latency`, f6e8de8 |
| Shot drain | 200 cycles | 171 cycles | bench `workload`, f6e8de8 |
| BIST run, all ten SRAMs, both ports of the rings | 11,999 cycles | 5,131 cycles | bench `bist`, f6e8de8 |
| Mutants caught, all modules / control | 85% / 70% | top 90% / 70%, partition 93% / 85% | f6e8de8 and partition sign-off |
| Coverage, lines and branches | 90% | top 99.1% / 97.8%, partition 99.0% / 97.9% | f6e8de8 and partition sign-off |
| Static IR drop per rail | 1.5% each level | partition 0.08% (ideal supplies on its TopMetal1 pins); top not run | partition sign-off |
| DRC and LVS | clean | partition clean; top not run | partition sign-off |
| Scan chains | at most 1,000 flops | 28 chains of 675 to 683 flops | top scan report, bbded70 |
| Partition size estimate | 16,000 placed cells | 25,071 placed (TAPS = 6) | partition sign-off |
| Top size estimate | 12,500 placed cells | 28,709 placed | top route, bbded70 |
| Clock insertion / skew across levels | 5.1 / 0.6 ns | partition alone 1.04 to 1.48 ns; flat figure not measured yet | runs: "Channel partition, clock tree to GDS" |

## Status

The design is not signed off. The RTL, the testbench, the reference model,
the constraints and the flow are complete, and both levels are routed to
GDS. The partition's whole sign-off run failed only the RTL comparison, the
reset crossing check and the missing recorded figures, which stand in
`signoff/pending`. The top level has not had a whole sign-off run yet, and
its routed database misses setup by 0.086 ns on one path. The flat timing,
scan shift and four-state netlist checks have not run on the final
databases. Other open points:

- Shots shorter than 16 words are not supported (see the specification,
  Shots).
- Four BIST-internal mutants survive the bench, since they only show with a
  faulty SRAM. The planted-fault runs in `tests/bist_fault` cover that kind.
- The engine places about 129,000 cells, against the plan's estimate of
  76,500 (see the specification, Size).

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
