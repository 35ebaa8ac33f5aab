First synthesis of the two-lane build
=====================================

The two-lane build ``ulrx_dual`` (``LANES`` = 2 by the define
``ULRX_LANES``, carriers 0 to 7, 26 SRAMs) was synthesized at commit
``407431b`` with the released build's settings: slow corner, 0.709 ns, LVT
first with RVT and SLVT, registers kept by name and polarity, 8 threads
(``make synth LEVEL=ulrx_dual``, then ``make synth-units`` for the count by
unit). The run took 106 s of CPU time and 2.2 GB.

.. code-block:: text

   cells 133134
   registers 35030
   area 70783.394
   Note: [FLOW-044] the clock is missed by 6.0%

=======================  ========  =========  ========  =====================
Unit                     cells     registers  plan      note
=======================  ========  =========  ========  =====================
lane 0                   41,498    8,422      33,000    each lane
lane 1                   41,498    8,422      33,000
configuration store      16,783    9,425      9,000     three sets of eight
                                                        carriers, report queue
                                                        of 128 entries
window scheduler         12,458    3,460      8,000     with ingress, FIFO,
                                                        egress and BIST
history writer           6,219     2,540      5,000     with segment peaks
egress merge             3,185     990
ingress FIFO             2,510     1,305
memory BIST              1,124     336
top and crossbar         5,092     0          11,000    AND-OR trees and
                                                        select buffers
banks, ingress, resets   about 400
total                    130,792   35,030     100,000
=======================  ========  =========  ========  =====================

The count by unit comes from the run that keeps the units apart, whose
total (130,792) lies 1.8 % below the flat netlist's. The plan column is the
first estimate by unit in the specification. Each lane is 8,500 cells over
the plan. The lane alone counted 37,315 cells in run r01, before synthesis
kept every register by name for the sign-off register check. The
configuration store is 7,800 over, and its report queue of 16 entries a
carrier (1,792 flops with eight carriers) came after the plan (run r08).

The flat count is 133,134 cells, above the 110,000 synthesized cells that
sign-off was judged to fit in one level on this machine, and far above the
specification's estimate of about 85,000. The locked ceiling of the two-lane
build is 236,000. The one-lane build counts 68,590 at the same commit, so the
second lane with its eight banks and four more carriers of state adds
64,544 cells.

Not checked here: timing after placement, which the first placed run
measures.
