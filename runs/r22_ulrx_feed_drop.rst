SRAM clock feeds on rails of their own
======================================

Run r21, the whole sign-off run of ``ulrx`` at commit ``ffc547d``, failed
the static drop on VSS with 2.51 % (15.8 mV) at ``sram_feed_3`` against the
specification's 2.4 %, at 124.9 mW. VDD passed with 2.25 % (14.2 mV at
``sram_feed_8``). The same grid gave 1.81 % and 1.91 % in run r18, before
the clock tree stage hung the SRAM clock pins on tapped feeds (run r19).
Run r22 changes where the tree stage stands its tap, feed and repeater
buffers and builds both layouts again from the tree stage. ``ulrx`` now
passes on both rails. ``ulrx_dual`` still fails on both, at a group of tree
buffers and at the east edge. Positions are the sign-off command's, in um
from the die's lower-left corner.

Cause
-----

Only seven instances of run r21 are over the limit, all on the VSS rail at
y = 48.6 between x = 233.7 and 235.1. That rail belongs to a row of channel
2, between the banks of carrier 2, which runs 16 um from x = 219.19 to
235.17. One stack feeds it, on the 0.12 um M5 strap at x = 229.88. The
next VSS strap, at x = 219.08, misses the row's west end by 0.1 um, and the
east end stops 2 um short of the pin edge of ``u_bank_c2_p1``, where the
grid adds no strap.

The tree stage placed the tap buffer of the root net ``clknet_0_core_clk``
on the root buffer at (232.74, 49.14) and hung ten feeds on it, those of
the eight banks and of the stage-1 and stage-2 SRAMs. Each feed was placed
on the tap and legalized beside it, so all eleven cells stood between
x = 231.9 and 234.5 and y = 47.5 and 48.9. Five BUFx12f and BUFx4 feeds
(``sram_feed_1`` to ``sram_feed_5``) and ``sram_tap_12`` drew their current
from the rail at 48.6, east of its only stack. The drop along it rises from
12.0 mV west of the tap to 15.8 mV, and stays flat beyond the last feed:

.. code-block:: text

   u_lane0.u_reader.slot\[0\]\[83\]$_DFFE_PP_,VSS,M1,231.7950,48.6000,0.011950
   sram_tap_12,VSS,M1,232.2000,48.6000,0.013092
   sram_feed_4,VSS,M1,232.6590,48.6000,0.014005
   sram_feed_5,VSS,M1,233.0370,48.6000,0.014804
   sram_feed_2,VSS,M1,233.7120,48.6000,0.015667
   sram_feed_3,VSS,M1,233.9820,48.6000,0.015811
   _094022_,VSS,M1,234.5220,48.6000,0.015791

The VDD rail at y = 48.33 carried the tap and five feeds as well, and its
worst point was ``sram_feed_8`` at 14.2 mV. The second tap,
``sram_tap_13``, carried the five feeds of the stage-3 to stage-5 SRAMs in
the band. The layout of ``ulrx_dual`` in run r20 stacks its feeds the same
way, 14 on one tap at (252.7, 125.6), 5 and 4 on two others, and 3 on
``sram_tap_22`` at the west end of a channel row in the north bank row.
There VDD drops 3.22 % (20.3 mV) at ``sram_feed_0`` (296.16, 186.57).

Change
------

The tree stage (``flow/cts.tcl``) now gives each tap buffer, feed and
repeater the free site nearest the point where it used to stand (the tapped
tree buffer, or the step along the feed's way), two or more rows above or
below it. No other of these buffers may stand on the same or a neighbouring
row within one M5 strap pitch (10.8 um), because neighbouring rows share a
rail, and the site must be clear of the fixed tap and end cells and of the
blockages. The buffers are locked while the stage legalizes and unlocked
at its end. The repeaters get their sites once the taps are chosen, since a
feed that changes its tap lays its repeaters anew. After the first and the
last legalization the stage stops when two of these cells share a stretch
of rail.

A first version moved only the feeds, two rows apart, and left the tap to
legalization. Pushed off the root buffer, the tap landed one row from a
feed and the stage stopped (``sram_feed_0 and sram_tap_12 at (233.60,
48.87)``), so the cells are now locked. On ``ulrx_dual`` legalization also
put the repeaters of neighbouring feeds on neighbouring rows
(``sram_feed_3_repeat_1`` and ``sram_feed_4_repeat_1`` at (453.76,
123.39)), so the repeaters are now placed the same way. The check was seen
to fail on the layouts of runs r20 and r21, with 39 pairs in the tree
stage's and the final database of ``ulrx`` and 96 pairs in the final
database of ``ulrx_dual``.

Every SRAM clock pin keeps the tap it had, and a few feeds end one size
apart (3 of 15 in ``ulrx``, 5 of 30 in ``ulrx_dual``). The stage's log
reads:

.. code-block:: text

   cts: 2 tree nets tapped
   cts: 27 SRAM clock feed cells, no two on one stretch of rail

In ``ulrx`` the eleven cells now stand at x = 232.85, one every second row
from y = 45.63 to 51.57 around the root buffer's row, each on rails of its
own, 3 um east of the stacks at x = 229.88 (VSS) and 230.48 (VDD).

Results
-------

Each build was run from the tree stage to the GDS with
``make final gds NUM_THREADS=4`` on the placed layout of runs r20 and r21.
The drop comes from ``signoff run signoff/LEVEL.toml --only power,ir -j 2``,
the clock figures from the layout figures check (``make check-metrics``)
at SS and FF in the functional mode, and setup and hold from the flow's
reports. The figures before are those of runs r20 and r21 and of the same
checks on their layouts.

.. code-block:: text

   ir drop/VDD pass 1.816 % (at most 2.4), 11.4 mV at u_lane0.u_stage4.u_regfile.u_macro (217.228, 170.016)
   ir drop/VSS pass 1.9014 % (at most 2.4), 12 mV at sram_clock_6 (306.072, 1.62)
   power total pass 123.9 mW on the run test=workload, mode func, corner SS

=============================================  =======================  =======================
``ulrx``                                       r21                      r22
=============================================  =======================  =======================
worst drop, VDD                                14.2 mV, 2.25 %          11.4 mV, 1.82 %
                                               (``sram_feed_8``)        (stage-4 register file)
worst drop, VSS                                15.8 mV, 2.51 %          12.0 mV, 1.90 %
                                               (``sram_feed_3``)        (``sram_clock_6``)
worst drop at a tap or feed cell, VDD / VSS    14.2 / 15.8 mV           6.2 / 7.1 mV
workload power                                 124.9 mW                 123.9 mW
pairs of feed cells on one stretch of rail     39                       0
``core_clk`` register skew, SS / FF            25.2 / 25.5 ps           24.8 / 26.1 ps
SRAM advance on the register mean, SS / FF     75.5 / 51.8 ps           76.9 / 53.0 ps
advance of each SRAM pin, FF                   15.5 to 74.6 ps          15.3 to 73.0 ps
``rx_clk`` register skew, SS / FF              15.8 / 10.3 ps           16.0 / 10.3 ps
setup / hold, tree stage                       +11.1 / +5.4 ps          -41.0 / +6.0 ps
setup / hold, final                            +5.6 / +6.8 ps           +4.9 / +6.7 ps
cells in the final layout                      77,548                   77,441
=============================================  =======================  =======================

.. code-block:: text

   fail drop/VDD: 2.787 % (at most 2.4), 17.6 mV at clkbuf_leaf_1_core_clk (296.46, 186.57)
   fail drop/VSS: 2.4844 % (at most 2.4), 15.7 mV at output17837 (497.097, 154.44)

=============================================  =======================  =======================
``ulrx_dual``                                  r20                      r22
=============================================  =======================  =======================
worst drop, VDD                                20.3 mV, 3.22 %          17.6 mV, 2.79 %
                                               (``sram_feed_0``)        (``clkbuf_leaf_1``)
instances over the limit, VDD                  20                       9
worst drop, VSS                                16.5 mV, 2.62 %          15.7 mV, 2.48 %
                                               (``output17837``)        (``output17837``)
instances over the limit, VSS                  64                       55
worst drop at a tap or feed cell, VDD / VSS    20.3 / 15.3 mV           8.5 / 14.0 mV
workload power                                 247.7 mW                 247.7 mW
pairs of feed cells on one stretch of rail     96                       0
``core_clk`` register skew, SS / FF            37.6 / 30.4 ps           37.4 / 32.2 ps
SRAM advance on the register mean, SS / FF     76.3 / 54.9 ps           80.4 / 56.5 ps
advance of each SRAM pin, FF                   25.8 to 87.8 ps          25.3 to 91.9 ps
``rx_clk`` register skew, SS / FF              8.1 / 7.2 ps             8.1 / 7.1 ps
setup / hold, tree stage                       -46.3 / +0.9 ps          -55.9 / +5.7 ps
setup / hold, final                            +0.5 / +7.5 ps           +2.2 / +7.9 ps
cells in the final layout                      159,269                  158,455
=============================================  =======================  =======================

The worst VSS point of ``ulrx`` is now the clock buffer of
``u_bank_c3_p0`` at its pin edge, which read the same 12.0 mV in run r21.
In ``ulrx_dual`` the feeds and the tap left the VDD rail at y = 186.57, but
four BUFx12f of the register tree (``clkbuf_leaf_1``, ``clkbuf_3_4_0``,
``clkbuf_4_8_0`` and ``clkbuf_5_11__f``) stand side by side at its west end
at x = 295.9 to 298.5, and all nine instances over the limit lie there.
On VSS the root buffer and ``sram_tap_7`` at the east end of a channel
row near (225, 15.7), over the limit in run r20 with 15.3 mV, now read
7.5 mV and 4.3 mV, since the tap's five feeds stand on rails of their own.
All 55 instances left over the limit stand at the east edge below the
keep-out (x above 480, y = 145 to 165), the second cause named in run r20.

``ulrx`` ran from the tree stage to the GDS in 3 min 42 s on 4 threads,
and its sign-off run took 13 min 20 s on 2 jobs (power 515 s, ir 797 s).
``ulrx_dual`` took 2 min 14 s for the tree stage and 5 min 9 s from routing
to the GDS, and its sign-off run 25 min 31 s (power 970 s, ir 1,528 s).
The layout figures check passed on both layouts.

Open
----

* The tree stage's own setup repair now ends at -41.0 ps on ``ulrx``
  instead of +11.1 ps, on a multiplier path of ``u_rotator``. The old stage
  gave +11.1 ps again on 4 threads, so the thread count does not explain
  it, and the cause was not analysed. The ECO closes setup in both builds.
* The drop of ``ulrx_dual`` fails on both rails. The VDD group above
  belongs to the tree builder's placement, which this change leaves alone,
  and the VSS drop to the egress pins and the grid beside the keep-out.
* The rail check compares positions only, so two cells on either side of a
  macro narrower than 10.8 um would count as one stretch. No such pair
  occurs in either build.
* Not run on these layouts: the sign-off checks other than power and ir,
  among them slack, clocks and drc, the equivalence check, the project's
  own checks other than the layout figures, and the floorplan check.
