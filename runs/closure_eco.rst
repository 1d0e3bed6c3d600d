Closure ECO on the routed top
=============================

The layout of 18ea01c left two items of closure open at the top: the
stricter antenna reading (``tests/own_checks.sh strict_antenna``) found 38
markers on four cells of the top's GDS, and the top's worst hold was
+0.030 ns in its record run and +0.010 ns on the flow's parasitics. This
record gives their causes, the scripted ECO stage that fixes both on the
routed top (``flow/closure.tcl``, between the mend and final stages), and
the runs that judged it. Every run used six threads. The partition's layout
is unchanged.

Causes
------

The marker shapes of the strict reading were matched to cells of the
top's mended database by their coordinates (a scratch OpenROAD session;
the gate shapes lie inside the cells' outlines), and each gate pin's
ratios were read with ``check_antennas -verbose -net`` on every signal net
of the same database (23,219 nets, 4.5 minutes).

==================  ===============  ==========  ===========================  ==========================================
Cell, pin           Net              Strict      Router, worst at a step      Why the router passes it
                                     reading     it credits no diffusion
==================  ===============  ==========  ===========================  ==========================================
``hold15090/A``     ``u_boundary0.   277.8       72.9 (Metal2); 272.6 at      Partition 0's output pin: the router
                    win_data[16]``               Metal3, credited             credits the abstract pin's diffusion at
                                                                              Metal3; its diode is 119 um away
``hold15039/A``     ``u_boundary0.   203.8       199.95; 609.8 at Metal5,     The same, diode 184 um away
                    win_data[6]``                credited
``_15613_/A``,      ``net15323``     200.1 to    199.6 and 199.9 (Metal3)     Under the limit by less than the margin
``_15615_/A``                        200.4
==================  ===============  ==========  ===========================  ==========================================

The run record "Closure under the locked outline" named the ``B_N`` pins
(``net12528``, ``net12526``) for the two ``nor2b_1`` cells. The marker
shapes sit over the ``A`` gates: both cells share ``net15323`` on ``A``,
which the router reads at 199.6 and 199.9 against 200, while their ``B_N``
nets read 7.8 and below at every step that it credits with no diffusion.

Two causes follow:

* On a net that a partition output drives, the router credits the
  diffusion that the partition's abstract gives its pin, at the pin's
  layer. The layout joins the partition's driver inside the partition, at
  a metal step that the abstract does not give. The global routing stage
  puts a diode on the spot of each gate that a partition output drives,
  and legalization moves it to the nearest free site: on the mended top,
  301 of the 440 gates that partition outputs drive had their nearest
  diode more than 20 um away (the two above at 119 and 184 um), since the
  rows above the partitions are full of boundary registers and hold
  cells.
* The route, ECO and mend stages call ``repair_antennas`` with its 10%
  margin only in a round that a violation without the margin starts. A
  net that detailed routing brings just under the limit keeps no margin.
  A first closure run also called the repair with the margin once on the
  mended wires, unconditionally: it added no diode, so the repair leaves
  nets under the limit as they are, margin or not.

For hold, the ECO stage's hold repair ran on wire-load estimates for the
nets it changed (``EST-0027`` in its log) and stopped at +0.081 ns on
them, while the extracted wires of the mended top read +0.010 ns at the
fast corner on ``u_echo_merger.g_table_channel[2].g_bank[1].g_echo[2].entry_q[1]``
(``SCD``, a scan hop into a flop behind a clock gate), and four more
endpoints under the 0.08 ns margin.

The closure stage
-----------------

``flow/closure.tcl`` runs at the top only (``final_from`` in each level's
settings names the stage that the final one starts from; the partition's
final stage starts from the mend stage as before). It

1. extracts the mended wires in a session of its own and times both
   corners on them;
2. reads every signal net with ``check_antennas -verbose`` and puts a
   diode on the spot of each gate whose unguarded ratio reaches the limit
   less the margin (180) and that has no diode within 25 um. The unguarded
   ratio is the worst cumulative ratio at a step that the router credits
   with no diffusion; on a net that a partition output drives, the steps
   up to and including the first credited one count, since that credit is
   the partition pin's;
3. puts a delay cell (``sg13g2_dlygate4sd1_1``) in front of each hold
   endpoint under 0.08 ns at either corner, where setup has 0.5 ns of room;
4. locks every other cell except those within 25 um of a new diode, which
   may move to make room for it, and legalizes;
5. strips the wires of each net on a new or moved cell, and of the SRAMs'
   pin nets as the ECO stage does, routes them again, and repairs any
   antenna that the new wires break.

Diodes that land beyond 25 um of their gate are listed in the log and in
``reports/closure_summary.txt``; the strict reading of the GDS judges their
gates.

Runs
----

Two closure runs were made, each from the same mended database of the
top (the flow of 18ea01c up to the mend stage, unchanged), with
``make handoff-top NUM_THREADS=6``. Two tries before them stopped at the
stage's reach check, before any routing: with every other cell locked,
and again with the cells within 10 um of each new diode free, five
diodes landed 38 to 78 um from their gates against a reach of 15 um,
since the rows above the partitions are full. With the cells within
25 um free and a reach of 25 um, all but five land within reach (the
farthest 60.7 um); those five gates (four boundary registers and a hold
cell, all on partition outputs, at unguarded ratios of 188 to 231) are
listed in the log, and the stricter reading of the GDS judges them.

=========================  ===============================  ===============================
                           First closure run                Second closure run (8a7a78c)
=========================  ===============================  ===============================
Diode rule                 Partition outputs only, then     Every signal net (54,980 gate
                           the repair with the margin       pins on 22,808 nets read)
                           once on all nets
New diodes                 40, and none from the repair     64 (40 on partition outputs),
                           with the margin                  and 1 from the antenna repair
                                                            after routing
Diodes beyond 25 um        5                                5
Hold delay cells           5                                5
Nets routed again          441                              463
Stage time                 691 s                            1,778 s (two detailed routes)
Flow, setup at slow        +0.250 ns                        +0.245 ns
Flow, hold at fast         +0.080 ns                        +0.080 ns
``strict_antenna``, top    20 markers, all on the ``A``     STRICT_TOP
                           gates of ``_15613_`` and
                           ``_15615_`` (200.1 at Metal3,
                           200.4 at Metal4 to TopMetal2)
=========================  ===============================  ===============================

The first run cleared both hold cells on partition 0's outputs, and left
the two ``nor2b_1`` gates at the same ratios as before: the repair with
the margin added no diode to their net at 199.6 and 199.9. The second run
puts a diode beside ``_15615_`` (1.44 um from its cell), which ``_15613_``
beside it shares, and beside 23 more gates that the router reads at 180
to 197.3 where no diffusion guards them.

The mended top's hold endpoints under 0.08 ns on its extracted wires were
five, all at the fast corner, with 5.6 to 5.8 ns of setup room each:

======================================================================  ============
Endpoint                                                                Hold, ns
======================================================================  ============
``u_echo_merger.g_table_channel[2].g_bank[1].g_echo[2].entry_q[1]/SCD``  +0.010
``u_echo_merger.g_table_channel[3].g_bank[2].g_echo[3].entry_q[8]/D``    +0.064
``u_echo_merger.g_table_channel[3].g_bank[1].g_echo[0].entry_q[8]/D``    +0.069
``u_echo_merger.g_table_channel[1].g_bank[2].g_echo[0].entry_q[11]/D``   +0.073
``u_echo_merger.g_table_channel[3].g_bank[1].g_echo[2].entry_q[8]/D``    +0.076
======================================================================  ============

Results
-------

The second closure run is the layout of 8a7a78c. Its partition is the
layout of 18ea01c: the flow of 8a7a78c reran the partition's final stage
and views, since ``flow/final.tcl`` and the partition's settings changed,
and wrote the same final database and the same Liberty, LEF, netlists and
constraints byte for byte, so no stage of the top ran again before the
closure stage.

``tests/own_checks.sh`` on the final databases of 8a7a78c: all seven
checks pass.

``strict_antenna`` (2,461 s for both files)::

   partition, build/flow/echo_channel/final.gds:
   0 markers, 0 over the ratio limit of 200, 0 of other rules
   top, build/flow/echo_engine/final.gds:
   0 markers, 0 over the ratio limit of 200, 0 of other rules
   PASS strict_antenna

``flat_timing`` (632 s), both levels' hand-off netlists and SPEF together::

   mode   corner setup_wns  setup_tns  hold_wns   hold_tns   ins_max   ins_min     skew
   func   slow      0.187      0.000     0.300      0.000     3.370     2.586    0.512
   func   fast      2.055      0.000     0.080      0.000     1.446     1.071    0.262
   shift  slow     13.114      0.000     0.300      0.000     3.370     2.586    0.512
   shift  fast     17.584      0.000     0.080      0.000     1.446     1.071    0.262

The bist mode's rows equal the func mode's.

``sram_paths``, ``cell_count`` (top 24,132 placed cells, 97% of its
ceiling), ``reset_four_state``, ``scan_shift`` (28 chains) and
``assembled_sim`` (6 of 6 runs) pass as on 18ea01c.

Sign-off of the top, ``signoff run signoff/echo_engine.toml --record``
(eight cores, 19:22 to 23:08, DRC 13,591 s) and ``--release`` (six
cores, ``--out build/so_rel_top``, 22:40 to 23:06)::

   record run:
   ERROR lvs          11 of 12 items passed, 1439 s
           error inside/echo_channel: nothing shows that this macro is clean: give its
           SPICE as netlist, or give its gds and sign that off first
   FAIL  drc          3 of 4 items passed, 13591 s
           fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer
           is Offgrid (All features are on a drawing grid of 5 nm)' at (3541.36, 119.20)
           in echo_engine, ... and 2045 more
   FAIL  levels       0 of 1 items passed, 0 s
           fail echo_channel: no run of its own has judged this GDS
   SIGNOFF FAIL echo_engine (not signed off): 27 passed; failed: drc, lvs, levels

   release run:
   PASS  lvs          11 of 11 items passed, 1140 s
           note: black boxes, not checked inside: echo_channel (passed in
           build/so_rel_ch/report.json)
   PASS  drc          3 of 3 items passed, 1402 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=181.77 setup_slack_ns=0.16255 hold_slack_ns=0.083219 ...
   SIGNOFF PASS echo_engine: 31 passed; not applicable: frozen, rebuilt, faults

The partition's final GDS was streamed again at 18:19, when the flow of
8a7a78c reran the partition's final stage: the same geometry, with new
bytes in the file's header. The partition's record run (on 18ea01c) had
judged the old file, and its release run judged the new one only at
20:34. The top's record run, started at 19:22, found no judgement of the
new file (``levels``), so it checked inside the partitions. Its main DRC
deck then read the 2,048 markers in all four partitions at y = 100 to
200 um, which neither of the partition's own runs reads on the same
geometry; why the flattened partitions read off grid was not found. All
six extra-rule decks, the front-end deck and the wells deck read no
marker on the whole top. The top's release run started after the
partition's release run, took the partition as a signed-off black box,
and passed; its ``record`` check compared with the figures of the
18ea01c record runs in ``runs/signoff.csv`` and passed. The failed record
run wrote its figures to ``runs/signoff.csv`` (its power of 33.9 mW counts
no partition); they were not kept, so the file still holds the 18ea01c
record runs. The top therefore had no passing record run on this layout
here. The run record "The top's record run on a stable GDS" gives the
cause of the new bytes and of the markers, and the record run that
passed on the same layout.

The partition's release run on the same partition layout,
``signoff run signoff/echo_channel.toml --release`` (four cores, 15 min,
with ``--out build/so_rel_ch``)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS echo_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off figures below are the top's record run on 18ea01c and its
release run on 8a7a78c.

=====================================  ==================  ==================
Figure                                 18ea01c             8a7a78c
=====================================  ==================  ==================
``strict_antenna`` markers, top        38                  0
Top hold, sign-off run                 +0.030 ns           +0.083 ns
Top setup, sign-off run                +0.200 ns           +0.163 ns
Top hold, flat timing                  +0.010 ns           +0.080 ns
Top setup, flat timing                 +0.222 ns           +0.187 ns
Top setup, worst-path report           +0.201 ns           +0.164 ns
Clock skew across both levels, slow    0.508 ns            0.512 ns
Top placed cells                       24,127              24,132
Top antenna diodes                     1,370               1,435
Top power, ``workload``                181.8 mW            181.8 mW
=====================================  ==================  ==================

The worst setup path of the top is the same port input, ``cmd_data[4]``
into ``u_command_decoder.cfg_data[20]``, 37 ps worse than before
(worst-path report). Timed in OpenROAD on the mended and the final
database with their own extraction (slow corner, flow constraints), the
path went from +0.286 to +0.245 ns, 24 ps of it at ``_13652_`` (nor2_1)
and 11 ps at ``_13666_`` (a22oi_1). No cell of the path or of its loads
moved, and no diode is on these nets; the stage rerouted 463 nets, the
SRAM pin nets among them, so the neighbouring wires are the likely cause,
which was not traced further.

What the stage leaves
---------------------

* The stage makes up, at the top only, for causes in stages that both
  levels share: the global routing stage's diodes for partition outputs,
  legalized far from their gates; the route, ECO and mend stages, which
  repair antennas with the margin only after a violation without it; and
  the ECO stage's hold repair on estimated wires. Fixing them there
  changes both levels' layouts, and was not done in this round. The
  partition passes the stricter reading and holds +0.062 ns without it.
* Five diodes sit 26 to 61 um from their gates, where the rows above the
  partitions are full. The stricter reading passes their gates.
* The rule reads the router's figures, not the GDS. A gate that the
  router reads under 180 at every unguarded step can still break the rule
  in the GDS, as the SRAM pins did before their diodes; only the stricter
  reading of the final GDS shows it.
* The hold cells went in at 0.08 ns on the flow's extraction; the
  sign-off figure is its own.

The routed top after the closure stage, and the partition, whose layout
is that of 18ea01c:

.. image:: echo_engine_route.png
   :alt: Routed top level with its four partitions, flow of 8a7a78c

.. image:: echo_channel_route.png
   :alt: Routed channel partition, flow of 18ea01c and 8a7a78c
