Top level, buffers, clocks and sign-off
=======================================

These runs took the top ``echo_engine`` from the routed database of "Top
level, scan to GDS" to its first whole sign-off run, on the partition of
"Channel partition, reset and register names". Each is a rebuild from
synthesis at six threads.

Tie cells
---------

The top's final database held 28,674 cells against the locked ceiling of
25,000, 4,287 of them tie cells, one for each flop without a reset and each
constant pin. Global placement now lets one tie cell serve up to eight pins
within 80 um, which removed 3,739 of them (3,732 in the last run). The own
cell count also leaves the 948 antenna diodes out, as physical cells like
fill and taps.

Clock balance
-------------

The own flat check measured 0.679 ns of skew at the slow corner on the
first routed top, against 0.6 ns, most of it inside the top's own tree.
Sampling the tree after the clock stage showed where::

   5100 registers, 2.998 to 3.528 ns (1% at 3.007, 99% at 3.502)
   late:  u_window_reader.g_job[]              175 of the last 200
   early: u_echo_merger.g_channel[].g_slot[]   197 of the first 200

Both groups sit behind clock gates. The tree builder put the window
reader's gates on late leaves (gate clock pin at 2.96 ns, two more buffer
levels below the gate) and the merger's slot gates on early ones (2.53
ns). ``-balance_levels`` moved nothing (2.998 to 3.528 ns became 3.021 to
3.538 ns). The clock stage and the ECO now delay every leaf net whose
registers arrive more than 0.4 ns before the latest register (0.25 ns in
the partition) with tree buffers, by whole buffers and never past the
latest, and then balance the partitions' clock pins to the mean of the
top's registers. Grouping by clock gate first added only 5 buffers, since
a gate's own subtree spreads over 0.3 ns, so the groups are leaf nets.

Floorplan of the buffers
------------------------

With the record buffer against the north edge and the window buffer
stacked 120 um south of it, pins facing each other, detailed routing of
the rebuilt top did not converge::

   [INFO DRT-0199]   Number of violations = 8615.   (pass 0)
   [INFO DRT-0199]   Number of violations = 1205.   (pass 10)
   [INFO DRT-0199]   Number of violations = 851.    (pass 13, 5 to 7 minutes a pass)

A second router run with ``-droute_end_iter 3`` wrote the markers: all
1,908 lay over the window SRAM (1,028 shorts on Metal4 with VSS, 350 on
TopMetal1 and 321 on Metal5), on 119 signal nets such as
``u_output_framer.u_window_buffer.read_data[7]`` and
``u_output_framer.u_record_buffer.prefetch_q[2][62]``. About 1,200 of the
framer's cells had been placed south of the window SRAM, near the merger
and the window reader that write both buffers, while the buffers' pins
and the read registers faced the 120 um gap. The run was stopped.

The buffers now stand side by side against the north edge, 240 um apart,
both with their pins facing south toward the logic, and the clock, command
and echo pins lie between them (review case F1).

Scan segments
-------------

The first sign-off run without DRC (see "Sign-off runs on the routed
levels") found each partition's ``scan_in`` driven from the last flop of
its top segment, so ``equiv`` and ``rtl`` saw 24 partition inputs differ.
Each top segment now follows its partition's chain, from the partition's
``scan_out`` to the port, and the partitions' scan inputs stay on their
ports as in the RTL::

   Scan chain 0: 596 in u_channel0, then 98 top flops

The 28 chains hold 691 to 695 flops.

Electrical mend
---------------

The first whole sign-off run of the side-by-side layout failed only
``electrical``, on one net at the slow corner::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_boundary0.core_rec_data[15]$_DFF_P_/Q 321.6 fF (at most 300)

The net runs 1.1 mm from the boundary strip of partition 0 to the merger.
It read 175 fF on the routed database, under the ECO's repair threshold,
but the ECO resized a flop on it and routed it again, and it came out at
322 fF. A mend stage now follows the ECO: it extracts the ECO's database
in a session of its own, gives the driver of each net over its capacitance
or slew limit the next drive strength, and routes that cell's nets again::

   Mend: 1 drivers of nets over their limits
   Mend: u_boundary0.core_rec_data[15]$_DFF_P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   Mend: 1 drivers resized; rerouting 18 nets

In the partition it found nothing and left the database as it was.

Results
-------

=============================  ============  =============  ============
Top level                      First route   Buffers side   Mended
                               (bbded70)     by side
=============================  ============  =============  ============
Setup WNS slow, flow (ns)      -0.086        +0.112         +0.112
Hold WNS fast, flow (ns)       +0.027        +0.081         +0.081
Router violations              0             0              0
Cells, diodes included         28,709        25,405         25,405
Tie cells                      4,292         561            561
Register clock spread (ns)     0.68          0.37           0.37
Flat skew, slow (ns)           0.679         0.379          0.379
=============================  ============  =============  ============

Sign-off
--------

The whole sign-off run of the mended top (``signoff run
signoff/echo_engine.toml --record``, twelve parallel jobs, on the flow of
0562672) ended in SIGNOFF PASS with 30 checks passed. Its DRC took 7,047 s,
most of it in the kit's latch-up rules, which run flat on one core each::

   PASS  lvs          11 of 11 items passed, 901 s
   PASS  drc          3 of 3 items passed, 7047 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS echo_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

Two earlier whole runs did not finish. The first was stopped by the end of a
working session after 105 minutes in DRC. The second was stopped on purpose
when its LVS found no passing run of the partition's current GDS: the mend
stage had streamed the partition again, so its GDS no longer matched the
signed-off one although nothing in it had moved. The partition's whole run
was repeated on that GDS first (SIGNOFF PASS, 28 passed, same figures).

The worst setup path is an input budget, not a register path::

   setup/func/slow_1p08V_125C: 0.073938 ns (at least 0), cmd_data[28] to u_command_decoder.cmd_errors[0]$_DFF_PN0_/D
   recovery/func/slow_1p08V_125C: 0.19677 ns (at least 0), u_bist_controller.bist_hold$_DFF_PN0_/Q to u_boundary0.rec_ready$_DFF_PN0_/RESET_B

The records before this run gave +0.197 ns as the top's setup slack. That
figure was the recovery check, and is corrected here.

===========================  ============
Top sign-off, mended         Figure
===========================  ============
Setup slack (ns)             +0.074 (func, slow)
Hold slack (ns)              +0.080 (shift, fast)
Static drop, VDD             0.17%
Clock skew, flat (ns)        0.379 (own check)
DRC, LVS, levels             clean
===========================  ============

The stricter antenna reading, run afterwards on this GDS, found one input of
partition 0 over the limit (see "Input diodes and the stricter antenna
reading").
