Echo engine interface
=====================

The echo engine takes four channels of ADC samples, an in-band command
stream, and test pins, and sends echo records, shot headers and echo
waveform windows on one 64-bit output stream. All ports are synchronous to
``clk`` (137.5 MHz, 7.272 ns) except ``rst_n``. Edge t below means a rising
edge of ``clk``, and a signal "at edge t" is the value that edge samples.

Top-level ports
---------------

=================  ====  =====  ======  =========================================================
Port               Dir   Width  Edge    Description
=================  ====  =====  ======  =========================================================
``clk``            in    1      north   Clock, the ADC word rate
``rst_n``          in    1      north   Reset, active low, asserted asynchronously
``adc_data``       in    80     south   Channel n is bits 20n+19 to 20n. Bits 9:0 of a channel
                                        hold the earlier sample, bits 19:10 the later one
``adc_shot``       in    1      south   High with the first sample word of a shot
``cmd_data``       in    32     north   Command word
``cmd_valid``      in    1      north   Command word valid
``cmd_ready``      out   1      north   Command word accepted when valid and ready are high
``echo_data``      out   64     north   Output word
``echo_valid``     out   1      north   Output word valid
``echo_last``      out   1      north   High with the last output word of a shot
``echo_ready``     in    1      north   Output word accepted when valid and ready are high
``scan_en``        in    1      west    Scan shift enable
``test_mode``      in    1      west    Test mode: bypasses reset synchronization and pipes
``scan_in``        in    28     west    Scan chain inputs. Bits 6c+5 to 6c are channel c's
                                        chains, bits 27:24 the top's
``scan_out``       out   28     west    Scan chain outputs, numbered as ``scan_in``
``bist_start``     in    1      west    Starts the memory BIST from idle
``bist_done``      out   1      west    High from the end of a BIST run to the next start
``bist_fail``      out   10     west    One bit per SRAM, valid while ``bist_done`` is high
=================  ====  =====  ======  =========================================================

Samples are unsigned 10-bit values, 1023 being the ADC's full scale. A
channel's sample stream is indexed so that sample 2w is the earlier and
sample 2w+1 the later sample of word w. Samples are never stalled:
``adc_data`` is taken in every cycle.

``bist_fail`` bit assignment:

=====  ========================================
Bit    SRAM
=====  ========================================
0-3    Walk table of channel 0 to 3 (port A)
4-7    Window ring of channel 0 to 3 (port A or B)
8      Record buffer
9      Window buffer
=====  ========================================

Streams
-------

Both streams are valid/ready. A word moves in each cycle in which valid and
ready are both high at the rising edge of ``clk``. Once ``echo_valid`` is
high it stays high, with ``echo_data`` and ``echo_last`` unchanged, until
the word is accepted. The only exceptions are ``rst_n`` falling and a BIST
start, which clear the stream (see Reset and Memory BIST). ``cmd_valid``
and ``cmd_data`` must follow the same rule. ``cmd_ready`` may fall without
a transfer.

Reset
-----

``rst_n`` low resets the whole engine at once. The engine has one clock
domain, so there is no partial reset. ``rst_n`` is synchronized at the top
and piped to every register bank through the same number of stages, so the
engine leaves reset five rising edges after ``rst_n`` rises. Counting the
first rising edge with ``rst_n`` high as edge 0:

* edge 4 is the first edge at which ``adc_data`` and ``adc_shot`` are
  taken; samples and shot markers at edges 0 to 3 are ignored,
* ``cmd_ready`` is low through edge 4 and may first be high after edge 4,
  so the first command word can move at edge 5,
* ``echo_valid`` is low while the engine is in reset and stays low until
  the first output word is ready.

A reset clears every register, including the configuration (to the reset
values below), the shot counter, all record, summary and window state, and
the output stream. ``cmd_ready``, ``echo_valid``, ``bist_done`` and
``bist_fail`` fall as soon as ``rst_n`` falls, without waiting for a clock
edge. A word on the output stream that has not been accepted when ``rst_n``
falls is lost, and so is a command packet not yet committed, or committed
but not yet in effect. A BIST run in progress stops. The SRAMs keep their
contents through a reset, but after a reset no walk table is active: the
walk correction is zero until the first complete table packet for that
channel takes effect. Registers that drive SRAM enables take the reset
synchronously, so an SRAM never sees an enable change between clock edges.

While ``test_mode`` is 1, ``rst_n`` drives every reset directly, without
the synchronizer and pipes. The engine then leaves reset as soon as
``rst_n`` rises: the first rising edge with ``rst_n`` high takes
``adc_data`` and ``adc_shot``, ``cmd_ready`` is low at that edge, and the
first command word can move at the next one. A pulse of ``rst_n`` between
two edges resets the engine as a held reset does, and the stream word on
offer is lost. The registers that drive SRAM enables see no edge in reset,
so each SRAM still completes, at the first edge after the pulse, the
operation that was loaded before it. That operation changes no output,
because the rings and buffers are written again before they are read, and
no walk table is active until a complete table packet sent after the pulse
takes effect.

Command stream
--------------

Bit 31 of a command word separates control words (1) from data words (0).
A control word starts a packet. Its opcode is bits 30:28.

=======  ===========  ====================================================================
Opcode   Packet       Control word fields and data words
=======  ===========  ====================================================================
1        Shot number  Bits 7:0 are the number of the next shot to start. No data words
2        Register     Bits 27:24 target (0-3 channel, 4 all channels), bits 7:0
                      the number N of data words (1 to 255). Each data word is a
                      register write: bits 30:24 address, bits 23:0 value
3        Walk table   Bits 27:24 target (0-3 channel, 4 all channels). Exactly 128 data
                      words follow, entry 0 first: bits 14:0 the width-curve correction,
                      bits 29:15 the peak-curve correction, bit 30 zero
=======  ===========  ====================================================================

A packet commits when its last word is accepted; a shot-number packet
commits with its only word. Register writes go to staging registers as
their words arrive, and table words go to the standby half of the target
channel's walk table. The staged values take effect at the first shot that
starts at least 8 cycles after the commit: a shot whose ``adc_shot`` is
taken at edge t uses the configuration of every packet committed at edge
t-8 or earlier. For a commit at edges t-7 to t the shot may take it or
not; the order is free there.

When the control word of a new register or table packet is accepted,
every commit that has not yet taken effect is suspended. A shot-number
word suspends nothing. The suspended packets take effect
together with the new one at the first shot start after its commit. The
walk-table halves of a channel swap only when a complete table packet for
that channel has committed since the last swap. A register packet never
swaps a table.

A control word accepted at edge k suspends the commits for shots whose
``adc_shot`` is taken at edge k+3 or later. For shots at edges k+1 and k+2
the order is free.

The decoder accepts table data words at most every second cycle, lowering
``cmd_ready`` in between, and accepts none in the first 32 cycles after a
shot start. While a table packet is open, that pause holds every word, the
control word that would end the packet included. While shots start less
than 33 cycles apart, an open table packet and every word behind it wait.
The decoder also lowers ``cmd_ready`` for one cycle after a shot-number
word and after the last word of a register packet, because each of these
takes two operations on the partitions' configuration bus. Other words are
accepted one per cycle.

Faulty input:

* A control word with an unknown opcode, a register or table packet with
  an unknown target, or a register packet with N = 0, is dropped and
  counted as a command error. A shot-number word ignores bits 27:24.
* A data word outside a packet is dropped and counted.
* A control word that arrives before a packet's last data word ends that
  packet unfinished: it is counted as an error and does not commit. If
  that control word is faulty too, it counts as a second error, and it
  suspends nothing. Its
  register writes already in the staging registers stay there and take
  effect with the next commit. Its table words stay in the standby half,
  which does not swap until a complete table packet commits.
* A register write to an unused address, or to ``shot_number`` inside a
  register packet, is ignored and not counted.

The command error count is reported in each shot header. The shot-number
packet loads the shot counter of every channel and follows the same commit
rule.

Registers
---------

Channel registers are 24-bit, written by register packets, and not
readable. Each channel has its own set; target 4 writes all four.

=======  =====================  =====  =====  ==========================================================
Address  Name                   Bits   Reset  Description
=======  =====================  =====  =====  ==========================================================
0x00     ``ambient_shift``      3:0    6      k of the ambient filter, 1 to 8 (0 reads as 1, above 8 as 8)
0x01     ``undershoot_shift``   3:0    4      k of the undershoot filter, 1 to 8, as above
0x02     ``undershoot_level``   9:0    0      Undershoot filter input while the sample is at full scale
0x03     ``holdoff``            7:0    16     Samples after the last full-scale sample with the ambient frozen
0x04+i   ``coeff_i``            7:0    see    Matched-filter coefficient h[i], signed, i = 0 to TAPS/2-1, with
                                              TAPS 6 or 8 (0 to 2 in this design). Reset values 8, 16
                                              and 24 for coeff_0 to coeff_2, 32 for coeff_3, 0 above
0x10     ``cfar_scale``         7:0    48     Threshold factor, unsigned, in sixteenths
0x11     ``cfar_offset``        15:0   256    Threshold offset, signed
0x12     ``peak_shift``         3:0    4      Right shift of the peak for the peak-curve index
0x13     ``window_enable``      0      1      Capture waveform windows
0x7F     ``shot_number``        7:0    --     Written by the shot-number packet only
=======  =====================  =====  =====  ==========================================================

Output stream
-------------

Every output word carries its type in bits 63:62: 0 record, 1 header,
2 window. Type 3 is never sent.

Record word, sent for each of the first four echoes of a channel in a
shot:

=======  ==============  ===============================================================
Bits     Field           Description
=======  ==============  ===============================================================
63:62    type            0
61:60    channel         0 to 3
59:58    echo            Echo index within the channel and shot, 0 to 3
57:50    shot            Shot number
49       clipped         A sample of the echo reached full scale
48:33    time            Walk-corrected leading-edge time, in sixteenths of a sample
                         from sample 0 of the shot, modulo 2^16
32:21    width           Trailing minus leading edge time, sixteenths, saturated at 4095
20:5     peak            Largest matched-filter output of the echo, signed
4        window          A window of this echo follows the shot header
3:0      --              0
=======  ==============  ===============================================================

Header word, one per shot, after every record of the shot:

=======  ==============  ===============================================================
Bits     Field           Description
=======  ==============  ===============================================================
63:62    type            1
61:54    shot            Shot number
53:42    records         Records of channel c in bits 3c+44 to 3c+42 (0 to 4), a record
                         later dropped at the full record buffer included; one dropped
                         at a partition's record queue not
41:38    dropped         Bit c: channel c had no free ring bank, so it has no windows
37:34    lost            Bit c: channel c detected more than four echoes
33:26    overflow        Records dropped since the last header, at a full record buffer or
                         at a partition's full record queue, saturated at 255
25:18    errors          Command errors since the last header, saturated at 255
17:10    words           Window words that follow this header (8 per window)
9:0      --              0
=======  ==============  ===============================================================

Window word, eight per window:

=======  ==============  ===============================================================
Bits     Field           Description
=======  ==============  ===============================================================
63:62    type            2
61:60    channel         0 to 3
59:58    echo            Echo index, as in the record
57:55    index           Word index in the window, 0 to 7
54:51    absent          Bit i: sample i lies outside the shot, and reads 0
50:48    --              0
47:0     samples         Sample i (i = 0 to 3, 0 earliest) in bits 12i+11 to 12i, signed
=======  ==============  ===============================================================

A window holds 32 baseline-corrected samples, the sample words ws-4 to
ws+11, where ws is the word that holds the echo's first detected sample.
Word index j holds samples 4j to 4j+3 of the window. Samples outside words
0 to 686 of the echo's own shot are absent.

Order on the output stream:

* Records of one channel leave in detection order. Records of different
  channels may leave in any order.
* The header of shot n leaves after every record of shot n, and after the
  last word of shot n-1.
* The window words of shot n leave after header n and before the header of
  shot n+1. Their order among themselves is free, since each word names its
  channel, echo and index.
* Records of shot n+1 may leave among the window words of shot n.
* ``echo_last`` is high with the last window word of the shot, or with the
  header when the shot has no window words.

Backpressure and drops
----------------------

``echo_ready`` may stay low for any time. Records that cannot leave wait in
the record buffer (256 words, shared with one summary entry per shot). A
record is dropped when 192 words already wait there, which keeps 64 places
for headers, so headers are never dropped while fewer than 64 shots are
waiting. The word offered on ``echo_data`` and the one held behind it are
not counted, so a stream that stalls while idle keeps its first 194 records
and headers. Dropped records are counted in the overflow field of the next
header to leave the record buffer, which after a stall is the first header
queued behind those two words. The window of a record dropped at the full
record buffer still follows its header.

Window words wait in the window buffer (256 words, two shots of 16
windows). A channel's ring bank is released once its windows for that shot
have been moved to the framer or the window buffer. At a shot start a
channel with no free bank of its four captures no windows for that shot,
sets its dropped bit in the header, and its records of that shot carry
window = 0.

A channel takes a ring bank at every shot start when one is free, also
while ``window_enable`` is 0, and the top releases a bank that holds no
windows when its window reader reaches that shot, after the windows of
every earlier shot have been read. The merger holds each
channel's stream after its summary until the summaries of all four
channels for that shot have arrived, so no record of shot n+1 leaves
before header n. A header that finds 256 words waiting in the record
buffer is dropped, and its banks are released unread.

Memory BIST
-----------

``bist_start`` is registered at its pin. When it is high at edge s while
the controller is idle and the engine is out of reset, a run starts; it is
ignored while a run is in progress. From edge s+2 to the end of the run the
functional logic is held in reset, so ``cmd_ready`` and ``echo_valid`` are
low and samples are ignored. The run applies March C- to port A of all ten
SRAMs in parallel, then to port B of the four window rings. When it ends,
``bist_done`` rises and ``bist_fail`` shows, for each SRAM, whether any read
differed from the expected data. Both stay until the next start. After a
start taken at edge s, ``bist_done`` and ``bist_fail`` are low from edge
s+2. The functional logic leaves reset when the run ends. Counting the
first edge at which ``bist_done`` is high as edge 0, edge 2 is the first
edge at which ``adc_data`` and ``adc_shot`` are taken, and ``cmd_ready``
is low through edge 2, so the first command word can move at edge 3. A shot whose
``adc_shot`` came during the run is not searched. The SRAM contents are then
undefined, and every walk table must be reloaded. The run takes 5,200
cycles at most from the edge that takes ``bist_start`` to the rise of
``bist_done`` (the specification's limit is 11,999).

A run leaves the engine as a reset does: configuration at its reset
values, shot numbers from 0, no active walk table, and the streams empty.
You need not pulse ``rst_n`` after it. Keep ``bist_start`` high for one
edge. A ``bist_start`` that is still high when ``bist_done`` rises starts
the next run at the following edge, and ``bist_done`` is then high for
one cycle only.

Requests that meet
------------------

=============================================  ==================================================================
Case                                           Outcome
=============================================  ==================================================================
Command word while the decoder sends the       Never meet: ``cmd_ready`` is low in that cycle (the one-cycle
second operation of a commit                   pause above)
Commit near a shot start                       Taken by the shot at edge t if committed at t-8 or earlier, and
                                               free for t-7 to t
Control word near a shot start, while a        Pending commits held back for shots at k+3 and later, and free
commit is pending                              for k+1 and k+2
Shot start while a table packet is open        The packet pauses for 32 cycles and then continues, and makes no
                                               progress while shots start less than 33 cycles apart. It
                                               commits with its last word
Table packet for a channel whose earlier       The new words overwrite the earlier table in the standby half,
complete table has committed but not yet       and the new table takes effect at the first shot after the new
swapped                                        packet's commit. If the new packet is cut short, the swap stays
                                               armed, and the standby half, holding the earlier table with the
                                               words that did arrive written over it, becomes active at the
                                               next commit of any packet
Walk-table write meeting an echo's table       The read takes the port. The write waits in the channel's
read in the same cycle                         holding queue and is written in the first cycle without a read.
                                               The write goes to the standby half and the read to the half
                                               active for the echo's own shot, so a read never returns a word
                                               of the table being loaded
``bist_start`` during traffic                  The stream word not accepted by edge s+1 is lost, and so are
                                               packets not yet in effect, the records and windows in flight,
                                               and every shot that has not left
``bist_start`` during a run or in reset        Ignored
``rst_n`` falling during a run                 The run stops without a result, and ``bist_done`` stays low
``adc_shot`` in reset or during a run          Ignored, and that shot is not searched
``echo_ready`` low while records arrive        Records queue in the record buffer in arrival order, none
                                               overtakes another, and drops follow Backpressure and drops
=============================================  ==================================================================

Channel partition ports
-----------------------

The partition ``echo_channel`` is hardened once and placed four times.
Every port except ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan
ports is registered inside the partition next to its pin, and every top net
into a partition comes from a top register placed next to the partition.

===================  ====  =====  =====  =====================================================
Port                 Dir   Width  Edge   Description
===================  ====  =====  =====  =====================================================
``clk``              in    1      north  Clock
``rst_n``            in    1      north  Reset from the top's reset pipe, already bypassed in
                                         test mode. The partition takes ``adc_data`` and
                                         ``adc_shot`` from the first edge at which ``rst_n``
                                         is high
``scan_en``          in    1      west   Scan shift enable
``test_mode``        in    1      west   Test mode
``scan_in``          in    6      west   Scan chain inputs
``scan_out``         out   6      west   Scan chain outputs, tied low until chains are stitched
``adc_data``         in    20     south  The channel's two samples, as at the top
``adc_shot``         in    1      south  Shot marker, as at the top
``cfg_valid``        in    1      north  Configuration bus word valid
``cfg_kind``         in    2      north  0 register write, 1 table word, 2 commit, 3 suspend
``cfg_addr``         in    7      north  Register address, or table entry 0 to 127
``cfg_data``         in    30     north  Register value (23:0), or table word (29:0); for a
                                         commit, bit 0 arms the table swap
``rec_valid``        out   1      north  One record or summary word in this cycle
``rec_data``         out   80     north  Record or summary word
``rec_ready``        in    1      north  The top can take words
``win_read``         in    1      north  Read the window ring on port B
``win_addr``         in    8      north  Ring address: bank in bits 7:6, word in bits 5:0
``win_release``      in    1      north  Releases the oldest ring bank in use
``win_data``         out   32     north  Ring word read three edges after its address
``bist_en``          in    1      north  BIST enable of every SRAM port, held for the run
``bist_port_b``      in    1      north  Commands go to port B of the ring
``bist_men``         in    1      north  SRAM enable
``bist_wen``         in    1      north  Write
``bist_ren``         in    1      north  Read
``bist_addr``        in    8      north  Address
``bist_data``        in    1      north  Data background: every bit written or expected
``bist_check``       in    1      north  Compare this read's data
``bist_hold``        in    1      north  Hold the functional logic in reset
``bist_fail``        out   3      north  Sticky fails: walk table, ring port A, ring port B
===================  ====  =====  =====  =====================================================

Configuration bus. A word driven on the ``cfg_`` pins after edge t is
registered at edge t+1, and a register write reaches its staging register
at edge t+2. A commit driven after edge t is taken by every shot whose
``adc_shot`` the partition takes at edge t-1 or later. A suspend driven
after edge t holds pending commits back from the shot taken at edge t on,
while the shot taken at edge t-1 still loads them. A commit with bit 0 set
arms the table swap, which stays armed through suspends until a shot start
loads the staged set. A shot-number packet reaches each partition as a
register write of the number to 0x7F followed by a commit. A table word
goes to entry ``cfg_addr`` of the standby half. When it meets an echo's
table read it waits in a three-entry queue and is written in the next
cycle without a read.

Record stream. ``rec_valid`` marks a one-cycle transfer; there is no
handshake in the cycle itself. The partition sends a word only in a cycle
in which its registered copy of ``rec_ready`` is high, so the top must take
up to two words after it lowers ``rec_ready``. A record that finds the
partition's four-word queue full is dropped and counted in the next
summary. Bit 79 of ``rec_data`` is 0 for a record and 1 for a shot summary.
A record word holds bits 61:0 of the output record word, without the
channel field (bits 61:60 are 0), and the window descriptor of its echo in
bits 77:62:

=======  ==============  ===============================================================
Bits     Field           Description
=======  ==============  ===============================================================
79       kind            0
77:76    bank            Ring bank of the shot
75:70    start           Ring word of the window's first present sample word
69:67    before          Absent sample words at the window's start, 0 to 4
66:62    present         Present sample words, 1 to 16
61:0     record          As in the output record word, channel field 0
=======  ==============  ===============================================================

A summary follows the last record of each shot. The partition holds up to
four summaries, each behind the records of its shot, while ``rec_ready`` is
low. The top's merger takes a summary as soon as it arrives, except while it
holds the channel for a header. In the bench case ``overload`` (16-word
shots with four echoes in every channel) at most two are in use. The
summary word:


=======  ==============  ===============================================================
Bits     Field           Description
=======  ==============  ===============================================================
79       kind            1
78:71    shot            Shot number
70:68    records         Records of the shot that entered the queue, 0 to 4
67       dropped         No free ring bank at the shot start
66       lost            More than four echoes
65:64    bank            Ring bank of the shot's windows, not valid when dropped is 1
63:56    overflow        Records dropped at the partition's full record queue since the
                         last summary
55:0     --              0
=======  ==============  ===============================================================

The record words carry the window descriptors, so the top collects them for
the shot's window drain.

A ring word holds the earlier corrected sample in bits 11:0, the later
one in bits 23:12, and 0 in bits 31:24.

Window ring reads. The word addressed by ``win_read`` and ``win_addr``
driven after edge t is on ``win_data`` after edge t+3. ``win_release`` high
after edge t frees the oldest bank in use; the top releases a bank after
its last read of that bank's windows, and also for a shot with no windows
but a bank. The release takes effect at edge t+2, and a shot marker that
reaches the window capture at that edge already finds the bank free. The
shot marker taken at edge t reaches the window capture at edge t+16, with
6 or 8 taps alike. A release while no bank is in use is ignored.

==============================================  =================================================================
Case                                            Outcome
==============================================  =================================================================
Read of the bank that capture is writing        The macro has no conflict handling. A read of the word written
                                                in the same cycle returns undefined data, and the write is done.
                                                Other words return their old or new contents. The top reads only
                                                banks of shots whose summary it has
Read of a word never written, or of a bank      Returns whatever the word holds: an earlier shot's sample pair,
that the shot did not get (dropped)             March data after a BIST run, or unknown data after power-up. The
                                                ring has no valid bits, and a reset leaves its contents. The top
                                                reads only present words of windows whose record carries
                                                window = 1
Read and release of one bank                    A read driven no later than the release returns the old shot's
                                                word. A later read of that bank may return the next shot's words
Release taking effect at the edge where a       The shot takes the bank that the release frees. A release driven
shot marker reaches the window capture, with    after edge t+14 or earlier gives the shot taken at edge t its
all four banks in use                           bank, and one driven after edge t+15 does not
``bist_hold`` rising during traffic             Records, summaries and windows in flight are lost, as at the top
==============================================  =================================================================

Memory BIST. The collar registers the ``bist_`` inputs (the third register
stage from the controller) and drives the SRAMs' BIST ports from them. It
compares each read whose ``bist_check`` was high with the background
``bist_data`` in every bit, two edges after the SRAM's clock edge, using
the functional read-data registers. A ring port's fail flag covers the
port that ``bist_port_b`` selected. The three flags clear in the first
cycle of a run, when ``bist_en`` rises. ``bist_hold`` driven after edge t
resets the functional logic after edge t+1. After it falls, the second
edge is the first that takes ``adc_data``.
