Channel partition, first placement
==================================

The first full run of ``echo_channel`` on the committed RTL went from
synthesis through placement in about two and a half minutes on six
threads. Synthesis gave 21,202 cells, 1,571 of them buffers from ABC, and
3,493 flops. With those buffers removed and every flop replaced by its scan
twin, 21,002 cells of 376,865 um2 and the two SRAMs of 145,755 um2 give a
core of 1002.72 x 1005.48 um at 51.8% utilization.

::

   Placeable cells 21002, 376865 um2; macros 145755 um2
   Die 1018.08 x 1020.60 um, core 1002.72 x 1005.48 um
   Starting utilization 51.8%

Scan outputs
------------

On an earlier revision of the RTL the only failing path after repair ran
from the last flop of chain 5 to ``scan_out[5]``, at -0.052 ns. Each chain
was ordered as a loop through its band of the core, so that it ended at the
west end of the band. That flop can still lie hundreds of microns from its
own ``scan_out`` pin, and the port's budget of 6.0 ns leaves the partition
1.05 ns for clock-to-output and wire. The stitcher now moves the flop
nearest to each ``scan_in`` pin to the head of its chain and the flop
nearest to each ``scan_out`` pin to its end. The scan output paths then
had 0.16 ns or more to spare.

========================  ============  ===========
Slow corner, placed       Chain loops   Ends at pins
========================  ============  ===========
WNS (ns)                  -0.052        +0.046
TNS (ns)                  -0.05         0.00
Worst path                scan_out[5]   record data
========================  ============  ===========

The worst path is now ``u_walk_corrector.out_clipped`` to
``u_record_builder.rec_data[48]``, 27 cells deep, at +0.046 ns.

Result
------

::

   Setup at slow: WNS 0.046 ns, TNS 0.00 ns. Hold at fast: WNS -0.239 ns, TNS -9.08 ns
   Cells 23550 (2554 buffers), 396748 um2; utilization 53.8%
   Total           698510        137634           19.70%             0 /  0 /  0

Hold is reported with ideal clocks and is left to repair after the clock
tree. The global route estimate has no overflow. The 1,369 tie cells are
one for each tied pin: the reset pins of flops without a reset and the
SRAMs' tied inputs.

Floorplan check
---------------

``make check-floorplan-channel`` passed on the placed database. To see it
fail, the window ring was turned to R180 in a copy of the database::

   read_db build/flow/echo_channel/place_gp.odb
   set inst [[ord::get_db_block] findInst u_window_capture.u_ring.u_macro]
   $inst setPlacementStatus PLACED
   $inst setOrient R180
   write_db /tmp/rotated_ring.odb

With ``CHECK_DB=/tmp/rotated_ring.odb`` the script exited with status 1::

   FAIL orientation u_window_capture.u_ring.u_macro: R180, rule R0, allowed R0 and MX
   FAIL place u_window_capture.u_ring.u_macro: at (-395.26, 739.10), rule north edge at 0.00 um, east side
   FAIL pin side u_window_capture.u_ring.u_macro: pins face north, away from the north edge or toward the macro stacked before it
   FAIL halo u_window_capture.u_ring.u_macro: 1353 cells within 20.0 um of the pin side or 5.0 um of the others
   FLOORPLAN CHECK FAILED: 4 failures

Not checked here: clock tree, routing, parasitics and hold repair.
