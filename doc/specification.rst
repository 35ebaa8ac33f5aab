Micrometer-ULRX specification
=============================

Micrometer-ULRX turns the uplink sample streams of up to eight 40 MHz beam
carriers (61.44 Msps, 30 kHz subcarriers) into frequency-domain bins for
channel estimation. It keeps the last 4,096 samples of each carrier, cuts one
2,048-sample window per (carrier, group) and symbol out of that history,
transforms it in one of ``LANES`` FFT lanes, keeps the group's bins of the
used band, removes the window's linear phase and sends the bins on egress.
The ports, packet formats and reset behaviour are given in the interface
specification. This page gives the numeric scheme and the units.

Builds
------

One RTL gives two builds. ``LANES`` sets the number of FFT lanes, and with it
the served carriers C = 4 x ``LANES`` and the history banks 8 x ``LANES``.
The build sets it by the define ``ULRX_LANES``, which the top level takes as
1 when it is absent. The ports are the same in both builds.

=============  =========  ========  =============  =====  ==========================================
Build          ``LANES``  Carriers  History banks  SRAMs  Synthesis
=============  =========  ========  =============  =====  ==========================================
``ulrx``       1          0 to 3    8              13     68,590 cells (run r12)
``ulrx_dual``  2          0 to 7    16             26     133,134 cells, 35,030 registers (first
                                                          synthesis of ``ulrx_dual``)
=============  =========  ========  =============  =====  ==========================================

``ulrx`` is the released build. When ``LANES`` was chosen, one lane came
nearest the specification's estimate of 85,000 cells (run record "First
synthesis and the choice of LANES"). ``ulrx_dual`` serves all eight carriers
of an instance, as the chip's plan of four instances needs. Its first
synthesis took the RTL of release 1.0 with ``LANES`` = 2, and its figures in
these documents are derived from that synthesis until a layout of it is
measured.

Data flow
---------

.. code-block:: text

   s_axis -> ingress_rx -> ingress_fifo -+-> config_store ---------------+
                (rx_clk)    (async)      |                               |
                                         +-> history_writer -> 8 x LANES history_bank
                                                  |                  |
                                           window_scheduler   history_crossbar
                                                  |                  |
                                                  +----> fft_lane x LANES -> egress_mux -> bin_*

================================  ============  =====================================================
Unit                              Clock         Function
================================  ============  =====================================================
``ingress_rx``                    rx_clk        accepts beats, writes the ingress FIFO
``ingress_fifo``                  both          16-beat asynchronous FIFO, Gray pointers
``config_store``                  core_clk      parses packets, keeps three sets per carrier, queues acknowledges
``history_writer``                core_clk      packs 8 samples into a word, writes it, tracks symbols and segment exponents
``history_bank`` (8 x LANES)      core_clk      ``sram_256x256`` with the memory test input multiplexer
``window_scheduler``              core_clk      arms, releases, queues, drops and issues windows
``history_crossbar``              core_clk      arbitrates the banks and returns each lane's read word
``fft_lane`` (``LANES``)          core_clk      reader, FFT, selector, rotator, beat packer
``egress_mux``                    core_clk      merges lanes and acknowledges onto ``bin_*``
``mbist_controller``              core_clk      March C- over all 13 or 26 SRAMs
================================  ============  =====================================================

The table below gives the sizes that ``LANES`` sets. Every other size is the
same in both builds.

=======================================  ===============  ========  =============
Size                                     RTL              ``ulrx``  ``ulrx_dual``
=======================================  ===============  ========  =============
served carriers C                        4 x ``LANES``    4         8
history banks                            2C               8         16
configuration sets, pending and applied  C and 2C         4 and 8   8 and 16
report queue entries                     16C              64        128
scheduler window slots                   8C               32        64
scheduler release queue entries          8C               32        64
lanes                                    ``LANES``        1         2
delay-line SRAMs                         5 x ``LANES``    5         10
egress lane queues (two beats each)      ``LANES``        1         2
memories under test                      2C + 5 x LANES   13        26
=======================================  ===============  ========  =============

History
-------

Each carrier has a 20-bit sample counter that is cleared by a core reset
and by the end of a memory test, and counts every sample written. When an
ingress reset ends, every carrier's counter moves up to the next multiple of
64 and its partial word is discarded, because beats in the FIFO were lost.
The restarted stream then begins on a segment boundary, and no segment holds
samples from both sides of the restart. The writer reports these restarts
one carrier a cycle and takes no sample beat until all are reported, so that
a start of symbol of the restarted stream never arms before or with its
carrier's restart. Sample s
(the counter value when it was written) lives at address a = s mod 4,096.
Word w = s / 8 (absolute, rounded down) holds samples 8w to 8w + 7, sample j
of the word in bits [32j+31:32j] as Q in the upper and I in the lower 16
bits. Word w lives in bank 2c + (w mod 2) at row (w / 2) mod 256. A carrier's
last 512 words are therefore held, and writing word w overwrites word
w - 512.

At the end of a memory test the writer clears every counter in the cycle in
which ``bist_end`` is high. The beat that it takes in that cycle is the
first of the new stream, at count 0, and a beat still held in stage 1 is
dropped. A start of symbol taken in one of the two cycles before is counted
in the old stream, but it reaches the scheduler's arming in the cycle of the
restart or one cycle after it (section "Window scheduler").

The writer keeps a partial word per carrier and writes a word when its eighth
sample arrives. It also keeps, for every 64-sample segment (samples 64m to
64m + 63), the segment exponent (see "Block exponent"), and the segment
exponents of the last eight completed segments of each carrier.

Windows
-------

For symbol n of carrier c with first sample S, the window of group g starts
at sample s0 = S + CP + offset(g) and ends at s0 + 2,047. It is armed at the
start of symbol when g has at least one RB in the map that applies there.
It is released when the last segment that holds one of its samples is
complete, that is when the word that holds that segment's last sample is
written, and then joins the release queue. The release thus waits up to 63
samples after the window's last sample, so that its exponent covers whole
segments. Because all windows have one
length and all carriers one sample rate, release order is deadline order,
so the queue is first in, first out.

A window is dropped (interface specification, section "Windows") at these
points:

* before start: at arming, when s0 lies before the sample R at which the
  carrier's stream last started. Each carrier keeps R and a flag that is set
  at the restart and cleared when the first symbol after it arms (a symbol
  cut by a restart leaves it set). A later symbol of the stream starts at
  least 2,192 samples after that one, and a window starts at most 368
  samples before its symbol (offset -512, CP 144), so none of its windows
  reaches back before R. Only while the flag is set are windows compared
  with R, as (s0 - R) mod 2^20 >= 2^19, so the counter's wrap-around never
  drops a window;
* deadline: when the writer writes, or holds ready to write, a word of the
  carrier at least 512 words past the window's first word (word s0 / 8)
  while the window is not issued. The word that the writer holds is judged
  too, because it may be written in the issue cycle and a lane shows a new
  window to the overtaken test only in the cycle after it takes the issue;
* overtaken: when the writer writes a word of the carrier at least 512 words
  past the next word that the window's lane has not fetched yet;
* expired: when the carrier's symbol n + 2 starts while the window is not
  issued. The configuration store writes symbol n + 2's set in the cycle in
  which the writer reports its start, so the candidate counts a symbol as
  started from its first arming stage on. A window that is still in its slot
  when symbol n + 2 arms that slot is dropped there;
* restart: when the carrier's stream restarts while the window is armed or
  queued.

Each window is dropped at exactly one of these points, and its report gives
that point's kind.

Both tests take the difference of the two word numbers modulo 2^17 and
fire for 512 to 65,535, not only for 512. The end of an ingress reset moves
the writer on to the next segment boundary, so it can skip up to seven
words, and a test for equality would then miss a window whose unread words
are being overwritten.

An overtaken window stays in its lane until all its 2,048 input slots have
passed, fed with zeros, and none of its outputs is sent. The lane is
therefore never out of step.

Block exponent
--------------

Every window is scaled by one exponent, chosen at release. The peak of a
segment is the largest of the magnitudes of I and Q over its 64 samples (the
magnitude of -32,768 is 32,768). The window's peak is the largest segment peak over all segments that
hold at least one of its samples, so up to 33 segments. The exponent e is the
largest integer in -1 to 14 for which peak x 2^e <= 16,383, and -1 when
the peak exceeds 16,383. A peak of 0 gives 14. It is carried as the 4-bit
field e + 1.

Numeric scheme
--------------

All FFT data are 16-bit two's complement I and Q. The scheme is exact: the
RTL, the reference model and the testbench's model give the same bits.

``rnd(v, n)`` is (v + 2^(n-1)) >> n with an arithmetic shift, for n >= 1.

Input scaling
    x[i] = s[i] x 2^e for e >= 0, and rnd(s[i], 1) for e = -1, for each of
    I and Q, where s[0..2047] are the window's samples in time order. The
    bound on the peak keeps every value of every stage within 16 bits.

Butterflies
    Every butterfly halves: u' = rnd(u + v, 1), v' = rnd(u - v, 1), on I and
    Q separately.

Multiplication by -j
    (r, i) becomes (i, -r). It is exact.

Twiddle factors
    W(m) = wr(m) - j ws(m), with wr(m) = floor(32,767 cos(2 pi m / 2,048) +
    0.5) and ws(m) = floor(32,767 sin(2 pi m / 2,048) + 0.5), for m = 0 to
    2,047. The product z W(m) is (rnd(zr wr + zi ws, 15), rnd(zi wr - zr ws,
    15)), with the sums formed exactly.

Transform
    The FFT is the radix-2^2 decimation-in-frequency algorithm below, on the
    array x of 2,048 complex values, for pairs j = 1 to 5 with M = 2,048 /
    4^(j-1) and every block of M values starting at B:

    1. Stage 2j-1: for n = 0 to M/2 - 1, butterfly x[B+n] and x[B+n+M/2].
    2. Stage 2j: for each half H = B and B + M/2, for n = 0 to M/4 - 1,
       multiply x[H+n+M/4] by -j when H = B + M/2, then butterfly x[H+n]
       and x[H+n+M/4].
    3. Twiddle: for q = 0 to 3 and n = 0 to M/4 - 1, multiply
       x[B + q M/4 + n] by W(n t(q) 2,048/M), where t = (0, 2, 1, 3).
       Values with n t(q) = 0 are left as they are.

    Stage 11 then butterflies x[2p] and x[2p+1] for p = 0 to 1,023. After
    it, position p holds bin b = bitrev11(p), scaled by 2^e / 2,048. The
    lane streams positions in order p = 0, 1, ..., 2,047.

Selector
    Bin b has the signed subcarrier index k = b for b < 1,024, else b -
    2,048. It is kept when -636 <= k <= 635 and RB (k + 636) / 12 (rounded
    down) belongs to the window's group in its symbol's map.

Rotator
    The phase is ph = (step x k) mod 65,536 for the window's group step.
    The rotation index is r = ph / 64 (rounded down, 0 to 1,023), with
    c(r) = floor(32,767 cos(2 pi r / 1,024) + 0.5) and s(r) = floor(32,767
    sin(2 pi r / 1,024) + 0.5). The rotated bin y = X (c - j s) is
    (rnd(Xr c + Xi s, 15), rnd(Xi c - Xr s, 15)).

Output scale
    The sent bin is y x 2^(11-e) for e <= 11, and rnd(y, e - 11) for e > 11,
    on I and Q, sign-extended to 32 bits. This is the DFT sum of the input
    samples on their own scale.

Twiddle and rotation tables are computed by ``model/tables.py``, which also
writes the table modules of the RTL.

Beat packing
    A lane gathers its kept bins in pairs, in position order. A beat is sent
    when two bins are gathered, and at position 2,047, which sends the final
    beat with the bins still gathered. A group holds whole RBs of 12 bins,
    so the final beat carries two bins when RB 52 (k = -12 to -1, which
    holds position 2,047) is in the group, and none otherwise. The index and
    data fields of an absent bin are 0.

Lanes
-----

A lane takes one window per 2,048 cycles. ``ulrx`` has one lane
(``u_lane0``) and ``ulrx_dual`` two (``u_lane0`` and ``g_lane1.u_lane1``).
Each lane has its own five delay-line SRAMs, and the lanes share the
crossbar, the scheduler and the egress. A lane has four parts.

Reader
    fetches the window's words from the history through the crossbar and
    presents one sample a cycle. It asks for a word whenever fewer than three
    of its words are held, asked for or on their way, so it stays up to three
    words ahead of the funnel, which uses one word in eight cycles. A read
    that loses arbitration is asked again in the next cycle. A window may
    start at any sample, so a two-word funnel selects it.

FFT
    11 stages. The delay lines of stages 1 to 3 (1,024, 512 and 256 samples)
    are single-port SRAMs accessed through words of four, two and two
    samples, those of stages 4 and 5 (128 and 64 samples) are 1R1W register
    files, and the rest are flip-flops. Twiddle multipliers follow stages 2,
    4, 6, 8 and 10.

    A delay-line memory is enabled only while its lane holds a window and is
    not stalled, or when the memory test selects it. It is never enabled in a
    cycle in which the lane's logic is in reset. Each word holds its samples
    for one pass through the delay line, so between two reads of a word the
    word is written, counted from the last reset or memory test.
    The memory test also writes a word before each read of it, but it holds
    its last read of the last memory (the stage-5 delay line of the last
    lane) for the four cycles in which it drains.

Selector and rotator
    as in the numeric scheme. The lane copies its window's RB mask (106 bits,
    RB r set when it belongs to the window's group) and phase step at issue.

Beat packer
    gathers kept bins into beats with their tag.

Latency from the issue of a window to its first sample in the FFT input
register is at most 4 cycles when no other request meets it in the
crossbar. A lane with a window streaming is ready for the next one when 16
input slots of the current window are left, so a window waiting in the
scheduler is issued then, and the lane starts it in the cycle after the
previous window's last sample with no idle input cycle. The lane stalls as a
whole while its egress queue is full.

Window scheduler
----------------

The scheduler keeps eight window slots per served carrier, one for each group
of the carrier's last two symbols. A slot is armed at the start of symbol,
queued at release and freed at issue or drop. Symbol n + 2 arms the slots of
symbol n again, which is why a window that is not issued by then expires.

A restart of a carrier takes precedence over an arming of that carrier in
the same cycle. The arming symbol's slots stay free, and its windows are
dropped with kind 12, except those that the stream start check drops with
kind 10. The restart at the end of a memory test (``restart_all``) also
catches the start of symbol that stands in the first arming stage in its
cycle, because the writer took it in the old stream. That symbol arms in
the next cycle with its slots left free, and every group with RBs is
dropped with kind 12, without the stream start check. These drops are kept
in a record of one symbol per carrier, apart from the restart's slot
records, because the arming symbol reuses the slots of symbol n - 2, whose
windows the same restart may record.

Drops wait in records until the report path takes them, one a cycle:

=====================  ==============================================  ======
Record                 Contents, per served carrier                    Kind
=====================  ==============================================  ======
restart (two)          the occupied slots at a restart, and the         12
                       symbol of each parity
cut                    the groups of an arming cut by a restart, and   12
                       its symbol
before start           the groups of an arming that reach back before  10
                       the stream's start, and its symbol
expired                the windows still in the slots that an arming   11
                       takes again, and their symbol
=====================  ==============================================  ======

A record must never take a second drop before the first is reported, since
the two would merge into one report. The writer therefore holds a start of
symbol at the head of the ingress FIFO while its carrier has a start in the
two arming stages or a drop in any record. Between two armings of a carrier
only restarts can record, and the first restart already frees every slot,
so a second one finds slots occupied only after the arming that was under
way. The second restart record takes those. A restart or an arming also
purges the windows that leave their slots from the release queue, its head
and the candidate register, since the records report them, so no stale
entry ever reaches the candidate.

Released windows wait in a release queue of 8C entries. One entry holds the
windows of one carrier and symbol that one history write released, up to
four groups, and they leave it in group order. A restart of the carrier
clears the groups of its entries, and an arming clears those of the entries
of its carrier and slot parity. The queue is first in, first
out, which is deadline order. Its depth covers every window released within
one deadline, because one carrier releases at most eight entries in that
time. The head moves into a candidate register, where it is judged against
its deadline, its expiry and its carrier's restarts, and it then issues or
drops in the next cycle at the earliest. The candidate is judged, and issued
or dropped, in one cycle, and its mask and step are read from the store in
that cycle. A restart of its carrier in the same cycle excludes it from the
judgement, and the arming of its slot's next symbol drops it as expired, so
a window is never both issued and recorded. The lane takes
the issue in the next cycle and shows the window to the overtaken test in
the cycle after, when the writer's report of a write made in the cycle
after the issue reaches the test.

The scheduler issues at most one window a cycle, to a ready lane, lane 0
first. With two lanes two windows are thus never issued in the same cycle,
and two windows that would start on one bank in the same cycle are issued a
cycle apart. The crossbar then orders their first words (section "History
crossbar"). A lane stays ready until it takes an issue, because the
scheduler registers its decision.

Throughput and deadlines
------------------------

At 1.41 GHz a carrier's sample lasts 22.95 core cycles, so a symbol of 2,192
samples lasts about 50,300 cycles (2,224 samples, about 51,040) and 2,048
samples about 47,000 cycles. Every served carrier has up to four groups, so
each lane is given 16 windows a symbol in both builds:

===========================================  =====================  =====================
Figure                                       ``ulrx``               ``ulrx_dual``
===========================================  =====================  =====================
windows a symbol at full load                4 x 4 = 16             8 x 4 = 32
lane cycles a symbol, each lane              16 x 2,048 = 32,768    32 x 2,048 / 2 = 32,768
load in a 50,300-cycle symbol                65 %                   65 %
===========================================  =====================  =====================

A window must be issued before its first word is overwritten, and before
its carrier's symbol n + 2 starts. The window is released once the segment
that holds its last sample is complete, and its first word is overwritten
when the writer reaches 512 words past it. That is 1,992 to 2,056 samples
after the release, depending on where the window starts within its segment,
so at least 1,992 samples (45,715 cycles). Both deadlines follow from the offset range of -512 to
+511 samples and the release order. Here a run is a stretch of time in
which the lanes are busy without a break.

* Two releases of one (carrier, group) lie at least 2,192 - 1,023 - 63 =
  1,106 samples (25,380 cycles) apart, where 1,023 is the largest step of
  the offset and 63 the spread of a release within its segment. Three lie
  at least 2 x 2,192 - 1,023 - 63 = 3,298 samples (75,690 cycles) apart.
  Within 3,298 samples each lane is given at most 32 windows (65,536
  cycles), so a run ends before 3,298 samples pass and holds at most two
  windows of each (carrier, group).
* A window released within 1,106 samples of the start of its run has at
  most one window of each (carrier, group) ahead of it, and starts at most
  15 x 2,048 = 30,720 cycles after its release.
* A later window has at most 32 windows a lane ahead of it or with it, and
  starts at most 31 x 2,048 - 25,380 = 38,110 cycles after its release.

A window is issued no later than it starts, so the bounds hold for its
issue. Both lie below the 45,715 cycles after which the first word is
overwritten. Release order is therefore not exactly deadline order, which
can differ by up to 64 samples, and this does not matter: the scheduler
tests each window against its carrier's last written word when the window
comes up for issue, wherever it stood in the queue. A window of symbol n with offset o is released at most
144 + o + 2,047 + 63 samples after its symbol starts, and symbol n + 2
starts at least 4,384 samples after it. That leaves 2,130 - o samples, and
1,619 samples (37,150 cycles) at o = +511. In symbol 0 the cyclic prefix
and the symbol are both 32 samples longer, which leaves the same gap.

The 38,110-cycle bound is too coarse for o = +511. A second window of the
same carrier needs an offset step of more than 1,023 samples unless the run
began more than 1,618 + o samples before the release, and in that case the
window has at least 22,500 cycles to spare. Otherwise only the other
carriers add second windows. With two lanes at most 7 x 4 x 2 + 4 = 60
windows come before it or with it, so it starts at most
29 x 2,048 - 25,380 = 34,010 cycles after its release. With one lane the
count is 3 x 4 x 2 + 4 = 28, the bound 27 x 2,048 - 25,380 = 29,910 cycles,
and the first case's 30,720 cycles is the larger.

===============================================  ==========  =============
Figure (cycles)                                  ``ulrx``    ``ulrx_dual``
===============================================  ==========  =============
longest time from release to start               38,110      38,110
first word overwritten, at least                 45,715      45,715
longest time from release to start, o = +511     30,720      34,010
symbol n + 2 starts, at least, o = +511          37,150      37,150
least spare before expiry                        6,430       3,140
===============================================  ==========  =============

At full load every window of symbol n is therefore issued before symbol
n + 2 starts, and a window misses a deadline only when egress backpressure
or a memory test holds the lanes.

History crossbar
----------------

The crossbar connects the 2C banks to the ``LANES`` read ports and the
writer. Each cycle a bank takes one request, in this order:

1. a read of one of a window's first two words,
2. any other read,
3. the writer's word.

Lane 0 wins between two reads of the same rank. A write that loses waits in
the writer's word register, and the writer stops taking sample beats while a
second word would have to wait. With one lane only the writer can lose.

Two windows of one carrier issued to the two lanes in consecutive cycles can
ask one bank for first words in the same cycle, the earlier window for its
second word and the later one for its first. The lane that loses asks again
in the next cycle, when the winner has moved on to the carrier's other bank,
so its word arrives one cycle later. A streaming lane took the issue about
16 input slots before it needs the new window's first sample, and loses no
input cycle. An idle lane can take 5 cycles from issue to the first sample
in the FFT instead of 4. A streaming read that loses is covered by the
reader's three words in hand.

A bank is enabled only in a cycle in which the crossbar grants it to a read
or to the writer's word, or in which the memory test selects it. It is never
enabled in a cycle in which the crossbar and the memory test controller are
in reset. A lane reads each word of a window once, and a word twice in a row
only when it is the last word of one window and the first of the next. One
row of a bank is therefore read in at most 2 x ``LANES`` consecutive cycles.

Read data return to each lane through an AND-OR tree with registered one-hot
selects. The two banks of a carrier join in the channel between them. With
two lanes the north and south pairs of a column (carriers c and c + 4) join
next, in the band. Columns 0 and 1 then join west of the middle and columns 2
and 3 east of it, and the two halves join at the lane's capture register.
Every bank output thus drives one AND-OR input per lane.

Egress
------

The egress merges the report queue and the lanes onto ``bin_*``. Each lane
writes its beats into a two-beat queue of its own and stalls while the queue
is full. The output stage takes one beat in each cycle in which it has room:
a report when one waits, and a lane beat otherwise. With two lanes the lanes
take turns, one beat each, while both queues hold a beat, and a lane with an
empty queue passes its turn. Only the output stage, a head and a spare
register, sees ``bin_ready``.

Configuration store
-------------------

The configuration store parses configuration packets, keeps three sets per
served carrier and answers every packet with an acknowledge. The pending set
holds what accepted packets have written: offsets (40 bits), group flags (4),
RB map (212) and phase steps (64). At each start of symbol the carrier's
offsets and group flags go to the scheduler, which keeps them in the
symbol's window slots, and its map and steps are copied into the older of
two applied sets (276 bits each). That is 872 bits a carrier, 3,488 in
``ulrx`` and 6,976 in ``ulrx_dual``.

Acknowledges and the drop reports of the scheduler wait in one report queue,
so they leave in the order of their causes. The queue has 16C entries (64 in
``ulrx``, 128 in ``ulrx_dual``). Each entry is a 14-bit register behind its
own clock gate.

==============  ================================================================
Entry           Fields from bit 13 down
==============  ================================================================
acknowledge     0, kind (2 bits), sequence (8), carrier (3)
drop report     1, kind - 8 (3 bits), 0, symbol (4), group (2), carrier (3)
==============  ================================================================

In one cycle the store can push one drop report and two acknowledges, the
second when a one-beat packet cuts an open one. They are pushed in that
order, registered, and written into the queue in the next cycle. The head is
fetched into a register one beat ahead of the output beat, so the wide read
multiplexer ends at a register and not at the drop count. The store takes
every drop report that the scheduler offers (``drop_ready`` is held high), so
the scheduler's own report records do not back up. Its queue of drops judged
at the head never holds more than one entry, and the scheduler has no signal
for a lost drop. A drop whose report is not queued is counted at once, and a
queued one when its entry becomes the output beat.

A count W covers every entry from its push until it becomes the output beat.
Two registered flags follow W for the next cycle:

* the room flag (``config_ready``) is high while W <= 16C - 3, which leaves
  space for three pushes;
* the drop share is open while W < 3C, and a drop report is queued only then.

The size follows from the bound of the interface specification (section
"Egress beats") on packets that wait for their acknowledge. Let A be the
acknowledges in W and D the drop reports. The bound gives A <= 12C. A drop
report is pushed only in a cycle that begins with W <= 3C - 1, so D <= 3C at
the end of that cycle, and acknowledges pushed later do not raise D. Hence
W <= 15C at all times. Because 15C <= 16C - 3 for C >= 3, the room flag does
not fall within the bound, and configuration beats are never held.

=============  ==========  ==========  ==========  ==============  ==========
Build          Entries     Drop share  Bound on A  Largest W       Room limit
=============  ==========  ==========  ==========  ==============  ==========
``ulrx``       64          12          48          60              61
``ulrx_dual``  128         24          96          120             125
=============  ==========  ==========  ==========  ==============  ==========

Beyond the bound W can pass the room limit. The room flag then falls and
configuration beats wait in the ingress FIFO until acknowledges leave. No
drop report can be queued while that lasts, because W is above the share.

Unit connections
----------------

The units connect by these signals. Widths are in brackets. All are
registered outputs unless the table says combinational.

Ingress FIFO to core
    ``beat_valid``, ``beat_data[73:0]`` = {tlast, tuser[8:0], tdata[63:0]},
    and ``beat_ready`` from the core, which pops a beat when valid and ready
    are high together. ``beat_ready`` is the ready of ``config_store`` for
    configuration beats and of ``history_writer`` for sample beats.

``history_writer`` to ``window_scheduler`` and ``config_store``
    ``symbol_valid``, ``symbol_carrier[2:0]``, ``symbol_number[3:0]``,
    ``symbol_sample[19:0]`` (S), one cycle after the start-of-symbol beat is
    accepted. ``write_valid``, ``write_carrier[2:0]``, ``write_word[16:0]``
    in the cycle in which a word is written. ``segment_valid``,
    ``segment_carrier[2:0]``, ``segment_index[13:0]``,
    ``segment_exponent[3:0]`` when a segment completes. ``restart_valid``,
    ``restart_carrier[2:0]``, ``restart_sample[19:0]`` when a stream
    restarts, with ``restart_all`` for a restart of every carrier. A start
    of symbol off the spacing is judged in the cycle of its ``symbol_valid``,
    and its restart follows one cycle later, while the symbol is in the
    first arming stage, even when stage 1 then holds the beat for its bank.
    The symbol therefore arms in the new stream.

``config_store`` to ``window_scheduler``
    at ``symbol_valid``, one cycle later: ``applied_offsets[39:0]`` (four
    10-bit offsets), ``applied_groups[3:0]`` (group has RBs) and
    ``applied_set`` (which of the carrier's two applied sets the symbol
    uses). A read port for issue: ``lookup_carrier[2:0]``, ``lookup_set``,
    ``lookup_group[1:0]`` in, ``lookup_mask[105:0]`` and ``lookup_step[15:0]``
    out one cycle later.

``window_scheduler`` to lane l
    ``issue_valid``, ``issue_carrier[2:0]``, ``issue_group[1:0]``,
    ``issue_symbol[3:0]``, ``issue_start[19:0]`` (s0),
    ``issue_exponent[3:0]``, ``issue_mask[105:0]``, ``issue_step[15:0]``.
    The lane gives ``lane_ready`` (it accepts an issue this cycle) and
    ``lane_idle`` (no window in the lane). Once high, ``lane_ready`` stays
    high until the lane takes an issue, because the scheduler registers its
    decision. A window issued at least 16 cycles before the current window's
    last input slot starts with no idle input cycle. ``next_word`` moves on
    when a read of it is granted. The scheduler drives ``kill``
    for an overtaken window, comparing each write with the lane's
    ``next_carrier[2:0]``, ``next_word[16:0]`` and ``next_active``.

Lane l to ``history_crossbar``
    ``read_request``, ``read_first`` (one of a window's first two words),
    ``read_bank[3:0]``, ``read_row[7:0]``. The crossbar answers
    ``read_grant`` in the same cycle (combinational) and ``read_data[255:0]``
    in the next cycle (combinational from the bank outputs, to be captured
    by the lane at the end of that cycle).

The crossbar drives each bank's enable, write, row and the shared write
data combinationally from the registered requests of the lanes and the
writer, through its arbitration. The bank samples them at the end of the
grant cycle, and its word reaches the lane's capture register at the end of
the next cycle. The SRAM clock pins are therefore taken from the tree ahead
of the register leaves, to give the 50 ps input hold (see the floorplan
document, section "SRAM clock advance").

``history_writer`` to ``history_crossbar``
    ``bank_write_request``, ``bank_write_bank[3:0]``, ``bank_write_row[7:0]``,
    ``bank_write_data[255:0]`` held until ``bank_write_grant`` (same cycle).

Lane l to ``egress_mux``
    ``lane_beat_valid``, ``lane_beat_data[127:0]``, ``lane_beat_tag[34:0]``,
    ``lane_beat_ready``. Drop reports and acknowledges reach the egress as
    ``report_valid``, ``report_data[127:0]``, ``report_tag[34:0]`` and
    ``report_ready`` from a queue in ``config_store`` that both the store
    and the scheduler write.

Memory test
    ``mbist_controller`` raises ``bist_request``. The scheduler stops
    issuing, and ``bist_grant`` rises when every lane reports ``lane_idle``
    and the egress queues are empty. The controller then drives
    ``bist_enable``, ``bist_memory[4:0]``, ``bist_address[7:0]``,
    ``bist_write``, ``bist_data`` (a data background bit, replicated) to the
    memories, whose wrappers select these over their functional inputs,
    and compares the read data that the history crossbar (for the banks,
    through lane 0's read path) or the lane returns. ``bist_end`` then
    restarts every carrier's stream (sections "History" and "Window
    scheduler").

Quantization
------------

The reference model measures the signal-to-quantization-noise ratio (SQNR)
of the sent bins against a double-precision DFT of the same 16-bit samples.
Every window keeps all 106 RBs, so the figures cover the 1,272 bins of the
used band. The SQNR is the band's signal energy over its error energy,
summed over 64 windows, each with its own exponent from the block exponent
rule. Before the rotator, the FFT output is put on the output scale without
rotation. After it, the sent bins are compared with the DFT rotated by
exactly 2 pi x step x k / 65,536, with a random step for every window. You
can repeat a row by running its command in the top folder of the
repository.

==================  ========  =======  =======  ================================================================
Input               Exponent  Before   After    Command
==================  ========  =======  =======  ================================================================
random, full scale  -1        48.3 dB  45.5 dB  ``python3 model/ulrx_model.py --sqnr full --windows 64 --seed 1``
random, -20 dB      2         46.4 dB  44.3 dB  ``python3 model/ulrx_model.py --sqnr m20 --windows 64 --seed 1``
random, -40 dB      5         44.5 dB  42.9 dB  ``python3 model/ulrx_model.py --sqnr m40 --windows 64 --seed 1``
single tone         0         61.3 dB  49.1 dB  ``python3 model/ulrx_model.py --sqnr tone --windows 64 --seed 1``
==================  ========  =======  =======  ================================================================

Random input is uniform over the full 16-bit range, or over -3,277 to
3,276 and -328 to 327 for -20 dB and -40 dB, on I and Q independently. The
tone sits on a random bin of the used band with amplitude 16,383 and a
random phase. The block exponent holds the SQNR within 4 dB over the 40 dB
of input level. The loss that remains comes from the window's peak landing
anywhere between 8,192 and 16,383 after scaling. The rotator costs about
2 dB on random input and 12 dB on a tone. Its 1,024-entry table rounds the
phase down to a multiple of 2 pi / 1,024, so a strong bin carries a phase
error of up to 6.1 mrad.

``python3 model/ulrx_model.py --selftest`` checks the transform against the
DFT for these and harder inputs (an impulse, all samples at -32,768, a
full-scale square tone) and checks that no value leaves 16 bits.
