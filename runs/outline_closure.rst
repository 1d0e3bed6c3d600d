Closure under the locked outline
================================

This record covers the layout runs that followed the outline goals of the
locked limits (partition die at most 1,048,000 um2, top at most 8,680,000
um2), the SRAM-pin diodes, the shift-mode timing of the test inputs, the
walk corrector's queue and the thin margins. Every run used six threads.

Stricter antenna reading at the SRAM pins
-----------------------------------------

On the signed-off layout of 16cf7c4, ``strict_antenna`` failed on one gate
inside the window ring SRAM, behind ``A_DIN[17]`` (net6139), at 209.5
against 200. OpenROAD's own check on the same database reads the net
without the SRAM pin's Metal2 (``ANTENNAPARTIALMETALAREA 3.91``, a ratio of
19.5 on the pin's gate), and the output driver joins it only on Metal4::

   Layer: Metal3
     Partial area ratio:  184.32
     Cumulative area ratio:  188.76
     Required ratio:  200.00 (Cumulative area)
   Layer: Metal4
     Cumulative area ratio:  502.72
     Required ratio: 28272.00 (Cumulative area)

The repair at global routing judged the net on its guides with a 10%
margin, and the loop after detailed routing calls ``repair_antennas`` only
where ``check_antennas`` finds a violation, without a margin. The routed
wire read 188.76 there, under 200, so nothing repaired it, and the pin's
own Metal2 took it over the limit in the GDS.

The fix covers every SRAM input pin at both levels instead of this net:
global routing puts one ``sg13g2_antennanp`` just outside each SRAM's pin
edge on every net into its input pins, clock pins aside. The partition
takes 194 such diodes.

On the flow of 18ea01c, global routing placed 98 input-pin diodes and 194
SRAM-pin diodes in the partition, and 148 input-pin, 832 partition-pin and
232 SRAM-pin diodes at the top (``grt`` logs: ``Placed 0 diodes at
partition pins, 98 at input pins and 194 at SRAM pins``, ``Placed 832
diodes at partition pins, 148 at input pins and 232 at SRAM pins``). The
router's own repair then added 6 diodes at global routing, 7 after
detailed routing and 2 in the ECO in the partition, and 1, 13 and 144 at
the top. The final
databases hold 307 antenna diodes in the partition and 1,370 at the top
(``scripts/size_table.py``). ``tests/own_checks.sh strict_antenna`` on the
merged GDS of both levels::

   partition, build/flow/echo_channel/final.gds:
   0 markers, 0 over the ratio limit of 200, 0 of other rules
   PASS strict_antenna

   top, build/flow/echo_engine/final.gds (2,486 s for both files):
   Ant.b_Metal3       echo_engine    ratio    277.8  gate (166.22,1062.985;...)
   Ant.b_Metal3       echo_engine    ratio    200.1  gate (1564.6,1072.19;...)
   Ant.b_Metal4       echo_engine    ratio    203.8  gate (131.66,1062.985;...)
   38 markers, 38 over the ratio limit of 200, 0 of other rules
   FAIL strict_antenna: 38 markers

The SRAM diodes cleared the window ring gate behind ``A_DIN[17]`` in the
partition, and no SRAM pin of either level is among the markers. The top's
38 markers fall on six gate shapes of four cells, each counted at every metal step from the one
where it first breaks the rule:

==================================  ===============  =========  ==============================================
Gate (``final.odb`` of the top)     Cell             Ratio      Net
==================================  ===============  =========  ==============================================
``hold15090`` (A), two gate shapes  dlygate4sd3_1    277.8      ``u_boundary0.win_data[16]``, driven by
                                                                partition 0's output pin
``hold15039`` (A), two gate shapes  dlygate4sd3_1    203.8      ``u_boundary0.win_data[6]``, the same
``_15615_`` and ``_15613_`` (B_N)   nor2b_1          200.1 to   ``net12528`` and ``net12526``, each from a
                                                     200.4      top buffer, no diode
==================================  ===============  =========  ==============================================

The first two are hold cells, already in the database before global
routing, between
partition 0's ``win_data`` outputs and the boundary registers. The global
routing stage put each net's diode on the spot of the gate that the
partition drives, here the hold cell, and legalization then moved the
diodes 119 um and 184 um (Manhattan) away
(``partition_diode_189`` at 80.64, 1096.20 um for the hold cell at 165.60,
1062.18 um; ``partition_diode_202`` at 14.88, 1130.22 um for the one at
131.04, 1062.18 um), north-west of the hold cells. The router's check
passes both nets (no violation in the final antenna report); it can count
the partition pin's diffusion from the LEF (``ANTENNADIFFAREA 0.7068``),
which the stricter reading of the GDS counts only from the metal step at
which the partition's driver joins the wire. Which step that is was not
traced. The two ``nor2b_1`` gates read just over the limit in the stricter
reading and pass the router's check. The cure is in the top's diode placement:
hold a diode within a few rows of its gate, or add one beside each gate
that a partition output reaches after the clock-tree stage's hold cells,
then route the top again. It costs a new top layout and a new top sign-off,
and was not done in this round.

Test inputs in shift mode
-------------------------

Every mode held ``scan_en`` and ``test_mode`` by case analysis, so neither
was timed anywhere. The shift constraints at both levels now hold neither,
and both are timed inputs with the west edge's 4.0 ns budget at 40 ns. The
partition's views are written with both free, so that the top's shift mode
sees their arcs. On the partition of 16cf7c4 the new shift constraints gave
(``signoff run --only timing``, folder so_shift_ch)::

   setup_slack_shift_slow_1p08V_125C_ns 0.889359
   hold_slack_shift_fast_1p32V_m40C_ns 0.034312

The worst shift setup path is still the 4.5 ns bound on ``rst_n``, and
``test_mode`` into the reset pins has 30.19 ns of recovery slack.

On the layout of 18ea01c, the partition's record run timed the shift mode
with both test inputs free. Its worst shift figures (``signoff run
signoff/echo_channel.toml --record``)::

   recovery/shift/slow_1p08V_125C | 0.9138 ns, rst_n to u_cfar_detector.late[123]$_DFF_PN0_/RESET_B
   setup/shift/slow_1p08V_125C    | 1.3082 ns, rst_n to u_window_capture.u_ring.b_ren_q$_DFF_P_/D
   removal/shift/fast_1p32V_m40C  | 0.5013 ns, test_mode to u_clip_timer.skid_q[93]$_DFF_PN0_/RESET_B
   hold/shift/fast_1p32V_m40C     | 0.062274 ns, scan_in[3] to u_clip_timer.stage2_q[197]$_DFF_PN0_/SCD

``scan_en`` itself is far from binding: its worst shift setup path in the
partition, to the scan enable of a clock gate in ``u_config``, has 28.28
ns of slack at the slow corner (the full list that
``scripts/reports/worst_paths.tcl`` writes beside its excerpt, under
``echo_channel alone, shift, setup at slow``). ``test_mode`` binds the
partition's shift removal at +0.501 ns, through the reset roots' muxes. The
top's record run and the flat timing give:

* Top record run, shift mode at the slow corner: worst setup or recovery
  +13.341 ns, ``rst_n`` into the boundary registers' resets; ``scan_en``
  into the partitions' ``scan_en`` pins, through their Liberty arcs,
  +25.891 ns (``u_channel3``), from the run's ``setup.rpt``.
* Flat timing (own check ``flat_timing``): worst shift setup +13.108 ns at
  the slow corner, on ``rst_n`` into partition 3; ``test_mode`` into the
  partitions' reset pins has +0.509 ns of removal at the fast corner
  (worst-path report, list ``echo_engine flat, with the partition netlists,
  shift, removal at fast``).

So both test inputs are timed in the shift mode at both levels and in the
flat timing, and neither is near its limit. ``test_mode`` is bound by
removal through the reset roots' muxes, not by its input budget.

Walk corrector queue
--------------------

Reading the RTL for the interface document showed that a table word that
arrives in the cycle before four back-to-back echo reads waits behind all
four, and the two words that follow it fill the two-entry queue, so the
third is lost. The unit test ``walk_corrector_tb`` started each burst in a
table-word cycle and missed it. Starting half of its bursts one cycle
later, it failed on the frozen RTL::

   FAIL: table half 0 entry 126 is 00000000, expected 2634b553
   FAIL walk_corrector_tb: 19 errors

The queue holds three words since 103a009, and the unit test, the channel
unit tests and the bench pass. The first partition run on that RTL
synthesized 419 more cells, and the floorplan, which sized the core at 52%
of the first synthesis, made a die of 1027.68 x 1028.16 um. Sign-off then
failed the outline goal (``die_area_um2: 1.0566e+06 (at most
1.048e+06)``), with every other check passing. The partition's core is now
fixed at 1007.04 x 1009.26 um, where the new netlist starts at 52.4%.

Hold at the scan inputs
-----------------------

The partition's worst hold, +0.034 ns, ran from ``scan_in[5]`` into the
first flop's scan input, with 0 ns of minimum input delay. The ECO's
repair stopped short of its margin there (``RSZ-0064``), and its mender
skipped the endpoints because the functional-mode setup on the same pins
(6.0 ns of scan budget against 7.272 ns) left less than the 0.5 ns that a
delay cell needs. Widening the mender to endpoints under the margin made
OpenROAD crash (signal 11 in ``sta::Path::vertex``), because the paths it
had found went stale after the first insertion. The mender now collects
the endpoints first, and puts a ``sg13g2_buf_1`` where setup has at least
0.2 ns but less than 0.5 ns.

On the layout of 18ea01c the partition's ECO put 6 delay cells in front
of hold endpoints, and the partition's worst hold at the fast corner rose
from +0.034 to +0.062 ns, still on a ``scan_in`` port (``scan_in[3]`` to
``u_clip_timer.stage2_q[197]``, record run). The limit on this class is the
scan input budget: the specification gives ``scan_in`` 0 ns of minimum
input delay, so every scan input's hold rests on the wire and the first
flop's hold time alone.

The top went the other way. Its worst hold at the fast corner is +0.030 ns
in the record run (+0.010 ns in the flow's final report, in the flat timing
and in the worst-path report, which read the flow's SPEF), on one scan
shift path from ``u_command_decoder.cfg_valid[3]`` into the scan input of
``u_echo_merger.g_table_channel[2].g_bank[1].g_echo[2].entry_q[1]``, a flop
behind a clock gate whose branch arrives 0.27 ns later than the launch
flop's. The next worst path reads +0.081 ns in the record run and +0.064
ns in the worst-path report. The ECO log shows why the stage left
it::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 85 endpoints with hold violations.
       final |       0 |      58 |            0 |    +0.0% |   0.081 |   0.000 | u_echo_merger.g_channel[1].g_slot[1].slot_q[48]$_DFF_P_/D
   ECO put 0 delay cells in front of hold endpoints

After it legalizes the moved cells, the ECO's hold repair and its mender
judge the paths on wire-load estimates instead of the extracted wires, so
the repair stopped at +0.081 ns on its own estimate, above the 0.08 ns
margin, and the mender found nothing to mend. Once the 2,024 changed nets
were routed and extracted, the path read +0.010 ns. The cure is to
estimate the wires again (global-route parasitics) before the repair and
the mender, at both levels, which reruns both levels' ECO and sign-off.
That was not done in this round; the top passes with the thin figure, and
it stays an open point.

Results
-------

The layout of the flow at 18ea01c, built from a clean checkout at six
threads (run record "Sign-off and release runs" for the runs and their
verdicts):

=========================================  ==================  ==================
Figure                                     Before (16cf7c4)    After (18ea01c)
=========================================  ==================  ==================
Partition die (goal 1,048,000 um2)         1,047,326 um2       1,047,326 um2
Top die (goal 8,680,000 um2)               8,675,695 um2       8,675,695 um2
Partition setup / hold, record run         +0.218 / +0.034 ns  +0.209 / +0.062 ns
Top setup / hold, record run               +0.261 / +0.082 ns  +0.200 / +0.030 ns
Flat setup / hold, own check               +0.261 / +0.053 ns  +0.222 / +0.010 ns
Clock skew across both levels, slow        0.390 ns            0.508 ns
Partition / top placed cells               24,019 / 24,440     24,327 / 24,127
``strict_antenna`` markers                 10, one SRAM gate   partition 0,
                                           (top's merged GDS)  top 38
Top control mutants, own bench             14 of 20            14 of 20
=========================================  ==================  ==================

What limits each timing class, from the worst-path excerpt
(``runs/worst_paths_excerpt.rst``, written by
``scripts/reports/worst_paths.tcl`` from the hand-off netlists and SPEF):

* Partition setup (+0.209 ns) and hold (+0.063 ns): the scan input
  budgets, ``scan_in`` into the first flop of a chain, 6.0 ns of scan
  budget in the functional mode and 0 ns of minimum input delay.
* Partition recovery (+0.814 ns) and removal (+0.120 ns): ``rst_n`` at its
  4.5 ns bound into the reset pins.
* Top setup (+0.201 ns): the ``cmd_data`` input budget into the command
  decoder's configuration registers; nine of the ten worst are port inputs.
* Top hold (+0.010 ns): the scan shift path described above; the rest of
  the ten are boundary registers into the echo merger and scan hops.
* Top recovery (+0.778 ns) and removal (+0.513 ns): the BIST controller's
  hold and the reset pipe into the boundary registers.
* Flat recovery (+0.636 ns) and removal (+0.328 ns): the boundary's reset
  pipes into the partitions' reset pins.

The partition moved inside its outline as the goal asks (the same die and
core, 52.4% at the start). The top's hold and the strict antenna reading
got worse on this layout, and both were open with their causes above;
the run record "Closure ECO on the routed top" closes both, and corrects
the pins of the two ``nor2b_1`` gates (``A``, not ``B_N``). The
routed pictures of both levels are below.

.. image:: echo_channel_route.png
   :alt: Routed channel partition, flow of 18ea01c

.. image:: echo_engine_route_18ea01c.png
   :alt: Routed top level with its four partitions, flow of 18ea01c
