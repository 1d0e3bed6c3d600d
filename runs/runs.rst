Runs
====

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner,
both with 5% OCV, 0.22 ns and 0.05 ns of uncertainty, scan flops and clock
gates, on placement parasitics with ideal clocks. Overflow is the global
router's estimate on the placed database. Area is the standard cells'
(macros and partitions aside). A dash means not measured at that stage.

===========  ===========================  =========  =======  ========  ========  ========  =====  ==========
Level        Run                          Stage      WNS ns   TNS ns    Hold ns   Overflow  DRC    Area um2
===========  ===========================  =========  =======  ========  ========  ========  =====  ==========
echo_channel Chains ending in their band  placement  -0.052   -0.05     -0.242    --        --     424,983
echo_channel Chains ending at their pins  placement  +0.046   0.00      -0.239    0         --     396,748
echo_engine  Boundary logic free          placement  +0.131   0.00      -0.271    --        --     479,981
echo_engine  Boundary logic in strips     placement  -0.001   -0.00     -0.271    --        --     481,553
echo_engine  Boundary registers kept      placement  -0.007   -0.01     -0.269    0         --     495,992
===========  ===========================  =========  =======  ========  ========  ========  =====  ==========

The first row and the top's first two rows ran on earlier revisions of the
RTL. The records are :doc:`channel_placement` and :doc:`top_placement`.

.. image:: echo_channel_place.png
   :alt: Placed channel partition

.. image:: echo_engine_place.png
   :alt: Placed top level with its four partitions
