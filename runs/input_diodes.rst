Input diodes and the stricter antenna reading
=============================================

Sign-off's antenna check cannot see behind the partition's pins, since the
abstract that OpenROAD writes carries no antenna areas, and the kit's
antenna deck clears a gate whenever its net holds a diode anywhere, even one
that only a higher metal joins. The project's ``strict_antenna`` check
(``tests/own_checks.sh``) runs the kit's deck with one change: at each metal
step a gate counts only the diodes that its net has reached by then. On the
merged GDS of the signed-off layout (flow of 0562672) it took 21 minutes
and failed::

   Ant.b_Metal4       echo_engine    ratio    454.2  gate (17.165,584.57;17.165,585.21;17.295,585.21;17.295,584.57)
   Ant.b_Metal3       echo_channel   ratio    200.5  gate (38.08,183.5;38.08,184.62;38.21,184.62;38.21,183.5)
   18 markers, 18 over the ratio limit of 200, 0 of other rules
   FAIL strict_antenna: 18 markers

The first gate is the input buffer of ``scan_en`` in partition 0. Its pin
lies on the partition's west edge, which faces the core's 7.68 um margin,
where there are no rows. The top reaches it through about 560 um of Metal4 in
that margin from a buffer north of the partitions, and the diode that the
top's global-routing stage puts beside each partition input could only be
legalized at the nearest row, on the far end of that wire, and the deck
finds it joined only above Metal4. The other three partitions have the 20.16 um channels beside their
west pins, so their diodes sit next to the pins. The second gate is a
``nand2`` inside the partition whose Metal3 reaches a ratio of 200.5,
which the router's own check passed.

Fix
---

* Both levels put a diode inside the core beside each input pin before
  global routing (98 in the partition, 148 at the top), so the protection
  no longer depends on the parent's rows.
* The partition's LEF now gives each pin the gate and diffusion areas
  behind it (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), summed from the
  cells on the pin's net. The top's antenna repair and sign-off's antenna
  check now see those gates.

Both levels were routed again from global routing (flow of 16cf7c4, six
threads). The top's ECO took 48 minutes against 19 before, mostly in
detailed routing after the new antenna repair. The figures below come from
the whole sign-off runs of both levels (``--record``) and the own checks on
the final databases.

Results
-------

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Partition setup, sign-off (ns)     +0.276          +0.218
Partition hold, sign-off (ns)      +0.034          +0.034
Top setup, sign-off (ns)           +0.074          +0.261
Top hold, sign-off (ns)            +0.080          +0.082
Flat setup / hold (ns)             +0.087 / +0.081 +0.261 / +0.053
Flat skew, slow / fast (ns)        0.379 / 0.200   0.390 / 0.196
Diodes, partition / top            17 / 1,035      109 / 1,192
Top's own placed cells             24,370          24,440
Strict antenna markers             18              10 (one gate)
=================================  ==============  ==============

The stricter reading of the new layout (``tests/own_checks.sh
strict_antenna``, 24 minutes) no longer finds the ``scan_en`` input or the
``nand2``, but it finds another gate inside the partition, so the check
still fails::

   Ant.b_Metal3       echo_channel   ratio    209.5  gate (755.38,893.54;755.38,894.1;755.51,894.1;755.51,893.54)
   10 markers, 10 over the ratio limit of 200, 0 of other rules
   FAIL strict_antenna: 10 markers

The gate lies inside the window ring SRAM, behind its pin ``A_DIN[17]``
(net ``net6139``). OpenROAD's own check (``check_antennas -net net6139
-verbose`` on the final database) reads the net at 188.8 at Metal3, under
the limit, because it leaves out the pin's ``ANTENNAPARTIALMETALAREA`` of
3.91 um2 of Metal2 inside the macro, a ratio of 19.5 over the pin's gate
area of 0.20085 um2. With it the net reads about 208, near the deck's
figure. Why the repair, with its 10% margin, did not take the net was not
looked into. The kit's deck as issued passes the net, and OpenROAD reads
it as protected from Metal4 on, where its driver joins. This miss stands
in the signed-off layout and is listed in the README. A repair
margin that covers the SRAM pins' own metal (a ratio of up to 20) has not
been run.

Sign-off
--------

Both whole runs passed, the partition first, since the top's LVS and DRC
take the partition's passing run on its GDS::

   SIGNOFF PASS echo_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 7525 s
   SIGNOFF PASS echo_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's worst setup path is now a register path in the echo merger
(``g_channel[0].read_q[0]`` to ``out_data[50]``, +0.261 ns), and its worst
hold path is in the window buffer's skid registers at the fast corner
(+0.082 ns). Static drop is 0.13% on VDD and 0.12% on VSS. Both runs also
carry the stuck-cell bench and the ``short_reset`` case.
