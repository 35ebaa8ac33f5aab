Micrometer-ULRX floorplan, clocking and power
=============================================

The block is one flat ASAP7 layout, built with ``LANES`` = 1. Its eight
history banks stand in one row along the south edge of the core, and the band
above the row carries the crossbar toward the lane's capture register at the
middle. The ingress logic sits at the west end of the band, the lane east of
the middle and the egress logic below the keep-out, so samples flow from west
to east. The power grid is drawn from the package's bump map on M9 down to
the cell rails. Figures that rest on the SRAMs' typical-only views are marked
as estimates. Positions are given from the core's lower-left corner, and
bumps from the die's.

Outline
-------

The first synthesis gave 63,853 cells with about 9,800 um2 of cell area (run
record "First synthesis and the choice of LANES"). Scan flops, the clock tree
and repair are expected to bring the cells to about 11,800 um2. The 13 SRAMs
take 25,280 um2 (8 x 2,793 um2 of banks and 2,936 um2 of the lane's delay
lines), so cells and macros take about 37,080 um2.

Utilization counts cells and macros over the core less the part of the
keep-out that lies in it (78.92 x 78.92 um). At the 63% target the core would
be 361 x 180 um. That height loses the fourth bump row, whose pads reach
y = 185 on the die, so the die must be at least 185 um high. The trial core is
therefore 370 x 185 um and the die 372.16 x 187.16 um, with 1.08 um on every
side for the pins. Utilization is then 59.6%.

The outline is fixed from the placed netlist at RTL freeze, at 63% where the
area allows, and never lower than a 182.84 um core (the fourth bump row) at
2:1. At that floor 63% needs 38,200 um2 of cells and macros, about 12,900 um2
of placed cells. With the 11,800 um2 expected, the floor binds and
utilization stays near 61%. The 63% target then cannot be met without giving
up a VSS bump row, and it must be listed as a miss with this reason.

Macro placement
---------------

Carrier c owns banks ``u_bank_c<c>_p0`` and ``u_bank_c<c>_p1``, which hold
its even and odd words. The two face each other across a 20 um channel, so a
lane reading consecutive words stays in one channel. The pairs stand back to
back at an 86.5 um pitch from x = 12, so the 346 um row is centred on the core
and its middle lies at x = 185. The kit's macros have every pin on the west
edge, with the read outputs on the lower 37 um. R180 on the west bank of a
pair and MX on the east bank turn the pin edge toward the channel and the
outputs up toward the band.

Every macro is placed with its M4 signal pins on the M4 tracks (0.048 um
pitch). A mirrored copy has its pins at the far side of its height, so the
floorplan takes each macro's offset from the tracks in its own orientation
and moves it down onto them, or up where it would leave the core. The
floorplan step stops if any signal pin is left off its tracks.

========  ================  ================  ==================
Carrier   Bank p0 (R180)    Bank p1 (MX)      Channel (x, um)
========  ================  ================  ==================
0         x = 12            x = 65.25         45.25 to 65.25
1         x = 98.5          x = 151.75        131.75 to 151.75
2         x = 185           x = 238.25        218.25 to 238.25
3         x = 271.5         x = 324.75        304.75 to 324.75
========  ================  ================  ==================

Every bank stands at y = 0, so the band runs from y = 84 to the north edge,
101 um high. The keep-out starts at x = 291.08 and y = 106.08 in core
coordinates. The strip between the bank row and the keep-out (x 291 to 370,
y 84 to 106) holds the egress logic beside the east pins. The 12 um at each
end of the row are too narrow for cells.

The band holds the crossbar's later levels along its lower part, and the
lane's capture register and funnel at x = 185. West of them stand the
ingress receiver, FIFO, configuration store, history writer and scheduler.
East of the middle stands the lane. Each FFT stage sits beside its own delay
line, because its read and write loop runs every cycle. The lane SRAMs stand
in three columns against the north edge, all in R0 with their pin edges
west, and every pin edge faces 16 um of cells for its stage.

======================  ==================
Delay line              Position (x, y)
======================  ==================
stage 1, 256x128        (273.36, 101)
stage 2, 256x64         (240.64, 143)
stage 3, 128x64         (240.64, 120.86)
stages 4, 5, 64x64 RF   (216.28, 157), (216.28, 128.46)
======================  ==================

The stage-1 SRAM stands 1 um west of the keep-out. The columns leave the
band's lower 17 um or more free of macros, where column 3 of the crossbar and
the write bus to channel 3 pass. Only the sample stream (32 bits, exponent
and valid) travels from the funnel to stage 1, one cycle over about 90 um.

The lane's cells take about 6,900 um2 on the estimate, and the crossbar's
east half about 500 um2, against 7,800 um2 left east of the middle once its
SRAMs are out. That region would be about 95% full. The flow sets no region
fence, so the placer spreads the lane's later stages west of the middle over
the band's north part, where the west units take about 6,500 um2 of
18,700 um2. The first placed trial run gives the density by region.

The 80 x 80 um keep-out at the north-east corner of the die is a placement
blockage and a routing blockage on M1 to M7, power included. Gaps under
14 um between a macro and its neighbour or the core edge get no taps and are
blocked too.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Count
   * - ``s_axis_*``, ``rx_clk``, ``rx_rst_n``
     - west, within the band
     - 78
   * - ``bin_*``
     - east, below the keep-out (y 2 to 104)
     - 165
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``test_scan_en``, ``test_bist_*``
     - south, in channel 2
     - 12
   * - ``test_scan_in``, ``test_scan_out``
     - south, chains 0 to 15 in channel 1 and 16 to 31 in channel 2
     - 64

The strip below the keep-out holds only about 110 pins at the 0.2 um pin
spacing, so the ``bin_*`` pins also run down the edge beside the bank row.
Their wires rise to the strip on M5 through the 12 um gap at the row's east
end.

Channels and tracks
-------------------

A channel carries the first crossbar level of its two banks, which is 256
nets up to the band, and the write bus of about 270 nets down to the banks.
Channels 1 and 2 also carry up to 44 pin nets from the south edge. The 20 um
channel has 555 M3, 416 M5 and 312 M7 vertical tracks, so these nets take
about 45% of them and leave the rest to the cells' own wiring, the straps and
pin access.

The band has 2,104 M4 and 1,578 M6 horizontal tracks, 3,682 in all, of which
the straps take about a tenth of M6. M6 over the bank row adds another 1,312
tracks. The columns join in pairs before the middle
(0 with 1 west of it, 2 with 3 east of it), so 256 crossbar nets reach the
middle from each side. The busiest cut lies just east of the middle
(x = 200).

=====================================================  ============
Nets across x = 200                                    Count
=====================================================  ============
crossbar from columns 2 and 3                          256
write bus to channels 2 and 3 (data, row, bank)        about 280
sample stream to the lane                              about 37
window descriptor to the lane (mask, step, tag)        about 140
acknowledges, drop reports and memory test             about 60
total                                                  about 770
=====================================================  ============

That is about a fifth of the band's tracks. At x = 280, where the stage-1
SRAM leaves M4 only below y = 101, the crossbar from column 3, the write bus
to channel 3 and the lane's beats to egress (about 750 nets) take M6 over the
SRAM and the bank row.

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
The longest route runs from the lowest output pin of an end bank (carrier 0
or 3) up its channel and along the band to the capture register, about
180 um. The chain below was timed with the static timer on the kit's SS
Liberty and the platform's layer RC. The falling edge arrives later and is
shown.

======================================  =======  =====  =====
Stage                                   Load     Cell   Wire
======================================  =======  =====  =====
AO22x2, 40 um up the channel on M5      7.4 fF   50     3
BUFx4, 130 um on M6                     23.4 fF  58     17
OR2x2, columns join                     1.4 fF   37     0
OR2x2, the two halves join              1.5 fF   29     0
total                                   \        174    20
======================================  =======  =====  =====

The chain takes 194 ps, or 204 ps with the 5% derate, which leaves 162 ps
of the 366 ps. If the router takes the long run on M4 with a quarter more
length, the chain grows to 227 ps and still keeps 128 ps.

The select path is an SDFHx1 select register (70 ps), a BUFx6f over 30 um
and four BUFx12f that drive 64 AO22 inputs each. It reaches the AND-OR
inputs at 171 ps with the derate, about 70 ps ahead of the SRAM data at
242 ps. Synthesis may buffer the select less strongly, so the plan counts
only 30 ps of that lead.

SRAM clock advance
------------------

Every SRAM input needs 50 ps of hold at every corner, by the typical view.
Hold buffers would take about three cells for each of some 2,600 macro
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
FF (196 ps of derated clock to output, less 24 ps). The advance gains the
read path at most the select path's lead.

The advance is built as buffer levels, whose delay scales with the corner
(about 45 ps a level at SS and 25 ps at FF), so it is set at FF. The window
is therefore 42 ps to 175 ps at FF. The plan takes two buffer levels, about
50 ps at FF and 90 ps at SS, of which 30 ps count toward the read budget.
These figures are estimates from the typical views.

Clock structure
---------------

``core_clk`` enters on the south edge in channel 2, at x of about 228, and
rises through the channel into the band. A spine runs east and west along
the band just above the bank row (y of about 95), from the ingress region to
the egress strip. Branches go down each channel for the banks and the
crossbar's first level, up into the west units and into the lane region.
The SRAM clock pins hang on the branches two levels ahead of the register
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
channels 1 and 2 on the south edge. Chain 0 is the longest (about 1,300
flops, against about 510 on each other chain) and sets the shift length.
``test_scan_en`` gets a buffer tree of its own, at most 24 loads a buffer.

Bumps
-----

The package's bumps are the only feed points. They lie on M9 at a 50 um pitch
from (25, 25) um from the die's lower-left corner, in rows that alternate VDD
and VSS, the first row VDD. Each bump lands on a slotted pad that fills a 20
um square with seven upright M9 stripes, 2 um wide and 1 um apart, because M9
may be at most 2 um wide. The stripes are the supply pins. A bump whose pad
would reach into the keep-out or off the die is absent.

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
M9     vertical    five VDD and VSS pairs, 1.8 um, in    5.6 um a pair
                   each gap between the pad columns,
                   1 um clear of the pads
M8     horizontal  VDD and VSS pairs, 2.0 um             6 um a pair
M7     vertical    0.64 um, the widest M7 allows          4 um
M6     horizontal  0.288 um, and denser over the         5.4 um, 1.35 um over
                   register files                        the register files
M5     vertical    0.504 um over the macros, 0.12 um     2.7 um over macros,
                   in the channels and the band          10.8 um elsewhere
M2/M1  rails       0.018 um on every cell row            0.27 um
=====  ==========  ====================================  =====================

Each pad stripe lands on several M8 straps of its own net, so the current
leaves the pad over its whole width, and the M9 pairs between the pad columns
carry it along the die. The SRAMs connect through their M4 supply pins to
the M5 straps, which are wider and denser over the banks and delay lines
because no signal needs M5 there. The register files get their own denser M6
and a connection from M6 to M7, because their 2 mW enter through a narrow
footprint. In the channels and the band M5 is narrow, to leave its tracks to
the crossbar. The via arrays between M6 and M7 and between M8 and M9 are given
a cut pitch of their own, because the grid generator's default via spacing
between M6 and M7 breaks the deck's rule for V6.

The first grid (M9 one 1.6 um pair every 50 um, M8 1.6 um every 25 um, M7
0.544 um every 10 um) dropped 9.5 % on VDD and 7.3 % on VSS in run r04. The
resistance sat in the single M8 strap under each pad with one thin M9 strap
beside it, and in M7 carrying the current 60 um up into the band from the
VDD row at y = 125. Denser M5 made no difference. M7 is 0.64 um every 4 um,
because M7 may be no wider than 0.64 um. M7 power now takes about a
third of the layer, against a tenth before.

Only the M8 and M9 straps cross the keep-out, and they have no via to M7
there. The dense M8 pairs also run through the strip below the keep-out, so
no added strap is needed there.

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
bumps                                              13          13
SRAM power, by the specification's estimates       37 mW       37 mW
=================================================  ==========  ==========

The two rails have the same number of bumps. VDD is expected to be the
weaker rail beside the keep-out, but the strip there holds only the egress
logic. The lane's SRAMs (13 mW) stand within about 25 um of the bumps at
(275, 125) and (275, 175). The design review (row 10) put the drop of 26 mW
of lane SRAMs 80 um from their bumps at about 10.4 mV at the workload.
Scaled by current and distance, the lane's SRAMs now drop about 2 mV, which
leaves about 13 mV for the lane cells. This is an estimate. The IR run gives
the worst drop per rail and its instance, and the IR map is recorded with
the workload used.

Figures to confirm
------------------

The first placed trial run replaces the estimates above: the cell area, the
utilization and the outline at RTL freeze, the density east of the middle,
the track use at x = 200 and in the channels, the crossbar chain and its
layers, the clock insertion delay and the advance at both corners. The IR
run confirms the strap widths and the feed of the strip below the keep-out.
