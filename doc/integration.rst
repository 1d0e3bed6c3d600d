Integration notes
=================

The echo engine is delivered as one hardened block, ``echo_engine``, with
its four channel partitions inside. You place it with its ADC pins on the
south edge facing the ADC interface, its command and echo pins on the
north edge facing the host-side packer, and its test pins on the west
edge. Port behaviour is given in the interface document, and these notes
cover what you need to place the block, feed it, clock it and test it.

The block to place is release 1.2. Both levels were laid out from an
empty build folder by the flow of this commit, with
the RTL fixes of design review cases D1 and D2 and clusters of spare cells
at both levels (run record "Release 1.2: both levels laid out again with
the RTL fixes"). Release 1.1 remains available at commit 8871091, and
release 1.0 is commit 332afbb.

Both levels are signed off: their record and release runs of the sign-off
command end in SIGNOFF PASS. The top's DRC leaves out the kit's extra
rules, as a release run does on a design of over 10,000 cells. Three of
the project's own checks miss on this layout and stand in the pending
list (see Open items).

The figures below come from the record runs of the sign-off command on
this layout at both levels (``signoff run signoff/NAME.toml --record``,
"record run" below), the partition's release run (``--release``), the
project's own checks on the same final databases (``tests/own_checks.sh``,
"own check" below), the flow's final reports and logs, and the hand-off
views. Each table names its run.

Outline and pins
----------------

================  ====================  ====================  ===================================
Level             Die (um)              Core (um)             Run
================  ====================  ====================  ===================================
``echo_engine``   4165.44 x 2082.78     4150.08 x 2067.66     Record run of the top
``echo_channel``  1022.40 x 1024.38     1007.04 x 1009.26     Record run of the partition
================  ====================  ====================  ===================================

The four partitions stand in a row along the south edge, channel 0 at the
west end, each above its own ADC pins. The record and window buffer SRAMs
sit at the north centre, with the clock, command and echo pins between
them.

Every signal pin lies on the die edge. Positions are the lower-left corner
of each pin, from the hand-off LEF:

=====  =============  ==================================================  ============================
Edge   Layer, size    Ports                                               Position (um)
=====  =============  ==================================================  ============================
North  Metal2,        ``rst_n``                                           x 1173.02
       0.20 x 0.72
North  Metal2         ``clk``                                             x 1982.30
North  Metal2         ``cmd_data[31:0]``, ``cmd_ready``, ``cmd_valid``    x 2018.78 to 2050.46
North  Metal2         ``echo_data[63:0]``, ``echo_last``,                 x 2056.22 to 2119.58
                      ``echo_ready``, ``echo_valid``
South  Metal2,        ``adc_data[19:0]`` (channel 0)                      x 688.22 to 706.46
       0.20 x 0.52
South  Metal2         ``adc_data[39:20]`` (channel 1)                     x 1730.78 to 1749.02
South  Metal2         ``adc_shot``                                        x 2271.26
South  Metal2         ``adc_data[59:40]`` (channel 2)                     x 2773.34 to 2791.58
South  Metal2         ``adc_data[79:60]`` (channel 3)                     x 3815.90 to 3834.14
West   Metal3,        ``scan_en``, ``scan_in[27:0]``, ``scan_out[27:0]``  y 1514.42 to 1561.46
       0.72 x 0.20
West   Metal3         ``test_mode``, ``bist_done``, ``bist_fail[9:0]``,   y 1610.18 to 1625.30
                      ``bist_start``
East   --             none                                                --
=====  =============  ==================================================  ============================

Routing over and around the block
---------------------------------

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
core, and the block's own wires reach into the 7.68 um margins on Metal2
to TopMetal1, so none of your signals may cross the block. Reach each pin
from outside the outline on its own layer. Leave room for those wires
along the north, south and west edges, and note that the west pins sit in
the north half of that edge, beside the top logic.

Power
-----

The block is fed on TopMetal2 only. Its supply pins are straps 2.2 um wide
that run east to west across the core, from x = 7.68 to 4157.76 um:

=====  ======  =============================================  ===========================
Net    Straps  Positions (um, lower edge)                     Run
=====  ======  =============================================  ===========================
VDD    28      y = 12.90, and 57.86 + 75.6 k for k = 0 to 26  Hand-off LEF
VSS    28      y = 20.06 + 75.6 k for k = 0 to 27             Hand-off LEF
=====  ======  =============================================  ===========================

Since nothing of yours may cross the block, your grid joins the straps on
TopMetal2 at their west and east ends, through the margins. Inside, the
top joins them to its TopMetal1 straps and to each partition's TopMetal1
supply pins (13 VDD and 14 VSS straps, vertical, on a pitch of 75.6 um, in
the partition's hand-off LEF).

The power below is the sign-off power check's figure on the bench case
``workload`` at the typical corner (1.20 V, 25 C), without glitch power. The
current is that power over 1.20 V. No peak current has been measured.

==================  ==========  ===========================  ===================================
Load                Power (mW)  Mean current at 1.20 V (mA)  Run
==================  ==========  ===========================  ===================================
Whole block         187.2       156.0                        Record run of the top
Each partition      38.00       31.7                         Record run of the partition
==================  ==========  ===========================  ===================================

The static drop inside the block, at the workload's mean power with ideal
supplies along every pin strap, and what it leaves of the specification's
3% per rail (36 mV at 1.20 V):

=============================================  ================  ================  ===================================
Drop                                           VDD               VSS               Run
=============================================  ================  ================  ===================================
Top, to its TopMetal2 pins                     0.132% (1.59 mV)  0.119% (1.43 mV)  Record run of the top
Partition, to its TopMetal1 pins               0.088% (1.06 mV)  0.091% (1.09 mV)  Record run of the partition
Both levels, worst drops added                 0.220% (2.64 mV)  0.210% (2.52 mV)  Sum of the above
Left for your grid                             2.78% (33.4 mV)   2.79% (33.5 mV)   3% less the sum
=============================================  ================  ================  ===================================

Note that the specification shares the 3% as 1.5% for the top and 1.5%
for each partition, whose drops add, so its budget leaves no share for
your grid. The last row is what the measured drops leave. The drop along
the straps from the points where your grid joins them is not in the
block's figures and falls in your share.

Clock
-----

``clk`` enters on the north edge (see Outline and pins). The constraints
drive it with ``sg13g2_buf_8``, a clock tree buffer, so drive it from your
clock tree and not from a small buffer. Inside, the tree reaches every flop
and SRAM clock pin of both levels within these times of the pin:

==================  ===========  =============  =========  =============================================
Corner              Latest (ns)  Earliest (ns)  Skew (ns)  Run
==================  ===========  =============  =========  =============================================
Slow, 1.08 V 125 C  3.439        3.013          0.426      Own check ``flat_timing``
Fast, 1.32 V -40 C  1.452        1.249          0.203      Own check ``flat_timing``
==================  ===========  =============  =========  =============================================

The specification's limits are 5.1 ns of insertion and 0.6 ns of skew. The
mean arrival over the top level's registers is 3.056 ns at the slow corner,
1.922 ns at the typical and 1.308 ns at the fast one (record run of the
top). The port budgets below count from that mean arrival, not
from the pin, so your tree must clock the ADC interface, the host-side
packer and the tester's registers in step with the block's registers, or
you must take the difference out of the budgets.

Reset
-----

``rst_n`` is asserted asynchronously and released through two
synchronizer flops and two pipe registers at the top, so the block leaves
reset at the fifth rising edge after ``rst_n`` rises. The interface
document (Reset) gives the first edges at which samples and commands are
taken. ``clk`` must run during the reset and for the release.

A reset in mid-traffic clears every register at once, except the BIST
collar's command registers, which drive the SRAMs' BIST enables and take
the reset at the next clock edge (design review, case D2). ``cmd_ready``,
``echo_valid``, ``bist_done`` and ``bist_fail`` fall without waiting for a
clock edge. The output word not yet accepted and the packets not yet in
effect are lost, a running BIST stops, and the configuration returns to
its reset values. The SRAMs keep their contents, but no walk table is
active afterwards, so you must send the tables again.

The bench case ``short_reset`` shows pulses of a quarter period resetting
the engine in simulation, but no pulse width has been timed through the
reset net. Hold ``rst_n`` low for at least one clock period. The same case
then holds ``rst_n`` low, sets ``test_mode`` to 1 inside that reset and
applies such pulses again, where the block leaves reset at the first edge
after ``rst_n`` rises.

The constraints bound ``rst_n`` at 5.0 ns from the pin to the synchronizer
and pipe flops in the functional and BIST modes. With ``test_mode`` at 1 the
pin drives every reset directly, bounded at 20 ns in the shift mode.
Removal is not checked at the pin.

Port budgets
------------

The constraints give each port group a delay outside the block, counted
from the block's mean register clock arrival at the 7.272 ns period (40 ns
in shift). Minimum delays are 0 on every port. Inputs are driven by
``sg13g2_buf_2`` in the constraints, and outputs see 20 fF.

=============================================  =====  =========  ==============  =================================
Ports                                          Edge   Direction  Outside (ns)    Modes
=============================================  =====  =========  ==============  =================================
``adc_data``, ``adc_shot``                     South  In         2.9             All
``cmd_data``, ``cmd_valid``                    North  In         3.3             All
``cmd_ready``                                  North  Out        3.3             All
``echo_ready``                                 North  In         3.6             All
``echo_data``, ``echo_valid``, ``echo_last``   North  Out        3.6             All
``scan_in``, ``bist_start``                    West   In         4.0             All
``scan_en``, ``test_mode``                     West   In         4.0             Shift. Held at 0 in func and bist
``scan_out``, ``bist_done``, ``bist_fail``     West   Out        4.0             All
``rst_n``                                      North  In         5.0 max delay   Func and bist, 20 ns in shift
=============================================  =====  =========  ==============  =================================

The top's record run met every budget it timed, with setup slack of
+0.278 ns and hold slack of +0.081 ns over all modes and corners. The
worst setup path lies inside the echo merger, and the worst hold path is
an input budget, ``scan_in[27]`` into the record buffer's SRAM input
register at the fast corner. In the shift mode ``scan_en`` and
``test_mode`` are timed inputs, and neither binds. The flat timing gives
the shift mode's worst setup slack as +13.848 ns (own check
``flat_timing``). In the top's record run the shift mode's worst recovery
is +13.861 ns, on ``rst_n`` into a boundary register, and its worst
removal at the fast corner is +0.432 ns, from the reset pipe into the
record buffer. The partition budgets are in the specification (Partition
port budgets).

Test
----

The block has three modes. ``scan_en`` and ``test_mode`` must be 0 in the
functional and BIST modes, where the constraints hold them at 0.

=====  ==========  ==============  ===================================  ==========================================
Mode   ``clk``     ``test_mode``   ``scan_en``                          Use
=====  ==========  ==============  ===================================  ==========================================
func   137.5 MHz   0               0                                    Normal operation
shift  25 MHz      1               1 to shift, 0 for the capture edge   Scan load, capture and unload
bist   137.5 MHz   0               0                                    Memory BIST from ``bist_start``
=====  ==========  ==============  ===================================  ==========================================

Scan test runs at 25 MHz (40 ns):

1. Hold ``rst_n`` high and set ``test_mode`` to 1. Every reset then follows
   ``rst_n`` directly, so no shifted bit reaches a reset.
2. Set ``scan_en`` to 1, drive ``scan_in`` before each rising edge and read
   ``scan_out`` before the next one. As many edges as the longest chain
   has flops (727 in release 1.2) load every chain.
3. Set ``scan_en`` to 0 for the capture edge. In the shift mode both
   ``scan_en`` and ``test_mode`` are timed as inputs with the west edge's
   4.0 ns budget, so ``scan_en`` may change between the last shift edge and
   the capture edge, one period apart.
4. Set ``scan_en`` to 1 again to unload while the next pattern loads.
5. After the test, set ``test_mode`` to 0 and pulse ``rst_n``, because the
   synchronizer and reset pipe flops are in the chains and hold scan data.

All clock gates open while ``scan_en`` is 1. No chain inverts. The chains
of release 1.2, from the hand-off's scan description, which the own check
``scan_shift`` shifts through on the final netlists:

====================  =====================  =========================  =================================================
Chains                ``scan_in`` bits       Flops                      Contents
====================  =====================  =========================  =================================================
Channel c (0 to 3)    6c to 6c+5             726 each, 727 on bit 6     The partition's chain (628 flops, 625 on its
                                                                        bit 5), then a segment of 98 top flops (101
                                                                        after the partition's bit 5, 99 on bit 6)
Top                   24 to 27               723, 723, 723, 722         Top flops
====================  =====================  =========================  =================================================

The 28 chains hold all 20,316 flops of release 1.2, the 343 spare flops
included (see Spare cells). The hand-off gives them twice:
``echo_engine_scan.stil``, a STIL description with each chain's
``scan_in`` and ``scan_out`` pins, its length and its ordered cells, for a
pattern generator, and ``scan_order.txt``, the same order as plain text.

The memory BIST starts when ``bist_start`` is high at one edge while the
controller is idle. Keep it high for one edge only, since a ``bist_start``
still high when the run ends starts another run. The functional logic is
held in reset during the run and leaves it when the run ends, and
``bist_done`` then stays high until the next start, with one ``bist_fail``
bit per SRAM. Reload the walk tables afterwards. The interface document
(Memory BIST) gives the edges.

=====  ======================  ============================================================
Bit    SRAM                    Instance
=====  ======================  ============================================================
0-3    Walk table, channel c   ``u_channel<c>.u_walk_corrector.u_table.u_macro``
4-7    Window ring, channel c  ``u_channel<c>.u_window_capture.u_ring.u_macro`` (port A or B)
8      Record buffer           ``u_output_framer.u_record_buffer.u_sram.u_sram``
9      Window buffer           ``u_output_framer.u_window_buffer.u_sram.u_sram``
=====  ======================  ============================================================

=============================================  ======  ======  ==================================================
Figure                                         Result  Limit   Run
=============================================  ======  ======  ==================================================
Cycles from ``bist_start`` to ``bist_done``    5,131   11,999  Bench case ``bist`` in the record runs of both
                                                               levels
=============================================  ======  ======  ==================================================

Spare cells
-----------

Release 1.2 places clusters of spare cells at both levels for a change
made in metal alone (specification, Spare cells). Each partition holds 35
clusters of 16 cells over its whole core. The top holds 63 clusters of 8
cells over the band of its units north of the partitions, along the north
side of each partition's boundary strip, and by the west test pins (flow,
placement log):

================  ========  ==========================================================  =================
Level             Clusters  Cells of one cluster                                        Run
================  ========  ==========================================================  =================
``echo_channel``  35        2 ``sdfrbpq_1``, 2 ``nand2_1``, 2 ``nor2_1``, 2 ``inv_1``,  Own check
                            ``mux2_1``, ``buf_4``, ``a21oi_1``, ``o21ai_1``,            ``cell_count``
                            ``xor2_1``, 3 ``tielo``
``echo_engine``   63        ``sdfrbpq_1``, ``nand2_1``, ``nor2_1``, ``inv_1``,          Own check
                            ``mux2_1``, ``buf_4``, 2 ``tielo``                          ``cell_count``
================  ========  ==========================================================  =================

That is 560 spare cells in each partition and 504 at the top. The pattern
is meant to keep every logic cell within 150 um of a complete cluster, and
on this layout it does not (own check ``spare_reach``). A partition cell
near the south edge (``_17674_``) lies 169.1 um from its nearest cluster,
and a flop of the echo merger at the top 216.4 um. The repair stages gave
the spare flop of the top's cluster c48 the next drive strength
(``sdfrbpq_2``), so the check counts that cluster as incomplete.

The spare flops sit in the scan chains of their level, 70 in each
partition and 63 at the top, and they are counted in the chain lengths
under Test. They are clocked, reset and scan-enabled like every other
flop. The top's spare-clock stage moves a spare flop whose clock driver
stands more than 1,000 um away onto the nearest leaf of the register
tree. In this layout it moved one, ``spare_c50_flop_0``, from a driver
1,302 um away to a leaf 318 um away. The spare gates, their tie cells and tie nets are marked
dont-touch in the final databases. An ECO that uses a spare cell clears
that mark first, rewires the pins it needs away from the tie net, and
routes the changed nets. The cells stay placed, so such a change alters
only metal and vias.

Antenna data at the pins
------------------------

The LEF gives every signal pin the gate and diffusion areas behind it
(``ANTENNAMODEL OXIDE1``), so your antenna check sees the block's gates:

===============================================  ========================  =====================  ============
Pins                                             ANTENNAGATEAREA (um2)     ANTENNADIFFAREA (um2)  Run
===============================================  ========================  =====================  ============
``adc_data``, ``cmd_valid``, ``echo_ready``,     0.2132                    2.0154                 Hand-off LEF
``scan_en``
``cmd_data``                                     0.2132 to 0.3146          2.0154                 Hand-off LEF
``scan_in``                                      0.2132 to 0.7254          2.0154                 Hand-off LEF
``bist_start``                                   0.1092                    2.0154                 Hand-off LEF
``rst_n``                                        0.3614                    2.0154                 Hand-off LEF
``test_mode``                                    0.7254                    2.0154                 Hand-off LEF
``adc_shot``                                     2.1762                    2.0154                 Hand-off LEF
``clk``                                          2.9016                    2.0154                 Hand-off LEF
``scan_out[23]``                                 --                        2.8272                 Hand-off LEF
Other outputs                                    --                        0.7068                 Hand-off LEF
===============================================  ========================  =====================  ============

The diffusion on every input is a diode (``sg13g2_antennanp``) that the
block places inside its core beside the pin, and your antenna check counts
it. Both levels place such diodes in the placement and global routing
stages, beside every input pin and SRAM input pin, and the top also beside
every cell that a partition output drives. The route, ECO and mend stages
then put a diode beside each gate that the router reads within its 10%
margin of the limit where no diode is near, and the router's own repair
adds more where its check still finds a net over the rule:

============================================  ==================  ==================  =====================
Diodes                                        In each partition   At the top          Run
============================================  ==================  ==================  =====================
Beside the level's input pins                 98                  148                 Flow, ``place_gp``
                                                                                          and ``grt`` stages
Beside each cell that a partition output      --                  440                 Flow, ``grt`` stage
drives, at the top
Beside each SRAM input pin                    202                 234                 Flow, ``place_gp``
                                                                                          and ``grt`` stages
Beside gates read within the margin           7                   53                  Flow, ``route`` and
                                                                                          ``upsize`` stages
Added by the router's repair                  4                   125                 Flow, ``grt``,
                                                                                          ``route``, ``eco``,
                                                                                          ``upsize`` and
                                                                                          ``spare_clocks``
                                                                                          stages
All antenna diodes in the final database      311                 1,000               Flow, final report
============================================  ==================  ==================  =====================

The partition inputs need no diode at the top, because each has its own
inside the partition. The SRAM diodes sit just outside each SRAM's pin
edge, one on every net into its input pins, clock pins aside, because the
router's antenna check leaves out the Metal2 that the SRAM's LEF gives
each pin. At the top, 86 of the repair's diodes came in the route stage
and 33 in the ECO stage.

The own check ``diode_reach`` fails at the top, where 93 of the 994
diodes that it measures lie more than 25 um from the pin they guard. Of
these, 41 come from the router's repair, the farthest (``ANTENNA_49``)
1,184 um from its pin, and 52 sit by cells that a partition output
drives, the farthest 43.3 um away. Six more of the repair's diodes sit on
one net (``net15408``) that reaches no input pin or port. In the
partition every diode lies within its reach, the farthest 33.3 um from an
SRAM pin. The sign-off antenna check passed at both levels in the record runs.
The project's stricter reading of the kit's antenna deck (own check
``strict_antenna``), which judges each gate with the diodes joined at each
metal step, finds no marker on either level's GDS.

Views
-----

``make handoff`` builds the views of both levels under
``build/flow/<level>/handoff/``. The top's views are the ones you place;
the partition's are the views that the top was built on.

=====================================  ==================================================================
View                                   Contents
=====================================  ==================================================================
``<level>.gds``                        The routed layout, with the SRAMs' and, at the top, the
                                       partitions' layouts merged in. Its headers carry no
                                       dates, so a stream of the same database gives the same
                                       bytes
``<level>.lef``                        An abstract with pins, obstructions and the supply straps
                                       (TopMetal2 at the top, TopMetal1 in the partition). Each pin
                                       gives the gate and diffusion areas behind it
                                       (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``)
``<level>_{slow,typ,fast}.lib``        One Liberty file per corner (slow 1.08 V 125 C, typical
                                       1.20 V 25 C, fast 1.32 V -40 C), each written in a session
                                       with that corner alone, from the functional constraints
                                       without the input driving cells and with ``scan_en`` and
                                       ``test_mode`` left free, so that their arcs exist for the
                                       shift mode. The top's are timed on the final netlists of
                                       both levels with their extracted parasitics, not on the
                                       partition's views
``<level>.v``                          The final Verilog netlist, with scan and the SRAM macros,
                                       without fill and decap cells
``<level>_physical.v``                 The same with every physical cell (fill, decap, antenna
                                       diodes)
``<level>_{slow,typ,fast}.spef``       Extracted parasitics for each extraction corner: nominal for
                                       the typical corner, and the rules' capacitance times 1.12 and
                                       0.88 for the slow and fast corners
``<level>_{func,shift,bist}.sdc``      The constraints of each mode
``<level>_scan.stil``                  The scan chains in STIL: for each chain its ``scan_in`` and
                                       ``scan_out`` pins, its length and its ordered cells
``scan_order.txt``                     The same chains as plain text, flop by flop
=====================================  ==================================================================

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/reports/compare_views.py`` times every port arc of the
top's three Liberty views against the same paths in the flat design (the
top's and the four partitions' final netlists with their extracted
parasitics, no derates or port delays, 20 fF on each output), and holds the
LEF pins to the GDS pin shapes and labels. Differences are the model's
figure less the flat one, so a negative figure means the view is
optimistic by that much. The script fails when any arc is optimistic by
more than 0.05 ns. The comparison was not run on release 1.2. The largest
difference of each kind below is from release 1.1 (commit 8871091), whose
views were written by the same views scripts, over its slow, typical and
fast views:

==========================================  ==========  ==========  ==========  ======================
Arcs                                        Slow (ns)   Typ (ns)    Fast (ns)   Largest at
==========================================  ==========  ==========  ==========  ======================
``adc_*`` setup and hold                    0.000       0.000       0.000       --
``cmd_*``, ``echo_*``, ``bist_*``, all      0.000 to    0.000 to    0.000 to    ``echo_data[27]``
arcs                                        -0.012      -0.007      -0.004      (output)
``scan_in``, ``scan_en`` setup              0.000       0.000       0.000       --
``scan_in`` hold                            0.000       0.000       0.000       --
``scan_out`` output                         -0.011      -0.007      -0.003      ``scan_out[20]``
``test_mode`` setup, hold                   0.000       0.000       0.000       --
``rst_n`` setup                             0.000       0.000       0.000       --
==========================================  ==========  ==========  ==========  ======================

In release 1.1 no arc was in one view only, and none was optimistic by
more than 0.012 ns. The input arcs agree exactly, because the top's views
are timed on the same flat netlists and parasitics. What the comparison
still measures there is how the model gathers each port's paths into one
arc. The output arcs differ by up to 0.012 ns, because the model extends
each output's delay over its load with the driving buffer's own table. The
``rst_n`` arc is compared over every endpoint of the reset, since the
reset's delay bound ignores the clock latency, so the path of worst slack
is not the one of worst margin.

Views written by the flow before commit 104ad17 took the top's arcs from
the partition's views. Those arcs are scalars made with ideal inputs,
while the top drives the partition pins of ``scan_en`` and of the reset
(through the ``test_mode`` selection) with slews of 0.77 to 1.10 ns at
the slow corner, so the old views were optimistic by up to 0.286 ns on
``scan_en``, 0.195 ns on ``rst_n`` and 0.079 ns on ``test_mode`` (run
record "The top's timing views against flat timing"). Both levels were
laid out again for release 1.2, so replace every view of release 1.1 at
both levels.

On release 1.1 the script found the LEF pins to match the GDS in layer,
rectangle and label. Release 1.2's LEF has the same pins (256 at the top,
222 in the partition), but their match to the GDS has not been checked.

Open items
----------

* Neither level carries metal or active fill, and the kit's density rules
  were not checked at either level. You must fill the chip and check
  density there.
* Three of the project's own checks miss on release 1.2. ``cell_count`` finds the top over its ceiling (see
  the last item), ``spare_reach`` finds cells beyond the reach of the
  spare clusters and an incomplete cluster (see Spare cells), and
  ``diode_reach`` finds diodes far from the pins they guard (see Antenna
  data at the pins).
* Clock skew across both levels is 0.426 ns at the slow corner against the
  specification's 0.6 ns (own check ``flat_timing``).
* The specification's shares of the 3% drop leave none for your grid, the
  drop along the TopMetal2 straps to where your grid joins them has not
  been analysed, and no peak current or dynamic drop has been measured.
* No reset pulse width has been timed through the reset net.
* Capture is timed only at the shift period. No test patterns have been
  generated, so no fault coverage has been measured.
* Shots shorter than 16 words are not supported (see the specification,
  Shots).
* With the design's own bench alone, the top's control logic catches 75%
  of its mutants (15 of 20), against the bar of 70% (record and release
  runs of the top).
* The engine places 127,018 cells (25,010 at the top and 25,502 in each
  partition) against the plan's estimate of 76,500. The partition is
  within its locked ceiling of 32,000 and the top is not (own check
  ``cell_count``).
