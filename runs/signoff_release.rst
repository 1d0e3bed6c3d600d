Sign-off and release runs
=========================

These runs signed off the layout of the flow at commit 18ea01c and ran the
release bars on it. The layout was built from a clean checkout of 18ea01c
with an empty ``build/`` by ``make signoff NUM_THREADS=6``; every other run
below read the same ``build/flow`` databases from the working checkout,
with its own output folder.

The clean checkout's make signoff
---------------------------------

``make signoff NUM_THREADS=6`` started at 11:47 on a clean clone. Its
``make handoff`` part ended at 14:12, after 2 h 25 min: the partition's
stages took 58 minutes (detailed routing 29, the ECO 15) and the top's
1 h 27 min (detailed routing 27, the ECO 39). Its flow figures equal those
of the run records below, since both read the same databases.

Its partition sign-off (14:12 to 14:43, 31 minutes) ended in SIGNOFF FAIL
with 28 checks passed and one failed, ``record``, because that clone's
``runs/signoff.csv`` still held the figures of the layout of 16cf7c4::

   FAIL  record       15 of 18 items passed, 0 s
           fail exceptions: 6, recorded as 8 (within 0.02)
           fail timed_endpoints: 33690, recorded as 29836 (within 597)
           fail wire_length_um: 1.1264e+06, recorded as 1.1017e+06 (within 2.2e+04)

The record runs below wrote the new figures, so a checkout from a later
commit compares with them. The top's sign-off of that make started at
14:43 and was stopped at 16:37 in the kit's extra DRC rules, to free the
machine for the runs below, and the make's own checks did not run. The
same checks ran from the working checkout (below), so the make's one
complete command was not timed end to end; the README gives the parts.

Record runs
-----------

``signoff run signoff/NAME.toml --record``, six cores for the partition
and eight for the top:

=============  ===============  =========================================================
Level          Wall time        Verdict
=============  ===============  =========================================================
Partition      29 min           SIGNOFF PASS echo_channel: 29 passed; not applicable:
                                frozen, rebuilt, levels, faults, record
Top            3 h 4 min   SIGNOFF PASS echo_engine: 30 passed; not applicable:
                                frozen, rebuilt, faults, record. DRC 10,875 s, with the
                                kit's extra rules
=============  ===============  =========================================================

Release runs
------------

``signoff run signoff/NAME.toml --release``, six cores each, with its own
``--out``. A release counts the design's own bench alone for mutants and
leaves out the kit's extra DRC rules above 10,000 cells, and its
``record`` check holds the figures to ``runs/signoff.csv`` within 2%:

=============  ===============  =========================================================
Level          Wall time        Verdict
=============  ===============  =========================================================
Partition      16 min           SIGNOFF PASS echo_channel: 30 passed; not applicable:
                                frozen, rebuilt, levels, faults
Top, first     41 min           SIGNOFF FAIL echo_engine: 30 passed; failed: record
Top            25 min   SIGNOFF PASS echo_engine: 31 passed; not applicable:
                                frozen, rebuilt, faults
=============  ===============  =========================================================

The first release run of the top was started while the top's record run
was still in its DRC, and compared with the figures of 16cf7c4 that
``runs/signoff.csv`` still held::

   FAIL  record       15 of 18 items passed, 0 s
           fail excepted_endpoints: 2324, recorded as 2378 (within 0.02)
           fail exceptions: 13, recorded as 15 (within 0.02)
           fail timed_endpoints: 41944, recorded as 36739 (within 735)

Every other check of it passed. The second release run started at 16:56,
again before the record run had ended (at 17:16), and its ``record``
check, which reads ``runs/signoff.csv`` at the end of the run, found the
new figures there and passed (18 of 18 items).

Figures
-------

=================================  ==================  ==================
Figure                             ``echo_channel``    ``echo_engine``
=================================  ==================  ==================
Setup slack, worst of 3 x 3        +0.209 ns           +0.200 ns
Hold slack, worst of 3 x 3         +0.062 ns           +0.030 ns
Die area (goal)                    1,047,326 um2       8,675,695 um2
                                   (1,048,000)         (8,680,000)
Synthesized cells                  21,514              18,364
Cell area                          435,590 um2         547,709 um2
Wire length                        1.126 m             2.467 m
Power, workload, typical corner    36.98 mW            181.8 mW
Static drop, worst rail            0.096%              0.130%
Clock latency, mean at slow        1.379 ns            2.923 ns
Lines / branches covered           99.2% / 98.2%       99.3% / 98.0%
Mutants, all / control, own bench  100% / 95%          93.3% / 70%
Echo latency, drain, BIST cycles   27, 171, 5,131      27, 171, 5,131
=================================  ==================  ==================

The top's mutants check lists six control survivors (91, 98, 102, 107, 108
and 109) and two in the all-modules draw (14 and 18), the same as in the
run record "Mutant survivors, the aimed reset and the latency budget".
The top's figures are those of its release runs and record run, which
agree, since they read the same databases.

These runs are release 1.0. The top was signed off again after the
closure stage, on the flow of 8a7a78c, and the partition's release run
repeated on its unchanged layout: run record "Closure ECO on the routed
top", where the top's release run passed and its record run failed. The
record runs of both levels passed on the same layouts, streamed with
cleared dates, and are release 1.1: run record "The top's record run on
a stable GDS".
