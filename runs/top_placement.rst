Top level, first placement
==========================

The top ``echo_engine`` was placed on the partition's views from its placed
database: an abstract with Metal1 to Metal5 reserved over the core, and one
Liberty file for each corner, each written in a session with that corner
alone. The four partitions stand in a row along the south edge with
channels of 20.16 um, the die is 4148.16 x 2075.22 um (2.0 to 1), and the
record and window buffers are stacked at the north centre with 120 um for
the framer between their pin edges.

Partition parameters
--------------------

The first floorplan stopped while reading the netlist::

   [ERROR STA-0171] build/flow/echo_engine/synth.v line 91775, syntax error

Yosys wrote the black-box partition instances with their parameters
(``TAPS``, ``DETECT_LAG``), which OpenSTA does not read. The partition is
hardened with its defaults, so synthesis now removes the parameters of
every black-box instance.

Boundary logic
--------------

The first placement met timing (+0.131 ns) but left each partition's
boundary registers in the central cloud of top logic, up to 1.5 mm from the
partition pins that they drive. Fencing them with placement regions failed::

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counted all fixed macros of the die (4.49 mm2) into each
region's fixed area. Instead, after global placement, the cells of each
``u_boundaryN`` are moved into a strip 120 um deep just north of
``u_channelN``'s pins, keeping their relative spread, and legalized there.

The worst path then ran from ``u_boundary3.reset_pipe2_q`` to
``u_channel1/rst_n``. Flat synthesis had merged the four boundaries' equal
registers (reset pipes and broadcast configuration, 218 flops), so one
flop fed all four partitions across the die. Synthesis now keeps registers
under ``*u_boundary*`` apart, which raised the top's flops from 4,897 to
5,115.

==============================  ===========  ==========  ============
Slow corner, placed             Free         Strips      Strips, kept
==============================  ===========  ==========  ============
WNS (ns)                        +0.131       -0.001      -0.007
TNS (ns)                        0.00         -0.00       -0.01
Hold at fast, ideal clock (ns)  -0.271       -0.271      -0.269
Flops                           4,897        4,897       5,115
Boundary cells per strip        none         216 to 277  297
==============================  ===========  ==========  ============

The first two columns are from an earlier revision of the top RTL.

Result
------

::

   Setup at slow: WNS -0.007 ns, TNS -0.01 ns. Hold at fast: WNS -0.269 ns, TNS -17.79 ns
   Cells 24828 (3922 buffers), 495992 um2; utilization 56.8%
   Total          3601866        353204            9.81%             0 /  0 /  0

The worst paths start at ``bist_start``, which reaches the BIST
controller's flags through 8 to 12 cells without an input register, from a
4.0 ns budget and about 1.7 mm of wire. They lie within the target of
-0.36 ns.

Open
----

* The top has 5,115 flops for four chains, so every chain holds 1,278 or
  1,279 flops against the limit of 1,000, and the floorplan check fails
  there.
* Record bits 3:0 of every partition are tied low, and the top registers
  them. The partition's view has no arc to those pins, so the top's
  constraints hold them at 0 by case analysis.
* Hold, the clock tree and routing are not run yet.
