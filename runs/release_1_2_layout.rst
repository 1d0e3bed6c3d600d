Release 1.2: both levels laid out again with the RTL fixes
==========================================================

What was run
------------

``make handoff-channel NUM_THREADS=10`` and then ``make handoff-top
NUM_THREADS=10`` from an empty build folder, with the RTL fixes of design
review cases D1 and D2 and these flow changes over the first 1.2 layout
(run record "Release 1.2: first layout of both levels with spare cells and
the shared closure rules"):

* The routing stage takes out chains of four or more single-fanout
  ``rebuffer*`` cells after its setup repair (``route_rebuffer_chain``).
* The clock-tree stage reads the constraints again after balancing the
  register and partition clocks, before its repairs.
* The mend stage shrinks the delay cells of earlier hold repairs on paths
  that miss setup on extracted wires, and puts a ``sg13g2_buf_1`` before a
  hold endpoint whose setup room lies between 0.2 and 0.5 ns.
* The final stage connects the supplies of dont-touch cells.
* At the top only, an upsize stage after mend strengthens the cells that
  drive paths under 0.1 ns on the extracted wires, and a spare-clock stage
  moves a spare flop whose clock driver is over 1,000 um away onto the
  nearest leaf of the register tree.

The partition was built by the flow of commit 70406f1 with the RTL of
27e3624, and its final stage, GDS and views again by the flow of 5d43d9e
(the supply connection); its GDS, LEF and Liberty views came out byte for
byte the same. The top was built by the flow of 4b42a19 (upsize stage) and its last
stages again by the flow of c7c6d17 (spare clocks).

Partition
---------

Stage times at 10 threads: placement 92 s, clock tree 43 s, global route
61 s, route 795 s, ECO 368 s, mend 384 s, final 45 s.

The global routing stage read -0.52 ns right after routing, as in the first
layout, and its setup repair again built a chain, this time of 22 rebuffers
on a ``u_clip_timer`` path::

   Rebuffer chain of 22 from rebuffer8494 removed
   Rebuffer chains: 22 cells removed
   Setup at slow: WNS -0.342 ns, TNS -0.97 ns. Hold at slow: WNS 0.165 ns. Hold at fast: WNS 0.029 ns

The same database read +0.299 ns on the extracted wires after detailed
routing, so the global-route estimate was 0.64 ns pessimistic there, and no
chain came back. The ECO put 5 delay cells before hold endpoints, and the
mend stage one ``buf_1`` where a delay cell had no setup room::

   Mend: sg13g2_buf_1 before u_record_builder.g_slot[1].slot_q[3]$_DFF_P_/SCD (hold 0.064 ns)
   Mend: pass 1, 0 hold endpoints under 0.080 ns, 0 with setup room

The first sign-off run on this layout failed the grid and IR checks::

   fail pins: 980 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_c34_xor2_0/VDD, ...
   error run: the current of spare_c34_xor2_0, spare_c34_o21ai_0, spare_c34_a21oi_0 and 487 more cannot be counted, since their supply pins are on no supply net

``global_connect`` leaves out cells marked dont-touch, which the spare gates
and their ties are. The final stage now clears the mark around it (490
cells). The cells' rails had always abutted the row rails, so LVS passed on
both runs and the GDS did not change.

The record run (``signoff run signoff/echo_channel.toml --record -j 4``,
23 minutes) then ended in ``SIGNOFF PASS echo_channel: 29 passed``::

   slack setup/func/slow_1p08V_125C 0.17593 ns (at least 0), scan_in[0] to u_walk_corrector.u_table.din_q[1]$_DFF_P_/SCD
   slack hold/func/fast_1p32V_m40C 0.072217 ns (at least 0), scan_in[5] to u_record_builder.summary_q[2][16]$_DFFE_PP_/SCD
   clocks port_skew/func/slow_1p08V_125C/clk 0.13016 ns (at most 0.5)
   ir drop/VDD 0.087917 % (at most 1.5)
   ir drop/VSS 0.090917 % (at most 1.5)

The release run (``signoff run signoff/echo_channel.toml --release -j 4``, 12 minutes) ended in ``SIGNOFF PASS echo_channel: 30 passed``, its bench including the case ``overload_drain``.

=================  ==================  ==================  ==================
Partition          First 1.2 layout    This layout, flow   This layout,
                                       report              sign-off
=================  ==================  ==================  ==================
Setup, slow        -0.234 ns           +0.142 ns           +0.176 ns
Hold, fast         +0.030 ns           +0.081 ns           +0.072 ns
Cells              25,248              25,813              --
Diodes             313                 311                 --
Router DRC         0                   0                   0 (deck)
=================  ==================  ==================  ==================

Top
---

The first top run was stopped in detailed routing when a bench case
(``overload_drain``) showed that the record buffer took one word in three
cycles during a stall, and the top was laid out again with the fixed RTL
(design review D1). Stage times of that second run at 10 threads:
placement 163 s, clock tree 97 s, global route 188 s, route 3,082 s, ECO
614 s, mend 583 s, upsize 874 s, spare clocks 688 s, final 96 s.

Global routing read -0.41 ns before its repair and -0.065 ns after, with no
rebuffer chain. The routed database read +0.247 ns on extracted wires, but
after the ECO and mend the final report read -0.164 ns on a recovery path::

   Startpoint: u_bist_controller.bist_hold$_DFF_PN0_
   Endpoint: u_boundary3.rec_ready$_DFF_PN0_ (recovery check against rising-edge clock clk)
     place11753/X (sg13g2_buf_1)   0.503    7.225
     place11751/X (sg13g2_buf_1)   0.535    8.214
                                  -0.164   slack (VIOLATED)

The functional reset that the BIST controller drives reaches the
partitions' boundary registers through a tree of placement buffers, some of
them ``buf_1``, and the repair stages do not mend recovery checks. The
upsize stage first strengthened only buffers (9, to +0.050 ns on the mended
wires), after which the final report read -0.030 ns on a setup path from
``u_window_reader`` to ``u_boundary3.win_read`` through a ``nor2b_2`` that
drives 0.245 pF. With every cell kind allowed, one pass of 32 cells gave
+0.278 ns::

   Upsize: setup at slow before, WNS -0.164 ns
   Upsize: pass 0, 32 cells stronger, WNS 0.278 ns

The record run on that database failed only the clock slew limit, on one
pin, besides the pending row for the first layout's setup miss::

   fail slew/func/typ_1p20V_25C: 157.51 ps (at most 150), spare_c50_flop_0/CLK; 1 of 5256 pins over

The spare flop of cluster c50 hung on ``clknet_balance_35``, whose driver
stands 1,302 um away. A first spare-clock stage moved every spare flop
whose clock driver was over 150 um away (six of them), and two landed on
leaves of another tree that arrive about 0.4 ns earlier, so hold at the fast
corner fell to -0.083 ns on ``spare_c12_flop_0`` to
``u_bist_controller.bist_fail[9]/SCD``. The stage now moves only a flop
over 1,000 um from its driver, and only onto a leaf of the register tree.
It then moved only that flop, to ``clknet_leaf_16_clk_regs`` (318 um
away), and the final report read +0.278 ns of setup and +0.081 ns of hold
at the fast corner.

The record run on the final database (``signoff run
signoff/echo_engine.toml --record -j 7``, about 30 minutes without the kit's
extra DRC rules) ended in ``SIGNOFF PASS echo_engine: 30 passed``::

   slack setup/func/slow_1p08V_125C 0.2776 ns (at least 0), u_echo_merger.g_channel[0].read_q[0]$_DFFE_PN0P_/Q to u_echo_merger.overflow[8]$_DFF_PN0_/D
   slack hold/func/fast_1p32V_m40C 0.081088 ns (at least 0), scan_in[27] to u_output_framer.u_record_buffer.u_sram.din_q[6]$_DFF_P_/SCD
   slack recovery/func/slow_1p08V_125C 0.90875 ns (at least 0), u_bist_controller.bist_hold$_DFF_PN0_/Q to u_boundary3.win_addr[3]$_DFF_PN0_/RESET_B
   clocks slew/func/typ_1p20V_25C 120 ps (at most 150), u_output_framer.u_record_buffer.u_sram.dout_q[10]$_DFF_P_/CLK; 0 of 5256 pins over
   ir drop/VDD 0.13233 % (at most 1.5)
   lvs top/echo_engine compared 286855 instances, 25776 nets and 256 ports

The release run (``--release -j 8``, about 17 minutes) ended in ``SIGNOFF
PASS echo_engine: 31 passed``, its ``record`` check holding the figures to
``runs/signoff.csv``. With the design's own bench alone the top catches
28 of 30 mutants and 15 of 20 of the control draw; survivors 15 and 97 lie
in the BIST collar's new logic and have no test that catches them yet.

=================  ==================  ==================  ==================
Top                First 1.2 layout    This layout, flow   This layout,
                                       report              sign-off
=================  ==================  ==================  ==================
Setup, slow        -0.154 ns           +0.278 ns            +0.278 ns
Hold, fast         +0.035 ns           +0.081 ns             +0.081 ns
Cells              25,684              26,010               --
Diodes             997                 1,000               --
Router DRC         0                   0                   0 (deck, without
                                                           the extra rules)
=================  ==================  ==================  ==================

Own checks on the final databases
---------------------------------

``tests/own_checks.sh`` in four groups side by side:

==================  ======================================================================
Check               Result
==================  ======================================================================
sram_paths          Pass: 10 SRAMs, every enable register without an asynchronous reset
cell_count          Fail: top 25,010 cells against the ceiling of 25,000 (504 spare);
                    partition 25,502 (560 spare) against 32,000
spare_reach         Fail: partition cell ``_17674_`` 169.1 um and top cell 216.4 um from
                    the nearest cluster (reach 150 um); top cluster c48 holds an
                    ``sdfrbpq_2`` for its spare flop
diode_reach         Fail at the top: 93 of 994 diodes over 25 um from their pin, the
                    router's ``ANTENNA_49`` 1,184 um; 6 diodes on ``net15408`` guard no
                    pin. The partition passes (311 diodes)
scan_shift          Pass: 6 partition chains of 625 to 628 flops, 28 top chains of 722
                    to 727
reset_four_state    Pass
flat_timing         Pass: setup +0.278 ns, hold +0.081 ns, insertion 3.439 ns, skew
                    0.426 ns at the slow corner and 0.203 ns at the fast
strict_antenna      Pass: 0 markers at both levels
assembled_sim       Pass: 6 of 6 runs
==================  ======================================================================

The diode_reach misses were already in the ECO stage's database, before the
upsize and spare-clock stages, so they come from the router's antenna
repair in the route stage and from later repair that split those nets. The
harness ``tests/layout_checks/run.sh``, written against release 1.1's
databases, gives 9 of its 14 cases as expected on these databases, after
it was taught to take out the layout's own spare cells and to handle fixed
diodes that already carry a ``guards`` property. Its clean diode case fails
on two SRAM diodes 47.6 um from their pins, its clean count case on the
top's own ceiling miss, and its cases for a layout without spare cells no
longer apply.

Not run or not met
------------------

* The top's sign-off runs leave out the kit's extra DRC rules
  (``[decks] extra_rules = false``), as a release does above 10,000 cells.
  They took 2 h 8 min on release 1.1's top and passed there; they have not
  run on this layout.
* cell_count, spare_reach and diode_reach miss as above and stand in
  ``signoff/pending``. Their causes lie before the routing stage (spare
  cluster pattern, spare flops left to sizing, router diodes on nets that
  repair later splits), so a fix needs a new layout.
* The views comparison against flat timing and the worst-path report were
  not run on this layout.
