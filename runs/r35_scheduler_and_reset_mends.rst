Scheduler drop accounting, issue races and reset order
======================================================

Run r35 is the set of bench runs and trial layouts that took the RTL of
release 2.1 (release 2.0's RTL with both patches of ``eco/`` applied) to
the mended RTL of commit ``268a246``. The bench runs are ``signoff run
signoff/LEVEL.toml --only design,bench`` of both builds, the layouts ``make
final`` on 8 threads (``ulrx`` also on 4 and 6 for the trials named).

Cases before and after
----------------------

Each case below was added to the bench first and run on the unmended RTL,
where it failed on the builds named, and then on the mended RTL, where every
run of both builds ends ``BENCH PASS``.

===========================  ==========  ===============================================  ==============
Case (run)                   Fault       Unmended RTL                                     Mended RTL
===========================  ==========  ===============================================  ==============
expiry race (queues)         wrong bins  both builds, d = 8: window c0 s1 g0 sent with    d = 7, 8
                                         241 of 636 beats, every one wrong                kind 11; d = 9
                                                                                          to 11 sent
deadline race (offsets)      wrong bins  both builds, d = 8: window c0 s1 g0 sent with    d = 7, 8 kind
                                         all 636 beats wrong                              8; d = 9 to 11
                                                                                          sent
six starts in a row          lost drops  ``ulrx`` 16 of 20 drops counted, 4 reports       pass
(restart)                                missing; ``ulrx_dual`` 17 of 20, 3 missing
two starts through an        lost drop   the first start's group 0 neither reported nor   pass
ingress reset (reset_rx)                 counted, ``ulrx`` in 2 of 6 phases,
                                         ``ulrx_dual`` in 6 of 6
restart behind a stall       double      c0 s1 g0 reported with kinds 12 and 11,          pass
(queues)                                 counted twice
slots armed again (queues)   stale       c2 s4 g1 reported twice, the stale entry of      pass
                             entry       symbol 3 sent as c2 s5 g2 (about 170 beats of
                                         a window dropped before start)
expiry at a test's end       lost drops  c0 s10 g1 and g2 never reported, 8 of 10         pass
(bist)                                   drops counted
ingress closed before the    reset       2 or 3 beats taken up to 1.8 ns after the        pass at all
core's reset (reset_core)    order       egress closed, at each of 7 phases               7 phases
===========================  ==========  ===============================================  ==============

The new reset order moved two figures of the interface specification, so
the bench's reset checks moved with them: ``bin_valid`` must now be low from
the sixth ``core_clk`` edge after the fifth ``rx_clk`` edge that follows the
fall of ``core_rst_n``, and the memory test outputs one edge later. The
reset_core run on the mended RTL failed against the old bound of four
``core_clk`` edges with 109 errors on ``ulrx`` and 25 on ``ulrx_dual``, and
passes against the new one; ``bin_valid`` stayed up 0 to 2 such edges. With
the bound lowered by a plusarg (``+core_entry_edges=1`` on ``ulrx``, 0 on
``ulrx_dual``) the check fails at the second edge, so it is exact to one
edge.

Causes and mends
----------------

* The store writes symbol n + 2's set in the cycle in which the writer
  reports the start, and the scheduler counted the symbol only at its second
  arming stage. A candidate now counts it from the first stage.
* The deadline test saw a bank write one cycle late. It now also takes the
  word that the writer holds ready. An assertion in the lane checks that an
  issued window is shown to the overtaken test in the next cycle, so the two
  tests meet. It held in every run of both builds; a probe that measured the
  same interval found no longer one in the workload, collision,
  backpressure and restart runs of ``ulrx_dual``.
* A second drop of one slot or group merged into an unreported record. The
  writer now holds a carrier's start of symbol while a start of that
  carrier arms or one of its records waits, and each carrier has a second
  restart record for a restart that meets the arming already under way.
* A restart left its windows' entries in the release queue, and a window
  whose slot symbol n + 2 armed lived on only in the queue. A restart or an
  arming now purges those entries, the head and the candidate, and a window
  still in its slot at that arming is dropped then as expired, in a record
  of its own.
* The core and the ingress FIFO's read side entered reset from the core's
  own synchronizer, about 2.8 ns after the pin, while ``s_axis_tready`` fell
  only after four ``rx_clk`` edges. The core's synchronizers now wait for the
  FIFO write side's closing, which crosses through the FIFO's live flag, and
  ``s_axis_tready`` is gated by the synchronizer's open register.

Trial layouts
-------------

The first layouts of the mended RTL (commit ``6e90a36``) met timing in the
flow with +5.0 ps (``ulrx``, 4 threads) and +2.4 ps (``ulrx_dual``), but the
two-lane build's margin came from the scheduler's new logic: rebuilt after
comment changes of the scan script and shift constraints, it missed by
2.6 ps on the release queue's count and kept 2.0 ps on a restart record's
flag.

.. code-block:: text

   u_scheduler.queue_count[5]$_DFF_P_/D      -2.59 (VIOLATED)
   u_scheduler.restart_oldest[7]$_DFFE_PP_/D  1.96 (MET)

The purge was cut to one bit per carrier and slot parity, the queue entry
pushed whatever the purge, and the record flag made to follow the records'
registered state (commit ``7c5f435``). The flow then met +1.4 ps with the
queue rows' group bits worst (``g_queue[23].entry[1]`` +1.74 ps). The entry
is now registered before it is written (commit ``268a246``), which delays a
released window by one cycle on its way to the candidate.

=====================================  ==========  ==========  ==========
Figure, ``ulrx_dual``, flow            6e90a36     7c5f435     268a246
=====================================  ==========  ==========  ==========
setup at SS, placed                    n/a         -40.0 ps    +18.5 ps
setup at SS, final                     +2.4 ps     +1.4 ps     +3.9 ps
hold at FF, final                      +5.8 ps     +7.9 ps     +6.9 ps
cells, final                           162,547     157,937     166,325
=====================================  ==========  ==========  ==========

The placed figure of commit ``7c5f435`` is that of its first rebuild on 8
threads; its worst ends were the lanes' multipliers, which the registered
entry freed of the queue's cells nearby. At commit ``268a246`` the worst
final ends of ``ulrx_dual`` are again the lanes' reader and multipliers
(``u_lane0.u_reader.sample[30]`` +4.38 ps), as in release 2.0. ``ulrx`` on 6
threads met +4.8 ps setup and +6.7 ps hold with 79,609 cells.
