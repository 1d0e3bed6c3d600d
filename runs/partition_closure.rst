Channel partition, reset and register names
===========================================

The partition's first whole sign-off run (see "Sign-off runs on the routed
levels") left three checks open: ``crossings``, ``rtl`` and ``record``.
Two more flow runs and three sign-off runs closed them. Every run below is
a full rebuild from synthesis to GDS at six threads, followed by a whole
``signoff run signoff/echo_channel.toml``.

Reset crossing
--------------

The RTL opened every clock gate while the reset was low, so that the gated
banks would also clear in a simulation whose reset starts low without an
edge. The gated registers have asynchronous resets, so the enable term is
not needed in silicon. Commit 0fff18b took it out, and the bench now pulses
``rst_n`` once before each case so that every derived reset falls in the
two-state simulator. Without that pulse the bench failed at once (the first
shot took number 1, since the shot counter kept its start value of 0).

The run on that RTL (flow as in 6786914, without its synthesis and
constraint changes) still failed ``crossings``, now on structure::

   fail reset/rst_n: rst_n to u_baseline_tracker.ambient_minus[1]: stage 1 of 2
   (u_baseline_tracker.ambient_minus[1]) must feed one flip-flop of its own clock
   and nothing else, ... and 1364 more

The constraints bounded ``rst_n`` with a maximum delay and a false path on
hold, so the check took it as asynchronous, and under the reset scheme a
raw reset may reach only synchronizer chains. At this level it is not raw.
The boundary's last pipe register beside the partition releases it, so the
partition's constraints now time it as a registered input of 2.5 ns, with
recovery and removal checked (see the specification, Partition port
budgets). The reset entry for the functional and BIST modes went from the
sign-off configuration. The shift mode keeps its entry, since there the
reset comes from the pin.

Register names
--------------

``rtl`` failed with 355 of 3,528 registers and 87 SRAM inputs differing,
and 99 RTL registers without a partner. Flat synthesis had merged
registers that hold equal values, which the proof could not pair, and the
misses spread to the registers around them::

   \u_baseline_tracker.undershoot_shift_copy[0]$_DFF_PN0_ ... .Q(\u_baseline_tracker.u_undershoot.minus_select[0])
   \u_cfar_detector.det_f0[0]$_DFF_PN0_ .D(\u_cfar_detector.early[48])

The BIST collar's per-port enable copies were merged the same way, which
made the SRAM inputs differ. Register arrays without a reset were also
named as memory words (``queue_index[0][0..13]`` for both words, where the
RTL reads ``queue_index[1][0..6]``). Synthesis now maps register arrays
word by word before ``synth``, keeps every register apart, and lets go of
the registers that nothing reads after mapping. On the globally placed
database the proof then passed, with 26 of 11,369 compare points (the CFAR
late deltas and the top bits of the window addresses) resting on random
cycles. Synthesis went from 21,158 to 21,097 cells and from 3,493 to 3,574
flops.

Results
-------

The first column is the first whole run. A fourth run on the same layout
as the third, with its closed rows taken off the pending list, added
``--record``, wrote ``runs/signoff.csv`` and passed::

   SIGNOFF PASS echo_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==========================  ===============  ===============  ===============
Sign-off run                First (bbded70)  Reset out of     Register names,
                                             the gates        reset timed
                                             (0fff18b)        (6786914)
==========================  ===============  ===============  ===============
Verdict                     OPEN             OPEN             FAIL on stale
                                                              pending rows
Open or failed              rtl, crossings,  rtl, crossings,  record
                            record           record
Setup slack (ns)            +0.227           +0.269           +0.276
Hold slack (ns)             +0.039           +0.012           +0.034
Synthesized cells           --               21,156           21,095
Placed cells (flow)         25,071           23,897           24,036
Cell area (um2)             431,912          423,230          431,040
Power (mW)                  36.4             36.2             37.0
==========================  ===============  ===============  ===============

The third run failed only because the pending rows of the checks that
now passed were still listed. Slack is the worst over the
three modes and the slow, typical and fast corners. The tie cells are now
shared (1,186 fewer), and the flow's own clock report gives 1.10 to 1.51
ns at the slow corner, a skew of 0.40 ns, although the ECO's balancing
added 15 leaf buffers. The die grew from 1018.08 x 1020.60 um to
1022.40 x 1024.38 um (core 1007.04 x 1009.26 um) with the kept registers,
at 51.9% starting utilization and 56.8% at the end.

Not run: the stricter antenna deck on the partition's GDS.
