The top's record run on a stable GDS
====================================

The top's record run on the layout of 8a7a78c failed on ``drc``, ``lvs``
and ``levels``, because the partition's GDS that it merged had bytes that
no run of the partition had judged (run record "Closure ECO on the routed
top"). This record gives the cause of those bytes, the fix in the flow,
the cause of the off-grid markers that the failed run read inside the
partitions, and the record and release runs on the fixed stream. The
layout is that of 8a7a78c at both levels, and only the GDS headers
changed, so the pictures are those of the run record "Closure ECO on the
routed top" (``echo_engine_route.png`` and ``echo_channel_route.png``).

Why the GDS changed
-------------------

The Makefile's GDS rule depended on ``final.odb`` by date. The flow of
8a7a78c ran the partition's final stage again, since the level's settings
had gained ``final_from``, and wrote a ``final.odb`` equal byte for byte
to the old one but newer, so the stream ran again. KLayout writes the time
of streaming into the library header and into every structure header, so
the new file no longer matched the judged one. The stream of 18:19, with
its dates cleared (4,676 bytes changed), equals this record's stream byte
for byte, so that stream and this one differ in their dates alone. The
file that the partition's record run had judged before was no longer on
disk to compare.

The stream now runs again only when its inputs' content changes (a
``gds.key`` over the database, the DEF, the merged layouts and LEFs, the
layer map and the tools), and ``flow/gds_dates.py`` then clears the dates
of every library and structure header, as KLayout does when it is told to
write no timestamps. Two streams of each level from the same database
compare equal (partition 28,868,802 bytes with 334 headers, top 81,368,654
bytes with 400 headers). The script refuses a stream without its
end-of-library record. A partition GDS cut after 5,000 bytes, which ends
on a record boundary, first went through with seven headers cleared, so
that check was added, and the script then stopped with exit 1 on it and
on a copy cut after 5,003 bytes.

Why the flattened partitions read off grid
------------------------------------------

Without a judgement of the partition's GDS, the failed run checked inside
the partitions. Its checked layout held ``echo_channel`` with the full
layouts of the kit's SRAMs inside it. The checked layouts of the
partition's own runs and of the top's release run hold no SRAM cell, since
sign-off leaves out the layout of each SRAM listed as a macro at the level
that is judged. The one marker traced, at (3541.361, 119.200) um, is
(406.001, 92.740) um in the fourth partition and lies on a Metal1 pin
shape of ``RM_IHPSG13_1P_BLDRV`` inside the partition's
``RM_IHPSG13_1P_256x32_c2_bm_bist``. The kit's own GDS of that SRAM holds
385 of its 12,287 Metal1 pin shapes off the 5 nm grid (cells
``RM_IHPSG13_1P_BLDRV``, ``RSC_IHPSG13_CBUFX8`` and
``RSC_IHPSG13_WLDRVX4``, read with a scratch KLayout script). The markers
come from the kit's SRAM layout, which no run judges, and not from the
partition's own geometry. Once the partition's GDS is judged, the top
takes the partition as a black box and reads none of them.

Record runs
-----------

The partition's record run, ``signoff run signoff/echo_channel.toml
--record -j 8`` (23:37 to 00:03, DRC 1,386 s), judged the restreamed GDS.
Its figures equal those of the record run on 18ea01c, so
``runs/signoff.csv`` did not change::

   PASS  lvs          11 of 11 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1386 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=36.978 setup_slack_ns=0.20942 hold_slack_ns=0.062274 ...
   SIGNOFF PASS echo_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's record run, ``signoff run signoff/echo_engine.toml --record
-j 8``, ran from 00:04 to 02:19 on the same checkout. Its DRC, the kit's
six extra-rule decks included, took 7,710 s and read no marker in any
deck::

   PASS  lvs          11 of 11 items passed, 978 s
           note: black boxes, not checked inside: echo_channel (passed in
           .../signoff/echo_channel/report.json)
   PASS  drc          3 of 3 items passed, 7710 s
           note: black boxes, not checked inside: echo_channel (passed in
           .../signoff/echo_channel/report.json)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.4814e+05 wire_length_um=2.4657e+06 power_mw=181.77
   setup_slack_ns=0.16255 hold_slack_ns=0.083219 ...
   SIGNOFF PASS echo_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures replace those of the top's record run on 18ea01c in
``runs/signoff.csv``:

=====================  ==================  ==================
Figure                 Record run 18ea01c  Record run da7e647
=====================  ==================  ==================
Setup slack            +0.200 ns           +0.163 ns
Hold slack             +0.030 ns           +0.083 ns
Power, ``workload``    181.8 mW            181.8 mW
Cell area              547,709 um2         548,136 um2
Wire length            2,466,740 um        2,465,650 um
=====================  ==================  ==================

Both record runs ran on commit da7e647, before the extended ``short_reset``
case landed (run record "Mutant survivors, the aimed reset and the latency
budget"). The release runs below ran on the final bench.

Release runs
------------

Both release runs ran after the record runs of their levels, so that
their ``record`` checks compared with the new figures: the partition's on
commit 653672e, and the top's on 88fef81, which differs from it only by
the top's figures in ``runs/signoff.csv``. The partition's,
``signoff run signoff/echo_channel.toml --release -j 4 --out
build/so_rel_ch`` (01:00 to 01:19)::

   PASS  drc          3 of 3 items passed, 592 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 712 s
           note: survivor 105 (control): rtl/channel/bist_collar.sv:78: u_bist_collar.walk_wen inverted
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS echo_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's, ``signoff run signoff/echo_engine.toml --release -j 8 --out
build/so_rel_top`` (02:19 to 02:43)::

   PASS  lvs          11 of 11 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 947 s
           note: survivor 14 (all): ... u_channel0.u_walk_corrector.u_table.ren_q
           note: survivor 98 (control): ... u_channel1.u_record_builder.ready_q is never reset
           note: survivor 102 (control): ... u_channel0.u_bist_collar.walk_wen stuck at 1
           note: survivor 107 (control): ... u_bist_controller.bist_check
           note: survivor 108 (control): ... u_channel3.u_walk_corrector.loaded_q
           note: survivor 109 (control): ... overflow_count[5] stuck at 0
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS echo_engine: 31 passed; not applicable: frozen, rebuilt, faults

By the design's own bench alone, the top's release run catches 29 of 30
mutants over all modules (96.7%) and 15 of 20 of control logic (75.0%),
and covers 99.3% of lines and 98.2% of branches; the partition's catches
30 of 30 and 19 of 20, and covers 99.2% and 98.5% (``report.json`` of
each run). The release runs leave out the kit's extra DRC rules, which
the record runs ran.

Own checks
----------

``tests/own_checks.sh strict_antenna`` read both restreamed GDS files
again and passed (0 markers at each level, 1,910 s). ``reset_four_state``
and ``assembled_sim`` ran again with the extended bench and passed (6 of 6
runs in 923 s). ``assembled_sim`` had first failed on the new bench,
since its guard read the bench's source for a single ``test_mode = 0``.
It now reads bit 4 of the control lines of every case that it runs, and it
was seen to fail on a copy of the ``workload`` case with that bit set on
one line. The other own checks read databases, netlists and views that
did not change, and were not run again.
