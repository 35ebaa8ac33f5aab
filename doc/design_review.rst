Micrometer-ULRX design review
=============================

The plan was reviewed against the requirements by working concrete cases
through it, and then fixed. Rows 1 to 16 come from the first reading of the
plan and rows 17 to 22 from a second reading of the fixed plan. Rows 23 to
28 come from a reading of the two-lane plan of ``ulrx_dual`` (``LANES`` =
2, carriers 0 to 7, 26 SRAMs) against the requirements alone, and rows 29
to 33 from a reading of its changed floorplan (the lanes' delay lines beside
the VSS bump rows, run r18), which found no serious fault. Rows 34 to 42
come from a reading of the changed reset order and window drop rules
(interface specification, sections "Resets" and "Windows") against the
requirements, the interface specification and the specification alone,
without the RTL. Every fix is
part of the specification, the interface specification or the floorplan,
clocking and power document. The runs named below are runs of the top-level
testbench or of the layout flow. Rows 1 to 22 were found on the plan of the
released build ``ulrx`` (``LANES`` = 1), and where they concern two lanes
their fix says how each build meets them.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 36 23

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - Offsets of +1,000 to +1,023 and a packet every symbol: the last
       windows of symbol n start after symbol n + 2's configuration
       applies and are selected and rotated with it.
     - serious
     - Every window uses its own symbol's configuration. The store keeps the
       pending set and the last two applied sets, offsets are bounded (row 4)
       and the lane copies mask and step at issue. The store writes symbol
       n + 2's set in the cycle in which the writer reports its start, so
       the candidate counts n + 2 as started from its first arming stage,
       and a window still in its slot when n + 2 arms is dropped there.
     - offsets run (offsets at +511, a packet every symbol, late starts,
       bins against the model); queues run (expiry race: the start of
       symbol n + 2 held back 7 to 11 ``rx_clk`` cycles, each window sent
       with its own map and step or dropped with kind 11)
   * - 2
     - Two windows of one carrier issued to both lanes 16 samples apart
       want one bank in the same cycle, and the loser stalls all SDF stages.
     - serious
     - One-word look-ahead register per lane, priority first two words over
       streaming reads over writes, and two windows that would start on one
       bank in one cycle are issued a cycle apart. With one lane no second
       lane reads, so the case cannot arise. The look-ahead and the priority
       still order a new window's first words against the writer.
     - backlog run, collision part (starts 16 apart, offsets 0 to 7), and
       the lane unit test's no-idle assertion
   * - 3
     - Stages at the middle with their SRAMs 180 to 290 um away put about
       1,650 every-cycle loop wires into the band beside the crossbar.
     - serious
     - Each FFT stage sits beside its own SRAM, in three columns west of
       the keep-out. Only the 32-bit sample stream crosses, one cycle over
       about 90 um from the funnel to stage 1.
     - placed run r02 (congestion map, lane paths)
   * - 4
     - All 32 groups step from +1,023 to -1,024 between two symbols:
       64 windows release within 145 samples and 14 are dropped.
     - serious
     - Offsets limited to -512 to +511, so the largest step is 1,023.
       Out-of-range packets are refused with kind 1.
     - offsets run (every group steps +511 to -512, no window missed) and
       config run (+512 refused)
   * - 5
     - ``core_rst_n`` alone with a beat every ``rx_clk`` cycle: 2 to 3 beats
       enter a FIFO whose read side is in reset, and the pointers disagree.
     - serious
     - Each reset pin is synchronized into both domains. The FIFO is held in
       reset while either reset is asserted, its read side released last.
       ``s_axis_tready`` is gated by the synchronizer's open register, and
       the core domain and the FIFO's read side enter reset only once the
       FIFO's write side has shut and that has crossed to ``core_clk``.
     - reset_core and reset_rx runs (each reset alone in mid-traffic, at its minimum length,
       in each cycle of a pointer transfer, access right after release);
       reset_core run (no beat taken after the egress closes, at seven
       phases of the two clocks)
   * - 6
     - ``bin_ready`` low for about 175 cycles after a late issue lets the
       writer overwrite a word the lane has not read, and the window was
       sent as valid.
     - serious
     - The writer's word is compared with each lane's next word. An
       overtaken window is dropped and reported (kind 9).
     - backpressure run (``bin_ready`` low for 200 cycles after a late
       issue, and for a whole symbol)
   * - 7
     - After reset, a memory test or a pause, a window with a negative
       offset covers samples never written, or from two times.
     - serious
     - Each carrier records where its stream last started. Earlier windows
       are dropped (kind 10), and the listed events restart the stream.
     - restart run (negative offsets after reset and after the memory test,
       a carrier paused for two symbols)
   * - 8
     - The 80 x 155 um region below the keep-out cannot hold the ten lane
       SRAMs and about 60,000 lane cells.
     - serious
     - With one lane the region below the keep-out is an 80 x 22 um strip
       that holds the egress logic only. The lane's five SRAMs stand west of
       the keep-out, and its cells take the band east of the middle and
       spread west of it where that region is full.
     - placed run r02 (regions and their utilization)
   * - 9
     - A cut east of the middle carried about 2,280 nets against 2,441 M4
       and M6 tracks.
     - serious
     - Columns join in pairs before the middle (256 crossbar nets a side
       with one lane), and the SDF loops stay local. The cut east of the
       middle carries 844 routed nets in the 99 um band in run r07, 19 %
       of its M4 tracks and 11 % of its M6 tracks, and 643 more on M6 over
       the bank row.
     - placed run r02 (global-route overflow, band congestion); routed
       net count of run r07 (floorplan, clocking and power document,
       section "Channels and tracks")
   * - 10
     - The keep-out removes the VSS bump at (425, 175), and the region below
       it draws VSS from up to 80 um away. The SRAMs alone drop about 13 mV
       there at 1.25 times the workload.
     - serious
     - Bumps fed over their pads. On the 370 x 185 um core the keep-out
       removes the bumps at (325, 125) and (325, 175), leaving 13 of each
       net. The first grid still dropped 9.5 % on VDD in the band's
       north-east (run r04), so M8 pairs now run every 6 um under every
       pad and through the strip below the keep-out, five M9 pairs run
       between the pad columns and M7 is twice as dense.
     - sign-off runs r04, r05 and r06, ir check (map per rail, worst instance
       beside the keep-out)
   * - 11
     - ``window_cycles`` from final beats jittered by up to 255 cycles, and
       groups with no RB had no final beat.
     - minor
     - Every window ends with one final beat at FFT position 2,047. Groups
       with no RB get no window.
     - workload run (``window_cycles``)
   * - 12
     - The block exponent chosen at issue depended on queue time.
     - minor
     - The exponent is chosen at release.
     - backlog run (queued windows, bins against the model)
   * - 13
     - The rotator's k had no sign, so the lower half-band came out
       rotated by exp(j 2,048 step).
     - minor
     - k is the signed subcarrier index.
     - config run (nonzero steps, bins of both half-bands against
       the model)
   * - 14
     - BIST pins in ``func`` at 40% of 5 ns gave -1.3 ns against
       ``core_clk``.
     - minor
     - ``test_bist_start`` is synchronized, done and fail are held levels,
       and the pins are asynchronous in ``func`` with a written reason.
     - bist run and sign-off timing in both modes
   * - 15
     - The read budget was about 40 ps generous, and the select path was not
       budgeted.
     - minor
     - Budget recomputed to 366 ps after derate, LVT crossbar, select path
       budgeted, advance counted at 30 ps.
     - placed run r02 (read paths at SS) and sign-off timing
   * - 16
     - The cell estimate was low (crossbar about 11,000, configuration store
       about 7,600 flops).
     - minor
     - Estimate by unit raised to about 100,000 with two lanes. Synthesis
       decided ``LANES``: 117,937 cells with two lanes and 63,853 with one,
       so the block has one lane.
     - synthesis run r01 (cell count by unit)
   * - 17
     - Egress backpressure holds the queue past symbol n + 2, so a window of
       symbol n is issued after its configuration set was reused.
     - serious
     - The start of symbol n + 2 is a second issue deadline for windows of
       symbol n. They are dropped as expired (kind 11).
     - backpressure run (``bin_ready`` low for a whole symbol, kind 11
       reports, no bins with a wrong configuration)
   * - 18
     - Asynchronous reset assertion reaches running logic and both stream
       ports in mid-cycle.
     - serious
     - Assertion is synchronized as well as release, and the ports are closed
       from registers a cycle before the logic enters reset.
     - reset_core and reset_rx runs (random start state, each reset alone and together, in each
       cycle of a transfer)
   * - 19
     - After a reset in mid-packet the rest of a configuration packet was
       parsed as a new packet.
     - serious
     - Configuration beats carry a first-beat flag (``tuser[3]``), and beats
       are discarded until one arrives.
     - config run (``rx_rst_n`` in mid-packet, then a full packet)
   * - 20
     - Starting the memory test during traffic corrupted windows already in
       the FFT.
     - serious
     - Issue stops, issued windows finish and leave, and then the memories
       are tested.
     - bist run (started during the workload, every issued window
       sent whole)
   * - 21
     - With two lanes, two windows start on one bank one cycle apart, and
       both lanes ask that bank for their first words.
     - minor
     - With one lane the case cannot arise, because the lane takes one
       window per 2,048 cycles. With two lanes the interface specification
       (section "Ordering and contention") gives the rule: lane 0's first
       read goes first and the other lane's follows a cycle later, so a
       streaming lane never loses an input cycle.
     - collision run on ``ulrx_dual`` (two lanes started one cycle apart on
       one bank in every symbol, bins against the model, no window missed)
   * - 22
     - ``bin_ready`` low for ten symbols at full load with a packet per
       carrier per symbol: 40 acknowledges fill the eight-entry report queue,
       the store stops taking configuration beats, the beat at the head of the
       ingress FIFO waits, the FIFO fills and ``s_axis_tready`` falls for
       every carrier.
     - serious
     - Up to 12 packets per served carrier (48 with one lane, 96 with two)
       may wait for their acknowledge on egress. The report queue has 16
       entries per served carrier (64 or 128), and drop reports are queued
       only while fewer than 3 entries per served carrier wait (12 or 24), so
       within the bound configuration beats are never held. A drop that
       finds the share full is counted without a report.
     - ack_stall run on both builds (``bin_ready`` low while a packet per
       carrier per symbol arrives, until the open packets reach the bound:
       no sample beat refused, every acknowledge and queued report delivered
       after the stall, every drop counted)
   * - 23
     - ``ulrx_dual`` synthesizes to 133,134 cells in one flat level, above
       the 110,000 cells that sign-off was judged to fit on this machine.
     - serious
     - Storage that the function does not need was removed (duplicated
       factor registers, unused factor and phase bits and constant
       carry-save bits in the multipliers), which gives 129,079 cells. A
       hardened lane was not taken, because the block is flat by
       requirement. The sign-off command runs on this level with fewer jobs
       and a longer time-out, and its times are recorded.
     - synthesis run r14 and the whole sign-off run of ``ulrx_dual``
   * - 24
     - The keep-out removes four bumps of the five-row map, leaving 28 VDD
       and 18 VSS bumps. At about 245 mW each VSS bump carries 21.6 mA
       against 15.0 mA in ``ulrx``, and lane 1's register files below the
       keep-out draw VSS from 16 to 73 um away. Scaled from ``ulrx``, the VSS
       drop is 18.9 mV against the 15.1 mV limit.
     - serious
     - Run r16 missed the limit on both rails (VDD 2.66 %, VSS 4.74 %). The
       diagnosis of run r18 found 26.1 of the 29.8 mV of VSS lost above M8
       at register files up to 74 um from a VSS row, and the VDD hot spot's
       drop in cell rails that no strap fed. Each lane's register files and
       short delay lines now stand beside the VSS rows, M9 stripes run
       through the pad columns and the rails beside the macros' pinless
       edges are fed (section "Power grid" of the floorplan document).
       Run r20 missed again (VDD 3.22 % at clock feed and tree buffers, VSS
       2.62 % at the egress output buffers). The clock buffers now stand
       within 6 um of a stack on both rails, and a strap pair stands inside
       the core's east edge (run r23).
     - run r16 fails; run r18 (VDD 1.74 %, VSS 2.02 %); run r20 fails; the
       whole sign-off run r24 passes (VDD 1.69 %, VSS 2.09 %)
   * - 25
     - An ingress reset during a long ``bin_ready`` stall moves the writer up
       to the next segment, skipping up to seven words. A kill that waits for
       the write of exactly the lane's next word + 512 never fires, and the
       window is sent with new samples.
     - serious
     - No RTL change. The deadline and overtaken tests already fire for any
       write 512 to 65,535 words past (modulo 2^17), so the first write after
       the skip kills the window. The specification now says so (section
       "Windows").
     - reset_rx run on both builds (lanes stalled 507 words behind the
       writer, ``rx_rst_n`` alone, the writer skips the 512th word: kind 9
       reported, no bin of the window sent)
   * - 26
     - A window's first word is overwritten 1,992 to 2,056 samples after its
       release, not 2,048, so release order differs from deadline order by up
       to 64 samples.
     - minor
     - Figures corrected. Deadlines are tested for every slot at each write,
       not only at the queue head, so the order does not matter. The least
       margin is 45,715 - 38,110 = 7,605 cycles.
     - offsets and backlog runs (kind 8 drops against the model's range test)
   * - 27
     - Cell area grew 6.8 % from the floorplan to the final layout of
       ``ulrx``. The same growth takes ``ulrx_dual`` to 64.2 % in its final
       layout.
     - minor
     - None needed. The target is 63 % at RTL freeze, counted on the placed
       netlist as for ``ulrx`` (62.8 %), and the outline is fixed there.
     - run r15 (62.8 % at the floorplan, 64.3 % placed, 65.2 % in the
       final layout)
   * - 28
     - A memory test started while ``bin_ready`` is held low never begins,
       because issued windows cannot leave, and the state of
       ``s_axis_tready`` during the test was not given.
     - minor
     - The interface specification (section "Memory test") now says that
       the test begins once every issued window has left, so it waits for
       ``bin_ready``, and that sample beats are taken during the test and
       their samples lost, since every stream restarts at its end.
     - bist run on both builds (start with ``bin_ready`` low and a window in
       each lane: the test waits, the windows leave whole, the test passes,
       400 beats taken during it and no window built from them)
   * - 29
     - The two-lane read budget is the one-lane table. In the layout of run
       r18 the worst reads cross 357 um into lane 0 (``c5_p0``), 338 um into
       lane 1 (``c4_p0``) and 433 um into the memory test's compare register
       (``c4_p0`` to ``bank_word[4]``, six cells), and the bank and capture
       clocks share only the root buffer.
     - minor
     - No per-register budget was written for ``ulrx_dual``. Every read is
       timed by sign-off with the bank's own clock arrival and 5 % OCV on the
       unshared clock path.
     - slack check of the whole sign-off run r20
   * - 30
     - The memory test's compare register ``u_mbist.bank_word`` has no place
       in the floorplan, and its bits spread from x = 174.8 to 381.0 um, so
       its reads are the longest of the block.
     - minor
     - No change. The placer keeps the register within the one-cycle read,
       and sign-off times each of its reads.
     - slack check of run r20, memory test on the final netlist
   * - 31
     - The floorplan document placed the capture registers around channel 2
       of the south row with 512 nets a channel. In run r18 all 514 capture
       bits stand in the band above the north row, whose channel 2 carries
       858 nets, and 333 of 341 congested gcell edges lie there.
     - minor
     - Text corrected with the counts (section "Macro placement"). Detailed
       routing ends with no violation.
     - routing of runs r18 and r20 (0 router violations)
   * - 32
     - The die is 498.582 x 250.560 um, which is 1.99 to 1, because the
       1.08 um margins are added to a 2:1 core.
     - minor
     - No change, since the outline is frozen with that die area. The
       integration notes give the die's own size.
     - die area goal of the sign-off configuration
   * - 33
     - Row 24 still reads as open after run r18 met the drop, and the drop
       beside the keep-out at the workload is not stated for the new
       layout. The cells farthest from a VSS bump are the egress output
       buffers at the east edge, 86 um from the pad at (475, 75) um.
     - minor
     - Row 24 now gives the fix and the runs. The drop at every cell and SRAM
       pin, those beside the keep-out included, is the sign-off figure.
     - static drop of runs r18, r20 and r24
   * - 34
     - ``rx_rst_n`` alone with the FIFO empty at pointer 6: the write side
       clears its pointer one ``rx_clk`` cycle after the port closes, while
       the read side may enter reset up to 3.55 ns after that, so it could
       take the cleared pointer as new entries and pop old beats.
     - serious as read from the plan
     - No change in the design. The read side stops taking entries when
       the write side's closing crosses to ``core_clk``, before the cleared
       pointer can reach it. The interface specification now says so
       (section "Resets").
     - reset_rx run (ingress resets in mid-traffic, in each cycle of a
       pointer transfer)
   * - 35
     - An ingress reset or another restart shortly before the end of a
       memory test makes a start of symbol wait for its drop reports, so a
       beat accepted before t_end - 5.0 ns reaches the writer after t_end
       and counts in the new stream.
     - serious
     - The split table holds only without a restart or the end of an
       ingress reset within 128 ``core_clk`` cycles before t_end, and the
       interface specification says so (section "Memory test"). After such
       a restart it gives a wider bound, from t_end - 46 ns (``ulrx``) or
       t_end - 69 ns (``ulrx_dual``), derived from the longest wait of a
       held start and the FIFO's drain.
     - bist run (end-of-test cases, none with a restart in the last 128
       cycles). The wider bound is derived, and no run places a restart
       there.
   * - 36
     - A window judged in one cycle and issued in the next meets the
       arming of its symbol n + 2, or a restart, in between, and is sent
       with n + 2's map and step, or sent and also dropped.
     - serious as read from the plan
     - The specification now states that the candidate is judged, its mask
       and step read and its issue decided in one cycle, that a restart
       excludes it from that cycle, and that n + 2 counts as started from
       its first arming stage.
     - queues run (expiry race)
   * - 37
     - A write made in the cycle after the issue falls between the deadline
       test and the overtaken test, and the window reads its first word
       4,096 samples late.
     - serious as read from the plan
     - The deadline test also takes the word that the writer holds ready,
       and the lane shows a new window to the overtaken test in the cycle
       after it takes the issue, when the report of that write arrives. An
       assertion in the lane checks the second point in every run.
     - offsets run (deadline race: the beat that overwrites the first word
       held back 7 to 11 ``rx_clk`` cycles), lane assertion in every bench
       run
   * - 38
     - "Only starts closer than a few beats meet this wait" is false: after
       every restart that dropped windows, the carrier's first start waits
       for its reports, up to 64 cycles after a memory test.
     - minor
     - The sentence now gives the common case after a restart and the bound
       of about 8C + 8 cycles.
     - restart run (six starts in a row), reset_rx run
   * - 39
     - "The reports of kind 12 leave after the rise of test_bist_done" is
       false for restarts during the test.
     - minor
     - The sentence is limited to the reports that the end of the test
       causes.
     - bist run
   * - 40
     - The split table's 3.4 ns and 5.6 ns figures count the writer's cycle
       differently: a start accepted up to 6.3 ns before t_end can be cut
       with kind 12, where the table allows kind 12 for a before-start
       window only after t_end - 5.6 ns.
     - minor
     - Not changed in this round. The bench's end-of-test cases keep to the
       figures as written and pass, and the README lists the point as open.
     - bist run
   * - 41
     - The plan does not say which beats accepted in the last ``rx_clk``
       cycles before an ingress reset still reach the core.
     - minor
     - Not changed in this round. Such beats are either taken or lost with
       the FIFO, and the README lists the point as open.
     - reset_rx run
   * - 42
     - 13.7 ns is short of five ``rx_clk`` and five ``core_clk`` periods
       (13.72 ns).
     - minor
     - The bound reads 13.8 ns.
     - reset_core run (the bound counted in edges)
