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

<img src="runs/echo_engine_route.png" alt="Top level of release 1.2, routed with its four partitions" width="560">

## Releases and this commit

The repository has no tags. A release is named by its commit, and you
rebuild its layout from a checkout of that commit.

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 332afbb | Flow of 18ea01c at both levels | Signed off at both levels |
| 1.1 | 8871091 | Partition of 18ea01c, top of 8a7a78c with the closure stage (`eco/release_1_1`), streamed by the flow of da7e647 | Signed off at both levels |
| 1.2 | this commit | Flow of this commit at both levels, with spare cells | See below |

At this commit `make handoff` builds release 1.2 from an empty build
folder. Its RTL carries the fixes of design review cases D1 and D2
(the partitions' summary queue, the merger's drops and the record
buffer's port, and the BIST collar's synchronous reset), and its flow
places spare cells at both levels (specification, Spare cells). The run
record "Release 1.2: both levels laid out again with the RTL fixes" gives
the runs, and the run record "Release 1.2: first layout of both levels
with spare cells and the shared closure rules" the earlier layout of this
flow, which missed setup. Release 1.1's closure stage is kept in
`eco/release_1_1`, outside the build and CI, and runs at commit 8871091.

## Targets and results

The specification's targets against the measured results of release 1.2.
"Record run" is `signoff run signoff/NAME.toml --record` on each level,
whose figures are in `runs/signoff.csv`; "release run" is the same command
with `--release`; "own check" is `tests/own_checks.sh` on the same final
databases; "bench" is a case of the design's own testbench, run by the
sign-off command. Every figure comes from this commit's layout.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 at 7.272 ns | partition +0.176 ns; top +0.278 ns; flat across both levels +0.278 ns | record runs; own check `flat_timing` |
| Hold, fast corner, 50 ps uncertainty | slack >= 0 | partition +0.072 ns; top +0.081 ns; flat +0.081 ns | as above |
| Clock insertion, across both levels | 5.1 ns | 3.439 ns at the slow corner | own check `flat_timing` |
| Clock skew, across both levels | 0.6 ns | 0.426 ns at the slow corner, 0.203 ns at the fast | own check `flat_timing` |
| Echo latency | 32 cycles | 27 cycles | bench `latency`, record runs |
| Shot drain | 200 cycles | 171 cycles | bench `workload`, record runs |
| BIST run, all ten SRAMs, both ports of the rings | 11,999 cycles | 5,131 cycles | bench `bist`, record runs |
| Mutants caught, all modules / control logic, design's own bench | 85% / 70% | top 93.3% / 75% (28 of 30, 15 of 20); partition 100% / 100% (30 of 30, 20 of 20) | release runs, which count the own bench alone |
| Coverage, lines and branches | 90% | top 99.5% / 98.9%; partition 99.4% / 99.1% | release runs |
| Static IR drop per rail | 1.5% at each level | top 0.132% (VDD), 0.119% (VSS), on ideal supplies along its TopMetal2 pin straps; partition 0.088% (VDD), 0.091% (VSS), on ideal supplies at its TopMetal1 pins | record runs |
| Die area (locked outline goals) | partition at most 1,048,000 um2, top at most 8,680,000 um2 | partition 1,047,326 um2; top 8,675,695 um2 | record runs |
| DRC, LVS and antenna | clean | clean at both levels; the top's runs leave out the kit's extra DRC rules (see below) | record runs |
| Stricter antenna reading (each gate judged by the diodes joined at each metal step) | ratio 200 | 0 markers at both levels | own check `strict_antenna` |
| Scan chains | at most 1,000 flops | partition 6 chains of 625 to 628 flops; top 28 chains of 722 to 727, all shifting in simulation | own check `scan_shift` |
| Memory BIST on each level's final netlist, and the SRAM pins' paths | BIST passes every SRAM; every SRAM input from a register or a tie, no enable register with an asynchronous reset | passes at both levels; 10 SRAMs, 0 faults | gate-level bench runs (`gatesim`) of the record runs; own check `sram_paths` |
| Assembled engine, five final netlists together | BIST names each faulty SRAM; workload passes | 6 of 6 runs pass | own check `assembled_sim` |
| Partition size | 16,000 placed cells (estimate), 32,000 (ceiling) | 25,502 placed, 560 of them spare | own check `cell_count` |
| Top size | 12,500 placed cells (estimate), 25,000 (ceiling) | 25,010 placed, 504 of them spare: over the ceiling | own check `cell_count` |
| Partition utilization | 52% at the start | 53.3% at the start, 58.9% routed | own check `cell_count` |
| Power, bench `workload`, typical corner | none | top 187.2 mW, of which each partition 38.0 mW | record runs |

## What is signed off and what is open

Release 1.2 is signed off at both levels. The partition's record run (29
checks passed) and release run (30 passed), and the top's record run (30
passed, the partition taken as signed off by its own record run) end in
SIGNOFF PASS on this commit's layout, and so does the top's release run
(31 passed).
`runs/signoff.csv` holds the figures of the record runs. The top's runs
leave out the kit's extra DRC rules, as a release does above 10,000 cells
(see below). The own checks `sram_paths`, `scan_shift`,
`reset_four_state`, `flat_timing`, `strict_antenna` and `assembled_sim`
pass on the final databases; `cell_count`, `spare_reach` and
`diode_reach` miss and stand in `signoff/pending`. The harness
`tests/layout_checks/run.sh`, written against release 1.1's databases,
gives 9 of its 14 cases as expected on this layout (run record "Release
1.2: both levels laid out again with the RTL fixes").

Open, each with the run that gave its figure (all in `signoff/pending`
where they are misses):

- Own check `cell_count`: the top places 25,010 cells against its locked
  ceiling of 25,000. The check counts the 504 spare cells, without which
  the top places 24,506. The engine places 127,018 cells against the
  plan's estimate of 76,500.
- Own check `spare_reach`: a partition cell lies 169.1 um from its nearest
  spare cluster, near the bottom edge where a cluster centre fell on
  blocked rows, and a top cell lies 216.4 um from one (reach 150 um). The
  top's cluster c48 holds an `sg13g2_sdfrbpq_2`, since repair resized its
  spare flop, which the flow does not keep from sizing.
- Own check `diode_reach`: 93 of the top's 994 measured diodes lie over
  25 um from the pin that they guard, and 6 on one net guard no pin. The
  far ones are the router's own antenna diodes (`ANTENNA_*`, up to
  1,184 um), left on nets that later repair split. The sign-off antenna
  check and the stricter antenna reading pass.
- Mutants: with the design's own bench alone, the top catches 28 of 30
  (all modules) and 15 of 20 (control logic) in its release run, above
  the bars of 85% and 70%. Two survivors come from the fixes of this
  release and have no better test yet: 15, the collar clock's enable
  without its terms other than `~awake_q`, and 97, the collar's
  `ring_b_wen` inverted. The others are 14 (a read enable that changes
  only while its SRAM is disabled), 100 (`ready_q` of the record builder
  not reset), 109 (a BIST check stuck at 0 while the controller is idle),
  110 (a table-load condition of the walk corrector inverted) and 111 (an
  overflow count bit that four echoes a shot cannot reach).
- The top's sign-off runs leave out the kit's extra DRC rules, as a
  release does above 10,000 cells; they passed on release 1.1's top and
  have not run on this layout. The partition's runs include them.
- Neither level carries metal or active fill, and no run checked the
  kit's density rules: sign-off leaves them out unless asked ("density was
  not checked" in every run), since fill belongs to the chip. Fill and its
  density check are left to integration.
- The specification's drop shares (1.5% for the top and 1.5% for each
  partition) leave none of the 3% per rail for the chip's grid. No peak
  current or dynamic drop is measured.
- No reset pulse width is timed, no test patterns are generated, so no
  fault coverage is known, and shots shorter than 16 words are not
  supported.
- `assembled_sim` runs adapted zero-delay copies of the kit's cell and
  SRAM models, built by Verilator, so it checks function and not timing.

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
| `eco/` | Scripts of earlier releases that the current flow no longer runs, with the commit at which each runs |

## Tools

The flow needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK in
`$PDK_ROOT/ihp-sg13g2` with its flow platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

## Building and checking

    make handoff NUM_THREADS=10   # both levels to GDS and their hand-off views
    make signoff NUM_THREADS=10   # the above, then sign-off of both levels and the own checks
    tests/own_checks.sh           # checks that signoff does not make (list below)

`make signoff` from a clean checkout with an empty `build/` takes about
three and a half hours on this machine (15 cores), so you can also run it
in parts, in this order:

    make handoff-channel NUM_THREADS=10  # the partition to GDS and its views
    make signoff-channel NUM_THREADS=10  # its sign-off, whose verdict the top's reads
    make handoff-top NUM_THREADS=10      # the top to GDS and its views
    make signoff-top NUM_THREADS=10      # the top's sign-off
    make own-checks NUM_THREADS=10       # tests/own_checks.sh on the final databases

The parts' wall times on the layout of release 1.2 at `NUM_THREADS=10`,
with other runs sharing the machine (run record "Release 1.2: both levels
laid out again with the RTL fixes"): the partition's hand-off about 32
min, the top's about 2 h (its detailed route 51 min); the partition's
record run 23 min on four cores, the top's about 30 min on seven without
the kit's extra DRC rules; the own checks about 25 min in four groups run
side by side (`strict_antenna` the longest). The layout repeats exactly
only at the same thread count, which is part of each stage's key, so
rebuild release 1.2 at `NUM_THREADS=10`.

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
`tests/cases/layout_checks/make_database.tcl`. It was written against
release 1.1's databases, which had no spare cells, and on release 1.2's it
gives 9 of its 14 cases as expected. The five others fail for reasons of
the harness and of the layout's own misses, not of the checks: its cases
for a layout without spare cells no longer apply, and its clean cases
meet the top's cell count over its ceiling and two SRAM diodes that the
harness leaves 47.6 um from their pins.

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
