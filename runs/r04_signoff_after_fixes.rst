Sign-off after the shift, port and DRC fixes
============================================

The whole sign-off run was repeated with 8 jobs on the layout of commit
``e5d3573`` (RTL frozen at ``bc17a17``), and recorded its figures in
``runs/signoff.csv``. It took 36 minutes and ended in SIGNOFF FAIL on ir
alone, with mutants open.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 141 of the die's 703 windows
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 9.487 % (at most 2.4), 59.8 mV at u_lane0.u_stage4.u_regfile.u_macro (217.228, 170.016)
           fail drop/VSS: 7.3425 % (at most 2.4), 46.3 mV at u_lane0.u_stage5.u_regfile.u_macro (217.228, 141.504)
   SIGNOFF FAIL ulrx (not signed off): 26 passed; failed: ir; open: mutants

==========================================  ===============  ===============
Figure                                      r03              r04
==========================================  ===============  ===============
Setup slack, func, SS (ps)                  +17.9            +13.6
Hold slack, func, FF (ps)                   +4.6             +5.0
Hold slack, shift, SS / FF (ps)             -78.6 / -51.3    +18.3 / +5.0
Setup slack, shift, SS (ps)                 +254.6           +299.7
Clock latency / skew / slew (ps)            288 / 39 / 31    296 / 52 / 25
Unbuffered ports                            32               0
DRC markers beyond stock rules              522              0
Gate-level runs failing                     all from random  0
                                            starts
Workload power (mW)                         not run          123.1
Worst static drop, VDD / VSS (mV)           not run          59.8 / 46.3
==========================================  ===============  ===============

The workload is the bench's ``test=workload`` run on the final netlist: four
carriers in real time with four groups each, full-scale random samples and
a configuration packet every symbol, 143.5 us. Of the 123.1 mW, 95.8 mW is
the SRAMs' share as the kit's Liberty and the specification's per-macro
figures give it, so power and drop are estimates.

The drop maps (``doc/ir_vdd_r04.png`` and ``doc/ir_vss_r04.png``, written by
``scripts/ir_map.py`` from this run's voltages, blue for no drop and red at
the 15.1 mV limit, white above it) show the whole north-east part of the
band over the limit, farthest from the VDD bump rows at y = 25 and 125 um,
with the lane's register files and its stage-1 SRAM there. The bank row and
the band's west part stay within it. The grid's M5 straps in the band are
0.12 um wide at a 10.8 um pitch and the M9 straps 1.6 um at 50 um per net,
which is too thin for 1.8 W/mm2 at that distance from the bumps. This miss
is listed in ``signoff/pending``.

The flow's own figures for this layout are -22.7 ps setup (TNS -86.4 ps)
after placement, where the banks and lane SRAMs now sit on the M4 tracks,
and +8.8 ps setup and +5.3 ps hold after the tree, routing and fill. The
placed miss is listed in ``signoff/pending`` and is repaired by the tree
stage.

Not run here: DRC on the 562 windows outside the draw (a second draw on the
previous layout found nothing beyond stock rules either).
