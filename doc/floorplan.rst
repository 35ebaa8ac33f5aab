Micrometer-ULRX floorplan, clocking and power
=============================================

Both builds are flat ASAP7 layouts drawn by one floorplan script, which
takes the number of carriers from the banks in the netlist. The released
build ``ulrx`` (``LANES`` = 1) has its eight history banks in one row along
the south edge of the core, with a channel between the two banks of each
carrier. The band above the row holds the ingress logic at its west end, the
configuration store and the scheduler west of the middle, and the lane's five
SRAMs east of the middle, with the lane's logic on both sides of them. The
crossbar joins the bank outputs in the channels, and the lane's capture
register stands in channel 2, just east of the middle. The egress logic sits
below the keep-out at the north-east corner, so samples flow from west to
east.

The two-lane build ``ulrx_dual`` (``LANES`` = 2) has two rows of eight
banks, carriers 0 to 3 along the north edge and 4 to 7 along the south edge,
with the band between them. The crossbar converges on the capture registers
of both lanes, which are placed around channel 2 of the south row and the
band above it. Each lane's five SRAMs stand in stage order in four columns
east of the bank rows, lane 0's in the lower half and lane 1's above them,
with the register files and lane 0's short SRAMs next to the VSS bump rows,
and the egress logic shares the region below the keep-out with the lanes'
later stages. In both builds the power grid is drawn from the package's bump
map on M9 down to the cell rails.

.. image:: ulrx_dual_layout.png
   :width: 600
   :alt: Final layout of ulrx_dual: two rows of eight history banks along the
         north and south edges, the band between them, the lanes' SRAMs in
         four columns to the east and the keep-out at the north-east

.. image:: ulrx_layout.png
   :width: 600
   :alt: Final layout of ulrx: eight history banks along the south edge, the
         band with the lane and its SRAMs above, the keep-out at the
         north-east

The pictures are written by ``make doc-picture LEVEL=ulrx_dual`` and ``make
doc-picture`` from the final layouts of runs r40 and r41. Macros are green,
cells grey, the keep-out purple, the stream pins (west and east edges) cyan
and the clock, reset and test pins (south edge) red.

Every figure names the run that gave it (records in "Runs"). The layouts
described are those of runs r24 (``ulrx_dual``) and r25 (``ulrx``), ``make
signoff`` from a clean checkout of commit ``5b16e25``. The new layouts of
runs r40 and r41, from the same floorplan, grid and clock scripts with the
mended RTL and, in ``ulrx_dual``, the word register region (the grey square
left of the middle), are shown above, and their sign-off figures stand in
their run records. Figures of earlier
runs are named where they explain a choice: runs r04 to r12 made the
released layout of ``ulrx``, whose grid predates the M9 fix described under
"Power grid", and runs r15 to r23 brought ``ulrx_dual`` to sign-off. Sizes
are derived below by the rules of the floorplan and grid scripts and then
given as measured. SS is the kit's 0.63 V, 100 C corner and FF its 0.77 V,
0 C corner. Timing includes 5 % OCV and 10 % on the SRAMs, whose views are
typical only, so figures that rest on an SRAM's timing or power are
estimates and are marked as such. Positions are given in um from the core's
lower-left corner, and bumps from the die's. The core starts 1.08 um inside
the die on every side.

==============================================  ==========================  ==========================
Figure                                          ``ulrx_dual``, run r24      ``ulrx``, run r25
==============================================  ==========================  ==========================
die                                             498.582 x 250.560 um        367.848 x 185.22 um
macros                                          16 banks, 10 lane SRAMs     8 banks, 5 lane SRAMs
cells in the final layout                       157,548                     78,815
utilization of the core less the keep-out       65.1 %                      63.5 %
SLVT share                                      10.1 %                      8.8 %
``core_clk`` insertion at SS, registers (mean)  359.9 to 388.4 (371.0) ps   281.7 to 305.2 (293.6) ps
``core_clk`` register skew, SS / FF             28.5 / 32.7 ps              23.5 / 24.7 ps
SRAM advance on the register mean, SS / FF      77.3 / 51.3 ps              74.2 / 51.1 ps
``rx_clk`` register skew, SS / FF               6.3 / 5.9 ps                20.0 / 10.6 ps
hold buffers added by the ECO                   5,977                       2,890
setup at SS / hold at FF, sign-off              +3.7 / +7.0 ps              +15.2 / +7.3 ps
static drop, VDD / VSS, at the workload         1.69 / 2.09 % (247.3 mW)    1.82 / 1.58 % (124.2 mW)
==============================================  ==========================  ==========================

Outline
-------

The floorplan step sizes the core from the synthesized netlist, with every
flop counted at the size of the scan flop that replaces it. Utilization
counts cells and macros over the core less the part of the keep-out that lies
in it (78.92 x 78.92 um), and the outline is 2:1. For ``ulrx`` in run r07 the
63 % target asks for a 362.3 x 181.2 um core. The die of that core would be
183.4 um high, and the fourth bump row needs 185 um, because its pads reach y
= 185 on the die. The core is therefore held at the 182.84 um that keeps the
row, rounded up to whole rows, and the width follows at 2:1. The outline of
``ulrx`` was fixed at RTL freeze:

===========================  ===================  ==========
Item                         Size (um)            Area (um2)
===========================  ===================  ==========
die                          367.848 x 185.22     68,132.8
core                         365.688 x 183.06     66,942.8
keep-out within the core     78.92 x 78.92        6,228.4
core less the keep-out                            60,714.5
===========================  ===================  ==========

The 13 SRAMs take 25,280 um2 (8 x 2,793 um2 of banks and 2,936 um2 of the
lane's delay lines). Scan, placement, the clock tree and repair bring the
cells from the synthesized area to the figures below (run r07). Cells here
leave out taps, fillers and decoupling cells.

=================================  ======  ==========  ===========
Stage                              Cells   Cell area   Utilization
                                           (um2)
=================================  ======  ==========  ===========
synthesis                          66,435  10,694.1    \
floorplan, flops at scan size      66,435  12,036      61.5 %
placed                             72,092  12,475.9    62.2 %
final                              75,353  12,854.6    62.8 %
=================================  ======  ==========  ===========

The final figure comes from the layout figures of "Project checks"
(``make check-metrics``), which also give 8.9 % SLVT (6,700 of 75,353
cells). The final layout holds 76,707 decoupling cells (16,681.2 um2) as
well. Utilization stays 0.2 points short of 63 % because of the fourth bump
row. At this outline 63 % would take 12,970 um2 of cells, 115 um2 more than
the layout holds (0.63 x 60,714.5 um2 less the SRAMs), and a smaller core
would lose the row.

The same rules give the outline of ``ulrx_dual``. In run r15 (RTL of commit
``24651e9``, 128,284 cells at synthesis) the floorplan step counted
23,021 um2 of cells with flops at scan size and the macros at their LEF
sizes. The step asks for the core area as cells and macros over 0.63 plus
the whole 80 x 80 um keep-out.

=========================  =======================================  ===================
Item                       Derivation                               Value
=========================  =======================================  ===================
cells, flops at scan size                                           23,021 um2
macros                     16 x 2,793.0 + 2 x 2,936.0 um2           50,560.1 um2
cells and macros                                                    73,581.1 um2
area asked for             73,581.1 / 0.63 + 80 x 80 um2            123,195.4 um2
core at 2:1                width sqrt(2 x 123,195.4)                496.38 x 248.19 um
floors                     4 x 86.5 + 122.5 + 16 wide,              484.5 x 235 um
                           2 x 84 + 67 high
core on sites and rows     rounded up to 0.054 and 0.27 um          496.422 x 248.400 um
die                        core + 2 x 1.08 um                       498.582 x 250.560 um
keep-out within the core   78.92 x 78.92 um                         6,228.4 um2
core less the keep-out     123,311.2 - 6,228.4 um2                  117,082.8 um2
utilization                73,581.1 / 117,082.8                     62.8 %
=========================  =======================================  ===================

A lane's macros take 2,936.0 um2: 1,404.5 for the 256x128, 702.2 for the
256x64, 361.2 for the 128x64 and 2 x 234.1 for the register files. The
width floor is four bank pairs, a lane row of 122.5 um (four stage gaps,
three 16.72 um SRAMs and a register file) and a stage gap, and the height
floor two bank rows and the 67 um band. The area sets both sides. The die
height keeps five bump rows, whose pads reach y = 235 um, and a sixth row
would need 285 um. Utilization falls short of 63 % because the step counts
the whole keep-out while 78.92 x 78.92 um of it lies in the core, and
because the sides are rounded up. The band between the rows is
164.38 - 84 = 80.4 um high.

The layout of run r15 fills the outline as follows. The flow counts taps
and leaves out fill and decoupling cells, and the layout figures of run r16
count by their own rule.

===================================  ===========  ======
Stage                                Utilization  Run
===================================  ===========  ======
floorplan                            62.8 %       r15
placed                               64.3 %       r15
final, by the flow                   65.2 %       r15
final, by the layout figures         64.9 %       r16
===================================  ===========  ======

The final layout has 154,443 cells, of which 17,405 (11.3 %) are SLVT, by
the layout figures of run r16.

Macro placement
---------------

Carrier c owns banks ``u_bank_c<c>_p0`` and ``u_bank_c<c>_p1``, which hold
its even and odd words. The two face each other across a 20 um channel, so a
lane reading consecutive words stays in one channel. The kit's macros have
every pin on the west edge, with the read outputs on the lower 37 um. In a
row along the south edge, R180 on the west bank of a pair and MX on the east
bank turn the pin edge toward the channel and the outputs up toward the
band. In ``ulrx`` the pairs stand back to back at an 86.5 um pitch from
x = 9.84, so the 346 um row is centred on the core and its middle lies at
x = 182.84, the west edge of ``u_bank_c2_p0``.

Every macro is placed with its M4 signal pins on the M4 tracks (0.048 um
pitch). A mirrored copy has its pins at the far side of its height, so the
floorplan takes each macro's offset from the tracks in its own orientation
and moves it down onto them, or up where it would leave the core. The
floorplan step stops if any signal pin is left off its tracks. In run r07 all
5,144 signal pins of the 13 macros lie on their tracks.

========  ================  ================  ==================
Carrier   Bank p0 (R180)    Bank p1 (MX)      Channel (x, um)
========  ================  ================  ==================
0         x = 9.84          x = 63.09         43.09 to 63.09
1         x = 96.34         x = 149.59        129.59 to 149.59
2         x = 182.84        x = 236.09        216.09 to 236.09
3         x = 269.34        x = 322.59        302.59 to 322.59
========  ================  ================  ==================

Every bank of ``ulrx`` stands at y = 0 and is 84 um high, so the band runs
from y = 84 to the north edge, 99.06 um high. The keep-out starts at x =
286.77 and y = 104.14. The strip between the bank row and the keep-out (x
286.77 to 365.69, y 84 to 104.14) holds the egress logic beside the east
pins. The 9.84 um at each end of the row are too narrow for cells and are
blocked.

Each FFT stage sits beside its own delay line, because its read and write
loop runs every cycle. In ``ulrx`` the lane SRAMs stand in three columns
against the north edge, all in R0 with their pin edges west, and every pin
edge faces 16 um of cells for its stage.

======================  ====================
Delay line              Position (x, y)
======================  ====================
stage 1, 256x128        (269.05, 99.05)
stage 2, 256x64         (236.33, 141.05)
stage 3, 128x64         (236.33, 118.92)
stages 4, 5, 64x64 RF   (211.97, 155.02), (211.97, 126.50)
======================  ====================

The stage-1 SRAM stands 1 um west of the keep-out. The columns leave the
band's lower 15 um or more free of macros, for the wires that run east to
channel 3 and the strip. Only the sample stream (32 bits, exponent and
valid) travels from the funnel to stage 1.

In ``ulrx_dual`` the two rows start at the core's west edge and end at
x = 346, 71.5 um short of the keep-out, which starts at x = 417.50 and
y = 169.48. Column j holds carrier j in the north row and carrier j + 4 in
the south row. North banks stand at y = 164.38 in MY (p0) and R0 (p1), and
south banks at y = 0 in R180 and MX, so every pin edge faces its channel and
every read output faces the band. The positions below are those of the
layout of run r15, after each macro has moved onto its M4 tracks.

========  ==========  =============  =============  ==================
Column    Carriers    Bank p0 (x)    Bank p1 (x)    Channel (x, um)
========  ==========  =============  =============  ==================
0         0 and 4     0              53.25          33.25 to 53.25
1         1 and 5     86.5           139.75         119.75 to 139.75
2         2 and 6     173.0          226.25         206.25 to 226.25
3         3 and 7     259.5          312.75         292.75 to 312.75
========  ==========  =============  =============  ==================

=====================  ====================  ====================
Delay line             Lane 0 (x, y)         Lane 1 (x, y)
=====================  ====================  ====================
stage 1, 256x128       (362.00, 0.02)        (362.00, 99.96)
stage 2, 256x64        (394.72, 52.92)       (394.72, 99.96)
stage 3, 128x64        (394.72, 30.74)       (427.44, 99.96)
stage 4, 64x64 RF      (427.44, 20.62)       (460.16, 70.63)
stage 5, 64x64 RF      (427.44, 49.18)       (460.16, 99.14)
=====================  ====================  ====================

All ten stand in R0 with their pin edges west, toward the stream that comes
from the capture registers, and every pin edge faces 16 um of cells for its
stage. They stand in four columns 32.72 um apart, in stage order from west
to east, and each lane's two register files are stacked in one column.
Lane 0's stage 1 stands on the south edge and lane 1's 16 um above the
band's lower edge. Lane 1's stage-1 SRAM is 84 um high, more than the
69.5 um under the keep-out, so both stage-1 SRAMs stand west of the
keep-out's edge.

The register files and lane 0's shorter SRAMs stand next to the VSS bump
rows, because the lanes' region has only four VSS bumps and its SRAMs draw
most of its current (run r18). Each lane's stacked register files stand midway
between a VDD and a VSS bump row, lane 0's between the rows at y = 25 and
75 um in the third column and lane 1's between those at 75 and 125 um in
the fourth. Lane 0's stage-2 SRAM is centred on the VSS row at 75 um with
its stage-3 SRAM just below it in the second column. Lane 1's stage-2 and
stage-3 SRAMs keep their places in the second and third columns, 16 um
above the VSS pads at 75 um. With lane 1's stage 2 moved up to the VSS row
at 175 um, the placer drew the lane's input registers 42 um east and its
reader's setup lost about 10 ps (run r18). The positions above are those of
the recommended layout of run r18. Run r15's layout had
each lane's five in one row, lane 0's on the south edge and lane 1's at
y = 99.96 um, with both lanes' register files in the fourth column. The
placer put the capture registers of both lanes at about x 196 to 248 and y
52 to 131 in run r15, around channel 2 of the south row and the band above
it. The sample stream therefore runs about 115 to 165 um east to stage 1,
and each stage hands its samples 30 to 45 um on to the next.

In the layout of run r18 (attempt 2) the placer put all 514 capture bits of
both lanes at y 123.6 to 172.2 um, in the band above the north row, and
none in the south row. The north row's channel 2 then carries 858 nets (407
of 555 tracks on M3, 314 of 416 on M5 and 144 of 312 on M7 beside the M7
straps), and 333 of the 341 congested gcell edges of global routing lie
around the capture registers, none of them over capacity.

The flow fences one group of cells, in ``ulrx_dual`` only. Each bit of the
history writer's word register drives the write data pins of all 16 banks in
both rows, so the register and its clock gate stand in a 14 x 14 um region at
the centre of the bank pin edges. Without it the placer once pulled the
register beside bank c0_p0, and placement started 201 ps short at the far
row (run r39). The placer spreads every other unit over the band and into
the channels. ``scripts/region_density.tcl`` measures how full each
region is: the area of the logic cells whose centre lies in the region, over
the row area of the region that no macro or blockage covers. On the final
layout of run r07 it gives:

========================  ================  ==============  ========  ========  =======
Region                    x (um)            y (um)          Free      Cells     Density
                                                            (um2)     (um2)
========================  ================  ==============  ========  ========  =======
bank row and channels     0 to 365.69       0 to 84         5,359.6   1,903.8   35.5 %
band, west of the middle  0 to 182.84       84 to 183.06    17,806.8  7,400.5   41.6 %
band, east of the middle  182.84 to 286.77  84 to 183.06    6,304.9   2,854.3   45.3 %
strip below the keep-out  286.77 to 365.69  84 to 104.14    1,448.2   696.0     48.1 %
whole core                \                 \               30,919.5  12,854.6  41.6 %
========================  ================  ==============  ========  ========  =======

No region is half full, and the band east of the middle, where the lane's
delay lines stand, is 45.3 % full. The lane has spread west: of its 8,418
registers, 2,803 stand east of the middle, 4,280 west of it, 851 in the
channels and 484 in the strip. The same run gives the registers of each unit
by region (the reset and synchronizer registers, 22 in all, are left out):

==================  ========  =========  =========  =====
Unit                Bank row  Band west  Band east  Strip
==================  ========  =========  =========  =====
``u_config``        36        4,193      6          0
``u_crossbar``      8         0          0          0
``u_egress``        208       0          52         400
``u_ingress_fifo``  0         1,305      0          0
``u_ingress_rx``    0         76         0          0
``u_lane0``         851       4,280      2,803      484
``u_mbist``         230       0          103        0
``u_scheduler``     73        1,795      5          0
``u_writer``        1,452     21         0          0
==================  ========  =========  =========  =====

The history writer stands in channels 0 and 1, close to the banks it writes.
Of the capture register's 257 bits, 193 stand in channel 2 and the rest in
the band just above it (x 194.5 to 265.7).

You can measure another layout with:

.. code-block:: text

   REGION_LAYOUT=build/ulrx/6_final.def openroad -exit scripts/region_density.tcl

``REGION_LAYOUT`` names a placed or routed DEF, or a database that the tool
can read. OpenROAD cannot read the layout tool's own database, so give it
the DEF. The script stops with exit 1 when ``REGION_LAYOUT`` names no file or
a LEF of the platform is missing, and ``REGION_CUT_X`` moves the cut of the
next section (default 200 um).

The 80 x 80 um keep-out at the north-east corner of the die is a placement
blockage and a routing blockage on M1 to M7, power included. Gaps under
14 um between a macro and its neighbour or the core edge get no taps and are
blocked too.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge in ``ulrx``
     - Edge in ``ulrx_dual``
   * - ``s_axis_*``, ``rx_clk``, ``rx_rst_n``
     - 78
     - west, within the band
     - west, within the band (y 86 to 162.4)
   * - ``bin_*``
     - 165
     - east, below the keep-out and beside the bank row (y 2 to 102)
     - east, beside the band below the keep-out (y 86 to 167.5)
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``test_scan_en``, ``test_bist_*``
     - 12
     - south, in channel 2
     - south, in channel 2
   * - ``test_scan_in``, ``test_scan_out``
     - 64
     - south, chains 0 to 15 in channel 1 and 16 to 31 in channel 2
     - south, chains 0 to 15 in channel 1 and 16 to 31 in channel 3

In ``ulrx`` the strip below the keep-out is too short for all the ``bin_*``
pins. In run r07, 136 of them stand beside the strip and 29 beside the bank
row's east end (y 72.9 to 84), whose wires rise to the strip on M3, M5 and M7
through the 9.84 um gap at the row's east end.

In ``ulrx_dual`` the layout of run r15 places the ingress pins at y 88.0 to
109.1, with ``rx_clk`` at y = 95.80, and the egress pins at y 147.0 to
167.5, at the top of their span. ``core_clk`` and ``core_rst_n`` stand at
x = 224.82 and 207.25 in channel 2 of the south row.

Channels and tracks
-------------------

A channel carries the first crossbar level of its two banks up toward the
capture register, and the write bus down to the banks. Channels 1 and 2 also
carry the pin nets from the south edge. The 20 um channel has 555 M3, 416 M5
and 312 M7 vertical tracks. ``scripts/region_density.tcl`` counts the nets
whose routed wires cross the top of each channel (y = 84). In run r07:

=======  =====  =====  =====  ======
Channel  M3     M5     M7     Nets
=======  =====  =====  =====  ======
0        103    101    35     238
1        275    204    85     560
2        284    201    85     565
3        152    107    34     289
=======  =====  =====  =====  ======

A net that crosses on two layers counts once in the last column. Channels 1
and 2, where the crossbar joins and the capture register stands, carry the
most. Channel 2 uses 51 % of its M3 tracks, 48 % of M5 and 27 % of M7, which
leaves the rest to the cells' own wiring, the straps and pin access.

The band has about 2,060 M4 and 1,550 M6 horizontal tracks, less the M6
straps (a pair every 5.4 um). Over the bank row the banks block M1 to M4, so
M6, with 1,312 tracks there, is the only horizontal layer. The cut just east
of the middle (x = 200) carries the following nets in run r07:

==========================  =====  =====  =====  ======
Nets across x = 200         M2     M4     M6     Nets
==========================  =====  =====  =====  ======
band (y 84 to 183.06)       297    401    172    844
over the bank row (y < 84)  1      2      640    643
==========================  =====  =====  =====  ======

In the band that is 19 % of the M4 tracks and 11 % of M6. Over the bank row
the nets take 49 % of M6. The count is by wire, so it does not tell the
crossbar from the write bus, and it includes local wiring that merely
crosses the line. At x = 280, where the stage-1 SRAM stands above y = 99.05,
the same count gives 429 nets in the band (98 on M2, 181 on M4 and 156 on
M6) and 609 over the bank row, 608 of them on M6.

Global routing in run r07 left 54 gcell edges one track over their adjusted
capacity, each with free tracks beside it. All but one lie in the bank row,
where M6 is the only horizontal layer. Detailed routing ended with no
violation.

In ``ulrx_dual`` every channel carries the first level of both lanes' trees,
512 nets up into the band, and each half of the array brings 512 crossbar
nets to the middle, 256 a lane. The south row's channels 1 and 3 also carry
the scan pins, and channel 2 the clock, reset and test pins. These counts
follow from the RTL and the pin placement. In run r15 global routing left
237 edges over capacity and detailed routing ended with no violation, but
the nets across each channel and cut were not counted.

One-cycle history read
----------------------

A bank's read data goes through the crossbar into the lane's capture
register in one cycle. The budget at SS with 5 % OCV is below. The SRAM's
clock to output is the kit's typical 218 ps with the 10 % derate that the
constraints set on every typical-only view, so this budget is an estimate.

===================================================================  =====
Item                                                                 ps
===================================================================  =====
period                                                               709
setup uncertainty                                                    -21
SRAM clock to output, 218 ps with 10 % derate                        -240
capture setup, SDFHx1 at SS (80 ps data slew, 20 ps clock slew)      -35
5 % derate each way on about 280 ps of clock paths that part early   -28
left for crossbar logic and wire                                     385
the same after the 5 % data derate (385 / 1.05)                      366
===================================================================  =====

The crossbar is an AND-OR tree of cells with registered one-hot selects. The
sign-off timing of run r07 gives the read from ``u_bank_c1_p1`` (read bit
178) into ``u_lane0.u_reader.capture[178]`` 147.3 ps of slack at SS, the
least among the capture bits whose worst path starts at a bank. None of the
paths in its path report starts at a bank, so the reads were timed again in
a static timing session on the final netlist of run r07 with the SS
libraries and the flow's SPEF. Over every read from a bank into the capture
register, the worst is the same path, with 135.0 ps:

=======================================================  =====  =======
Stage                                                    Delay  Arrival
=======================================================  =====  =======
SRAM clock pin, through the tree and ``sram_clock_4``    \      302.3
SRAM clock to ``rd_out[178]``, 10 % derate               239.8  542.1
AO332x1 in channel 1 at (145.6, 57.5), and its wire      58.1   600.2
BUFx3 beside it, 28.9 fF                                 49.4   649.6
wire 84 um east over banks c1_p1 and c2_p0               79.1   728.7
OR3x1 in channel 2 at (230.1, 58.1), and its wire        97.3   825.9
=======================================================  =====  =======

The capture register is clocked at 288.0 ps, through its clock gate, and
needs 25.7 ps of setup. The crossbar logic and wire take 283.8 ps, derate
included, of the 385 ps that the budget leaves for them. Both slacks rest on
the SRAM's typical view and are estimates. The worst read starts at
``u_bank_c1_p1``, not at an end bank. Its AND-OR level sits in channel 1,
and the result runs 84 um to the last OR in channel 2. Reads from the end
banks keep more (168.1 ps from ``u_bank_c0_p0`` and 199.7 ps from
``u_bank_c3_p0`` in the same session).

On the worst paths the selects reach the AND-OR gates after the SRAM data
(about 605 ps against 542 ps in the session above). The worst path into the
capture register therefore starts at the select register
``u_crossbar.select[0][0]`` and keeps 106.2 ps in the sign-off timing of run
r07 (97.8 ps in the session), less than any read from a bank. That path
crosses no SRAM.

The same budget applies to ``ulrx_dual``, but its read crosses one more
level over a longer route. The north and south pairs of a column join in the
band, and every bank output also drives the first level of both lanes'
trees. In run r15 the tree clocked ``g_upper_banks.u_bank_c4_p1``, at the
west end of the south row, 113 ps after ``u_lane0.u_reader.capture`` as the
read is timed (late bank against early capture register), and that read kept
16.9 ps in the flow's timing. With the tree of run r19 the same bank is
clocked 5.7 ps ahead of the capture register as the read is timed, and 55.6
ps ahead of the capture register's mean arrival at SS. Over every read from
a bank into both capture registers and into ``u_mbist.bank_word``, the
flow's timing of run r19 gives the worst as ``u_bank_c0_p0`` to
``u_mbist.bank_word[62]``, with 52.9 ps of slack at SS (an estimate). That
bank stands at the west end of the north row, which the advance does not
reach (section "SRAM clock advance").

SRAM clock advance
------------------

Every SRAM input needs 50 ps of hold at every corner, by the typical view.
Hold buffers would take about three cells for each of some 2,600 macro inputs
of ``ulrx`` at FF, and twice as many in ``ulrx_dual``. The SRAM clock pins
are therefore clocked ahead of the registers that drive them by an advance A.
The hold check at an SRAM input driven from a register beside it, with OCV
over the whole clock path, is:

    0.95 (clock to output + wire) >= 50 + 8 + clock OCV - A

The terms below are estimates from the typical views, made before layout.

=================================  ==========  ==========
Term                               SS          FF
=================================  ==========  ==========
SDFHx1 clock to output, least      62.7 ps     32.8 ps
wire from the register             2 ps        1 ps
clock insertion delay              280 ps      160 ps
clock OCV (10 % of insertion)      28 ps       16 ps
least advance for hold             25 ps       42 ps
=================================  ==========  ==========

The setup check at the same input bounds A from above:
1.05 (78 ps + path) <= 709 - 21 - 50 - 28 - A. With inputs registered
beside the macro (path under 100 ps), A may reach about 420 ps at SS. Hold
at a register that captures an SRAM output directly allows about 175 ps at
FF (196 ps of derated clock to output, less 24 ps). The advance is built as
buffer levels, whose delay scales with the corner, so it is set at FF, where
the window is 42 ps to 175 ps.

With the insertion measured on ``ulrx_dual`` (380.2 ps at SS and 238.1 ps
at FF in run r16) the clock OCV term becomes 38 and 24 ps, and the least
advance of the estimate about 35 ps at SS and 50 ps at FF. The flow
therefore aims every SRAM clock pin 50 ps ahead of the register mean at FF
(``sram_clock_advance`` in the flow settings) in both builds. It takes the
mean of the registers outside the clock gates, which lay within 2 ps of the
mean of all registers in run r19. The layout figures of run r19 give:

============================================  ==================  ==================
Figure (ps), FF                               ``ulrx``            ``ulrx_dual``
============================================  ==================  ==================
SRAM clock pins, arrival                      109.2 to 165.8      154.8 to 219.1
SRAM clock pins, mean arrival                 134.0               178.6
``core_clk`` registers, mean arrival          181.8               226.1
advance, register mean less SRAM mean         47.8                47.5
advance of each SRAM pin                      16.0 to 72.6        7.0 to 71.3
============================================  ==================  ==================

At SS the same trees give a mean advance of 61.0 ps in ``ulrx`` (16.4 to
98.0 ps) and 72.2 ps in ``ulrx_dual`` (11.2 to 106.2 ps). A pin can only be
fed from a tree net, and tree nets lie one level, some 25 to 40 ps at FF,
apart, so the advance spreads around the aim. The banks at the west end of
the rows miss it most. Their clock pins sit at the die's outer edge, and no
tree net that arrives early enough lies within 190 um of them. In
``ulrx_dual`` the banks of carriers 0 and 4 land 7.0 to 33.1 ps ahead at
FF, and those of carrier 0 in the north-west corner only 7.0 and 8.2 ps. In
``ulrx`` the banks of carrier 2 stand beside the root buffer, whose net
lands them 72 ps ahead at FF. Nine pins of ``ulrx_dual`` and three of
``ulrx`` lie below the window's 42 ps.

The estimate's least advance assumes a register beside the SRAM input. The
SRAM inputs of these layouts are fed over longer paths, and in run r19 the
least hold slack of any SRAM input is 16.4 ps at FF in ``ulrx_dual`` by the
flow's timing (an estimate on the typical view), with no hold buffer on any
SRAM input. The least setup slack into an SRAM input is 14.9 ps at SS. The
sign-off slack check includes every SRAM input.

Clock structure
---------------

``core_clk`` enters on the south edge in channel 2, at x = 232.36 in
``ulrx``. The tree builder makes both clock trees from LVT buffers (BUFx4 to
BUFx12f), with a skew bound of 30 ps and wires estimated on M7. The router
lays the long clock wires on M6 and M7. On a routed layout of run r19, M7's
values put the registers' mean arrival 1.3 ps early against extraction,
where M5's, which the flow used up to run r17, put it 39.9 ps late. Before
the trees are built, the SRAM clock pins (one on each SRAM and a read and a
write clock on each register file, 15 in ``ulrx`` and 30 in ``ulrx_dual``)
are taken off their clock net, so that the builder neither balances them
with the registers nor builds them a tree of their own. The clock gates of
the netlist (181 in ``ulrx`` and 339 in ``ulrx_dual``) sit inside the tree.

Once the tree stands, each SRAM clock pin gets a BUFx6f of its own on the
nearest upright M5 supply strap within 12 um of the macro's pin edge,
because 2 um from the pin, at the end of a row whose rails are fed from one
side only, it was the worst drop of both rails (run r09). A feed buffer
drives it along x and then along y, with a BUFx8 repeater every 100 um
(``sram_feed_span``). The feed hangs below a BUFx8 tap buffer beside the
tree buffer that it taps, so a tree net carries one small input however
many feeds hang from it. The tap is one of the tree nets whose drivers lie
within 300 um of the pin's buffer (``sram_tap_reach``), picked in rounds so
that the pin lands 50 ps ahead of the register mean at FF (section "SRAM
clock advance"), and the feed's size, BUFx4 to BUFx12f, moves the pin by
less than a tree level.

The tap buffers, the feeds and their repeaters each take the nearest free
site two or more rows away from where they would otherwise stand, so that
no two of them lie on the same or a neighbouring row within one M5 strap
pitch (10.8 um), because neighbouring rows share a rail. The tree stage
locks them there while it legalizes and stops when two of them share a
stretch of rail. When the feeds of a tap stood side by side, five of them
drew their current from one short stretch of VSS rail at the end of a
channel row, and ``ulrx`` dropped 2.51 % there in run r21. Run r22 gives
the drop after the change.

Up to run r17 each SRAM's buffer hung directly on the tree net two levels
above the register leaf nearest its pin. The banks have no leaf in the bank
rows, so their wires loaded nets in the band 90 to 120 um away, and the
registers below those nets came late. On the placement estimate the tree of
``ulrx_dual`` spread over 16.2 ps as built and over 73.0 ps with the SRAMs
hung, and the routed layout over 98.7 ps. The same step took ``ulrx`` from
19.0 to 46.4 ps, which routing brought to 33.4 ps in run r17.

The placement estimate prices each clock wire alike, but the router takes
long wires up and around the crowded west of the band, and that part of
the tree came out slower than the east. The tree stage therefore routes
the trees globally and, level by level from the root, gives each tree
buffer whose registers arrive on average more than 3 ps from the clock's
mean at SS the size from the buffer list that brings them nearest, where no
pin it drives gets a slew above 50 ps at SS that it did not have
(``cts_trim_tolerance`` and ``cts_trim_slew``). In run r19 this resized 939
``core_clk`` buffers of ``ulrx_dual`` and narrowed its registers' spread on
the global routes from 39.8 to 28.7 ps. In ``ulrx`` it resized 147 and the
spread grew from 25.2 to 26.4 ps.

The layout figures of the final layouts of run r19 give the trees below.
The figures are the same in the functional and the shift mode, because
every clock gate passes the clock in both (run r07).

============================================  ================  ===============
``ulrx``, figure (ps)                         SS                FF
============================================  ================  ===============
``core_clk`` registers (17,537), arrival      290.5 to 313.5    173.7 to 195.5
``core_clk`` registers, mean arrival          300.0             181.8
``core_clk`` skew at the registers            23.0              21.8
SRAM clock pins (15), arrival                 202.1 to 283.7    109.2 to 165.8
SRAM advance on the register mean             61.0              47.8
``core_clk`` worst clock-pin slew             46.0 (SRAM)       24.0 (SRAM)
``rx_clk`` registers (1,291), arrival         160.4 to 171.3    91.6 to 103.7
``rx_clk`` skew at the registers              10.9              12.1
``rx_clk`` worst clock-pin slew               54.0              42.0
============================================  ================  ===============

============================================  ================  ===============
``ulrx_dual``, figure (ps)                    SS                FF
============================================  ================  ===============
``core_clk`` registers (32,993), arrival      363.7 to 396.0    214.0 to 238.7
``core_clk`` registers, mean arrival          378.7             226.1
``core_clk`` skew at the registers            32.3              24.7
SRAM clock pins (30), arrival                 272.5 to 367.5    154.8 to 219.1
SRAM advance on the register mean             72.2              47.5
``core_clk`` worst clock-pin slew             46.3 (SRAM)       24.4 (SRAM)
``rx_clk`` registers (1,291), arrival         183.7 to 193.9    105.9 to 113.6
``rx_clk`` skew at the registers              10.3              7.7
``rx_clk`` worst clock-pin slew               56.8              48.2
============================================  ================  ===============

In run r16 the registers of ``ulrx_dual`` spread over 98.7 ps at SS and
41.1 ps at FF.

The worst slews lie at SRAM clock pins, whose Liberty allows 227 ps, and at
``rx_clk`` buffers, which allow 320 ps. The functional constraints set no
clock-path slew limit of their own, so the layout figures hold the trees to
Liberty's limits alone. The registers of ``ulrx`` spread over 23.0 ps at
SS, within the 30 ps that the builder is given. No limit of the project
applies to that spread. The sign-off clocks check judges the registers on
port paths, which must lie within 5 % of the period of the mean arrival,
and the clock slew:

=======================================  ==========  ===============  ============
Item (sign-off, run r19)                 ``ulrx``    ``ulrx_dual``    Limit
=======================================  ==========  ===============  ============
``core_clk`` port registers, SS          11.9 ps     4.6 ps           35.45 ps
``rx_clk`` port registers, SS            2.0 ps      4.1 ps           101.7 ps
``core_clk`` port registers, shift, SS   11.9 ps     16.3 ps          250 ps
clock slew at the registers, TT          31.6 ps     33.0 ps          60 ps
=======================================  ==========  ===============  ============

Both runs passed all 16 items. The clock skew that sign-off reports on its
own extraction is 22.0 ps for ``ulrx`` and 28.9 ps for ``ulrx_dual``.

The register trees remain the builder's, and no hand-built spine was tried
for them.

``rx_clk`` enters on the west edge within the band, at y = 95.32 in
``ulrx``, and has a small tree of its own over the ingress region (the
receiver, the FIFO storage and its write side). The layout figures of run
r19 find 17,537 registers on the ``core_clk`` tree of ``ulrx`` and 1,291 on
its ``rx_clk`` tree, and 32,993 and 1,291 in ``ulrx_dual``. In
``ulrx_dual`` ``core_clk`` enters in channel 2 of the south row and
``rx_clk`` on the west edge within the band, and the tree takes the same
steps and settings.

Scan
----

There are 32 chains. Chain 0 holds the ``rx_clk`` flops and chains 1 to 31
the ``core_clk`` flops, so no chain crosses a domain. The chains are stitched
by placement after a first global placement. Their pins are split between
channels 1 and 2 on the south edge in ``ulrx``, and between channels 1 and 3
of the south row in ``ulrx_dual``. Chain 0 sets the shift length in both
builds:

==============  ======================  ==================  ======
Build           Chain 0 (``rx_clk``)    Chains 1 to 31      Run
==============  ======================  ==================  ======
``ulrx``        1,284 flops             551 or 552 flops    r07
``ulrx_dual``   1,284 flops             1,064 flops each    r16
==============  ======================  ==================  ======

Every scan input feeds its chain through a kept HB2xp67 delay cell after its
port buffer, in both builds, because a chain head on a late branch of the
tree missed hold in shift when the scan input's budget counts from the mean
clock arrival (run r08). The 16 synchronizer stages stay off the chains.
``test_scan_en`` gets a buffer tree of its own, at most 24 loads a buffer,
which in run r07 has 1,092 buffers in three levels.

A port budget counts from the register nearest the mean clock arrival, which
is picked when the constraints are read. Up to run r16 the flow picked it on
unextracted wires, up to 11 ps later than the register that sign-off picks,
and the layout of run r15 missed hold at the chain heads by 4.9 ps in shift
at FF (``test_scan_in[10]`` to ``u_writer.w_data[173]``). The ECO stage now
reads the constraints again on the extracted wires and repairs hold to a
5 ps margin in both modes. With that change only the sign-off slack check
was run:

==============  ================  ===============  ====================
Build           Setup, SS         Hold             Hold buffers added
==============  ================  ===============  ====================
``ulrx``        +10.8 ps          +8.6 ps          not recorded
``ulrx_dual``   +0.4 ps           +7.2 ps          5,824
==============  ================  ===============  ====================

The ECO stage repairs in rounds. Each round repairs slew, setup to a 5 ps
margin and hold on the extracted wires, moves only new and resized cells,
routes the nets of those cells again and extracts. The hold buffers of the
first round and the nets routed again change the wires of setup paths: on
the two-lane layout of run r23 the first round reached +4.9 ps before its
hold repair (5,977 buffers) and ended at -5.4 ps once routed again. A
further round follows until setup keeps its 5 ps margin, up to three, and
there the second round ended at -1.1 ps and the third at +5.0 ps. The first
round also routes again the nets of any violations that the routing stage
left (at most 20; more stop that stage), which cleared the one V5 cut
spacing violation of ``ulrx`` in run r23.

A round can also lose slack. A setup repair that keeps none of its trials
still strips the wires of the nets that it tried, and routing them again
took a two-lane layout of run r39 from +2.8 ps after its second round to
-1.1 ps after the third, with no cell changed. Every round's database is
therefore saved, and the stage ends with the clean round (no router
violation, hold met) of the best setup slack.

Bumps
-----

The package's bumps are the only feed points. They lie on M9 at a 50 um pitch
from (25, 25) um from the die's lower-left corner, in rows that alternate VDD
and VSS, the first row VDD. Each bump lands on a slotted pad that fills a 20
um square with seven upright M9 stripes, 2 um wide and 1 um apart, because M9
may be at most 2 um wide. The stripes are the supply pins. A bump whose pad
would reach into the keep-out or off the die is absent. On the die of
``ulrx`` the bumps are:

=======  ======  ==========================================  =========
Row      Net     Columns (x, um)                             Bumps
=======  ======  ==========================================  =========
y = 25   VDD     25, 75, ..., 325                            7
y = 75   VSS     25, 75, ..., 325                            7
y = 125  VDD     25 to 275, (325, 125) absent                6
y = 175  VSS     25 to 275, (325, 175) absent                6
=======  ======  ==========================================  =========

That gives 13 VDD and 13 VSS bumps. The missing VDD bump at (325, 125)
would have fed the strip below the keep-out from about 20 um. The strip
keeps VSS from the bump at (325, 75) just below it, but draws VDD from
(325, 25) and, through the M9 straps that cross the keep-out, from
(275, 125), each about 60 um away.

The die of ``ulrx_dual`` (498.582 x 250.560 um) holds five rows of ten
columns, and its keep-out starts at x = 418.58 and y = 170.56 on the die:

=======  ======  ==============================================  =========
Row      Net     Columns (x, um)                                 Bumps
=======  ======  ==============================================  =========
y = 25   VDD     25, 75, ..., 475                                10
y = 75   VSS     25, 75, ..., 475                                10
y = 125  VDD     25, 75, ..., 475                                10
y = 175  VSS     25 to 375, (425, 175) and (475, 175) absent     8
y = 225  VDD     25 to 375, (425, 225) and (475, 225) absent     8
=======  ======  ==============================================  =========

That gives 28 VDD and 18 VSS bumps. The lanes' region east of the bank rows
has seven VDD bumps but only four VSS bumps: (375, 75), (425, 75), (475, 75)
and (375, 175). Below the keep-out the region keeps its VDD bumps at y = 25
and 125, but its only VSS bumps are those at y = 75, whose pads end about
86 um below the keep-out's lower edge. The upper part of the region draws
VSS from them and, along M8, from the pad at (375, 175) west of the
keep-out. Run r16 measured the drop there (section "IR budget").

Power grid
----------

Every rail is fed from the bump pads downward. In the IR run each bump is fed
at 21 points, at the middle and 2.5 um inside the ends of each of its stripes,
because a single point on the thin M9 reads about twice the drop. The platform
gives M8 and M9 no resistance, so the flow sets them to the extraction rules'
values before any drop analysis.

=====  ==========  ====================================  =====================
Layer  Direction   Straps                                Pitch
=====  ==========  ====================================  =====================
M9     vertical    five VDD and VSS pairs, 1.8 um, in    5.6 um between
                   each gap between the pad columns,     pairs
                   1 um clear of the pads; 2 um
                   stripes in the pad columns            3 um
M8     horizontal  VDD and VSS pairs, 2.0 um             6 um a pair
M7     vertical    0.64 um, the widest M7 allows          4 um
M6     horizontal  0.288 um, and denser over the         5.4 um, 1.35 um over
                   register files                        the register files
M5     vertical    0.504 um over the macros, 0.12 um     2.7 um over macros,
                   in the channels and the band          10.8 um elsewhere
M2/M1  rails       0.018 um on every cell row            0.27 um
=====  ==========  ====================================  =====================

Each pad stripe lands on several M8 straps of its own net, so the current
leaves the pad over its whole width, and the M9 straps between the pad
columns carry it along the die. The grid generator drops a strap that stands
within about 1.4 um of a strap of the other net laid by an earlier call, but
never checks the straps of one call against each other. The script therefore
lays the five pairs of each gap in one call, counts the M9 straps of each
net afterwards and stops when a rail is short. The SRAMs connect through
their M4 supply pins to the M5 straps, which are wider and denser over the
banks and delay lines because no signal needs M5 there. The register files
get their own denser M6 and a connection from M6 to M7, because their 2 mW
each (the specification's estimate) enter through a narrow footprint. In the
channels and the band M5 is narrow, to leave its tracks to the crossbar. The
via arrays between M6 and M7 and between M8 and M9 are given a cut pitch of
their own, because the grid generator's default via spacing between M6 and
M7 breaks the deck's rule for V6.

The first grid (M9 one 1.6 um pair every 50 um, M8 1.6 um every 25 um, M7
0.544 um every 10 um) dropped 9.5 % on VDD and 7.3 % on VSS in run r04. The
resistance sat in the single M8 strap under each pad with one thin M9 strap
beside it, and in M7 carrying the current 60 um up into the band from the
VDD row at y = 125. Denser M5 made no difference. M7 is 0.64 um every 4 um,
because M7 may be no wider than 0.64 um. M7 power takes about a third of
the layer, against a tenth in the first grid.

The released layouts (runs r07 to r12) were laid a pair a call, so only the
first pair of each gap survived whole and M9 carried 35 VDD and 7 VSS
straps. VSS drew its current mostly through the dense M8 pairs, and the
figures of ``ulrx`` in this document were measured on that grid. With the
straps laid a gap a call, M9 carries 35 VDD and 35 VSS straps on the
one-lane die and 45 of each on the two-lane die. Run r15 measured the
one-lane drop with the fix (sign-off checks grid, ir, power, routing and drc
only):

================================  ============  ==========  ==========
One-lane layout                   M9 VDD/VSS    VDD drop    VSS drop
================================  ============  ==========  ==========
run r12, released                 35 / 7        2.03 %      2.09 %
RTL of run r12, grid fixed        35 / 35       2.03 %      2.02 %
RTL of commit ``24651e9``         35 / 35       2.06 %      2.14 %
================================  ============  ==========  ==========

The VSS drop hardly moves, because the current per pad and the distance from
the pad set it more than the M9 straps do.

Only the M8 and M9 straps cross the keep-out, and they have no via to M7
there. In ``ulrx`` the dense M8 pairs also run through the strip below the
keep-out, so no added strap is needed there.

``ulrx_dual`` takes the same grid script, and its layout of run r15 has five
VDD and five VSS M9 straps in each of the nine gaps that hold a whole set, 45
of each net. The M8 pairs repeat every 6 um, so one VSS strap runs
along the keep-out's lower edge under the VSS pad at (375, 175) and on to the
east edge, where it meets the M9 VSS straps that cross the keep-out. It
carries VSS to the top of the region below the keep-out, and the script draws
no separate strap for it.

M8 and M9 are full in the gaps. The M8 straps are 2 um wide, the most that
the layer allows, with the 1 um spacing that its wide-metal rule asks for,
and the five M9 pairs fill the 28 um between two pad columns. The pad
columns themselves held only the pads. The grid script therefore runs the
seven stripe slots of the pads on as M9 stripes through each pad column,
from the lowest to the highest M8 strap. A stripe that meets a pad of its
own net continues that pad, one that meets a pad of the other net stops
1 um short of it, and each stripe lands on every M8 strap of its net below
it with the grid's M8 to M9 via. VSS takes five of the seven slots (the
outer two, the middle three) and VDD two, because the map has 18 VSS bumps
against 28 VDD bumps. The strip between the last pad column and the east
edge of the die gets stripes of the same kind. On the two-lane die of run
r18 the script lays 395 such stripes. They cross the keep-out as the other
M9 straps do, and they carry no signal.

The cell rails get their own check. The core's M5 straps stand 10.8 um
apart, and the via stacks down to the M2 rails sit where they cross. A rail
that ends beside a macro can miss the nearest strap by a fraction of a
micron, because rows start 2 um from the macro while the straps follow
their own pitch, or lose it to the macro's halo. In the layout of run r16
the rows east of every lane SRAM hung their first 11 um on a rail fed from
one end (section "IR budget"). The grid script now looks at every rail end
beside a macro
edge that carries no signal pins. It draws the rail on to a strap of its net
that ends within 1.6 um beyond it, and where no stack lies within 6 um of
the end after that, it adds a short 0.12 um strap of the rail's net with a
stack on each rail it crosses. A gap of more than 12 um between two stacks
of one rail gets short straps the same way. Rail ends at a pin edge are
left alone. A first version that stitched those too put a column of stacks
beside the banks' pins in every channel, and the global router then found
530 congested gcell edges against 237 (run r18). Each added
stack carries the bounding box of the M3 that its two lower vias share, as
the grid generator's own stacks do, because M3 allows only rectangles. On
the two-lane die of run r18 the script draws 1,156 rail ends on to a strap
and adds 16 short straps, and it reports any rail point that is still more
than 6 um from a stack (none).

The regular straps begin 2 um inside the core's west edge but, at the
pitch of 10.8 um, end up to 8.4 um short of its east edge, where the egress
pins' output buffers stand. In the two-lane layout of run r22 the rails
there were fed over 7.4 um from the last stack, and those buffers dropped
VSS 2.48 %. A rail that ends at the core's west or east edge more than
6 um (``rail_reach``) beyond its last stack therefore gets a short strap
of its net 3 um inside the edge, which keeps the pins' M4 and M6 access at
the edge clear. Both builds gain one such pair at the east edge (run r23).

The rail ends at the banks' pin edges stay unfed, and the tree builder
places buffers there as elsewhere. In run r22 four of its BUFx12f beside
the pin edge of bank c3_p0 stood 9.6 um along a VDD rail from its first
stack and dropped VDD 2.79 %. In that layout the 2,100 clock buffers
that reached a stack within 6 um on both rails dropped VDD 1.61 % at most,
and the 108 that did not up to 2.79 % (read from the voltage files of the
drop run of run r22 against the clock stage's own reach rule below). The
clock tree stage therefore moves every clock buffer (the tree builder's,
the SRAM clock buffers, taps, feeds and repeaters) whose cell reaches no
stack within 6 um on one of its two rails to the nearest site that does,
locks it there with room for the widest tree buffer, and legalizes again
until no buffer needs to move. The stage stops if any clock buffer is
still out of reach. On the layout of run r22 that check names 108 clock
buffers, the four at the hot spot among them.

IR budget
---------

The requirement allows a static drop of 3 % per rail at 1.25 times the
workload's power. Static drop scales with current, so the bar at the
workload's own power is 2.4 %, which the sign-off limits hold. The workload
is the testbench's sustained run (``+test=workload``), at SS. The table
gives ``ulrx``.

=================================================  ===============  ===============
Figure                                             VDD              VSS
=================================================  ===============  ===============
supply                                             630 mV           630 mV
limit at 1.25 times the workload, 3 %              18.9 mV          18.9 mV
limit at the workload, 2.4 %                       15.1 mV          15.1 mV
bumps                                              13               13
SRAM power, by the specification's estimates       37 mW            37 mW
worst drop at the workload, run r12                12.8 mV, 2.03 %  13.2 mV, 2.09 %
=================================================  ===============  ===============

The workload drew 123.1 mW in run r12. Of that, 95.8 mW is the SRAMs' share
as the kit's Liberty and the specification's per-macro figures give it, so
the power and both drops are estimates. The worst VDD point is the stage-4
register file at (216.1, 168.9), and the worst VSS point is the stage-5
register file at (216.1, 140.4). Both lie among the lane's SRAMs, which draw
13 mW by the specification's estimates. The strip below the keep-out, which
has no VDD bump of its own, is not where either worst drop lies. The drop
maps of run r12 are ``doc/ir_vdd_r12.png`` and ``doc/ir_vss_r12.png``,
written by the hand-off step from the sign-off run's voltages.

Runs r06 to r08 read the worst drop at the SRAM clock buffers, up to
2.38 % on VDD in run r08. Standing those buffers on the grid's M5 straps
(run r09) gave the margin above. The decoupling cells draw no static current
in the kit's views, so they change neither figure.

For ``ulrx_dual`` the specification's per-macro estimates give
16 x 3 + 2 x (4 + 3 + 2 + 2 + 2) = 74 mW of SRAM power, twice that of
``ulrx``, on 28 VDD and 18 VSS bumps. The kit's Liberty adds 117 mW for the
SRAMs in the workload, so the SRAMs draw 192 of the workload's 247 mW, and
each register file draws 9.8 mW. The same limit of 2.4 % at the workload's
power applies. Run r16 measured the static drop at 0.63 V on the layout of
run r15, with the bumps as the only sources, and both rails failed. Run r18
found the causes and changed the floorplan and the grid:

=====  ================  ======================================  ================
Rail   Run               Worst point                             Drop
=====  ================  ======================================  ================
VDD    r16, 246.6 mW     ``clkbuf_3_3__f_core_clk`` (381.3,      16.8 mV, 2.66 %
                         80.7)
VSS    r16               ``u_lane0.u_stage4.u_regfile.u_macro``  29.8 mV, 4.74 %
                         (464.3, 13.9)
VDD    r18, 247.4 mW     ``clkbuf_leaf_5__039432_`` (440.5,      11.0 mV, 1.74 %
                         74.3)
VSS    r18               ``u_lane0.u_stage4.u_regfile.u_macro``  12.8 mV, 2.02 %
                         (431.6, 34.5)
=====  ================  ======================================  ================

The drops rest on the SRAMs' estimated power, so they are estimates. The
drop maps are ``doc/ir_vdd_r16.png``, ``doc/ir_vss_r16.png``,
``doc/ir_vdd_r18.png`` and ``doc/ir_vss_r18.png``, coloured from dark blue
at no drop to red at the limit and white beyond it.

You can split a sign-off run's drop by region, bump and layer with
``scripts/ir_regions.py``:

.. code-block:: text

   python3 scripts/ir_regions.py build/signoff/ulrx_dual --config signoff/ulrx_dual.toml --layers

It reads the run's power list, layout and voltage and current files. The
voltage files hold only the instances' nodes, so with ``--layers`` it
solves each rail again in OpenROAD from the run's own layout, powers and
feed points, and gives the drop of the grid node nearest each worst point
on every layer. It stops with exit 1 when a file is missing or a line is
unreadable, and when its instance voltages differ from the run's by more
than 0.2 mV. ``--at NAME`` adds an instance to the worst points.

In run r16 the lanes' region east of the bank rows drew 172 mA of the
391 mA of each rail, through 7 VDD bumps and 4 VSS bumps, and its four VSS
bumps carried 39 to 44 mA each against 13 to 23 mA at the others. At the
worst VSS point, lane 0's stage-4 register file on the south edge, 26.1 of
the 29.8 mV were lost between the bumps and M8 above the file, 0.9 mV from
M8 to M5 and 2.8 mV in the file's M4 pins. Lane 0's register files stood up
to 74 um from the VSS row at 75 um, and lane 1's under the keep-out, where
the VSS row at 175 um has no bumps. At the worst VDD point, 13.3 of the
16.8 mV were lost in the cell rails, because the rows east of each lane
SRAM began just east of an M5 strap pair that had no stack to them. M8 and
M9 were full, and grids that give VSS two straps for each VDD strap on
both layers east of x = 350 um still left about 17 mV at a register file,
so the register files and lane 0's short SRAMs moved next to the VSS bump
rows (section "Macro placement"), and the grid gained the pad-column
stripes and the rail feeds (section "Power grid"). Run r18 has the figures
of each attempt.

In the recommended layout of run r18 the worst VSS point is lane 0's
stage-4 register file at its new place, with 9.4 mV lost above M8 and
2.8 mV in its pins, and it drops 4.2 mV on VDD. The worst VDD point lies on
the VSS row at 75 um, 50 um from both VDD rows, with 8.3 mV lost above M8.
No cell or SRAM pin of either rail drops more than 2.2 %, which leaves
2.4 mV on VSS and 4.1 mV on VDD to the limit for later changes of the RTL
and the clock tree.
