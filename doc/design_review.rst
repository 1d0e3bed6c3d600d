Design review
=============

The plan was reviewed against the requirements before the design work
started, by working concrete cases through it. Each fault below was shown
with a failing case, and the plan was fixed. Cases R1 to R11 came from the
first review, and cases S1 to S5 from a second reading of the plan, each
settled in the specification and the reference model before the RTL was
written. Cases F1 to F4 came later from layout runs, and each changed
the floorplan or the flow. Cases D1 and D2 are faults found in the RTL
after release 1.1, and each changed the RTL.

The last column names what covers each case, as the repository names it:
bench cases by their ``+test`` name (``tests/cases``), unit tests by their
testbench module (``tests/unit``), own checks by their name in
``tests/own_checks.sh``, sign-off checks by their name in ``signoff help
checks``, and run records by their title. Where nothing covers a case, the
column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four echoes per channel close their windows in the last 48 cycles of
       a shot. Writing 128 window words into the single-port window buffer
       and reading them back takes 256 port cycles, so the last word leaves
       208 to 276 cycles after the shot end, against the limit of 200.
     - Serious
     - While ``echo_ready`` is high, window words go from the rings' port B
       straight to the framer, two channels read in parallel. The window
       buffer only holds words that a stalled stream leaves behind.
     - Bench case ``workload`` (four echoes per channel with windows ending
       in the last 64 words of shots 2, 5 and 7, drain held to 200 cycles).
       Sign-off check ``goals`` on ``bench_shot_drain_cycles``
   * - R2
     - Two echoes 16 samples apart share 8 words of their windows. With a
       slot per window the shared words need two writes in one cycle on
       port A, so 8 words of one window are lost.
     - Serious
     - Each sample word is written once into the shot's bank, which holds
       the union of the shot's windows. Each record carries its window's
       start address, and the reader fetches each window on port B.
     - Bench case ``windows`` (echoes 8 and 16 samples apart, checked word
       for word)
   * - R3
     - A table load at one word a cycle meets an echo's table read in the
       same cycle. The configuration bus has no ready, so either the write
       or the correction is lost, and a long load mixes old and new curves.
     - Serious
     - Active and standby halves that swap at a shot start after a
       complete table packet. The corrector's read wins, deferred writes
       wait in a three-entry queue, and the decoder sends table words at
       most every second cycle.
     - Bench case ``table``. Unit test ``walk_corrector_tb`` (a table
       loaded under bursts of four reads, half of them starting in a
       table-word cycle and half in the cycle after one, both halves
       checked afterwards). The second kind lost table words with the
       frozen two-entry queue (19 errors); the queue holds three since.
   * - R4
     - In shift mode only the synchronizer is bypassed, so a 0 shifted into
       the last reset pipe stage resets a partition and clears its chains.
     - Serious
     - The ``test_mode`` mux sits after the last pipe stage at every reset
       root.
     - Own check ``scan_shift`` (every chain of the final netlists, with 0
       loaded into every reset pipe and synchronizer flop)
   * - R5
     - ``rst_n`` falls just before a clock edge during a walk-table write.
       The enable register clears inside the macro's setup window and the
       word becomes undefined, and the table is not reset.
     - Serious
     - Registers that drive SRAM enables take the reset synchronously. The
       table keeps its contents through a reset.
     - Own check ``sram_paths``, which fails on any register with an
       asynchronous reset or set that drives an SRAM enable pin (see D2).
       Bench cases ``reset`` and ``short_reset`` reset the engine during a
       table load, but neither reads the half that was being written
       afterwards, and a simulation without delays cannot show the setup
       violation
   * - R6
     - In BIST, capture still writes windows through port A during the
       port-B phase, so a good macro fails, and the framer sends March data
       as windows.
     - Serious
     - The functional logic is held in reset while BIST runs, with the
       controller and collars outside that reset, and leaves it when the
       run ends. Every BIST enable stays at 1 for the whole run. The walk
       tables must be reloaded after a run.
     - Bench case ``bist`` (ADC traffic and commands throughout, no fail,
       no stream output, a table reload afterwards). Unit test ``tb_bist``
   * - R7
     - With ``echo_ready`` low the rings fill after about six shots, and
       capture overwrites a bank being read. When the stall ends, a
       bypassing record overtakes one written to the record buffer.
     - Serious
     - A channel captures a shot's windows only if a bank is free at the
       shot start, and the header flags the drop. Records bypass the buffer
       only while it is empty.
     - Bench case ``stall`` (a stall across 12 shot starts, checked
       against the model's drop rules)
   * - R8
     - Ambient 100 counts, a clipped echo of 10 samples, a 30-count echo 32
       samples later. The baseline rises 35 counts during the clip and
       hides the weak echo from CFAR.
     - Serious
     - The ambient update is frozen at full scale and for a configurable
       hold-off after it. The freeze select is inside the loop and in its
       timing plan.
     - Bench case ``clipped``
   * - R9
     - A packet writes two coefficients before and two after a shot start,
       and the shot gets half of each set.
     - Minor
     - Writes are staged, the last word commits, and the working set is
       copied at the first shot start after the commit, through the same
       number of stages to every partition.
     - Bench case ``config`` (a coefficient packet split across the start
       of shot 2)
   * - R10
     - The macros need about 0.95 ns of hold on address and data at the
       slow corner, so about 1,100 SRAM input nets need delay cells, which
       a strict functional-path rule would reject.
     - Minor
     - Buffers and delay cells may sit between a register and an SRAM pin.
       The functional-path script rejects any other cell there.
     - Own check ``sram_paths`` on the final netlists of both levels.
       Sign-off check ``slack`` (hold in every mode at every corner)
   * - R11
     - The 256x64 macros have supply pins only on vertical Metal4 strips
       and the TopMetal1 straps are vertical too, so no strap crosses them.
     - Minor
     - A Metal5 macro grid over the top's SRAMs, joined to TopMetal1.
     - Sign-off checks ``grid``, ``ir`` and ``macros`` of ``echo_engine``
   * - S1
     - Packet 2 changes only a CFAR threshold and commits after a table
       load. If every commit swapped the halves, the never-written half
       would correct every echo.
     - Serious
     - The halves swap only after a complete 128-word table packet for
       that channel. A register packet or a truncated table never swaps.
     - Bench cases ``table`` and ``config``. Unit test
       ``channel_config_tb``
   * - S2
     - Packet A has committed and waits for the shot start. Packet B is
       half written when the shot starts, and the copy takes a mix of A and
       B.
     - Serious
     - The first word of a new packet suspends every pending commit. Both
       packets take effect together after the later commit.
     - Bench case ``config`` (a commit held back by a packet in progress
       at the start of shot 5). Unit test ``channel_config_tb``
   * - S3
     - An echo ends at the last word of shot N. New configuration and
       table halves switch at the start of shot N+1 while the echo is
       still in the pipeline, so it is filtered, detected and corrected
       with mixed settings.
     - Serious
     - The shot marker travels with the samples, and each unit switches
       its settings when the marker reaches it. Table words are held off
       for 32 cycles after a shot start.
     - Bench case ``boundary``. Unit test ``tb_command_decoder`` (no table
       word within 32 cycles of a shot start)
   * - S4
     - An echo at word 686 of shot N and one at word 3 of shot N+1 both
       need words 0 to 7 of shot N+1, in two banks, but each word is
       written once.
     - Serious
     - Windows hold only samples of their own shot. Samples outside it are
       sent as 0 and flagged absent.
     - Bench case ``windows`` (echoes around the start of shot 3 and at
       both ends of shot 1)
   * - S5
     - Records carry only the channel, so records of shot N+1 that leave
       before header N are assigned to shot N by the host.
     - Serious
     - Every record and header carries an 8-bit shot number, assigned in
       the partition from the shot marker.
     - Bench cases ``boundary`` and ``stall``
   * - F1
     - The window buffer stacked south of the record buffer, pins north,
       puts its write side and the record buffer's write side south of
       it, so about 120 of the framer's nets cross the window SRAM on
       Metal4 to TopMetal1 between its supply pins and the macro grid.
       Detailed routing still had 851 violations after 13 passes, all
       over that SRAM.
     - Serious
     - The two buffers stand side by side against the north edge, pins
       south, with the clock, command and echo pins between them.
     - Run record "Top level, buffers, clocks and sign-off". Sign-off
       checks ``routing`` and ``drc`` of ``echo_engine``
   * - F2
     - Partition 0's west pins face the core's margin, which holds no rows,
       so the top's diode for each of them is legalized far from the pin.
       Its ``scan_en`` input read an antenna ratio of 454 at Metal4, against
       200, once each gate counts only the diodes joined by its metal step.
     - Serious
     - Each level places a diode beside each of its input pins inside its
       own core, and the partition's LEF gives every pin the gate and
       diffusion areas behind it.
     - Own check ``strict_antenna``, which no longer finds the gate, on
       the layouts of 16cf7c4 and 18ea01c. Run record "Input diodes and
       the stricter antenna reading"
   * - F3
     - A gate inside each partition's window ring SRAM, behind ``A_DIN[17]``,
       reads 209.5 against 200 at Metal3 in the stricter reading. The
       router's check leaves out the pin's own Metal2 inside the macro (a
       ratio of about 20) and read 188.8, under the limit.
     - Serious
     - Both levels place a diode just outside each SRAM's pin edge on
       every net into its input pins, clock pins aside.
     - Own check ``strict_antenna`` on the layout of 18ea01c: 0 markers
       in the partition, and no SRAM pin among the top's markers (see
       F4); on the layout of 8a7a78c, 0 markers at both levels. Run record "Input diodes and the stricter antenna reading" for
       the failing case, and "Closure under the locked outline" for the
       fix
   * - F4
     - Hold cells stand between partition 0's ``win_data`` outputs and the
       top's boundary registers. The diode that the top places on the
       spot of each gate that a partition drives was legalized 119 um and
       184 um away from two of them, and their gates read 277.8 and 203.8
       against 200 in the stricter reading of the top's GDS, while the
       router's check passes them.
     - Serious
     - The route, ECO and mend stages put a diode beside each gate
       that a partition output drives where the router's reading, up to
       the first metal step that it credits with the partition pin's
       diffusion, is within the antenna margin of the limit and no diode
       sits within 25 um, and beside any other gate read within the
       margin where no diffusion guards it (this also covers the two
       ``nor2b_1`` gates, on a net read at 199.9). Release 1.1 did this in
       a closure stage on the routed top.
     - Own check ``strict_antenna``, which failed on the top's GDS of
       18ea01c (38 markers on six gate shapes of four cells) and passes
       on the layout of 8a7a78c (0 markers at both levels). Run records
       "Closure under the locked outline" and "Closure ECO on the routed
       top"
   * - D1
     - Shots of 16 words, four echoes in every channel and shot, and
       ``echo_ready`` high. The merger moves one word a cycle, so records
       back up into the partitions. A partition whose summary still waits
       for ``rec_ready`` at the next shot end discarded the new summary,
       and from then on each header paired that channel's next shot with
       the other channels' shot, with a record of shot n+1 before header
       n. A drain after a long stall held the merger for hundreds of
       cycles, because the record buffer's single SRAM port served a read
       in every cycle and its skid never spilled, and summaries, headers
       and drop counts were lost the same way.
     - Serious
     - Each partition queues up to four summaries behind the records of
       their shots. The merger drops a record or header that the record
       buffer will not take without waiting for room in it. The record
       buffer spills each skid word that cannot go straight on at once,
       with a skid of three, and reads take the port's other cycles, so
       the merger moves a word every cycle.
     - Bench cases ``overload``, ``drain``, ``drain_headers``,
       ``drain_random`` and ``overload_drain``, checked by invariants on
       order, header counts and drop accounting (each failed on the RTL
       before the fix)
   * - D2
     - ``rst_n`` falls between two edges during a BIST run. The BIST
       collar's command registers had an asynchronous reset, so the
       SRAMs' BIST enables in every partition changed between clock
       edges.
     - Minor
     - The collar's command registers take the reset synchronously, and
       the collar clock runs while ``rst_n`` is low so that the reset
       acts.
     - Own check ``sram_paths`` on the synthesized and final netlists (12
       faults on the partition's synthesized netlist before the fix, none
       after)
