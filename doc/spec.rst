Echo engine specification
=========================

The echo engine is the echo-processing block of a four-channel APD lidar
receiver chip in IHP SG13G2. Each channel delivers two 10-bit ADC samples
per cycle at 137.5 MHz (275 MS/s). A channel partition removes the
baseline, filters, detects and times echoes, and keeps up to four echo
records and their waveform windows per shot. The top level configures the
channels from an in-band command stream, merges their records onto one
64-bit output stream, and holds the memory BIST controller and the scan
stitching. Ports, registers and word formats are given in the interface
document; this document defines the function and the implementation plan.

Levels
------

=====================  ================  =========  ===============================
Level                  Module            Instances  Estimate (placed cells)
=====================  ================  =========  ===============================
Top                    ``echo_engine``   1          12,500 of its own
Channel partition      ``echo_channel``  4          16,000
=====================  ================  =========  ===============================

The partition is hardened once and placed four times as ``u_channel0`` to
``u_channel3``.

Shots
-----

A shot starts with the sample word taken together with ``adc_shot`` high,
which is word 0 of the shot. A shot has 687 words (samples 0 to 1373). It
ends after word 686, or earlier at the word before the next ``adc_shot``.
Words that arrive when no shot is active feed the filters but are not
searched for echoes. A shot must last at least 16 words. The per-shot state
of the partition is kept in two-entry tables indexed by the shot's parity,
so a shot of 12 words or fewer can take the next shot's number in its
header; the test cases keep every shot at 16 words or more. Each partition counts shots in an 8-bit shot number,
0 for the first shot after reset, incremented at every shot start unless a
shot-number packet has set the number of the next shot.

The shot marker travels with the samples through every pipeline stage of
the partition. Each unit changes its configuration when the marker reaches
it, so every sample is processed with the configuration of its own shot,
including the walk-table half that corrects its echoes.

Signal processing
-----------------

The definitions below are exact: the reference model and the RTL give the
same bits. Division by a power of two is a floor (an arithmetic right
shift), and all values are two's complement integers. x[n] is the n-th
sample of a channel's stream since reset.

Baseline tracker
~~~~~~~~~~~~~~~~

The ambient level A and the undershoot level U are unsigned fixed-point
states with 16 fraction bits (A, U < 2^26). Both reset to 0. With k the
filter's shift, each update of a state S by an input v is written in
look-ahead form for the two samples of a word, so that the loop holds a
single add::

    one(S)      = S - (S >> k)
    two(S)      = S - (S >> (k - 1)) + (S >> 2k)
    term1(v)    = v << (16 - k)
    term0(v)    = (v << (16 - k)) - (v << (16 - 2k))

For a word with inputs v0 (earlier) and v1 (later), and per-sample update
enables e0 and e1, the next state is:

====  ====  =================================
e0    e1    next S
====  ====  =================================
1     1     two(S) + term0(v0) + term1(v1)
1     0     one(S) + term1(v0)
0     1     one(S) + term1(v1)
0     0     S
====  ====  =================================

Ambient: k = ``ambient_shift``, v = x. A sample is frozen (its enable is 0)
if it equals 1023 or if fewer than ``holdoff`` samples have passed since
the last sample equal to 1023: with H the hold counter, for each sample in
order, a full-scale sample sets H = ``holdoff`` and is frozen; any other
sample is frozen if H > 0, and then H = H - 1. H resets to 0. The first
word taken after reset sets A = x[2w+1] << 16 instead of an update.

Undershoot: k = ``undershoot_shift``, v = ``undershoot_level`` when the
sample equals 1023 and 0 otherwise, both enables always 1.

Both samples of word w are corrected with the states left after word w-1::

    y[n] = x[n] - (A >> 16) + (U >> 16)

y is 12-bit signed and never saturates, since x and both integer parts lie
in 0 to 1023.

Matched filter
~~~~~~~~~~~~~~

With TAPS taps (6 or 8, the counts at which f holds the exact sum; 6 in
this design) and coefficients h[i] = ``coeff_i`` for i < TAPS/2, mirrored
as h[TAPS-1-i] = h[i]::

    f[n] = (sum over i = 0 to TAPS-1 of h[i] * y[n-i]) >> 6

y[m] for m < 0 is 0. f is 16-bit signed and never saturates, because y lies
in -1023 to 2046 and each h[i] in -128 to 127, which bounds the magnitude of
f by 24,552 at 6 taps and 32,736 at 8.

CFAR detector
~~~~~~~~~~~~~

Around each cell under test n, two guard cells on each side are skipped and
eight reference cells are summed on each side::

    lead[n] = f[n-10] + ... + f[n-3]
    lag[n]  = f[n+3] + ... + f[n+10]
    N[n]    = (lead[n] + lag[n]) >> 4             (16-bit signed)
    T[n]    = ((N[n] * cfar_scale) >> 4) + cfar_offset
    g[n]    = f[n] - T[n]
    d[n]    = g[n] > 0

f[m] for m < 0 is 0. The windows run across shot boundaries on the
continuous stream.

Echoes
~~~~~~

An echo is a maximal run of samples s to e of one shot with d = 1. A run
that reaches the shot's last sample ends there, and a run that holds the
shot's sample 0 starts there. Echoes are numbered 0 to 3 in the order of
their first sample; further echoes of the shot set the channel's lost bit
in the header and give no record and no window.

Edge times are in sixteenths of a sample, counted from sample 0 of the
shot::

    lead  = 16 (s - 1) + (16 * -g[s-1]) / (g[s] - g[s-1])    if s > 0, else 0
    trail = 16 e + min((16 * g[e]) / (g[e] - g[e+1]), 15)    if e is not the last sample, else 16 e
    width = min(trail - lead, 4095)

The divisions are floors of non-negative values. The leading fraction lies
in 0 to 15. The trailing one reaches 16 only when g[e+1] is exactly 0, and
is then held at 15, so both fit in four bits. g[s-1] and g[e+1] are taken on the continuous stream.

The peak is the largest f[n] for n in s to e. The echo is clipped if any
x[m] = 1023 for m in s-TAPS+1 to e.

Walk correction
~~~~~~~~~~~~~~~

Each walk-table word holds two 15-bit signed corrections in sixteenths of a
sample: the width curve in bits 14:0 and the peak curve in bits 29:15. The
index is::

    clipped:    min(width >> 4, 127)
    unclipped:  min(max(peak, 0) >> peak_shift, 127)

The clipped echo takes the width-curve entry, the unclipped one the
peak-curve entry, from the active half of the channel's table. With no
active table the correction is 0. The reported time is
(lead - correction) modulo 2^16.

Windows
~~~~~~~

When ``window_enable`` is 1 and a ring bank was free at the shot start,
each recorded echo gets a window of sample words ws-4 to ws+11, where
ws = s >> 1. Words outside 0 to 686 of the shot are absent and read as 0.
A sample word of the shot is written to the ring at most once, so
overlapping windows share words; the shot's bank holds the union of its
windows, at most 64 words.

Timing and latency
------------------

=====================================================  ======  =============
Figure                                                 Limit   Plan
=====================================================  ======  =============
Clock period (slow corner, 1.08 V, 125 C, 5% OCV)      7.272   7.272 ns
Echo latency, last sample to last record word out      32      27 cycles
Shot drain, last sample word to ``echo_last`` out      200     175 cycles
BIST run, ``bist_start`` to ``bist_done``              11,999  5,200 cycles
Clock insertion across both levels                     5.1     4.3 ns
Clock skew across both levels                          0.6     0.4 ns
Static IR drop per rail, each level                    1.5%    --
=====================================================  ======  =============

The echo latency is counted from the edge that takes the word holding the
first sample after the echo (sample e+1, or the shot's last sample for an
echo that ends there) to the edge that accepts its record, with
``echo_ready`` high and no other traffic. The budget:

==================================================  ======
Stage                                               Cycles
==================================================  ======
ADC input register                                  1
Baseline tracker                                    3
Matched filter (2 of group delay, 3 of pipeline)    5
CFAR lag (2 guard, 8 lagging cells) and compare     6
Edge interpolation, overlapped with the table read  4
Walk correction                                     2
Record builder and partition output register        2
Merger                                              2
Framer and output register                          2
Total                                               27
==================================================  ======

The shot drain is counted from the edge that takes word 686 of a shot to
the edge that accepts the word with ``echo_last``. The last window closes
about 27 cycles after the shot ends, the header follows, and at most 128
window words and 16 records of the next shot leave at one word per cycle.

Clocking and reset
------------------

There is one clock, ``clk``, with no asynchronous clock. The modes are:

======  ==========  =============  ===========  ================================================
Mode    Period      ``test_mode``  ``scan_en``  What runs
======  ==========  =============  ===========  ================================================
func    7.272 ns    0              0            The echo pipeline and the output stream
shift   40 ns       1              1            Every scan chain shifts
bist    7.272 ns    0              0            The BIST controller, with the functional logic
                                                held in reset
======  ==========  =============  ===========  ================================================

Timing closes at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns
of setup uncertainty, and hold closes at the fast corner with 50 ps.

The func and bist constraints hold both test inputs at 0 by case analysis.
The shift constraints hold neither, because ``scan_en`` falls between the
last shift edge and the capture edge of every pattern, and each test input
must be timed in some mode. Shift mode therefore also times the capture
cycle at 40 ns.

===============  =========================  ======================================================
Test input       Timed in                   Paths
===============  =========================  ======================================================
``scan_en``      shift, 4.0 ns budget       Select pin of every scan flop, test enable of every
                                            clock gate, at both levels
``test_mode``    shift, 4.0 ns budget       Select of every reset root, then the reset pins
``scan_in``      func, bist and shift       Scan input of the first flop of each chain
``bist_start``   func, bist and shift       BIST controller start register
===============  =========================  ======================================================

The clock enters at the north centre of the die. A trunk runs east to west
just north of the partitions, with a tap to each partition's clock pin on
its north edge. The insertion delay from ``clk`` to every flop and SRAM
clock pin is limited to 5.1 ns across both levels, with 0.6 ns of skew. The
plan gives at most 2.3 ns to each partition's clock pin and at most 2.0 ns
inside the partition, which leaves 0.8 ns, and a flat skew under 0.4 ns.

``rst_n`` is synchronized by two flops at the top. The synchronized reset
goes through two pipe registers to each partition and to the top's own
logic, so every flop leaves reset in the same cycle. At every reset root,
after the last pipe stage, a mux selects ``rst_n`` while ``test_mode`` is 1,
so shifted data never reaches a reset. The BIST controller holds the
functional logic of the top and of every partition in reset while it runs.
Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``scan_en``, on the register banks that load rarely (configuration, BIST
collars, record slots).

Memories
--------

===============  ====================================  =============  ==============================================
SRAM             Macro                                 Size (um)      Use
===============  ====================================  =============  ==============================================
Walk table (4)   ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.6 x 118.8  Two curves of 128 entries in one word, active
                                                                      and standby halves
Window ring (4)  ``RM_IHPSG13_2P_256x32_c2_bm_bist``   702.8 x 137.0  Four shot banks of 64 words, written on port A,
                                                                      read by the top on port B
Record buffer    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.5 x 118.8  Record and summary queue while the stream is
                                                                      busy or stalled
Window buffer    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.5 x 118.8  Window words that a stalled stream leaves
                                                                      behind, two shots deep
===============  ====================================  =============  ==============================================

Every SRAM sits behind a wrapper. Its functional pins connect straight to
registers, with nothing between a pin and its register but buffers and the
delay cells that hold repair needs. The macros want about 0.95 ns of hold
on address and data at the slow corner, so about 250 delay cells per
partition are counted in its size. ``A_DLY`` and ``B_DLY`` are tied to 1.
Read data leave a macro 5.1 to 5.4 ns after the clock at the slow corner,
so each ``DOUT`` bit feeds one flop placed within about 30 um of its pin.
The BIST ports are driven by collar registers, and the BIST compare reads
the functional read-data registers.

The walk corrector's table read always wins the port. A table write that
meets a read waits in a three-entry holding queue, because up to four echo
reads can come back to back. A word that arrives in the cycle before such a
burst waits behind all four reads, together with the two words that arrive
during it, so the decoder's pacing (one table word every second cycle, none
in the 32 cycles after a shot start) never fills more than three entries.

Memory BIST
-----------

The controller runs March C- (ascending w0; ascending r0, w1; ascending r1,
w0; descending r0, w1; descending r1, w0; ascending r0), ten operations a
word, on port A of all ten SRAMs at once (2,560 cycles), then on port B of
the four window rings (2,560 cycles). With pipeline fill between elements
the run takes under 5,200 cycles, against the limit of 11,999. Its commands
reach each partition through two top register stages, and the collar adds
a third, so the long top wires run register to register at speed.

Scan
----

Every flop is a scan flop, the SRAM-boundary registers included. Each
partition has six chains and the top four, none over 1,000 flops, stitched
by location. The top wires each partition chain to its own ``scan_in`` and
``scan_out`` pins on the west edge. No chain ends on a synchronizer's first
stage.

Floorplan
---------

The sizes below are derived from the first synthesis and placement (run
records "Channel partition, first placement" and "Top level, first
placement").

The partition's core is sized from its cell area at the starting
utilization of 52%. Its 20,929 placeable cells (381,456 um2, after scan
replacement) and two SRAMs (145,755 um2) give 527,211 um2, so a core of
1007.04 x 1009.26 um at 51.9%, inside a die of 1022.40 x 1024.38 um. The
window ring lies along the north edge with its pins facing south (R0), and
the walk table along the south edge, flipped so that its pins face north
(MX). Both are flush with the core edge, with a halo of 20 um on the pin
side. The ADC pins use the rest of the south edge, and the configuration,
record, window and BIST pins the rest of the north edge. The test pins are
on the west edge.

The top's die is 4165.44 x 2082.78 um, a ratio of 2.0 to 1. Its width is
four partition dies, three plain channels of 20.16 um between them (limit
30 um) and a margin of 7.68 um at each side, and its height is half the
width, rounded up to the row grid. The four partitions stand in a row
along the south edge in channel order from west to east, so each
channel's ADC pins lie on the die's south edge right below its partition's
pins. The record buffer (west) and the window buffer (east) stand side by
side against the north edge, 240 um apart, both with their pins facing
south toward the framer, the merger and the window reader, so that no net
crosses an SRAM. The clock, command and echo pins lie on the north edge
between the two buffers, and the test pins on the west edge of the north
part. Each partition's boundary registers are placed in a strip just north
of its pins.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later functional change
can be made in metal alone. Each cluster holds the cells below, placed side
by side in one row, two sites apart, with its tie cells at the east end.

=====================  =========  =====  ==================================================
Cell                   Partition  Top    Change it serves
=====================  =========  =====  ==================================================
``sg13g2_sdfrbpq_1``   2          1      A new state bit
``sg13g2_nand2_1``     2          1      A gate in a cone
``sg13g2_nor2_1``      2          1      A gate in a cone
``sg13g2_a21oi_1``     1          --     A gate in a cone (AND-OR-invert)
``sg13g2_o21ai_1``     1          --     A gate in a cone (OR-AND-invert)
``sg13g2_xor2_1``      1          --     A comparison or a parity bit
``sg13g2_inv_1``       2          1      An inversion
``sg13g2_mux2_1``      1          1      A select
``sg13g2_buf_4``       1          1      A buffer for a longer wire
``sg13g2_tielo``       3          2      Ties the free inputs low
=====================  =========  =====  ==================================================

Every free input of a spare gate is tied low, up to eight pins to a tie
cell of its own cluster, and every gate output is left open. The spare
flops are ordinary scan flops: the clock pin is a sink of the clock tree,
the reset pin of the reset tree and the scan enable pin of the scan enable
tree, and each flop sits in a scan chain. Only the D input is tied low, so
a change rewires D and Q alone, and its clock leaf already counts the flop
against the fanout limit of 8. The spare gates, their tie cells and the tie
nets are marked dont-touch, so that no repair or resizing takes them.

The cells are named ``spare_c<N>_<kind>_<index>`` for cluster N (for
example ``spare_c07_flop_1`` or ``spare_c07_mux2_0``), the tie cells
``spare_c<N>_tie<index>``, and their nets ``spare_c<N>_tie<index>_lo``.

The clusters are placed, fixed, on a pattern set before global placement.
In the partition a grid at a pitch of 168 um covers the whole core, and
each centre whose cluster would overlap an SRAM or its halo is dropped (7 of
42), which leaves 35 clusters of 16 cells. At the top a grid at a pitch of
180 um covers the band where the units sit, from x = 1000 to 3000 um and
from the boundary strips' north edge (y = 1176 um) to the core's. One more
cluster stands at (330, 1480) um by the reset and test logic near the west
pins, and a row of clusters runs 6 um north of each boundary strip, at most
140 um apart. The empty east half of the band and the strips themselves
hold none. This gives 63 clusters of 8 cells. The spares are 560 cells in
the partition and 504 at the top, about 2% of each level's placed cells.
The pattern keeps every logic cell within 150 um of the centre of a
cluster. Buffers, delay cells and ties are left out of that figure, since
they repeat or hold a net along wires far from the logic that a change
touches.

To use a spare cell, an ECO first clears its dont-touch mark, disconnects
the pins that it needs from the tie net or the chain's neighbour, and
connects them to the new logic, then routes the changed nets. A spare flop
keeps its place in the scan chain, because its SCD and Q pins stay as
stitched and its Q may drive new loads besides the next flop's scan input.
A gate that drives an existing pin takes that pin off its old driver. The
cells stay where they are, so the change leaves the base layers as they
are.

Partition port budgets
----------------------

Every partition port but the clock, reset and test ports is registered on
both sides, next to its pin, so the budget of an internal port covers a
register's clock-to-output, the top's wire and the clock skew between the
levels. Budgets count from the mean clock arrival at the registers, with
the period of 7.272 ns.

=================================================  ==============================================  ==========
Partition ports                                    Top side                                        Budget
=================================================  ==============================================  ==========
``adc_data``                                       2.9 ns outside, and the port buffer and up to   3.2 ns in
                                                   30 um of wire from the die pin below (0.3 ns)
``adc_shot``                                       2.9 ns outside, and one pin between channels 1  4.4 ns in
                                                   and 2 feeding all four partitions (1.5 ns)
``cfg_*``, ``rec_ready``, ``win_read``,            Register clock-to-output 0.5 ns, wire 1.6 ns,   2.5 ns in
``win_addr``, ``win_release``, ``bist_*`` inputs   skew 0.4 ns
``rec_valid``, ``rec_data``, ``win_data``,         Wire 1.6 ns, the top register's setup 0.5 ns,   2.5 ns out
``bist_fail``                                      skew 0.4 ns
``scan_in``, ``scan_en``, ``test_mode``,           4.0 ns at the die's west edge, and up to 2.0    6.0 ns
``scan_out``                                       ns of wire across the die
``rst_n``                                          The boundary's last reset pipe register and     2.5 ns in
                                                   the test-mode mux beside the partition, timed
                                                   with recovery and removal (shift mode: from
                                                   the pin, 4.5 ns max delay)
=================================================  ==============================================  ==========

Size
----

At the first synthesis the matched filter's tap count was set to bring the
partition nearest its estimate of 16,000 placed cells. With eight taps the
partition synthesized to 22,254 cells, and six taps save about 1,200, so
TAPS is 6.

The tables below count each level's cells by unit, in the synthesized
netlist and in the final database of release 1.2 (run record "Release
1.2: both levels laid out again with the RTL fixes"). The
synthesized totals are the count that the sign-off size check reads, and
the placed totals are the project's own cell count, which leaves out fill
cells and antenna diodes. Flops, clock gates and SRAMs carry their unit in
their names. Every other cell counts to the row that most of the pins it
drives belong to, looking through other unnamed cells: the data pins of a
flop to its unit, the reset, scan enable and scan data pins of flops to
shared rows, and output ports and partition pins to rows of their own.
Buffers and inverters on clock nets form the clock tree. The top's own
registers (reset pipes, BIST hold stages, the BIST start register and the
buffers' BIST registers) are outside the units. Gates are all cells but
flops, buffers and delay cells, so inverters and tie cells are gates. Delay
cells are hold cells in the layout and buffers in the synthesized netlist,
where synthesis uses a few of them as plain buffers.

To update the tables after a new layout, run ``python3
scripts/size_table.py`` from the repository's root and replace the text
between the two comments with its output. It stops with an error when an
input is missing or a total differs from the project's counts.

.. Generated by python3 scripts/size_table.py from each level's final.odb and synth.v

======================  =====  ======  =======  ======  =====  ======  =======  ====  ======
``echo_channel``        Synthesized                     Placed
----------------------  ------------------------------  ------------------------------------
Unit                    Flops   Gates  Buffers   Total  Flops   Gates  Buffers  Hold   Total
======================  =====  ======  =======  ======  =====  ======  =======  ====  ======
``u_clip_timer``          609   3,657      307   4,573    609   3,656      388    --   4,653
``u_cfar_detector``       599   3,184      256   4,039    599   3,184      173    --   3,956
``u_matched_filter``      344   3,320      263   3,927    344   3,320      213    --   3,877
``u_baseline_tracker``    307   3,055      303   3,665    307   3,055      252    --   3,614
``u_record_builder``      510   1,525      179   2,214    510   1,525      196     7   2,238
``u_walk_corrector``      378   1,064       87   1,529    378   1,063      114    88   1,643
``u_window_capture``      592     583       57   1,232    592     585       78   111   1,366
``u_config``              218     110       21     349    218     110       55    10     393
``u_bist_collar``          52     151        5     208     52     151       24     2     229
``u_sample_input``         86      45        2     133     86      45       22    21     174
Reset tree                 --       2       --       2     --       2      472    --     474
Scan enable tree           --      --       --      --     --      --      670    --     670
Scan chains                --      --       --      --     --      --       15   183     198
Output ports               --      --      121     121     --      --      118     2     120
Clock tree                 --      --       --      --     --     210      912    --   1,122
Tie cells                  --       2       --       2     --     215       --    --     215
Spare cells                --      --       --      --     70     455       35    --     560
Total                   3,695  16,698    1,601  21,994  3,765  17,576    3,737   424  25,502
======================  =====  ======  =======  ======  =====  ======  =======  ====  ======

=====================  =====  ======  =======  ======  =====  ======  =======  =====  ======
``echo_engine``        Synthesized                     Placed
---------------------  ------------------------------  -------------------------------------
Unit                   Flops   Gates  Buffers   Total  Flops   Gates  Buffers   Hold   Total
=====================  =====  ======  =======  ======  =====  ======  =======  =====  ======
``u_output_framer``    1,749   5,422      732   7,903  1,749   5,422    1,050    465   8,686
``u_echo_merger``      2,106   3,227      349   5,682  2,106   3,227      738      4   6,075
``u_window_reader``      503   2,798      305   3,606    503   2,792      533     13   3,841
``u_command_decoder``     76     276       37     389     76     276       54      1     407
``u_boundary0``          173      60        6     239    173      66       62     --     301
``u_boundary1``          173      15        1     189    173      15        3      9     200
``u_boundary2``          173      55        5     233    173      55       41     40     309
``u_boundary3``          173      15        1     189    173      15       39     30     257
``u_bist_controller``     46     189       18     253     46     189       20      1     256
``u_reset_sync``           2      --       --       2      2      --       --     --       2
Outside the units         19       4        1      24     19       4       28      2      53
Reset tree                --       5        1       6     --       5      213     --     218
Scan enable tree          --      --       --      --     --      --      943     --     943
Scan chains               --      --       --      --     --      --        9    556     565
Output ports              --       2       78      80     --       2      157     --     159
Partition pins            --       6       --       6     --       6      134     --     140
Clock tree                --      --       --      --     --     150    1,380     --   1,530
Tie cells                 --       2       --       2     --     564       --     --     564
Spare cells               --      --       --      --     63     378       63     --     504
Total                  5,193  12,076    1,534  18,803  5,256  13,166    5,467  1,121  25,010
=====================  =====  ======  =======  ======  =====  ======  =======  =====  ======

The placed counts leave out 311 antenna diodes and 42,563 fill cells in the
partition, and 1,000 antenna diodes and 260,839 fill cells at the top. The
engine places 127,018 cells (25,010 of the top's own and 4 x 25,502) against
the estimate of 76,500.

.. End of the generated text

The partition synthesizes to 21,994 cells, 5,994 over its estimate before
any layout. The four signal-processing units hold 16,204 of them, more
than the whole estimate, and most of them are arithmetic gates: the clip
timer's radix-4 edge dividers, the CFAR window sums, the matched filter's
taps and the baseline tracker's look-ahead filters. Their flops are few
(307 to 609 each). Layout adds 3,508 cells. The rows that serve the whole
partition take most of them: the clock tree (1,122), the scan enable tree
(670), the reset tree (472 more than synthesis), the tie cells (213 more)
and the scan chains (198). The 35 spare clusters add 560 cells, and 424
hold cells sit mostly at the SRAM inputs of the walk corrector and the
window capture. With the fixes of design review cases D1 and D2 the
partition synthesizes 480 more cells than in release 1.1.

The top synthesizes to 18,803 cells, 6,303 over its estimate of 12,500.
The output framer and the echo merger alone hold 13,585 cells and 3,855 of
the top's 5,193 flops: the merger's record slots and window table, and the
framer's skid and prefetch registers of both buffers. Layout adds 6,207
cells, which brings the top to 25,010, over its ceiling of 25,000 by 10.
Of these, 3,038 are in the clock tree (1,530), the scan enable tree (943)
and the scan chains (565, of which 556 are hold cells), 562 are tie cells
and 504 are the 63 spare clusters. The output framer gains the 465 hold
cells at the inputs of its two SRAMs, and the echo merger 389 buffers.

The clock tree's gates are the tree builder's dummy loads, inverters that
drive nothing and even out the load of short branches (210 in the
partition and 150 at the top). Most tie cells hold the reset pins of flops
without a reset, up to eight pins to a tie cell, because the kit has no
flop without a reset pin. The locked ceiling of 32,000 cells per
partition holds, and the top's ceiling of 25,000 is missed by 10 cells,
which the pending list gives.

No row of the tables is logic without a function, so the RTL stays frozen
for size. The tables count cells by unit and do not show whether a
register inside a unit holds a constant; no such search was run on this
netlist.

RTL freeze
----------

The RTL was frozen at commit 0fff18b, whose last change took the reset out
of the partition's clock-gate enables after the sign-off crossing check.
Later RTL changes need a reason from a report, a review finding or a
failing test, and are recorded in the run records. Three have been made:
the walk corrector's three-entry table-write queue (commit 103a009), and
the fixes of design review cases D1 (commit 4dd5cda) and D2 (commit
27e3624). Coverage runs in the landing checks from the freeze on.
