Sign-off of the released build with the closure changes
=======================================================

Run r21 is ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 make signoff`` from a
clean checkout of commit ``ffc547d``. That commit holds the restart
priority at the end of a memory test and after an ingress reset, the
removed lost-drop handshake, the memory access checks of the bench, the
clock tree of run r19 and the floorplan and grid of run r18 with each
build's core frozen. The flow took 204 s on 8 threads and the whole
sign-off 3,240 s on 4 jobs, beside the two-lane run r20.

.. code-block:: text

     clean     pass       0 s  build/ulrx emptied
     flow      pass     204 s  see build/ulrx/logs/signoff_flow.log
     command   FAIL    3240 s  SIGNOFF FAIL ulrx (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
     scan      pass       4 s  scan: PASS (ulrx)
     bist      pass       3 s  bist: PASS (ulrx, 13 SRAMs)
     xprop     pass       1 s  xprop: PASS (ulrx, netlist)
     metrics   pass     220 s  metrics: PASS (ulrx)
     handoff   pass     151 s  handoff: PASS: 12 views in build/ulrx/handoff
   signoff: FAIL: 1 of 7 steps failed

The sign-off command failed on the static drop of VSS alone. Every other
check passed or does not apply, and the project's own checks and the
hand-off views passed. The lock check does not apply in this run, because
no lock stood beside the clean checkout, which was made in a cache folder. ``signoff run --only lock`` passed on commit ``c9755f1``,
whose locked files are those of ``ffc547d``.

.. code-block:: text

   N/A   lock         (no lock stood beside the checkout, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  crossings    6 of 6 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  parasitics   3 of 3 items passed, 613 s
   PASS  electrical   13 of 13 items passed, 613 s
   PASS  slack        36 of 36 items passed, 615 s
   PASS  corners      11 of 11 items passed, 615 s
   PASS  power        4 of 4 items passed, 969 s
   PASS  rtl          7 of 7 items passed, 1014 s
   PASS  bench        15 of 15 items passed, 1015 s
   PASS  coverage     3 of 3 items passed, 1102 s
   PASS  clocks       16 of 16 items passed, 1184 s
   PASS  exceptions   3 of 3 items passed, 1184 s
   PASS  constrained  19 of 19 items passed, 1184 s
   PASS  sdc          21 of 21 items passed, 1184 s
   FAIL  ir           1 of 2 items passed, 1653 s
   PASS  macros       23 of 23 items passed, 1723 s
   PASS  routing      6 of 6 items passed, 1793 s
   PASS  gatesim      22 of 22 items passed, 2202 s
   PASS  drc          3 of 3 items passed, 3078 s
   PASS  mutants      2 of 2 items passed, 3230 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Figures
-------

======================================  ==============================================
Figure                                  Run r21
======================================  ==============================================
setup, func, SS / TT / FF               +9.7 / +119.7 / +179.5 ps (``bin_ready`` to
                                        ``u_egress.spare_valid``)
hold, func, SS / TT / FF                +17.5 / +11.9 / +6.7 ps
setup, shift, SS                        +336.3 ps
hold, shift, FF                         +6.7 ps
static drop, VDD                        2.25 %, 14.2 mV at ``sram_feed_8`` (234.3, 48.3)
static drop, VSS                        **2.51 %**, 15.8 mV at ``sram_feed_3``
                                        (234.0, 48.6), 7 instances over 2.4 %
workload power at SS                    124.9 mW
cells (synthesis / final layout)        67,143 / 77,548
utilization, final layout               63.4 %
SLVT share                              10.7 %
register skew ``core_clk``, SS / FF     25.2 / 25.5 ps
SRAM advance on the register mean, SS   75.5 ps (each pin 20.0 to 106.6 ps)
mutants                                 27 of 30 (bar 26), control 17 of 20
coverage                                98.9 % of lines, 99.0 % of branches
DRC                                     0 markers beyond the stock rules (141 of
                                        703 windows)
LVS                                     0 shorts, 0 of 85,408 nets open
memory test on the final netlist        28,169 cycles, fail 0
scan                                    32 chains shifted
======================================  ==============================================

Cause of the VSS drop
---------------------

The seven instances over the limit stand in one row at y = 48.6 um, from
x = 233.7 to 235.1 um, where the row ends beside a macro. Five of the
clock tree stage's SRAM feed buffers (BUFx8, ``sram_feed_1`` to
``sram_feed_5``) and their tap ``sram_tap_12`` stand there side by side,
because every feed's first buffer is placed beside the tap that it hangs
from. The switching current of five long clock feeds is thus drawn from a
few microns of cell rail at a row end. VDD's worst point is a feed buffer of
the same group (2.25 %). Run r18 measured 1.81 % and 1.91 % on this build
before the clock tree stage had its feeds, and the run r19 tree was not
checked for drop. The fix belongs to the clock tree stage (the feeds'
first buffers apart from one another) and is open
(``signoff/pending``).
