Integration notes
=================

The echo engine is delivered as one hardened block, ``echo_engine``, with
its four channel partitions inside. You place it with its ADC pins on the
south edge facing the ADC interface, its command and echo pins on the
north edge facing the host-side packer, and its test pins on the west
edge. The die is 4165.44 x 2082.78 um. The clock, command and echo pins
lie in the middle of the north edge, between the two output buffers.

Views
-----

``make handoff`` builds the views of both levels under
``build/flow/<level>/handoff/``:

==========  ==================================================================
View        Contents
==========  ==================================================================
GDS         The routed layout, with the partitions' layouts merged in
LEF         An abstract with pins, blockages and the TopMetal2 supply straps.
            Each pin gives the gate and diffusion areas behind it
            (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), and every input has
            a diode of its own beside the pin
Liberty     One file per corner (slow 1.08 V 125 C, typical, fast 1.32 V
            -40 C), each written in a session with that corner alone
Netlist     The final Verilog netlist, with scan and the SRAM macros
SPEF        Extracted parasitics for each corner
SDC         The constraints of each mode (``func``, ``shift``, ``bist``)
Scan order  ``scan_order.txt``: every chain from its ``scan_in`` to its
            ``scan_out``, flop by flop, for pattern generation
==========  ==================================================================

Clock and reset
---------------

``clk`` runs at 137.5 MHz (7.272 ns) in the functional and BIST modes and
at 25 MHz in scan shift. The insertion delay from ``clk`` to every flop and
SRAM clock pin is at most 5.1 ns, with at most 0.6 ns of skew, so that the
block's tree matches its neighbours'. ``rst_n`` is asserted asynchronously
and released through the block's own synchronizer. The block leaves reset
at the fifth rising edge after ``rst_n`` rises, and no stream accepts a
transfer before then.

Port timing
-----------

The block expects these external delays, from the clock at its pins:

==================================  ===========  ============
Ports                               Edge         Delay
==================================  ===========  ============
``adc_data``, ``adc_shot``          South        2.9 ns in
``cmd_*``                           North        3.3 ns
``echo_*``                          North        3.6 ns
``scan_*``, ``test_*``, ``bist_*``  West         4.0 ns
==================================  ===========  ============

Inputs are modelled as driven by ``sg13g2_buf_2`` and outputs with a load
of 20 fF.

Power
-----

The supplies are on TopMetal2 straps over the whole block. The static IR
drop limit of 3% per rail is shared as 1.5% for the top level and 1.5% for
each partition.

Test
----

Scan shift runs at 25 MHz with ``test_mode`` and ``scan_en`` at 1. The 28
chains are numbered as ``scan_in``: bits 6c+5 to 6c belong to channel c,
and bits 27:24 to the top level. No chain holds more than 1,000 flops.

The memory BIST starts on ``bist_start`` from idle, runs March C- over all
ten SRAMs and both ports of the window rings in 5,131 cycles, and reports
``bist_done`` and one ``bist_fail`` bit per SRAM. The functional logic is
held in reset during the run. After a run you must reset the block and
reload every walk table.

Status
------

The block is not signed off. The open items and their figures are listed
in ``signoff/pending`` and in the README.
