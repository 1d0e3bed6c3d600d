Integration notes
=================

The echo engine is delivered as one hardened block, ``echo_engine``, with
its four channel partitions inside. You place it with its ADC pins on the
south edge facing the ADC interface, its command and echo pins on the
north edge facing the host-side packer, and its test pins on the west
edge. Port behaviour is given in the interface document, and these notes
cover what you need to place the block, feed it, clock it and test it.

The block to place is release 1.1 (commit 8871091), the last layout that
is signed off, and the figures below are its own unless a section says
otherwise. It is the layout of the flow at commit 8a7a78c, built by
``make handoff NUM_THREADS=6`` and streamed to GDS by the flow of
da7e647. The partition's layout is the one of commit 18ea01c, which that
flow rebuilds byte for byte, and the top's layout adds the closure stage
on the routed top. Release 1.0 is commit 332afbb, the layout of the flow
of 18ea01c at both levels.

The flow of the current commit, for release 1.2, places spare cells at
both levels and has no closure stage, so it no longer rebuilds release
1.1. That flow has been laid out once, at commit c821948, and the layout
misses setup at both levels and is not signed off (see Open items).

The sources of the figures are the record runs on da7e647
of the sign-off command at both levels (``signoff run signoff/NAME.toml
--record``, "record run" below), the project's own checks on the same
final databases (``tests/own_checks.sh``, "own check" below), the reports
of ``scripts/reports/compare_views.py`` and
``scripts/reports/worst_paths.tcl``, and the hand-off views. Each table
names its run.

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
Whole block         181.8       151.5                        Record run of the top
Each partition      36.98       30.8                         Record run of the partition
==================  ==========  ===========================  ===================================

The static drop inside the block, at the workload's mean power with ideal
supplies along every pin strap, and what it leaves of the specification's
3% per rail (36 mV at 1.20 V):

=============================================  ================  ================  ===================================
Drop                                           VDD               VSS               Run
=============================================  ================  ================  ===================================
Top, to its TopMetal2 pins                     0.130% (1.56 mV)  0.12% (1.42 mV)   Record run of the top
Partition, to its TopMetal1 pins               0.096% (1.15 mV)  0.080% (0.96 mV)  Record run of the partition
Both levels, worst drops added                 0.226% (2.71 mV)  0.199% (2.38 mV)  Sum of the above
Left for your grid                             2.77% (33.3 mV)   2.80% (33.6 mV)   3% less the sum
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
Slow, 1.08 V 125 C  3.370        2.859          0.512      Own check ``flat_timing``
Fast, 1.32 V -40 C  1.446        1.184          0.262      Own check ``flat_timing``
==================  ===========  =============  =========  =============================================

The specification's limits are 5.1 ns of insertion and 0.6 ns of skew. The
mean arrival over the top level's registers is 2.922 ns at the slow corner,
1.839 ns at the typical and 1.252 ns at the fast one (release run of the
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
taken. ``clk`` must run for the release.

A reset in mid-traffic clears every register at once. ``cmd_ready``,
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
+0.163 ns and hold slack of +0.083 ns over all modes and corners.
The worst setup path is an input budget, ``cmd_data[4]`` into the command
decoder (+0.164 ns in the worst-path report). In the shift mode
``scan_en`` and ``test_mode`` are timed inputs, and neither binds: in the
flat timing the shift mode's worst setup is +13.509 ns and its worst
recovery +13.114 ns, both on ``rst_n`` into a partition, and no
``test_mode`` path is among the ten worst removal paths of the shift mode
at the fast corner, whose worst is +0.328 ns (worst-path report). The
partition budgets are in the specification (Partition port budgets).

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
   has flops (700 in release 1.1) load every chain.
3. Set ``scan_en`` to 0 for the capture edge. In the shift mode both
   ``scan_en`` and ``test_mode`` are timed as inputs with the west edge's
   4.0 ns budget, so ``scan_en`` may change between the last shift edge and
   the capture edge, one period apart.
4. Set ``scan_en`` to 1 again to unload while the next pattern loads.
5. After the test, set ``test_mode`` to 0 and pulse ``rst_n``, because the
   synchronizer and reset pipe flops are in the chains and hold scan data.

All clock gates open while ``scan_en`` is 1. No chain inverts. The chains
of release 1.1, from the hand-off's scan description, which the own check
``scan_shift`` shifts through on the final netlists:

====================  =====================  =========================  =================================================
Chains                ``scan_in`` bits       Flops                      Contents
====================  =====================  =========================  =================================================
Channel c (0 to 3)    6c to 6c+5             699 each, 700 on bit 7     The partition's chain (602 flops, 601 on its
                                                                        bit 5), then a segment of 97 or 98 top flops
Top                   24 to 27               699, 699, 699, 698         Top flops
====================  =====================  =========================  =================================================

The 28 chains hold all 19,572 flops of release 1.1. The hand-off gives them
twice: ``echo_engine_scan.stil``, a STIL description with each chain's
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

Release 1.1 has no spare cells. The flow of the current commit places
clusters of spare cells at both levels for a change made in metal alone
(specification, Spare cells). In that flow's layout at commit c821948,
which is not signed off, each partition holds 35 clusters of 16 cells
over its whole core, and the top 63 clusters of 8 cells over the band of
its units, north of the partitions' boundary strips, with one more by the
west test pins (run record "Release 1.2: first layout of both levels with
spare cells and the shared closure rules"). The pattern is meant to keep every logic cell
within 150 um of a cluster's centre, but the own check ``spare_reach`` has
not run on that layout.

The spare flops sit in the scan chains of their level and are clocked,
reset and scan-enabled like every other flop, so the chains of that layout
hold more flops than the release 1.1 chains under Test. Their lengths were
not recorded. The spare gates, their tie cells and tie nets are marked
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
``adc_data``, ``cmd_valid``, ``echo_ready``      0.2132                    2.0154                 Hand-off LEF
``cmd_data``                                     0.2132 to 0.3146          2.0154                 Hand-off LEF
``scan_in``                                      0.1092 to 0.7254          2.0154                 Hand-off LEF
``scan_en``, ``bist_start``                      0.1092                    2.0154                 Hand-off LEF
``rst_n``                                        0.4264                    2.0154                 Hand-off LEF
``test_mode``                                    0.7254                    2.0154                 Hand-off LEF
``adc_shot``                                     2.1762                    2.0154                 Hand-off LEF
``clk``                                          2.9016                    2.0154                 Hand-off LEF
Outputs                                          --                        0.7068                 Hand-off LEF
===============================================  ========================  =====================  ============

The diffusion on every input is a diode (``sg13g2_antennanp``) that the
block places inside its core beside the pin, and your antenna check counts
it. In release 1.1 both levels place such diodes at global routing, and
the router's repair adds a few more where its check still finds a net over
the rule:

============================================  ==================  ==================  =====================
Diodes                                        In each partition   At the top          Run
============================================  ==================  ==================  =====================
Beside the level's input pins                 98                  148                 Flow, ``grt`` stage
Beside each partition input, at the top       --                  832                 Flow, ``grt`` stage
Beside each SRAM input pin                    194                 232                 Flow, ``grt`` stage
Added by the router's repair                  15                  159                 Flow, ``grt``,
                                                                                          ``route``, ``eco``
                                                                                          and ``closure``
                                                                                          stages
Beside gates read within the margin           --                  64                  Flow, ``closure``
                                                                                          stage
All antenna diodes in the final database      307                 1,435               ``scripts/size_table.py``
============================================  ==================  ==================  =====================

The SRAM diodes sit just outside each SRAM's pin edge, one on every net
into its input pins, clock pins aside, because the router's antenna check
leaves out the Metal2 that the SRAM's LEF gives each pin. At the top, 144
of the repair's diodes came in the ECO stage, after it rerouted 2,024 nets.
Release 1.1's closure stage puts a diode beside each gate that the router
reads within its 10% margin of the limit where no diffusion guards it,
counting on a net from a partition output the steps up to the one where it
credits the partition pin's diffusion (run record "Closure ECO on the
routed top"). The sign-off antenna check passed at both levels in the
record runs. The project's stricter reading of the kit's antenna deck
(own check ``strict_antenna``), which judges each gate with the diodes
joined at each metal step, finds no marker on either level's GDS; on the
top of 18ea01c it had found 38, on four cells inside the block.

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
more than 0.05 ns. The largest difference of each kind, over the slow,
typical and fast views that the views scripts of commit 104ad17 write for
the release 1.1 layout (commit 8871091), compared by the script of
fa70896:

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

No arc is in one view only, and none is optimistic by more than 0.012 ns.
The input arcs agree exactly, because the top's views are timed on the
same flat netlists and parasitics. What the comparison still measures
there is how the model gathers each port's paths into one arc. The output
arcs differ by up to 0.012 ns, as before, because the model extends each
output's delay over its load with the driving buffer's own table. The
``rst_n`` arc is compared over every endpoint of the reset, since the
reset's delay bound ignores the clock latency, so the path of worst slack
is not the one of worst margin.

Views written by the flow before commit 104ad17 took the top's arcs from
the partition's views. Those arcs are scalars made with ideal inputs,
while the top drives the partition pins of ``scan_en`` and of the reset
(through the ``test_mode`` selection) with slews of 0.77 to 1.10 ns at
the slow corner, so the old views were optimistic by up to 0.286 ns on
``scan_en``, 0.195 ns on ``rst_n`` and 0.079 ns on ``test_mode`` (run
record "The top's timing views against flat timing"). Replace any copy of
the top's views from release 1.1. The partition's views are unchanged.

The LEF pins match the GDS: 256 of 256 pins (310 rectangles) of the top
and 222 of 222 (247 rectangles) of the partition, in layer, rectangle and
label, with no mismatch.

Open items
----------

* Neither level carries metal or active fill, and the kit's density rules
  were not checked at either level. You must fill the chip and check
  density there.
* The layout of the release 1.2 flow at commit c821948 misses setup
  at the slow corner, by 0.234 ns in the partition and 0.154 ns at the
  top, and holds +0.030 and +0.035 ns at the fast corner, under the
  flow's margin of 0.08 ns (the flow's final reports, run record "Release
  1.2: first layout of both levels with spare cells and the shared closure
  rules"). No sign-off run was made on it, and the own checks
  ``spare_reach`` and ``diode_reach`` did not run on it. Place release
  1.1 until a layout of that flow is signed off.
* In release 1.1 the top's closure stage makes up for two causes in the
  stages that both levels share (diodes for partition outputs legalized
  far from their gates, antenna margin kept only after a violation) and
  for the ECO stage's hold repair on estimated wires. Five of its diodes
  sit 26 to 61 um from their gates, whose ratios the stricter reading
  passes (run record "Closure ECO on the routed top").
* Clock skew across both levels is 0.512 ns at the slow corner against the
  specification's 0.6 ns (own check ``flat_timing``).
* The specification's shares of the 3% drop leave none for your grid, the
  drop along the TopMetal2 straps to where your grid joins them has not
  been analysed, and no peak current or dynamic drop has been measured.
* No reset pulse width has been timed through the reset net.
* Capture is timed only at the shift period. No test patterns have been
  generated, so no fault coverage has been measured.
* Shots shorter than 16 words are not supported (see the specification,
  Shots).
* With the design's own bench alone, the top's control logic catches 15
  of 20 mutants, one above the bar of 14 and one short of the aim of 16
  (release run of the top).
* The engine places 121,440 cells against the plan's estimate of 76,500,
  within both locked ceilings (own check ``cell_count``).
