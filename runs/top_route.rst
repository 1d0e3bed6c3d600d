Top level, scan to GDS
======================

The top ``echo_engine`` was taken from synthesis to GDS three times on the
partition's views from its routed database, each run in 35 to 45 minutes on
eight threads, of which detailed routing took 13 to 17 and the ECO 12 to 17.
Every run routed with no overflow and no router or antenna violation.

Scan
----

The first stitch left 543 scan inputs unconnected, and ``check_setup``
stopped placement::

   Warning: There are 543 unconstrained endpoints.
     u_boundary1.bist_addr[0]$_DFF_PN0_/SCD

Timing-driven global placement had buffered the long wires from the west
pins to the scan inputs of partitions 1 to 3, so the stitcher found only
partition 0's chains, while it had already given the boundary flops of all
four partitions to their segments. It now traces each port through buffers.
All flops are shared evenly over the 28 chains (682 at most): each partition
chain takes a segment of 99 to 104 top flops, that partition's boundary
flops first and then the top flops nearest its north-west corner, and the
four top chains take 676 each. The reset synchronizer's second stage follows
its first stage in its chain, so the first stage feeds nothing else. The
order of every chain, the partition's flops included, is written to
``reports/scan_order.txt`` for the scan shift simulation. The segments were
later moved behind each partition's chain (see "Top level, buffers, clocks
and sign-off").

Slew and setup
--------------

In the first run the extracted layout missed setup by 0.40 ns, and by
0.086 ns after the ECO. A ``sg13g2_nand4_1`` drove 0.21 pF around the window
buffer, which global routing had not shown::

   1    0.214    3.779    3.186    7.037 v _12548_/Y (sg13g2_nand4_1)

Slew and capacitance repair now keeps a margin of 40% at the top (20% in
the partition) at global routing and in the ECO, which also repairs slew
on the extracted wires. The ECO's new buffers have no extracted wires, and
one of them left an SRAM data pin at 0.62 ns against its limit of 0.60 ns,
so the ECO now gives them the drive of ``sg13g2_buf_4``.

Partition clocks
----------------

The tree builder put the partitions' clock pins 0.45 ns apart (1.21 to
1.66 ns at the slow corner), while the top's registers had 2.83 to 3.29 ns,
so partition 0's registers were clocked up to 0.55 ns before the top's
mean. The clock stage now delays each partition's pin with tree buffers
until its registers, behind the partition's own latency from its view
(1.29 ns), meet the mean arrival of the top's registers, and the ECO
repeats this on the extracted wires::

   Partition clock u_channel0: 0.236 ns early against the registers' mean of 2.944 ns
   Partition clock u_channel0: 0.043 ns early against the registers' mean of 2.944 ns
   ECO delayed partition clock pins by 3 buffers

ECO routing
-----------

The third run's ECO stopped in detailed routing::

   [ERROR DRT-1231] Pin u_output_framer.u_window_buffer.u_sram.u_sram/A_DOUT[22] does not have access point

The net was untouched, and the router's new access points on the SRAM's
pins were blocked by the old wires around them. At the top the ECO now
strips the wires of every net on the SRAMs' pins as well (1,667 nets
rerouted), and routed clean.

Results
-------

========================  ==========  ===========  ============
Extracted, final          First run   Margins,     ECO buffers
                                      clocks       upsized
========================  ==========  ===========  ============
Setup WNS slow (ns)       -0.086      +0.056       +0.356
Hold WNS slow (ns)        +0.141      +0.260       +0.262
Hold WNS fast (ns)        +0.027      +0.085       +0.075
Slew violations           13          1            0
Setup WNS, global route   +0.020      +0.049       -0.020
Setup WNS, routed         -0.403      -0.281       +0.172
Cells                     28,709      28,674       28,665
========================  ==========  ===========  ============

The last run::

   Setup at slow: WNS 0.042 ns, TNS 0.00 ns. Hold at slow: WNS 0.191 ns. Hold at fast: WNS 0.086 ns, TNS 0.00 ns
   Routed: setup at slow WNS 0.172 ns, TNS 0.00 ns; hold at slow WNS 0.046 ns, at fast WNS -0.018 ns
   Routed: 15 slew and capacitance violations
   ECO gave 89 new buffers the drive of sg13g2_buf_4
   Setup at slow: WNS 0.356 ns, TNS 0.00 ns. Hold at slow: WNS 0.262 ns, TNS 0.00 ns. Hold at fast: WNS 0.075 ns, TNS 0.00 ns

Global routing used 19% of Metal2 and Metal3, 6% of Metal4, 10% of Metal5
and 2% of TopMetal1, with no congested edge. The congestion lies in the
20 um channels between the partitions and along the partitions' north
edges, where the boundary strips and their diodes sit. The final database
holds 28,665 cells of 568,294 um2 (57.7% of the core with the partitions
and SRAMs), among them 1,246 clock buffers, 1,279 delay cells, 4,121 other
buffers and 948 antenna diodes, 864 of them beside the partitions' pins.

Not checked in these runs: the stricter antenna deck on the merged GDS,
and flat timing across both levels.
