Micrometer-ULRX interface
=========================

The block has two stream ports and one test port. Samples and configuration
packets enter on a 64-bit AXI4-Stream in the ``rx_clk`` domain, and bins,
acknowledges and drop reports leave on a 128-bit valid/ready stream in the
``core_clk`` domain. You can verify the block from this page alone. The
numeric scheme that turns samples into bins is given in the specification
(section "Numeric scheme").

The released build ``ulrx`` (``LANES`` = 1) and the two-lane build
``ulrx_dual`` (``LANES`` = 2) have the same ports. They differ in the
carriers they serve (section "Ingress beats") and in the sizes that follow
from that, which this page gives for both.

Ports
-----

=====================  =====  ======  =========  ============================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  ============================================
``rx_clk``             in     1       (clock)    ingress clock, 491.52 MHz
``rx_rst_n``           in     1       async      ingress reset, active low
``s_axis_tvalid``      in     1       rx_clk     beat valid
``s_axis_tready``      out    1       rx_clk     beat accepted when high with tvalid
``s_axis_tdata``       in     64      rx_clk     two samples or one configuration word
``s_axis_tuser``       in     9       rx_clk     carrier, flags and symbol number
``s_axis_tlast``       in     1       rx_clk     last beat of a configuration packet
``core_clk``           in     1       (clock)    core clock, 1.41 GHz
``core_rst_n``         in     1       async      core reset, active low
``bin_valid``          out    1       core_clk   egress beat valid
``bin_ready``          in     1       core_clk   egress beat taken when high with valid
``bin_data``           out    128     core_clk   two bins, or one acknowledge
``bin_tag``            out    35      core_clk   bin indices, window and beat kind
``test_mode``          in     1       static     test mode, 0 in functional operation
``test_scan_en``       in     1       shift      scan enable
``test_scan_in``       in     32      shift      scan chain inputs
``test_scan_out``      out    32      shift      scan chain outputs
``test_bist_start``    in     1       async      a rising edge starts the memory test
``test_bist_done``     out    1       core_clk   memory test finished, held until next start
``test_bist_fail``     out    1       core_clk   a memory failed, held until next start
``test_bist_fail_id``  out    5       core_clk   first failing memory, held until next start
=====================  =====  ======  =========  ============================================

All stream signals are sampled on the rising edge of their clock. The ingress
and egress outputs come straight from registers.

Ingress beats
-------------

``s_axis_tuser`` has the same layout on every beat.

=======  ==================  ===============================================
Bits     Field               Meaning
=======  ==================  ===============================================
[2:0]    ``carrier``         carrier number, 0 to 7
[3]      ``first``           sample beat: first beat of a symbol (start of
                             symbol). Configuration beat: first beat of a
                             packet
[7:4]    ``symbol``          symbol number within the slot, 0 to 13, read
                             only with ``first`` on a sample beat
[8]      ``config``          1 for a configuration beat, 0 for a sample beat
=======  ==================  ===============================================

A sample beat carries two consecutive samples of one carrier. Sample 0 is
the earlier one.

=========  ===========================
Bits       Field
=========  ===========================
[15:0]     sample 0, I (two's complement)
[31:16]    sample 0, Q
[47:32]    sample 1, I
[63:48]    sample 1, Q
=========  ===========================

On a beat with ``first`` set, sample 0 is the first sample of the symbol,
which is the first sample of its cyclic prefix. Symbol 0 of a slot has a
176-sample cyclic prefix and every other symbol 144 samples, so a symbol is
2,224 or 2,192 samples. ``s_axis_tlast`` is ignored on sample beats.

``ulrx`` serves carriers 0 to 3. It accepts and discards sample beats of
carriers 4 to 7 and refuses configuration packets for them. ``ulrx_dual``
serves carriers 0 to 7, so every carrier number is served and no beat or
packet is turned away for its carrier.

Configuration packets
---------------------

A configuration packet is a run of configuration beats. Its first beat has
``first`` set and its last beat has ``s_axis_tlast`` set. The carrier is taken
from ``s_axis_tuser[2:0]`` of the first beat. Configuration beats may be
interleaved with sample beats of any carrier, but the beats of one packet
must not be interleaved with another packet.

The first beat is the header.

=========  ==============  =============================================
Bits       Field           Meaning
=========  ==============  =============================================
[7:0]      ``sequence``    returned in the acknowledge
[8]        ``offsets``     an offset beat follows
[9]        ``map``         four RB map beats follow
[10]       ``steps``       a phase step beat follows
[63:11]    reserved        must be 0
=========  ==============  =============================================

The tables follow in the order offsets, map, steps, and only those that the
header names are present. The packet therefore has 1 + offsets + 4 x map +
steps beats.

==========  =========================================================
Table       Layout
==========  =========================================================
offsets     group g offset in bits [16g+15:16g], signed, in samples,
            legal range -512 to +511
map         the four beats form one 256-bit word, first beat in bits
            [63:0]. RB r (0 to 105) belongs to the group in bits
            [2r+1:2r]. Bits [255:212] must be 0
steps       group g phase-ramp step in bits [16g+15:16g], unsigned,
            in units of 2 pi / 65,536 radians per subcarrier
==========  =========================================================

A packet is refused, and changes nothing, when a reserved bit is set, an
offset lies outside -512 to +511, its carrier is not served (``ulrx``
only), or its length disagrees with its header (``s_axis_tlast`` early or
late). A beat with ``first`` set in the middle of a packet refuses the open
packet and starts a new one. Configuration beats that arrive while no packet
is open and that do not have ``first`` set are discarded without an
acknowledge, which is what happens to the rest of a packet cut by a reset.

An accepted packet changes the carrier's pending configuration. The pending
configuration applies from the carrier's next start of symbol, that is from
the first sample beat with ``first`` set that follows the packet's last beat
in the stream. Tables that a packet does not carry keep their pending values.
After a core reset every carrier has all offsets 0, all RBs in group 0 and
all steps 0.

Every packet that reaches its last beat, or is cut by a new first beat, is
answered by one acknowledge beat on egress.

Windows
-------

For each symbol of a served carrier and each group g that has at least one
RB in that symbol's map, the block cuts one window of 2,048 samples that
starts at sample S + CP + offset(g), where S is the symbol's first sample and
CP its cyclic prefix length. The window is transformed, and bin b (0 to
2,047) is kept when its signed subcarrier index k (b for b < 1,024, else
b - 2,048) lies in the used band -636 <= k <= 635 and RB (k + 636) / 12
(rounded down) belongs to group g. The kept bins are rotated by the group's
phase step and sent. A window always uses the offsets, map and step of its
own symbol.

Windows are released when their last sample has been written into the
history, and issued to the lanes in release order. A window is dropped,
and reported on egress, when it cannot be sent with its own samples and
configuration:

======  ===============  ====================================================
Kind    Name             Cause
======  ===============  ====================================================
8       deadline         not issued before its first word would be
                         overwritten (1,992 to 2,056 samples after its
                         release)
9       overtaken        the history writer reached a word that its lane had
                         not read yet, after egress backpressure stalled the
                         lane or between the window's issue and its first
                         read
10      before start     it reaches back before the sample at which its
                         carrier's stream last started
11      expired          not issued before the start of the symbol after next
                         (symbol n + 2), when its configuration set is reused
12      restart          pending when its carrier's stream restarted
======  ===============  ====================================================

A carrier's stream restarts after either reset, after a memory test, when
two starts of symbol are not 2,192 or 2,224 samples apart (the later start
then begins the new stream and arms its own windows), and when no
sample beat of the carrier has arrived for more than 65,536 ``core_clk``
cycles. None of a dropped window's bins has left when it is dropped, and it
sends no final beat. A window is dropped and counted once. When it has
several causes, its report may give the kind of any of them.

A start-of-symbol beat waits at the head of the ingress FIFO while the
previous start of its carrier is still being armed (three ``core_clk``
cycles) and while drop reports of that carrier from an arming or a restart
wait to leave the scheduler, one report a cycle, lowest carrier first. In
steady streams no report waits. The first start of a carrier after a
restart that dropped windows, and a start that follows another of its
carrier within a few beats, wait for those reports: about 8C + 8
``core_clk`` cycles (40 in ``ulrx``, 72 in ``ulrx_dual``) after a restart
of every stream. Beats that arrive meanwhile fill the FIFO, and
``s_axis_tready`` falls while it is full.

Egress beats
------------

Every egress beat has a ``bin_tag``.

=========  =============  ===================================================
Bits       Field          Meaning
=========  =============  ===================================================
[10:0]     ``index0``     bin index b of bin 0
[21:11]    ``index1``     bin index b of bin 1
[22]       ``valid0``     bin 0 is present
[23]       ``valid1``     bin 1 is present (only with bin 0 present)
[26:24]    ``carrier``    carrier of the window or acknowledge
[30:27]    ``symbol``     symbol number of the window
[32:31]    ``group``      group of the window
[33]       ``final``      last beat of the window
[34]       ``ack``        acknowledge or drop report, not bins
=========  =============  ===================================================

A bin beat carries two bins of one window. Each bin is 32-bit I in its low
half and 32-bit Q in its high half (bin 0 in ``bin_data[63:0]``, bin 1 in
``bin_data[127:64]``), two's complement, on the scale of the plain DFT sum
of the input samples. Bins leave in the FFT's bit-reversed order, and only
kept bins are sent. Every window sends exactly one final beat, when FFT
output position 2,047 passes the selector. The final beat carries the
window's last kept bins, or no bin at all when they have already left. Two
windows on one lane that follow each other without backpressure therefore
leave the lane with their final beats exactly 2,048 cycles apart. At the port
a final beat can be later by the cycles it waited at the egress behind
reports, and in ``ulrx_dual`` behind beats of the other lane. A lane whose
two-beat queue at the egress is full stalls as it does under backpressure.

An acknowledge beat has ``ack`` set, ``final``, ``valid0``, ``valid1``,
``index0`` and ``index1`` clear, and ``carrier`` set. Its ``bin_data`` holds:

=========  =============  ===================================================
Bits       Field          Meaning
=========  =============  ===================================================
[7:0]      ``sequence``   the packet's sequence number (0 for a drop report)
[11:8]     ``kind``       0 accepted, 1 offset out of range, 2 bad length,
                          3 reserved bit set or carrier not served, 8 to 12
                          window dropped (table above)
[15:12]    reserved       0
[31:16]    ``drops``      dropped windows since the last core reset,
                          wrapping at 65,536
[127:32]   reserved       0
=========  =============  ===================================================

A drop report also sets ``symbol`` and ``group`` of the dropped window, and
an acknowledge of a packet has both 0. The
``drops`` count includes the report's own drop. A packet cut by a new first
beat is refused with kind 2, and a packet with several faults gets the kind
of the first one in beat order. When a content fault (kind 1 or 3) and a
length fault are found at the same beat, the content fault's kind is given.

Acknowledges and drop reports wait for egress in one report queue of 16
entries for each served carrier (64 in ``ulrx``, 128 in ``ulrx_dual``). A
drop report is queued only while fewer than 3 entries for each served carrier
wait (12 or 24). Otherwise the drop is still counted in ``drops`` and its
report is lost. With C served carriers, up to 3C + 3 drop reports (15 or 27)
can wait at the port while ``bin_ready`` stays low.

You may have up to 12 configuration packets for each served carrier (48 in
``ulrx``, 96 in ``ulrx_dual``) whose acknowledge beat has not yet been
transferred on egress. Packets of any carrier count, refused and cut ones
included, but not a packet abandoned by a reset, which gets no acknowledge.
Within this bound the block never holds a configuration beat, so
acknowledges cannot stop sample beats however long ``bin_ready`` stays low. Beyond it, a configuration beat may be
held until acknowledges leave. It then waits at the head of the ingress FIFO,
the FIFO fills and ``s_axis_tready`` stays low for every carrier until the
beat is taken. No packet or acknowledge is lost.

Ordering and contention
-----------------------

* The beats of one window leave in order, the final beat last. In ``ulrx``
  windows leave one after another in issue order.
* In ``ulrx_dual`` two windows on different lanes overlap in time, and
  their beats interleave at the egress. While both lanes have a beat
  waiting, the egress takes one from each in turn. Which lane takes a window
  is not visible at the port, so the interleave of two windows is free, and
  a window can end before one issued ahead of it. Sort the beats by
  ``carrier``, ``symbol`` and ``group``.
* Acknowledges and drop reports go ahead of bin beats that are waiting in
  the same cycle. Their order among themselves is the order of their
  causes.
* A packet whose last beat is ahead of a start-of-symbol beat of its carrier
  in the stream applies at that start of symbol. Two packets before one
  start of symbol apply together, the later one's tables winning.
* The history writer and the lanes share the history banks. A read of one of
  a window's first two words wins over other reads, reads win over the
  writer, and in ``ulrx_dual`` lane 0 wins over lane 1 between reads of the
  same rank. A lost arbitration never leaves a streaming lane without a
  sample, and the bins are the same whatever the order of the reads.
* The scheduler issues at most one window in a cycle, so two windows that
  would start on one bank in the same cycle are issued one cycle apart.
* In ``ulrx_dual`` two windows of one carrier issued to the two lanes in
  consecutive cycles meet on one bank when the earlier window asks for its
  second word in the cycle in which the later one asks for its first, and
  both words lie in the same bank. Lane 0's read goes first and the other
  lane's read follows in the next cycle. Both windows are sent whole with
  their own samples. A streaming lane takes a waiting window 16 cycles
  before its current window ends, so the lost read costs it no input cycle
  and its final beats keep their spacing. An idle lane sends its window at
  most one cycle later than it would alone.

Resets
------

Each reset pin is synchronized into both clock domains, in assertion and in
release. The stream ports are closed from registers one cycle before the
logic behind them enters reset, and open one cycle after it leaves reset, so
no transfer is accepted or offered while that logic is in reset.

A beat that is offered but not taken when the egress port closes is
withdrawn. ``bin_valid`` falls, and ``bin_data`` and ``bin_tag`` keep the
beat for the next two ``core_clk`` cycles whatever ``bin_ready`` does.

=====================  ===================================================
Reset                  Effect
=====================  ===================================================
``core_rst_n`` alone   the core domain and the ingress FIFO are reset.
                       ``bin_valid`` falls and all windows, acknowledges and
                       configurations are lost. ``s_axis_tready`` is low while
                       the FIFO is in reset. Every carrier's stream restarts.
                       A beat accepted after ``core_rst_n`` falls, or still
                       in the ingress FIFO then, may or may not reach the
                       core. An acknowledge or drop report that such a beat
                       causes may leave until ``bin_valid`` falls.
``rx_rst_n`` alone     the ingress receiver and the ingress FIFO are reset,
                       and beats in the FIFO are lost. The core keeps running
                       and keeps every window already issued to a lane. Every
                       carrier's stream restarts and an open configuration
                       packet is abandoned without an acknowledge. Pending
                       and applied configurations are kept.
both                   everything is reset
=====================  ===================================================

``s_axis_tready`` is low from the fifth ``rx_clk`` edge after either pin
falls. The core domain and the FIFO's read side enter reset only after the
ingress port has closed, because the FIFO's write side signals its closing
across to ``core_clk``. ``bin_valid`` falls, and the core enters reset,
within five ``core_clk`` edges after the fifth ``rx_clk`` edge that follows
the fall of ``core_rst_n`` (13.8 ns at most), so ``bin_valid`` is low from
the sixth such ``core_clk`` edge. The FIFO's read side stops
taking entries as soon as the closing reaches it, before the write side's
pointer is cleared. A stream restart that an ingress reset
causes takes effect when the reset ends, and only once ``s_axis_tready`` has
risen again. The drop reports (kind 12) that it causes therefore leave after
that rise.

A reset pin must stay low for at least 32 ``rx_clk`` cycles (65.1 ns) with
both clocks running. After both pins are high, the first beat can be
accepted and the first egress beat offered within 16 ``rx_clk`` cycles.

Memory test
-----------

A rising edge on ``test_bist_start`` (synchronized inside) starts a March
C- test of every SRAM at the functional clock: the history banks and the
five delay-line memories of each lane, 13 SRAMs in ``ulrx`` and 26 in
``ulrx_dual``. ``test_bist_start`` must stay high, and low before it rises,
for at least two ``core_clk`` cycles. The block first stops issuing windows
and lets the lanes and egress finish every window already issued, then tests
the memories one at a time, and then restarts every carrier's stream. The
test begins only once every issued window has left on egress, so it waits
while ``bin_ready`` is held low. A rising edge while a test waits for the
lanes or runs is ignored. During the test ``s_axis_tready`` behaves as in
normal operation and sample beats are taken, but their samples are lost,
because every stream restarts when the test ends. ``test_bist_done`` and ``test_bist_fail`` fall at the
third or fourth ``core_clk`` edge after the rise of ``test_bist_start``,
before the test waits for the lanes, and ``test_bist_done`` rises at the
end. ``test_bist_fail`` and ``test_bist_fail_id`` then hold the result until
the next start. ``test_bist_fail_id`` is 0 while ``test_bist_fail`` is 0.
A core reset clears all three one ``core_clk`` edge after the core enters
reset (section "Resets"), so they are 0 from the seventh ``core_clk`` edge
after the fifth ``rx_clk`` edge that follows the fall of ``core_rst_n``, and
they stay 0 until the next start.

The history banks take the first 8 x ``LANES`` ids, each bank its own
number (2 x carrier + word parity). The five memories of lane l follow at
8 x ``LANES`` + 5 x l + s - 1, where s is the FFT stage of the delay line:

====================================  ==========  ==========================
Memory                                ``ulrx``    ``ulrx_dual``
====================================  ==========  ==========================
history bank 2 x carrier + parity     0 to 7      0 to 15
stage-1 delay line (256x128)          8           16 (lane 0), 21 (lane 1)
stage-2 delay line (256x64)           9           17, 22
stage-3 delay line (128x64)           10          18, 23
stage-4 delay line (register file)    11          19, 24
stage-5 delay line (register file)    12          20, 25
====================================  ==========  ==========================

The end of the test splits the ingress stream at one beat, the same for
every carrier. Every sample beat before it belongs to the old stream, and
that beat and every later one belong to the new stream. In the new stream
each carrier's sample count starts again at 0, so the first beat of a
carrier in the new stream holds its samples 0 and 1. Its windows are cut as
in section "Windows", and a window that reaches back before sample 0 is
dropped with kind 10.

The split is seen at the port relative to t_end, the ``core_clk`` edge at
which ``test_bist_done`` rises. A sample beat is accepted at the ``rx_clk``
edge at which ``s_axis_tvalid`` and ``s_axis_tready`` are high, and it
reaches the history writer 1 ``rx_clk`` cycle and 2 to 4 ``core_clk``
cycles later (3.45 to 4.87 ns, the last cycle being allowed for the
synchronizer). The writer counts into the new stream from the cycle that
begins at t_end. Within the bound on open packets (section "Egress
beats") no beat waits in the ingress FIFO at the end of a test, unless a
stream restarted (or an ingress reset ended) within 128 ``core_clk`` cycles
before t_end, so that a start of symbol waits for its drop reports (section
"Windows"). Without such a restart:

====================================  ======================================
Beat accepted                         Stream
====================================  ======================================
at or before t_end - 5.0 ns           old
after t_end - 5.0 ns and before       old or new, both must be accepted. At
t_end - 3.4 ns                        most one ``rx_clk`` edge falls here
at or after t_end - 3.4 ns            new
====================================  ======================================

After such a restart, a beat accepted from t_end - 46 ns (``ulrx``) or
t_end - 69 ns (``ulrx_dual``) on may fall in either stream. The bound adds
the longest wait of a held start of symbol (8C + 8 ``core_clk`` cycles) and
the drain of the 17 beats that the FIFO and its output register then hold to
the 5.0 ns of the table.

A window of the old stream is either sent whole with its own samples
before ``test_bist_done`` rises, or dropped and counted in ``drops``. None
of its bins leaves after the rise, and no window is ever sent with samples
of another stream. A dropped window of the old stream has one of these
kinds:

========  ================================================================
Kind      Cause
========  ================================================================
8, 9, 11  as in normal operation (section "Windows"), while the test waits
          for the lanes or runs
10        it reaches back before the start of the old stream. If its start
          of symbol was accepted after t_end - 5.6 ns, kind 12 is also
          correct
12        any other window of the old stream that was not sent. This
          includes the windows of a start of symbol among the last beats of
          the old stream, whose arming meets the restart
========  ================================================================

The reports of kind 12 that the end of the test causes leave after the rise
of ``test_bist_done``. As for
every drop, a report can be lost while the drop share is full (section
"Egress beats"), and the drop is still counted.

Scan
----

In scan shift ``test_mode`` and ``test_scan_en`` are 1, both clocks run at
200 MHz and every clock gate is open. There are 32 chains from
``test_scan_in[i]`` to ``test_scan_out[i]``. Chain 0 holds the ``rx_clk``
flip-flops and chains 1 to 31 the ``core_clk`` flip-flops. The first stages
of synchronizers are not in a chain. In functional operation ``test_mode``
and ``test_scan_en`` must be 0, and ``test_scan_out`` shows the last
flip-flop of each chain and must be ignored.
