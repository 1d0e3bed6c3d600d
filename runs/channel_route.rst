Channel partition, clock tree to GDS
====================================

The partition went from its placed database through the clock tree, global
and detailed routing, the timing ECO and fill to GDS in five runs on eight
threads. Each run took 15 to 18 minutes, of which detailed routing took 8 to
10. Every run routed with no overflow and no router or antenna violation.

Clock tree
----------

With the clock pin driven by ``sg13g2_buf_2``, as the constraints first had
it, the tree reached the registers at 1.9 to 2.3 ns at the slow corner, and
0.55 ns of that was the port's own driver into the long wire from the pin at
the north-west corner. The pin is driven by a buffer of the top's clock tree,
so the constraints of both levels now drive ``clk`` by ``sg13g2_buf_8``. With
repeaters every 200 um, leaves of at most eight sinks within 60 um and
``sg13g2_buf_8`` throughout, the placed estimate was 1.39 to 1.74 ns, and
the extracted tree gives 1.04 to 1.48 ns with derates.

The tree builder left the root of each small gated tree (the four record
slots and the record output) driving 16 buffers, against the kit's fanout
limit of 8::

   clkbuf_0_u_record_builder.output_clk/X      8     16     -8 (VIOLATED)

The clock stage now splits the loads of any tree buffer over the limit into
groups by location, each behind a new ``sg13g2_buf_8``, which added ten
buffers and about 0.1 ns on those branches.

Read-data registers
-------------------

After the second run two read-data pins of the window ring broke their
Liberty load limit::

   u_window_capture.u_ring.u_macro/B_DOUT[15]    0.06    0.08   -0.02 (VIOLATED)

The placer had pulled the port-B read registers 100 to 300 um west, toward
the ``win_data`` pins. Placement now puts the register behind every
``*DOUT*`` pin straight across the pin side's halo, 20 um from its pin, and
the violations are gone.

Hold
----

Hold repair at global routing could not mend one path, from ``scan_in[5]``
through its port buffer to the first flop of the chain, and the ECO left it
at -0.009 ns at the fast corner. Raising the hold margins (0.1 ns at global
routing, 0.08 ns in the ECO) did not help, as the repair inserts nothing on
that path. The ECO now puts a delay cell (``sg13g2_dlygate4sd1_1``) in front
of every endpoint that repair leaves, where the setup slack is at least
0.5 ns.

Results
-------

========================  ==========  ===========  ==========  ===========
Extracted, final          First run   Clock split  DOUT moved  ECO mended
========================  ==========  ===========  ==========  ===========
Setup WNS slow (ns)       +0.250      +0.303       +0.184      +0.231
Hold WNS slow (ns)        +0.090      +0.090       +0.068      +0.170
Hold WNS fast (ns)        +0.033      +0.040       -0.009      +0.028
Clock fanout violations   5           0            0           0
SRAM pin load violations  0           2            0           0
Router violations         0           0            0           0
Cells                     25,033      25,045       25,045      25,071
========================  ==========  ===========  ==========  ===========

The first two runs had 0.05 ns of hold margin at global routing, the last
two 0.1 ns. The last run, at global routing and after the ECO::

   Setup at slow: WNS -0.073 ns, TNS -0.12 ns. Hold at slow: WNS 0.084 ns. Hold at fast: WNS -0.017 ns
   Congested edges 0
   Routed: setup at slow WNS 0.231 ns, TNS 0.00 ns; hold at slow WNS -0.066 ns, at fast WNS -0.013 ns
   ECO put 1 delay cells in front of hold endpoints
   Setup at slow: WNS 0.231 ns, TNS 0.00 ns. Hold at slow: WNS 0.170 ns, TNS 0.00 ns. Hold at fast: WNS 0.028 ns, TNS 0.00 ns

Global routing used 63% of Metal2 and 44% of Metal3 after their
adjustments of 0.65 and 0.5, and 14% and 3% of Metal4 and Metal5. The final
database holds 25,071 cells of 431,912 um2 (57.3% with the SRAMs), among
them 821 clock buffers, 352 delay cells, 2,670 other buffers and 24
antenna diodes. One flop output still reads a fanout of 13, of which 9 are
antenna diodes that the fanout limit leaves aside.

Not checked in these runs: static IR drop, DRC and LVS of the GDS, which
the sign-off run covers.
