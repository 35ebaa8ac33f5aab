Sign-off of the two-lane build with the closure changes
=======================================================

Run r20 is ``SIGNOFF_ARGS=--record make signoff LEVEL=ulrx_dual`` from a
clean checkout of commit ``ffc547d``, the commit of run r21. The flow took
423 s on 8 threads and the sign-off command ran on 3 jobs, beside run r21.

The sign-off command gave SIGNOFF FAIL on the static drop of both rails,
with 26 checks passed, after 7,924 s on 3 jobs. Every other check passed
or does not apply. The scan shift, the memory test over 26 SRAMs (56,329
cycles, fail 0) and the reset X check on the final netlist passed after it.
The layout figures check and the hand-off views were still running when
this record was written, and their results are not recorded here. The lock check does not apply in this run for the reason
given in run r21, and ``signoff run --only lock`` passed on commit
``c9755f1``.

.. code-block:: text

   N/A   lock         (no lock stood beside the checkout, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 94 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  crossings    6 of 6 items passed, 245 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 607 s
   PASS  coverage     3 of 3 items passed, 1199 s
   PASS  lvs          7 of 7 items passed, 1306 s
   PASS  bench        16 of 16 items passed, 1855 s
   PASS  electrical   13 of 13 items passed, 1893 s
   PASS  parasitics   3 of 3 items passed, 1898 s
   PASS  slack        36 of 36 items passed, 1905 s
   PASS  corners      11 of 11 items passed, 1905 s
   PASS  rtl          7 of 7 items passed, 1947 s
   PASS  power        4 of 4 items passed, 2044 s
   FAIL  ir           0 of 2 items passed, 2576 s
   PASS  macros       23 of 23 items passed, 2661 s
   PASS  exceptions   3 of 3 items passed, 3731 s
   PASS  clocks       16 of 16 items passed, 3734 s
   PASS  constrained  19 of 19 items passed, 3734 s
   PASS  sdc          21 of 21 items passed, 3734 s
   PASS  routing      6 of 6 items passed, 5220 s
   PASS  gatesim      24 of 24 items passed, 5318 s
   PASS  drc          3 of 3 items passed, 7839 s
   PASS  mutants      2 of 2 items passed, 7924 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Figures
-------

======================================  ==============================================
Figure                                  Run r20
======================================  ==============================================
setup, func, SS / TT / FF               +7.8 / +147.7 / +201.1 ps
hold, func, SS / TT / FF                +21.6 / +12.3 / +7.5 ps
setup, shift, SS                        +311.3 ps
hold, shift, FF                         +7.5 ps
static drop, VDD                        **3.22 %**, 20.3 mV at ``sram_feed_0``
                                        (296.2, 186.6), 20 instances over 2.4 %
static drop, VSS                        **2.62 %**, 16.5 mV at ``output17837``
                                        (497.1, 154.4), 64 instances over 2.4 %
workload power at SS                    247.7 mW
mutants                                 26 of 30 (bar 26), control 17 of 20
coverage                                99.0 % of lines, 99.1 % of branches
DRC                                     0 markers beyond the stock rules
LVS                                     0 of 174,644 nets open
cells (final layout, flow)              159,269, SLVT 10.7 %
utilization at the floorplan            62.9 %
die                                     498.582 x 250.560 um, 124,925 um2
======================================  ==============================================

Cause of the drop
-----------------

All 20 VDD instances over the limit stand in one row at y = 186.6 um from
x = 295.9 to 300.1 um. They are the feed buffers ``sram_feed_0`` and
``sram_feed_22``, the tree buffers ``clkbuf_3_4_0``, ``clkbuf_4_8_0`` and
``clkbuf_5_11__f`` and the cells beside them. The clock tree stage puts each
SRAM feed's first buffer beside the tap that it hangs from, and the tap
beside the tree buffer that it taps, so strong clock buffers gather on a
few microns of cell rail, as in run r21.

47 of the 64 VSS instances over the limit stand at the east edge at about
y = 150 to 160 um, just below the keep-out: the egress output buffers and
the egress registers behind them. The nearest VSS bump is at (475, 75) um,
80 um away, since the keep-out removes the bumps above. Run r18 had left
12.8 mV (2.02 %) there on a layout of the RTL before the restart fixes,
and the new placement of the egress logic nearer the edge took the rest of
the margin. The other instances over the limit stand near (220, 20) um.

Both causes are open (``signoff/pending``). The first belongs to the clock
tree stage (each feed's first buffer apart from the others), the second to
the egress pins and the grid beside the keep-out.
