Runs
====

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner,
both with 5% OCV, 0.22 ns and 0.05 ns of uncertainty, scan flops and clock
gates, on placement parasitics with ideal clocks. Overflow is the global
router's estimate on the placed database. Area is the standard cells'
(macros and partitions aside). A dash means not measured at that stage.

============  ============================  =========  =======  ============  ========  ============  =====  ============
Level         Run                           Stage      WNS ns   TNS ns        Hold ns   Overflow      DRC    Area um2
============  ============================  =========  =======  ============  ========  ============  =====  ============
echo_channel  Chains ending in their band   placement  -0.052   -0.05         -0.242    --            --     424,983
echo_channel  Chains ending at their pins   placement  +0.046   0.00          -0.239    0             --     396,748
echo_engine   Boundary logic free           placement  +0.131   0.00          -0.271    --            --     479,981
echo_engine   Boundary logic in strips      placement  -0.001   -0.00         -0.271    --            --     481,553
echo_engine   Boundary registers kept       placement  -0.007   -0.01         -0.269    0             --     495,992
echo_channel  ECO mended                    routed     +0.231   0.00          +0.028    0             0      431,501
echo_channel  Whole sign-off run            sign-off   +0.227   0.00          +0.039    --            0      431,912
echo_engine   First route                   routed     -0.086   -0.09         +0.027    0             0      568,695
echo_engine   ECO buffers upsized           routed     +0.356   0.00          +0.075    0             0      568,294
echo_engine   First sign-off, no DRC        sign-off   -0.025   --            +0.074    --            --     --
echo_channel  Reset out of the gates        sign-off   +0.269   0.00          +0.012    --            0      423,230
echo_channel  Register names, reset timed   sign-off   +0.276   0.00          +0.034    --            0      431,040
echo_engine   Buffers stacked               routing    --       --            --        0             851    --
echo_engine   Buffers side by side          routed     +0.112   0.00          +0.081    0             0      553,040
echo_engine   Mended, sign-off              sign-off   +0.074   0.00          +0.080    --            0      553,040
echo_channel  Input diodes                  sign-off   +0.218   0.00          +0.034    --            0      431,490
echo_engine   Input diodes                  sign-off   +0.261   0.00          +0.082    --            0      555,284
echo_channel  Outline, SRAM diodes          routed     +0.226   0.00          +0.056    0             0      435,590
echo_channel  Outline, SRAM diodes          sign-off   +0.209   0.00          +0.062    --            0      435,590
echo_engine   Outline, SRAM diodes          routed     +0.249   0.00          +0.010    0             0      547,709
echo_engine   Outline, SRAM diodes          sign-off   +0.200   0.00          +0.030    --            0      547,709
echo_engine   Closure ECO, first run        routed     +0.250   0.00          +0.080    0             0      548,000
echo_engine   Closure ECO                   routed     +0.245   0.00          +0.080    0             0      548,136
echo_engine   Closure ECO                   sign-off   +0.163   0.00          +0.083    --            0      548,136
echo_channel  Stable GDS, record            sign-off   +0.209   0.00          +0.062    --            0      435,590
echo_engine   Stable GDS, record            sign-off   +0.163   0.00          +0.083    --            0      548,136
echo_channel  Spare cells, first layout     routed     -0.234   not measured  +0.030    not measured  0      not measured
echo_engine   Spare cells, first layout     routed     -0.154   not measured  +0.035    not measured  0      not measured
echo_channel  RTL fixes D1 and D2           routed     +0.142   0.00          +0.081    0             0      454,306
echo_channel  RTL fixes D1 and D2           sign-off   +0.176   0.00          +0.072    --            0      454,306
echo_engine   RTL fixes, before upsize      routed     -0.164   -0.59         +0.081    0             0      558,842
echo_engine   Upsize, buffers only          routed     -0.030   -0.03         +0.081    0             0      --
echo_engine   Upsize                        routed     +0.278   0.00          +0.081    0             0      --
echo_engine   Upsize, clock slew miss       sign-off   +0.278   0.00          +0.081    --            0      559,010
echo_engine   Six spare clocks moved        routed     +0.278   0.00          -0.083    0             0      --
echo_engine   One spare clock moved         routed     +0.278   0.00          +0.081    0             0      559,015
echo_engine   One spare clock moved         sign-off   +0.278   0.00          +0.081    --            0      559,015
============  ============================  =========  =======  ============  ========  ============  =====  ============

The first row and the top's first two rows ran on earlier revisions of the
RTL. The routed rows are on extracted parasitics after the clock tree: the
flow's own report for "ECO mended", "First route", "ECO buffers upsized"
and "Buffers side by side", and the sign-off command's figures for the
sign-off rows (hold is its worst over the three modes and corners). "Buffers
stacked" was stopped in detailed routing, its DRC column giving the router's
markers after 13 passes. The records are "Channel partition, first
placement", "Top level, first placement", "Channel partition, clock tree to
GDS", "Top level, scan to GDS", "Sign-off runs on the routed levels",
"Channel partition, reset and register names", "Top level, buffers,
clocks and sign-off", "Input diodes and the stricter antenna reading" and
"Closure under the locked outline", with "Sign-off and release runs" and
"The assembled engine on its five final netlists" beside it, and "Closure
ECO on the routed top". The
"Outline, SRAM diodes" rows are the
flow of 18ea01c, built from a clean checkout; their routed rows are the
flow's final report and their sign-off rows the record runs. The
"Closure ECO" rows add the closure stage to the same mended top (flow of
8a7a78c, whose partition is the layout of 18ea01c unchanged); their
sign-off row is the top's release run, since its record run failed (see
that record). The "Stable GDS, record" rows are the record runs of both
levels on the same layouts, which are release 1.1 (commit 8871091), streamed with cleared dates by the flow of
da7e647 (run record "The top's record run on a stable GDS"); the top's DRC
count there includes the kit's extra rules. The "Spare cells, first
layout" rows are the flow of c821948, with spare cells at both levels and
no closure stage, built from an empty build folder (run record "Release
1.2: first layout of both levels with spare cells and the shared closure
rules"). Their WNS and hold come from the flow's final report and their
DRC count from the router. That record gives no TNS, overflow or area,
and no sign-off run was made on the layout. The rows from "RTL fixes D1 and D2" on are
release 1.2 (run record "Release 1.2: both levels laid out again with the
RTL fixes"); their sign-off rows are the record runs, the top's DRC count
there without the kit's extra rules.
``runs/signoff.csv`` holds the figures of the passing sign-off runs, as
``signoff run --record`` wrote them. The run record "The top's timing views against flat
timing" covers a run that wrote only the top's views of the release
layout, so it has no row here.

The routed pictures below were cut down from the flow's report pictures by
``scripts/shrink_picture.py``.

.. image:: echo_channel_route.png
   :alt: Routed channel partition

.. image:: echo_engine_route.png
   :alt: Routed top level with its four partitions

.. image:: echo_channel_place.png
   :alt: Placed channel partition

.. image:: echo_engine_place.png
   :alt: Placed top level with its four partitions
