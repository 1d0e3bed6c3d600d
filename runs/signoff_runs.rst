Sign-off runs on the routed levels
==================================

The whole sign-off command ran on each level's final database, GDS and
synthesized netlist, eight cores each, the partition first. A partition run
takes 13 to 14 minutes, 12.5 of them in DRC. The top's run without DRC took
12 minutes.

Partition
---------

The first run failed four checks. The record bits 3:0 are tied low by
design, so they are now listed under ``[[allow]]`` as constant outputs, with
the interface specification's record word as the reason::

   fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": rec_data[0], rec_data[1], rec_data[2], rec_data[3]

The other three are not the flow's and stand in ``signoff/pending``:

* ``crossings``: ``rst_n`` reaches the enables of 1,384 clock gates and
  synchronous resets, against the reset scheme's rule that the raw reset
  reaches only synchronizers.
* ``rtl``: 355 of 3,528 registers' next states and 87 of 462 SRAM inputs
  differ from the RTL, while ``equiv`` proves the final netlist equal to the
  synthesized one and the bench passes on both netlists. The points file
  shows 301 unmatched registers, among them unpacked arrays such as
  ``u_walk_corrector.shot_loaded[0]`` that appear under the same name on
  both sides without being paired, and registers that synthesis removed as
  constant, such as ``u_baseline_tracker.u_undershoot.plus_select[7]``. The
  differing states (the undershoot filter, the window addresses) depend on
  those registers.
* ``record``: the figures are recorded at the first run that passes.

The last run, on the partition with the ECO's upsized buffers::

   SIGNOFF OPEN echo_channel (not signed off): 26 passed; open: rtl, crossings, record

Setup +0.225 ns and hold +0.038 ns (worst over the three modes and three
corners), clock latency 1.265 ns with a skew of 0.323 ns, 36.4 mW, a static
drop of 0.08% on ideal supplies at its TopMetal1 pins, no DRC or router
violation, and LVS clean.

Top level
---------

The first top run, without DRC, failed five checks::

   fail setup/func/slow_1p08V_125C: -0.025183 ns (at least 0), u_output_framer.u_record_buffer.prefetch_read_q[0]$_DFFE_PN0P_/Q to u_output_framer.echo_data[11]$_DFFE_PN0P_/D
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _17801_/A2 2.511 ns (at most 2.507)
   fail macros: 24 of 964 macro inputs differ from the synthesised netlist: u_channel3/scan_in[0]

The flow's own report had the same database at +0.356 ns. Sign-off times the
slow corner with 1.12 times the rules' nominal capacitance and the fast
corner with 0.88 times, while the flow's extraction was nominal. The route
and final stages now write a SPEF for each corner, scaled the same way, and
the ECO, the final report and the views read them.

The equivalence and RTL checks compare the partitions' inputs, and each
partition's ``scan_in`` now comes from the last flop of its top segment
instead of the port. ``[[inserted]]`` names only ports of the level, and
``u_channel*/scan_in*`` fails there as a name that matches no port. A
segment after each partition's ``scan_out`` would leave the partitions'
inputs as the RTL has them.

``rtl`` also finds 4,188 unmatched registers at the top, as in the
partition, and ``levels`` is open because the partition's run is open.
Every other check passed, LVS with the partition's GDS merged, 178.6 mW,
0.13% drop, setup and hold in the shift mode, and the three bench goals
(drain 171, latency 27 and BIST 5,131 cycles).

=========================  =============  =============
Sign-off figures           Partition      Top, no DRC
=========================  =============  =============
Verdict                    OPEN           FAIL
Setup slack (ns)           +0.225         -0.025
Hold slack (ns)            +0.038         +0.074
Clock latency, mean (ns)   1.265          2.869
Clock skew (ns)            0.323          0.522
Placed cells               25,080         28,665
Power (mW)                 36.4           178.6
Static drop                0.08%          0.13%
DRC markers                0              not run
=========================  =============  =============

Not run: DRC at the top, and the stricter antenna deck on the merged GDS.
