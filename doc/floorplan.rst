Micrometer-ULRX floorplan, clocking and power
=============================================

The block is one flat ASAP7 layout. The sixteen history banks stand in two
rows along the north and south edges of the core, and the band between the
rows carries the crossbar toward the lanes' capture registers at its middle.
The ingress logic sits at the west end of the band and the lanes east of the
middle, so samples flow from west to east. The power grid is drawn from the
package's bump map on M9 down to the cell rails. Figures that rest on the
SRAMs' typical-only views are marked as estimates. Positions are given from
the core's lower-left corner unless a paragraph says otherwise.

Outline
-------

You size the core from the cell estimate by unit in the specification
(section "Data flow" lists the units).

===========================================  =========
Unit                                         Cells
===========================================  =========
FFT lane (one of two)                        33,000
crossbar with select buffers and repeaters   11,000
configuration store                          9,000
segment peaks and history writer             5,000
ingress, FIFO, scheduler, egress, BIST       8,000
total with two lanes                         about 100,000
===========================================  =========

At about 0.15 um2 a cell after scan and clock tree, the cells take
15,000 um2. The SRAMs take 50,560 um2 (16 x 2,793 um2 of banks and
2 x 2,936 um2 of delay lines). Utilization counts cells and macros over the
core less the 6,400 um2 keep-out, so at 63% the core is
65,560 / 0.63 + 6,400 = 110,460 um2. A 2:1 rectangle of that area is
470 x 235 um. The die adds 1.08 um on every side for the pins.

These figures are the estimate. The outline is fixed from the placed netlist
at RTL freeze, with the same rule, and never shrinks below the bank rows
(4 x 90.5 um + 24 + 80 um wide, 2 x 84 + 60 um high).

Macro placement
---------------

Carrier c owns banks 2c and 2c + 1, which hold its even and odd words. The
two face each other across a 24 um channel, so that a lane reading
consecutive words stays in one channel. The pairs stand back to back at a
90.5 um pitch from the west edge, carriers 0 to 3 along the north edge and
4 to 7 along the south edge. The kit's macros have every pin on the west
edge, with the read outputs on the lower 37 um. The orientations below turn
the pin edge toward the channel and the outputs toward the band.

=========  =====  ==============  ==============  ==================
Carriers   Row    Bank 2c         Bank 2c + 1     Channel (x, um)
=========  =====  ==============  ==============  ==================
0 and 4    N, S   x = 0           x = 57.25       33.25 to 57.25
1 and 5    N, S   x = 90.5        x = 147.75      123.75 to 147.75
2 and 6    N, S   x = 181         x = 238.25      214.25 to 238.25
3 and 7    N, S   x = 271.5       x = 328.75      304.75 to 328.75
=========  =====  ==============  ==============  ==================

North banks stand at y = 151 in MY (bank 2c) and R0 (bank 2c + 1), south
banks at y = 0 in R180 and MX. The band thus runs from y = 84 to y = 151,
67 um high, and its middle is x = 181, where the lanes' capture registers
and funnel shifters sit. The rows end at x = 362, 29 um short of the
keep-out, which starts at x = 391 and y = 156 in these coordinates.

Each FFT stage sits beside its own delay line, because its read and write
loop runs every cycle. The lane SRAMs block M1 to M4 like the banks, so they
stand east of channel 3, where no crossbar net runs. Every pin edge faces
16 um or more of cells for its stage.

======================  ======================  ======================
Delay line              Lane 0                  Lane 1
======================  ======================  ======================
stage 1, 256x128        (412.56, 0) MY          (453.28, 0) R0
stage 2, 256x64         (402, 84) MY            (344.75, 108.9) MX
stage 3, 128x64         (402, 126.54) MY        (344.75, 86.76) MX
stages 4, 5, 64x64 RF   (435, 84), (435,        (377.47, 122.9),
                        112.54) R0              (377.47, 94.36) MX
======================  ======================  ======================

The two stage-1 SRAMs face a 24 um channel that holds both stage-1
datapaths, below the keep-out. Lane 0's other delay lines stand in the band
below the keep-out and lane 1's against the north row east of channel 3. The
twiddle multipliers, the later stages, selector, rotator and egress spread
over the band east of the middle and toward the east edge. Only the sample
stream (32 bits, exponent and valid) travels from a funnel to its lane, one
cycle over at most about 335 um (about 350 ps at SS with three repeaters).

The 80 x 80 um keep-out at the north-east corner of the die is a placement
blockage and a routing blockage on M1 to M7, power included. Gaps under
14 um between a macro and its neighbour get no taps and are blocked too.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Count
   * - ``s_axis_*``, ``rx_clk``, ``rx_rst_n``
     - west, within the band
     - 78
   * - ``bin_*``
     - east, below the keep-out
     - 165
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``test_scan_en``, ``test_bist_*``
     - south, in channel 2 near the middle
     - 12
   * - ``test_scan_in``, ``test_scan_out``
     - south, chains 0 to 15 in channel 1 and 16 to 31 in channel 3
     - 64

Channels and tracks
-------------------

A channel carries the first crossbar level of its two banks, which is
512 nets (256 bits for each lane) down to the band, and the write bus of
about 270 nets up to the banks. The 24 um channel has 666 M3, 500 M5 and
375 M7 vertical tracks, so these 780 nets take about half of them and leave
the rest to the cells' own wiring, the straps and pin access.

The band has 1,395 M4 and 1,046 M6 horizontal tracks, 2,441 in all, of
which the straps take about a tenth of M6. The columns join in pairs
before the middle (0 with 1 west of it, 2 with 3 east of it), so 512
crossbar nets reach the middle from each side. The busiest cut lies just
east of the middle (x = 200).

=====================================================  ============
Nets across x = 200                                    Count
=====================================================  ============
crossbar from columns 2 and 3 (2 lanes x 256)          512
write bus to channels 2 and 3 (data, row, bank)        about 280
sample streams to the lanes (2 x 37)                   about 74
window descriptors to the lanes (mask, step, tag)      about 280
acknowledges, drop reports and memory test             about 60
total                                                  about 1,200
=====================================================  ============

That is half of the band's tracks at the cut. A column of lane SRAMs in the
band blocks M1 to M4 over most of the band's height, so none stands between
channels 2 and 3, where the crossbar nets of column 3 and the write bus pass.

One-cycle history read
----------------------

A bank's read data goes through the crossbar into the lane's capture
register in one cycle. The budget at SS with 5% OCV is below. The SRAM's
clock to output is the kit's typical 218 ps with the 10% derate that the
constraints set on every typical-only view, so this budget is an estimate.

===================================================================  =====
Item                                                                 ps
===================================================================  =====
period                                                               709
setup uncertainty                                                    -21
SRAM clock to output, 218 ps with 10% derate                         -240
capture setup, SDFHx1 at SS (80 ps data slew, 20 ps clock slew)      -35
5% derate each way on about 280 ps of clock paths that part early    -28
left for crossbar logic and wire                                     385
the same after the 5% data derate (385 / 1.05)                       366
===================================================================  =====

The crossbar is an AND-OR tree of LVT cells with registered one-hot selects.
The longest route from a bank's output pin to a capture register is about
225 um. The chain below is timed from the kit's SS Liberty and wire RC.

======================================  =======  =====  =====
Stage                                   Load     Cell   Wire
======================================  =======  =====  =====
AO22x2, 47 um down the channel          8.6 fF   49     4
OR2x2, north and south channels join    1.4 fF   35     0
BUFx4, 136 um on M6                     24 fF    59     20
OR2x2, columns 2 and 3 join             5.8 fF   54     1
OR2x2, the two halves join              1.5 fF   33     0
total                                   \        230    25
======================================  =======  =====  =====

The chain takes 255 ps, or 268 ps with the 5% derate, which leaves 98 ps
of the 366 ps. If the router takes the long run on M4 with
a quarter more length, the chain grows to about 347 ps and keeps only 19 ps,
so the first placed trial run must show these nets on M6 or M7.

The select path is an SDFHx1 select register (70 ps), a BUFx6f over 30 um
and four BUFx12f that drive 64 AO22 inputs each. It reaches the AND-OR
inputs at 171 ps with the derate, about 70 ps ahead of the SRAM data at
242 ps. Synthesis may buffer the select less strongly, so the plan counts
only 30 ps of that lead.

SRAM clock advance
------------------

Every SRAM input needs 50 ps of hold at every corner, by the typical view.
Hold buffers would take about three cells for each of some 5,400 macro
inputs at FF. The SRAM clock pins are therefore clocked ahead of the
registers that drive them by an advance A. The hold check at an SRAM input
driven from a register beside it, with OCV over the whole clock path, is:

    0.95 (clock to output + wire) >= 50 + 8 + clock OCV - A

=================================  ==========  ==========
Term                               SS          FF
=================================  ==========  ==========
SDFHx1 clock to output, least      62.7 ps     32.8 ps
wire from the register             2 ps        1 ps
clock insertion delay              280 ps      160 ps
clock OCV (10% of insertion)       28 ps       16 ps
least advance for hold             25 ps       42 ps
=================================  ==========  ==========

The setup check at the same input bounds A from above:
1.05 (78 ps + path) <= 709 - 21 - 50 - 28 - A. With inputs registered
beside the macro (path under 100 ps), A may reach about 420 ps at SS. Hold
at a register that captures an SRAM output directly allows about 175 ps at
FF (196 ps of derated clock to output, less 24 ps). The
advance gains the read path at most the select path's lead.

The advance is built as buffer levels, whose delay scales with the corner
(about 45 ps a level at SS and 25 ps at FF), so it is set at FF. The window
is therefore 42 ps to 175 ps at FF. The plan takes two buffer levels, about
50 ps at FF and 90 ps at SS, of which 30 ps count toward the read budget.
These figures are estimates from the typical views.

Clock structure
---------------

``core_clk`` enters on the south edge in channel 2, at x of about 226,
near the middle of the die, and rises through the channel to the middle of
the band. A spine runs east and west along the band's centre line
(y = 117.5). Branches go up and down each channel for the banks and the
crossbar's first level, into the west end for the ingress FIFO's read side,
configuration store, writer and scheduler, and into the lane region. The
SRAM clock pins hang on the branches two levels ahead of the register
leaves. They are taken off the tree before it is built and tied to those
taps afterwards, so that the tree builder neither balances them with the
registers nor puts them on a tree of their own.

The tree uses LVT buffers (BUFx4 to BUFx12f) with wires estimated on M5,
and its skew is bounded at 30 ps. Its insertion delay is about 280 ps at
SS. Port registers stay within 30 ps of the mean clock arrival.

``rx_clk`` enters on the west edge within the band and has a small tree of
its own in the ingress region (about 1,300 flops of the receiver, the FIFO
storage and its write side). No net of one clock domain's tree reaches the
other domain.

Scan
----

There are 32 chains. Chain 0 holds the ``rx_clk`` flops and chains 1 to 31
the ``core_clk`` flops, so no chain crosses a domain. The chains are stitched
by placement after a first global placement. Their pins are split between
channels 1 and 3 on the south edge. Chain 0 is the longest (about 1,300
flops) and sets the shift length. ``test_scan_en`` gets a buffer tree of its
own, at most 24 loads a buffer.

Bumps
-----

The package's bumps are the only feed points. They lie on M9 at a 50 um
pitch from (25, 25) um from the die's lower-left corner, in rows that
alternate VDD and VSS, the first row VDD. Each bump lands on a 20 um square
M9 pad. A bump whose pad would reach into the keep-out is absent.

=======  ======  ==========================================  =========
Row      Net     Columns (x, um)                             Bumps
=======  ======  ==========================================  =========
y = 25   VDD     25, 75, ..., 425                            9
y = 75   VSS     25, 75, ..., 425                            9
y = 125  VDD     25, 75, ..., 425                            9
y = 175  VSS     25 to 375, (425, 175) absent                8
y = 225  VDD     25 to 375, (425, 225) absent                8
=======  ======  ==========================================  =========

That gives 26 VDD and 17 VSS bumps. The missing VSS bump at (425, 175)
would have fed the region below the keep-out from y = 175, so that region
draws VSS from the row at y = 75, up to 80 um away, and from the M9 straps
that cross the keep-out.

Power grid
----------

Every rail is fed from the bump pads downward. In the IR run each bump is
fed at nine points spread over its pad, because a single point on the thin
M9 reads about twice the drop. The platform gives M8 and M9 no resistance,
so the flow sets them to the extraction rules' values before any drop
analysis.

=====  ==========  ====================================  =====================
Layer  Direction   Straps                                Pitch
=====  ==========  ====================================  =====================
M9     vertical    VDD and VSS, 1.6 um, 0.8 um apart,    50 um a pair
                   between the bump columns
M8     horizontal  VDD and VSS, 1.6 um, 0.8 um apart,    25 um a pair
                   under each bump row and between rows
M7     vertical    0.544 um                              10 um
M6     horizontal  0.160 um                              5.4 um
M5     vertical    0.288 um over the macros, 0.096 um    2.7 um over macros,
                   in the channels and the band          10.8 um elsewhere
M2/M1  rails       0.018 um on every cell row            0.27 um
=====  ==========  ====================================  =====================

Each pad joins the M8 strap of its own net beneath it through a row of M8 to
M9 vias. The SRAMs connect through their M4 supply pins to the M5 straps,
which are wider and denser over the banks and delay lines because no signal
needs M5 there. In the channels and the band M5 is narrow, to leave its
tracks to the crossbar. The via arrays between M6 and M7 and between M8 and
M9 are given a cut pitch of their own, because the grid generator's default
via spacing between M6 and M7 breaks the deck's rule for V6.

Only the M8 and M9 straps cross the keep-out, and they have no via to M7
there. In die coordinates the keep-out starts at y = 157, so the M8 pair at
y = 175 lies inside it east of x = 392 and cannot feed the cells below. An
added VSS strap on M8 runs just below the keep-out's lower edge to the east
edge, with vias to M7. It is tied to the M9 VSS straps that cross the
keep-out, which the pad at (375, 175) feeds through the M8 strap at y = 175,
so the region below the keep-out also draws VSS from that row.

IR budget
---------

The requirement allows a static drop of 3% per rail at 1.25 times the
workload's power. Static drop scales with current, so the bar at the
workload's own power is 2.4%, which the sign-off limits hold. The workload
is the testbench's sustained run (``+test=workload``), at SS.

=================================================  ==========  ==========
Figure                                             VDD         VSS
=================================================  ==========  ==========
supply                                             630 mV      630 mV
limit at 1.25 times the workload, 3%               18.9 mV     18.9 mV
limit at the workload, 2.4%                        15.1 mV     15.1 mV
bumps                                              26          17
SRAM power, by the specification's estimates       74 mW       74 mW
=================================================  ==========  ==========

VSS is the weaker rail, with a third fewer bumps, and its worst point is
expected below the keep-out. The design review (row 10) estimated that the
SRAMs alone drop about 13 mV there at 1.25 times the workload, with all ten
lane SRAMs (26 mW) below the keep-out, which is 10.4 mV at the workload. With
the placement above, 17 mW of lane SRAMs stand there, so the estimate scales
to about 6.8 mV at the workload and leaves about 8 mV for the lane cells.
This is an estimate. The IR run gives the worst drop per rail and its
instance, and the IR map is recorded with the workload used.

Figures to confirm
------------------

The first placed trial run replaces the estimates above: the cell count and
area, the outline, the lane SRAM positions, the track use at x = 200 and in
the channels, the crossbar chain and its layers, the clock insertion delay
and the advance at both corners. The IR run confirms the strap widths.
