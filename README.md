# Echo engine

The echo engine is the echo-processing block of a four-channel APD lidar
receiver chip, in IHP SG13G2 at 137.5 MHz. Each channel partition
(`echo_channel`, hardened once and placed four times) removes the baseline
from two 10-bit samples per cycle, filters them, detects echoes with
cell-averaging CFAR, times them with interpolated edges and a walk-correction
table, and keeps up to four echo records and their waveform windows per shot.
The top level (`echo_engine`) decodes the in-band command stream, merges the
channels' records onto one 64-bit output stream, and holds the memory BIST
controller. The design holds ten SRAMs and places about 120,000 cells.

![Top level routed with its four partitions](runs/echo_engine_route.png)

## Targets and results

Both levels' figures are from their passing sign-off runs on the flow of
commit 16cf7c4, which gives every input pin its own diode (`signoff run
signoff/NAME.toml --record`, recorded in `runs/signoff.csv`), and the flat
figures from `tests/own_checks.sh` on the same final databases. The records
are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 at 7.272 ns | partition +0.218 ns; top +0.261 ns; flat across both levels +0.261 ns | partition sign-off; top sign-off; own flat timing |
| Hold, fast corner, 50 ps | slack >= 0 | partition +0.034 ns; top +0.082 ns; flat +0.053 ns | as above |
| Clock insertion, across both levels | 5.1 ns | 3.194 ns at the slow corner | own flat timing |
| Clock skew, across both levels | 0.6 ns | 0.390 ns at the slow corner, 0.196 ns at the fast | own flat timing |
| Echo latency | 32 cycles | 27 cycles | bench `latency` |
| Shot drain | 200 cycles | 171 cycles | bench `workload` |
| BIST run, all ten SRAMs, both ports of the rings | 11,999 cycles | 5,131 cycles | bench `bist` |
| Mutants caught, all modules / control | 85% / 70% | top 93% / 80%, partition 100% / 95% (own bench alone: top 93% / 70%, partition 100% / 90%) | sign-off runs |
| Coverage, lines and branches | 90% | 99.1% / 97.8% by the design's own bench (99.2% / 98.0% with the stuck-cell bench) | top sign-off |
| Static IR drop per rail | 1.5% each level | partition 0.09% (ideal supplies on its TopMetal1 pins); top 0.13% | sign-off runs |
| DRC and LVS | clean | clean at both levels | sign-off runs |
| Scan chains | at most 1,000 flops | 28 chains of 691 to 695 flops, all shifting in simulation | own scan shift |
| Partition size | 16,000 placed cells (estimate) | 24,019 placed, ceiling 32,000 | own cell count |
| Top size | 12,500 placed cells (estimate) | 24,440 placed, ceiling 25,000 | own cell count |
| Partition utilization | 52% at the start | 51.9% at the start, 56.7% routed | own cell count |

## Status

Both levels are signed off (SIGNOFF PASS, the top with 30 checks and the
partition with 28), and `signoff/pending` is empty. The RTL is frozen
at commit 0fff18b (see the specification, RTL freeze). Other open points:

- The engine places 120,516 cells (24,440 of the top's own and 4 x 24,019),
  against the plan's estimate of 76,500 (see the specification, Size). Both
  locked ceilings hold.
- Shots shorter than 16 words are not supported (see the specification,
  Shots).
- Mutants: the top catches 16 of 20 in control logic and the partition 19
  of 20, counting the stuck-cell bench (`tb/stuck_cell_tb.sv`), which
  writes a stuck bit into one SRAM model's array so that BIST must name
  that SRAM. A second bench does not count at a release, where the design's
  own bench alone gives the top's control logic 14 of 20, exactly the bar.
  Of the top's survivors, three lost resets cannot show in functional mode,
  since each register reloads every cycle from a register under the same
  reset and the engine stays in reset for five edges after `rst_n` rises
  (the `short_reset` case, with pulses shorter than a cycle, passes with
  them). One needs a shot shorter than the specification allows, one count
  bit is unreachable (at most four records a shot), and one read enable
  changes only while its SRAM is disabled. The partition's survivor raises
  the echo latency from 27 to 28 cycles, within the 32 of the
  specification.
- The stricter antenna reading (`tests/own_checks.sh strict_antenna`, the
  kit's deck with each gate judged by the diodes joined at each metal step)
  fails on one gate inside the partition's window ring SRAM, behind
  `A_DIN[17]`, at a ratio of 209.5 against 200. The router's check leaves
  out the SRAM pin's own Metal2 and reads 188.8. The kit's deck as issued
  passes it. The `scan_en` input of partition 0, at 454 before every input
  got its own diode, now passes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`rtl/channel`), the top (`rtl/top`) and shared wrappers (`rtl/common`) |
| `tb/` | Self-checking top-level testbench, and the stuck-cell BIST bench around it |
| `model/` | Reference model and the generator of `tests/cases` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `scripts/` | The project's own checks, the floorplan check and the picture script |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK in
`$PDK_ROOT/ihp-sg13g2` with its flow platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

## Building and checking

    make handoff NUM_THREADS=6    # both levels to GDS and their hand-off views
    make signoff NUM_THREADS=6    # the above, then sign-off of both levels and the own checks
    tests/own_checks.sh           # scan shift, four-state reset, flat timing, SRAM paths, cell count, strict antenna

Every stage keeps its database under `build/flow/LEVEL/` and runs again only
when the content of its inputs changes. Results repeat exactly at one
thread count, which is part of each stage's key. The own checks cover only
what `signoff` does not measure.

## Tests

The landing checks run with

    bash tests/run_ci.sh

which `.ci/run` calls after installing what it needs.
