First synthesis and the choice of LANES
=======================================

The whole RTL at commit ``e5a8466`` was synthesized at the slow corner
(0.709 ns, LVT first with RVT and SLVT, registers kept, same polarity) once
with ``LANES`` = 2 and once with ``LANES`` = 1, using the project's synthesis
script with 4 threads.

========  ========  =========  ==================  =========================
LANES     cells     registers  area (um2, macros)  estimate after layout
========  ========  =========  ==================  =========================
2         117,937   30,834     68,542              clock missed by 11.4 %
1         63,853    17,153     35,085              met with 2 ps to spare
========  ========  =========  ==================  =========================

With ``LANES`` = 1 the eight banks of carriers 4 to 7 have no load and were
removed, so the area counts 8 banks and one lane's five memories.

The count by unit below comes from synthesizing each unit alone with the same
settings, because the flat netlist keeps no hierarchy for combinational
cells.

=====================  =======  =============================================
Unit                   cells    Note
=====================  =======  =============================================
``fft_lane``           37,315   five twiddle multipliers, rotator, tables
``config_store``       12,029   7,727 flops for three sets of eight carriers
``window_scheduler``   12,715   after the first cut of its queue (was 14,014)
``history_writer``     7,023    partial words of eight carriers
``history_crossbar``   5,876    AND-OR trees, arbitration
``egress_mux``         3,178
``ingress_fifo``       2,209    16 beats of 74 bits
``mbist_controller``   1,115
``ingress_rx``         157
=====================  =======  =============================================

Decision
--------

The plan sets ``LANES`` to the value whose count comes nearest 85,000 cells.
``LANES`` = 1 lies 21,100 cells below it and ``LANES`` = 2 lies 32,900 above.
``LANES`` = 2 also exceeds the 110,000 synthesized cells that sign-off fits
on this machine in one level. Two cuts of storage that the logic does not
need were tried first (scheduler queue entries and segment history: 1,300
cells; inverted storage in the lane: no gain that held under both Vt
settings), and neither changed the order. The block is therefore built with
``LANES`` = 1 and serves carriers 0 to 3 with eight history banks, 13 SRAMs
in all.

Not checked here: timing after placement, which the first placed run
measures.
