Mutant survivors, the aimed reset and the latency budget
========================================================

The mutation check of ``signoff`` draws 30 mutants over all modules and 20
in control logic at each level. At a release only the design's own bench
counts, that is the twelve runs of ``tb/echo_engine_tb.sv``, and not the
stuck-cell bench. On commit 3fd8f2e the own bench caught 14 of the top's 20
control mutants, exactly the bar of 70%, and 17 of the partition's 20. The
top's survivors were three lost resets, two mutants that only a faulty SRAM
cell reveals, and three that no legal input reaches. The partition's were
the record builder's direct-send path, which raises the uncontended echo
latency from 27 to 28 cycles, the third entry of the walk corrector's write
queue, and one that only a faulty SRAM cell reveals.

Changes
-------

The ``reset`` run gains a fourth reset, aimed at the registers of the three
lost-reset survivors. The bench already has twelve runs, the most that
sign-off accepts, so the reset is added to this run instead of a run of its
own. ``rst_n`` falls before edge 5200, twenty edges after the last word of a
shot, while the shot's end marker is in the walk corrector's second stage
in every channel. A stall of 38 edges just before it holds the shot's eight
records, which are leaving with ``echo_ready`` high when ``rst_n`` falls. A
table packet is 106 words in, and two packets offered at the first edge of
the reset keep ``cmd_valid`` high through its six edges. The bench checks at
every edge while ``rst_n`` is low, and at edges 0 to 4 after it rises, that
``cmd_ready`` and ``echo_valid`` are low. The waiting commands are taken
from edge 5 on, and the next two shots come out as after power-on (shot
numbers from 0, no walk correction until the new table commits). A probe in
a scratch copy of the bench read these registers in the cycle in which
``rst_n`` falls::

   walk shot_end4 ch0-3 1111, record ready_q ch0-3 1111, in_x0 ch0-3 99 103 99 100, echo_valid 1 cmd_ready 1

The ``latency`` run now also fails when the uncontended echo latency
exceeds 27 cycles, the total of the latency budget (specification, Timing
and latency), as well as the limit of 32. It prints its FIGURE line first,
as before. All fourteen echoes of the run measure 27 cycles.

Both checks were seen to fail:

===========  ============================================  ==================================================
Run          Fault                                         Bench output
===========  ============================================  ==================================================
``reset``    Copy of the RTL whose framer's                ``edge 1207: cmd_ready 0 and echo_valid 1 while
             ``echo_valid`` has no reset                   rst_n is low``
Aimed reset  The same, in a scratch run that holds only    ``edge 2480: cmd_ready 0 and echo_valid 1 while
             the power-on reset and the aimed one          rst_n is low``
``latency``  Copy of the RTL with ``send_direct`` held     ``FIGURE echo_latency_cycles 28``, then ``echo
             at 0                                          latency of 28 cycles exceeds the latency budget
                                                           of 27``
``latency``  Partition mutant 99, on the same path         As above; the bench of 3fd8f2e passes it at 28
===========  ============================================  ==================================================

Results
-------

The figures come from ``signoff run signoff/NAME.toml --only mutants`` at
both levels, before on a clean export of 3fd8f2e and after on 3fd8f2e with
these changes, counting the runs of the own bench only.

========================  ===============  ===============
Draw                      Before           After
========================  ===============  ===============
Top, control logic        14 of 20 (70%)   14 of 20 (70%)
Top, all modules          28 of 30 (93%)   28 of 30 (93%)
Partition, control logic  17 of 20 (85%)   18 of 20 (90%)
Partition, all modules    30 of 30         30 of 30
========================  ===============  ===============

With the stuck-cell bench the top's control logic catches 16 of 20 in both
runs, and the partition's 18 and then 19. ``--only bench`` passes at both
levels (15 of 15 items, echo latency 27, shot drain 171, BIST 5,131 cycles),
and the top's coverage by the own bench stays at 98.9% of lines and 97.6%
of branches (``--only coverage``, before and after).

What still survives
-------------------

The three lost resets cannot show at a port in functional mode. Any fall
of ``rst_n``, however short, clears the reset synchronizer and both pipe
stages, so the engine leaves reset only five edges after ``rst_n`` rises
(interface, Reset). Each of the three registers loads every edge from a
register under a reset that falls and rises with its own, so it holds its
reset value after the first edge in reset, before anything that reads it
leaves reset. The aimed reset finds all three away from their reset values,
and mutant runs 91, 98 and 18 of the ``reset`` run still end in BENCH
PASS. In a scratch trace of the same stimulus, copies of the RTL without
these resets gave the same output words as the design, with the held reset
and with a pulse shorter than a cycle. Only with ``test_mode`` high, where
the reset roots take ``rst_n`` directly, did a pulse between two edges leave
``shot_end4`` set, which sent an extra header (shot 0, no records,
``echo_last`` high) nine edges later. ``in_x0`` and ``ready_q`` changed no
output even then. The specification defines no function in test mode, so
no run relies on it.

=======  ==========================================  ===================================================
Mutant   Change                                      Why the own bench cannot show it
=======  ==========================================  ===================================================
18       ``u_channel2.u_sample_input.in_x0``         Loads ``count_data`` every edge, which is reset
         is never reset                              with it
91       ``u_channel1.u_walk_corrector.shot_end4``   Loads ``shot_end3`` every edge, which is reset
         is never reset                              with it
98       ``u_channel1.u_record_builder.ready_q``     Loads the boundary's ``rec_ready`` register every
         is never reset                              edge, which the top's functional reset clears no
                                                     later than the partition's and releases at the
                                                     same edge
14       Walk table ``ren_q`` (channel 0) resets     ``men_q`` takes the same synchronous reset, and
         to 1                                        the macro ignores ``A_REN`` while ``A_MEN`` is low
108      Walk corrector's ``loaded_q`` (channel 3)   ``table_swap`` is set at the shot's ``in_start``
         loads while ``det_start`` is low            and read at its ``det_start`` 13 edges later. The
                                                     early load matters only if ``table_swap`` falls
                                                     before that, when the next shot starts within 12
                                                     words; a shot must last 16
109      Record builder's ``overflow_count[5]``      The count restarts at every shot end, and a shot
         (channel 3) stuck at 0                      gives at most four records, so it never passes 4
102      BIST collar's ``walk_wen`` (channel 0)      Every read also writes the background it expects,
         stuck at 1                                  so a healthy SRAM returns it
107      BIST controller's ``bist_check`` stuck at   No read is compared, and a healthy run gives the
         0 while running                             same ``bist_fail`` of 0
=======  ==========================================  ===================================================

Mutants 102 and 107 are caught by the stuck-cell bench, which writes a
stuck bit into one SRAM model's array. The design's own bench may not reach
inside the design, so it cannot place such a fault.

At the partition, mutant 95 survives: the third entry of the walk
corrector's table-write queue is never written, so a table word is lost
when it meets four back-to-back echo reads a cycle late. None of the bench
runs brings a table word and four back-to-back reads of one channel
together in this way. The walk corrector's unit test, which sign-off does
not run, fails on it (51 errors on a scratch copy of the RTL without that
write). Mutant 105 (the collar's ``walk_wen`` inverted) is caught by the
stuck-cell bench only.

Open points
-----------

The aim of 16 of the top's 20 control mutants by the own bench was not
reached, and the top stays exactly at the bar. No gate-level run
(``--only gatesim``) and no partition coverage run were made with the new
reset. The latency check holds the design to its own budget, which is
stricter than the limit of 32 cycles, so a design at 28 cycles that meets
the limit fails the bench.

The walk corrector's third queue entry
--------------------------------------

Partition mutant 95 (``rtl/channel/walk_corrector.sv`` line 152,
``queue_after_pop == 2'd2`` stuck at 0) never writes the third entry of the
table-write queue. The queue holds three words only when a table word
reaches a channel's walk corrector in the cycle before four back-to-back
table reads of that channel, since the two words that follow it arrive
during the reads. No run of the bench had four echoes of one channel end in
four consecutive words, so the queue never held more than two words and the
mutant survived.

The ``table`` run now holds such a burst in channel 0 of shot 6, while
``walk_table(15)`` is loaded into all channels. A symmetric filter of even
length has a zero at the Nyquist frequency, so the reset coefficients leave
echoes one sample apart a margin of only about 20 counts of g. A register
packet for channel 0 sets the coefficients to 0, 0 and 64
(f[n] = y[n-2] + y[n-3]) and ``cfar_scale`` to 0 for shot 6, and a second
one restores them for shot 7, together with the table swap. Eleven samples
from sample 161 of the shot give runs of 2, 1, 2 and 1 samples with
one-sample gaps, with g at least 68 away from 0, and the runs end in words
83 to 86. Their reads fill the four cycles after table word 28 reaches the
corrector, so words 28, 29 and 30 wait together, and echo 0 of channel 0 in
shot 7 reads entry 30 of the new table. Channel 0 of shot 6 is cleared after
the random draw, so every other shot keeps its stimulus. The run now expects
111 records, 888 window words and 726 command words (110, 880 and 716
before).

The model does not time the walk table's port, so ``model/gen_cases.py``
places the burst from two pipeline depths of the RTL, as it does for the
aimed reset. A table word taken at edge t reaches the queue in the cycle
before edge t+3, and an echo reads its entry in the cycle before edge
end_edge+18. The decoder takes each table word at the earliest edge that the
model allows. ``check_table`` asserts that the end edges of the burst's four echoes
lie 14 to 11 edges before table word 28 is taken, that words 28 to 30 are
taken two edges apart, and that a shot 7 echo of channel 0 reads
entry 30. It was seen to fail with the burst one sample later (ends at
edges 4604, 4605, 4607 and 4608) and with the held word at 27 (entry 29 is
not read in shot 7).

A probe in a scratch copy of the RTL printed the queue of channel 0 (``t``
in ps, edge = (t - 4.636 ns) / 7.272 ns - 16, so edges 4622 to 4627)::

   PROBE u_channel0.u_walk_corrector t=33732000 write idx=28 count=0 read=0
   PROBE u_channel0.u_walk_corrector t=33739000 read count=1
   PROBE u_channel0.u_walk_corrector t=33747000 write idx=29 count=1 read=1
   PROBE u_channel0.u_walk_corrector t=33754000 read count=2
   PROBE u_channel0.u_walk_corrector t=33761000 write idx=30 count=2 read=1
   PROBE u_channel0.u_walk_corrector t=33769000 QUEUE3

It reached three entries nowhere else in the run. A scratch build with the
mutation made by hand passed the old ``table`` case and failed the new one,
as the mutation check's run 95 did::

   BENCH FAIL: test table, edge 5267: record 26 of channel 0: expected 001c06f408a03c90
   (record channel 0 echo 0 shot 7), received 001c02be08a03c90 (record channel 0 echo 0 shot 7)

Results
~~~~~~~

``signoff run signoff/NAME.toml --only lock,design,bench`` passes at both
levels (15 of 15 items, echo latency 27, shot drain 171, BIST 5,131 cycles),
in ``/var/cache/echo_scratch/queue_case/bench_ch`` and ``bench_top``. The
mutant counts come from ``--only mutants`` in ``mut_ch`` (83 s) and
``mut_top`` (391 s) of the same folder. The before column is the after
column of the results above, which was not run again.

=============================================  ===============  ===============
Draw                                           Before           After
=============================================  ===============  ===============
Partition, control logic, own bench            18 of 20 (90%)   19 of 20 (95%)
Partition, control logic, with stuck-cell      19 of 20         20 of 20
Partition, all modules                         30 of 30         30 of 30
Top, control logic, own bench                  14 of 20 (70%)   14 of 20 (70%)
Top, control logic, with stuck-cell            16 of 20         16 of 20
Top, all modules                               28 of 30 (93%)   28 of 30 (93%)
=============================================  ===============  ===============

The partition's last control miss by the own bench is mutant 105 (the
collar's ``walk_wen`` inverted), which only the stuck-cell bench catches.
Mutants 94, 100 and 106 were set aside by the rule for idle SRAM pins. At
the top, the own bench misses the mutants listed above: 14 and 18 of all
modules, and 91, 98, 102, 107, 108 and 109 of control logic, of which the
stuck-cell bench catches 102 and 107.

Open points
~~~~~~~~~~~

The burst depends on the two pipeline depths and on the decoder's pacing,
which the model cannot check. If an RTL change moves the echo path against
the table path by an odd number of cycles, the queue holds at most two
words, and by an even number a word other than 30 waits third. The
generator's checks and the bench still pass in both cases, and only mutant
95 coming back among the survivors shows it. The depths must then be
measured again with a probe. No coverage or gate-level run was made with
the new case.

Reset pulses in test mode
-------------------------

Mutant 91 (``u_channel1.u_walk_corrector.shot_end4`` never reset) cannot
show in functional mode, as described above. With ``test_mode`` at 1 the
reset roots take ``rst_n`` directly, so a pulse between two edges resets
every register with an asynchronous reset and releases it before the next
edge. A register without its reset then keeps its value across the pulse,
and the next stage takes it at that edge.

Sign-off accepts at most twelve runs in the design's own bench, and a
thirteenth in ``designs/echo_engine.json`` fails the design check
(``fail bench/runs: 13 runs (at most 12)``). A run of its own could only
stand as an extra bench, which counts for mutants and coverage but not at
a release. The test-mode pulses are therefore the second part of the
``short_reset`` run, which ``python3 model/gen_cases.py short_reset``
writes.

``test_mode`` is bit 4 of the case's control file at every edge, and
``scan_en`` stays 0. Cases whose control lines have one digit load as
before with ``test_mode`` at 0. The model takes each segment's release
timing from ``test_mode`` at its release edge: in test mode, samples from
that edge and commands from the next (interface, Reset). The model and the
bench refuse a case that switches ``test_mode`` outside a held reset.

The functional part of ``short_reset`` is unchanged and ends at edge 4685
on a drained stream. ``rst_n`` is then held low for eight edges.
``test_mode`` rises at edge 4689, while both inputs of every reset root
are low, and the engine leaves reset at edge 4693 in test mode. The
stimulus of the former standalone run follows, 4685 edges later and drawn
from its own noise seed, so its samples are the same. The second part
pulses ``rst_n`` four times, each time with a word on the output stream:

==========  =====================================================  =====================================
Edge        Place                                                  Word offered as ``rst_n`` falls
==========  =====================================================  =====================================
6478        20 edges after the last word of shot 1, end marker      Record, held by a 38-edge stall
            in ``shot_end4`` of every channel
7487        Mid-shot, records leaving, windows written, table      Record
            packet 39 words in
8245        12 edges after the last word of a shot                  Record of an echo near the shot end
8960        29 edges after the last word of a shot                  The shot's header, which is lost
==========  =====================================================  =====================================

Commands wait at the first edge after the release and after every pulse,
and shots start there after the first and third pulse. Before those two
pulses the earlier sample of the word taken three edges ahead is at full
scale, so ``in_x0`` holds 1023 when ``rst_n`` falls, and the ambient rises
from word 2 of the next shot. A copy of ``in_x0`` that kept 1023 would
freeze the ambient filter across that rise.

The first 4685 lines of ``adc.hex`` and ``ctl.hex``, the first 306 lines
of ``cmd.hex`` and the first lines of the expected files (62 records, 5
headers and 368 window words) are those of the former ``short_reset``.
Of the old lines only those of ``params.hex`` change, with the new counts
and a case flag. The lines that follow equal those of the former standalone run, with
edges 4685 later, segment numbers 3 higher, and ``test_mode`` set in the
control lines from edge 4689. The flag makes the bench require every
expected word of a segment when a held reset ends it. Segment 2 was
checked for completeness as the last segment before, and is now ended by
the held reset. A scratch case with one more record expected in segment 2
fails with the flag and passes without it::

   BENCH FAIL: test short_reset, edge 4685: expected 0404678807c05b70 (record channel 0 echo 1 shot 1) never received

The registers that drive SRAM enables take the reset only at an edge, so
in test mode each SRAM completes at the first edge after a pulse the
operation loaded before it. That changes no output: the rings and buffers
are written again before they are read, and no walk table is active until
a complete packet sent after the pulse takes effect, so each segment loads
a complete table. The contents that the SRAMs keep through the held reset
change no output for the same reason. The model carries no walk-table
contents from one segment to the next, and refuses a case that reads a
table entry not written since the segment's release. A probe in a scratch copy of the
bench, on the standalone run with edges 4685 earlier, showed that the
pulses meet this case at three of the four (record buffer read at the
first, ring writes in four and then three channels at the second and
third), but not with a walk-table write::

   PROBE edge 1793 walk men/wen/ren 000 000 000 000 ring a 0000 b 0000 recbuf 101 winbuf 000 shot_end4 1111 in_x0 ch2 1023 ready_q 1111
   PROBE edge 2802 walk men/wen/ren 000 000 000 000 ring a 1111 b 0000 recbuf 000 winbuf 000 shot_end4 0000 in_x0 ch2 102 ready_q 1111
   PROBE edge 3560 walk men/wen/ren 000 000 000 000 ring a 1110 b 0000 recbuf 000 winbuf 000 shot_end4 0000 in_x0 ch2 1023 ready_q 1111
   PROBE edge 4275 walk men/wen/ren 000 000 000 000 ring a 0000 b 0000 recbuf 000 winbuf 000 shot_end4 0000 in_x0 ch2 100 ready_q 1111

On the RTL the run passes in 0.3 s under Verilator and in 55 s under
Icarus, with the same lines. Before, it ended with ``test short_reset:
4685 edges, 3 segments, 59 records, 5 headers, 255 window words, 306
command words checked``. The other eleven runs print the same lines as
before. Now::

   edge 4685: rst_n falls on a drained stream, every expected word of segment 2 received
   edge 4689: test_mode rises with rst_n low, scan_en stays 0
   edge 4694: command word 306 taken, 1 edges after the reset release
   edge 6478: record channel 1 echo 1 shot 1 on the output stream as rst_n falls
   edge 8960: header shot 0 words 128 on the output stream as rst_n falls
   test short_reset: 10814 edges, 8 segments, 142 records, 9 headers, 583 window words, 1005 command words checked
   BENCH PASS

Scratch copies of the RTL took each lost reset by hand as the mutation
check makes it, in the one instance that it draws: the register loads its
input at every edge and has no reset. Each copy ran every case, and the
former ``short_reset`` case as well:

======  ==========================================  ======================  ======================
Mutant  Register                                    Former ``short_reset``  ``short_reset`` now
======  ==========================================  ======================  ======================
91      ``u_channel1.u_walk_corrector.shot_end4``   Passes                  Fails
18      ``u_channel2.u_sample_input.in_x0``         Passes                  Fails
98      ``u_channel1.u_record_builder.ready_q``     Passes                  Passes
======  ==========================================  ======================  ======================

The other eleven runs pass on all three. The failures read::

   BENCH FAIL: test short_reset, edge 7194: header 0 of segment 4: expected 401b70040001a000 (header shot 0 words 104), received 401b10040001a000 (header shot 0 words 104)
   BENCH FAIL: test short_reset, edge 6549: record 0 of channel 2: expected 20000aa205805510 (record channel 2 echo 0 shot 0), received 20000aa6052055f0 (record channel 2 echo 0 shot 0)

With mutant 91, channel 1 keeps its end marker through the aimed pulse,
and the header of the first shot after it counts none of channel 1's three
records. Earlier copies that changed the register in every channel failed
the standalone run as well, on an empty header of shot 0 nine edges after
the aimed pulse and on the first record after it. Deleting only the reset assignment
instead keeps the value through a held reset, which is a larger fault, and
``reset`` fails on it too. A copy whose framer's ``echo_valid`` loads
every edge without a reset fails inside the first pulse of the standalone
run (``cmd_ready 0 echo_valid 1 bist_done 0 while rst_n is low before edge
1793``).

Mutant 98 stays out of reach. Every term that reads ``ready_q`` is gated by
the queue count, the summary flag or the corrector's ``out_valid``, all
reset by the pulse, and ``ready_q`` loads the boundary's reset
``rec_ready`` at the first edge after it.

Results
~~~~~~~

``signoff run signoff/echo_engine.toml --only
design,bench,mutants,coverage`` in ``build_so2`` gave the after column.
The before column is the run that held the standalone case as an extra
bench (``--only bench,mutants`` in ``build_so``).

=================================================  ===============  ===============
Draw, top                                          Before           After
=================================================  ===============  ===============
Control logic, own bench                           14 of 20 (70%)   15 of 20 (75%)
Control logic, all benches                         17 of 20         17 of 20
All modules, own bench                             28 of 30 (93%)   29 of 30 (97%)
All modules, all benches                           29 of 30         29 of 30
=================================================  ===============  ===============

``mutants.csv`` names ``short_reset`` as the run that caught 91 and 18.
The counts with every bench are unchanged, because the standalone run had
caught the same two as an extra bench. The own bench misses
14 of all modules and 98, 102, 107, 108 and 109 of control logic, of which
the stuck-cell bench catches 102 and 107. Mutant 18 belongs to the draw
over all modules, so the control logic gains one mutant, and the aim of 16
of 20 by the own bench is not reached.

Coverage by the own bench reaches 99.3% of lines and 98.2% of branches
(99.4% and 98.4% with the stuck-cell bench), against 98.9% and 97.6% at the
last coverage run above, which was made before the test-mode pulses. The
design check passes (14 of 14 items, 12 runs), and the bench passes (15 of
15 items, echo latency 27, shot drain 171, BIST 5,131 cycles).

Open points
~~~~~~~~~~~

The top's control logic stands at 15 of 20 by the own bench, one short of
the aim. Of its survivors, 98 is out of reach as shown above, 108 and 109
need inputs that no legal stream gives, and 102 and 107 need a faulty SRAM
cell, which only the stuck-cell bench places.

The join relies on segment 2 being drained when ``rst_n`` falls at edge
4685, which the model derives from its drain margin and the bench now
checks. The first command word after each release moved at the edge after
it, but the bench holds it only to the model's acceptance window. No pulse
met a walk-table write, because the model cannot place a table word that
may be taken on either side of a pulse.

The gate-level runs of the new case passed at both levels on the final
netlists of 8a7a78c: ``signoff run signoff/echo_engine.toml --only
gatesim`` (``--out build/so_gs_top``, 24 of 24 items, 118 s) and
``signoff run signoff/echo_channel.toml --only
bench,gatesim,coverage,mutants`` (``--out build/so_bench_ch``, 24 of 24
gate-level items). In that partition run the own bench catches 30 of 30
mutants over all modules and 19 of 20 of control logic, as before, and
covers 99.2% of lines and 98.5% of branches (98.2% before).
