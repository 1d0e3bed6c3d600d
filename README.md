# Echo engine

The echo engine is the echo-processing block of a four-channel APD lidar
receiver chip, in IHP SG13G2 at 137.5 MHz. Each channel partition
(`echo_channel`, hardened once and placed four times) removes the baseline
from two 10-bit samples per cycle, filters them, detects echoes with
cell-averaging CFAR, times them with interpolated edges and a walk-correction
table, and keeps up to four echo records and their waveform windows per shot.
The top level (`echo_engine`) decodes the in-band command stream, merges the
channels' records onto one 64-bit output stream, and holds the memory BIST
controller. The design holds ten SRAMs, two at the top and two in each
partition.

<img src="runs/echo_engine_route.png" alt="Top level of release 1.1, routed with its four partitions" width="560">

## Releases and this commit

The repository has no tags. A release is named by its commit, and you
rebuild its layout from a checkout of that commit.

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 332afbb | Flow of 18ea01c at both levels | Signed off at both levels |
| 1.1 | 8871091 | Partition of 18ea01c, top of 8a7a78c (the closure stage added on the routed top), streamed by the flow of da7e647 | Signed off at both levels |

At this commit `make handoff` runs the flow for release 1.2, which places
clusters of spare cells at both levels (specification, Spare cells) and
has no closure stage, so it cannot rebuild the layout of release 1.1. This
flow was last laid out at commit c821948, from an empty build folder (run
record "Release 1.2: first layout of both levels with spare cells and the
shared closure rules"). That layout misses setup at both levels and is not
signed off, and its misses stand in `signoff/pending`. The RTL and flow
changes made after c821948 have not been laid out.

| Figure | Specification | Partition | Top |
|---|---|---|---|
| Setup, slow corner | slack >= 0 | -0.234 ns | -0.154 ns |
| Hold, fast corner | slack >= 0 | +0.030 ns | +0.035 ns |
| Router DRC markers, antenna violations | 0 | 0, 0 | 0, 0 |
| Spare cell clusters | -- | 35 of 16 cells | 63 of 8 cells |

These figures come from the flow's final reports on that layout. Hold
meets the specification but stays under the 0.08 ns margin that the flow
aims at. No sign-off run was made on the layout, the own checks
`spare_reach` and `diode_reach` did not run on it, and flat skew was not
measured.

## Release 1.1: targets and results

The specification's targets against the measured results of release 1.1.
"Record run" is `signoff run signoff/NAME.toml --record` on each level,
whose figures are in `runs/signoff.csv`; "release run" is the same command
with `--release`; "own check" is `tests/own_checks.sh` on the same final
databases; "bench" is a case of the design's own testbench, run by the
sign-off command. The commit is the one whose flow built the layout and
whose RTL and bench were measured. Both levels' sign-off figures are from
their record runs on da7e647 (run record "The top's record run on a stable
GDS"), the partition's layout being that of 18ea01c and the top's that of
8a7a78c; the bench figures (mutants, coverage) are from the release runs
on the bench of 653672e, whose `short_reset` case was extended (run record "Mutant
survivors, the aimed reset and the latency budget"), and the flat figures
from the flow of 8a7a78c (run record "Closure ECO on the routed top").

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 at 7.272 ns | partition +0.209 ns; top +0.163 ns; flat across both levels +0.187 ns | record runs; own check `flat_timing` | record runs da7e647; flat 8a7a78c |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | partition +0.062 ns; top +0.083 ns; flat +0.080 ns | as above | as above |
| Clock insertion, across both levels | 5.1 ns | 3.370 ns at the slow corner | own check `flat_timing` | 8a7a78c |
| Clock skew, across both levels | 0.6 ns | 0.512 ns at the slow corner, 0.262 ns at the fast | own check `flat_timing` | 8a7a78c |
| Echo latency | 32 cycles | 27 cycles | bench `latency`, record runs | da7e647 |
| Shot drain | 200 cycles | 171 cycles | bench `workload`, record runs | da7e647 |
| BIST run, all ten SRAMs, both ports of the rings | 11,999 cycles | 5,131 cycles | bench `bist`, record runs | da7e647 |
| Mutants caught, all modules / control logic, design's own bench | 85% / 70% | top 96.7% / 75% (29 of 30, 15 of 20); partition 100% / 95% (30 of 30, 19 of 20) | release runs; a release counts the own bench alone | 653672e |
| Coverage, lines and branches | 90% | top 99.3% / 98.2%; partition 99.2% / 98.5% | release runs (own bench alone) | 653672e |
| Static IR drop per rail | 1.5% at each level | top 0.130% (VDD), 0.12% (VSS), on ideal supplies along its TopMetal2 pin straps; partition 0.096% (VDD), on ideal supplies at its TopMetal1 pins | record runs | da7e647 |
| Die area (locked outline goals) | partition at most 1,048,000 um2, top at most 8,680,000 um2 | partition 1,047,326 um2 (1022.40 x 1024.38 um); top 8,675,695 um2 (4165.44 x 2082.78 um) | record runs | da7e647 |
| DRC, LVS and antenna | clean | clean at both levels, the kit's extra DRC rules included (the density rules were not run, see below) | record runs | da7e647 |
| Stricter antenna reading (each gate judged by the diodes joined at each metal step) | ratio 200 | 0 markers at both levels (38 on the top of 18ea01c) | own check `strict_antenna` | 8a7a78c, and again on the GDS of da7e647 |
| Scan chains | at most 1,000 flops | 28 chains of 698 to 700 flops, all shifting in simulation | own check `scan_shift` | 8a7a78c |
| Memory BIST on each level's final netlist, and the SRAM pins' paths | BIST passes every SRAM; every SRAM input from a register or a tie | passes at both levels; 10 SRAMs, 0 faults | gate-level bench runs (`gatesim`) of the release runs; own check `sram_paths` | 653672e; own check 8a7a78c |
| Assembled engine, five final netlists together | BIST names each faulty SRAM; workload passes | 6 of 6 runs pass (the harness was seen to fail on a copy of the partition netlist of 16cf7c4 with two `adc_data` pins swapped; run record "The assembled engine on its five final netlists") | own check `assembled_sim` | 8a7a78c, again with the bench of 653672e |
| Partition size | 16,000 placed cells (estimate), 32,000 (ceiling) | 24,327 placed | own check `cell_count` | 8a7a78c |
| Top size | 12,500 placed cells (estimate), 25,000 (ceiling) | 24,132 placed | own check `cell_count` | 8a7a78c |
| Partition utilization | 52% at the start | 52.4% at the start, 57.0% routed | own check `cell_count` | 8a7a78c |
| Power, bench `workload`, typical corner | none | top 181.8 mW, of which each partition 36.98 mW | record runs | da7e647 |

## What is signed off and what is open

Release 1.1 is signed off at both levels. The partition's record run
(29 checks passed) and the top's record run (30 passed, the kit's extra
DRC rules included, the partition taken as signed off by its own record
run) end in SIGNOFF PASS on commit da7e647, and both levels' release runs
end in SIGNOFF PASS with the bench of 653672e, the partition's on that
commit and the top's on 88fef81, which adds its record figures (run
record "The top's record run on a stable GDS"). `runs/signoff.csv` holds
the figures of those record runs. The own checks all pass on the final
databases of 8a7a78c, the stricter antenna reading again on the GDS files
of da7e647, and `reset_four_state` and `assembled_sim` again with the
bench of 653672e. The RTL of release 1.1 is the one frozen at commit
0fff18b, with the walk corrector's three-entry table-write queue (commit
103a009) added.

This commit is not signed off. `signoff/pending` lists the setup misses of
its flow's last layout and the own checks that have not run on it (see
Releases and this commit).

Open in release 1.1, each with the run that gave its figure:

- The top needs its closure stage, which makes up for three faults of
  the stages that both levels share in that flow: diodes for gates that
  partition outputs drive are legalized up to 201 um from their gates,
  the route, ECO and mend stages keep the antenna margin only after a
  violation without it, and the ECO stage's hold repair estimates the
  wires of the nets that it changes. Five of the stage's 64 diodes sit 26
  to 61 um from their gates, where the rows above the partitions are
  full, and the stricter reading passes their gates (run record "Closure
  ECO on the routed top"). The flow of this commit has no closure stage.
  Its shared stages place those diodes on padded sites beside the gates,
  keep the margin in the route, ECO and mend stages, and judge hold on
  extracted wires in the mend stage.
- Clock skew across both levels is 0.512 ns at the slow corner, within the
  specification's 0.6 ns (`flat_timing`).
- The engine places 121,440 cells against the plan's estimate of 76,500,
  and the top's 24,132 are 97% of its locked ceiling. The specification's
  Size section gives the count by unit (`scripts/size_table.py`).
- Mutants: with the design's own bench alone, the top's control logic
  catches 15 of 20 (75%) in its release run, above the bar of 70% but short
  of the aim of 16. The `short_reset` case ends with reset pulses
  between two edges in test mode, where `rst_n` reaches every reset root
  directly, and catches the lost resets 91 and 18 that no functional reset
  can show. Of the five control survivors, one lost reset (98) cannot show
  at a port in either mode, two need a faulty SRAM cell (102, 107), one
  needs a shot shorter than the specification allows (108) and one count
  bit is unreachable (109). The stuck-cell bench (`tb/stuck_cell_tb.sv`),
  which does not count at a release, catches 102 and 107. The all-modules
  draw's one survivor is a read enable that changes only while its SRAM is
  disabled (14) (run record "Mutant survivors, the aimed reset and the
  latency budget").
- Neither level carries metal or active fill, and no run checked the
  kit's density rules: sign-off leaves them out unless asked ("density was
  not checked" in every run), since fill belongs to the chip. Fill and its
  density check are left to integration.
- The specification's drop shares (1.5% for the top and 1.5% for each
  partition) leave none of the 3% per rail for the chip's grid; the
  measured drops leave 2.8%. No peak current or dynamic drop is measured.
- No reset pulse width is timed, no test patterns are generated, so no
  fault coverage is known, and shots shorter than 16 words are not
  supported.
- `assembled_sim` runs adapted zero-delay copies of the kit's cell and
  SRAM models, built by Verilator, so it checks function and not timing.
- `make signoff` takes longer than five hours on this machine; Building
  and checking below gives its parts and their order.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`rtl/channel`), the top (`rtl/top`) and shared wrappers (`rtl/common`) |
| `tb/` | Self-checking top-level testbench, and the stuck-cell BIST bench around it |
| `model/` | Reference model and the generator of `tests/cases` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `scripts/` | The project's own checks, the floorplan check, the report generators and the picture script |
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
    tests/own_checks.sh           # checks that signoff does not make (list below)

`make signoff` from a clean checkout with an empty `build/`, at
`NUM_THREADS=6`, takes over five hours on this machine (15 cores), so run
it in parts, in this order:

    make handoff-channel NUM_THREADS=6   # the partition to GDS and its views
    make signoff-channel NUM_THREADS=6   # its sign-off, whose verdict the top's reads
    make handoff-top NUM_THREADS=6       # the top to GDS and its views
    make signoff-top NUM_THREADS=6       # the top's sign-off
    make own-checks NUM_THREADS=6        # tests/own_checks.sh on the final databases

The parts' wall times, measured on the layout of 18ea01c while other runs
shared the machine: `make handoff` from a clean checkout 2 h 25 min (the
partition 58 min, the top 1 h 27 min), to which release 1.1's closure stage
added 30 min (1,778 s) at the top; the partition's sign-off 29 to 31
min; the top's sign-off 3 h 4 min (its record run), 3 h 1 min of it in
DRC with the kit's extra rules, and 2 h 15 min (DRC 2 h 8 min) in its
record run on da7e647; the own checks 1 h 43 min. In one command
that is about 7 h 45 min on a machine as loaded as this one was; the top's
DRC took 1 h 57 min on the layout of 16cf7c4 on a less loaded machine. The
clean checkout's own `make signoff` run, which was stopped in the top's
sign-off, is in the run record "Sign-off and release runs". On the flow of
c821948 the top's hand-off took about 2 h (run record "Release 1.2: first
layout of both levels with spare cells and the shared closure rules").

Every stage keeps its database under `build/flow/LEVEL/` and runs again only
when the content of its inputs changes. Results repeat exactly at one
thread count, which is part of each stage's key. The GDS stream clears the
dates in its headers, so a stream of the same database gives the same
bytes, and the top's sign-off still finds the partition's verdict after a
rebuild. The hand-off views of each
level are in `build/flow/LEVEL/handoff/` (see the integration notes, Views).

The own checks cover only what `signoff` does not measure:

| Check | What it does |
|---|---|
| `sram_paths` | Traces each SRAM's enables and data to their registers in the final netlists, and fails on an enable register with an asynchronous reset or set |
| `cell_count` | Counts each level's placed cells against the locked ceilings |
| `spare_reach` | Holds every placed cell of a level within the settings' `spare_reach` of a complete spare cluster |
| `diode_reach` | Holds every antenna diode within the level's `antenna_diode_reach` (25 um) of the pin that it guards, and within that reach beyond the pin-side halo for an SRAM pin |
| `reset_four_state` | Simulates the final netlists from an unknown state through reset |
| `scan_shift` | Shifts a pattern through every one of the 28 chains of the final netlists |
| `flat_timing` | Times both levels' netlists and parasitics together in OpenSTA |
| `strict_antenna` | The kit's antenna deck with each gate judged by the diodes joined at each metal step, on both levels' GDS |
| `assembled_sim` | The bench's `bist` and `workload` cases and the stuck-cell runs on the top's final netlist with four copies of the partition's |

## Tests

The landing checks run with

    bash tests/run_ci.sh

which `.ci/run` calls after installing what it needs.

The layout checks `spare_reach`, `diode_reach` and `cell_count` are tried
on test databases with planted faults (a missing spare cluster, an
incomplete cluster, a distant diode, a wrong or unknown `guards` pin, a
diode on no net) by

    tests/layout_checks/run.sh

which writes the databases from the final ones in `build/flow/` with
`tests/cases/layout_checks/make_database.tcl` and must end with every case
as expected.

The check `sram_paths` is tried in the same way on the small netlist
`tests/cases/netlist_checks/sram_enables.v`, in which one BIST enable
register is cleared by the reset pin and another is set by a register, by

    tests/netlist_checks/run.sh

The landing checks run it, and also run `sram_paths` on both levels'
synthesized netlists after `make ci-flow`.

The bench cases `overload`, `drain`, `drain_headers`, `drain_random` and
`overload_drain` fill the partitions' record queues and the record buffer,
so which records are dropped depends on timing that the interface leaves
open. `overload_drain` stalls the stream for 40 shots of the `overload`
load and drains the record buffer over the next 60 shots while the load
goes on. Their expected files hold every record and the header fields that
the stimulus decides, and the bench checks the rest by invariants: the
order of records and headers, each records field between the records
received and the echoes detected, headers dropped only behind a full record
buffer, and every missing record counted in an overflow field. Sign-off
allows twelve bench runs, so they run after `stall` in one run
(`+test=stall,overload,drain,drain_headers,drain_random,overload_drain`).
