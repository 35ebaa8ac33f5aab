Micrometer-ULRX integration notes
=================================

Micrometer-ULRX is a flat ASAP7 block that the chip places as a hard macro.
One RTL gives two builds. The two-lane build ``ulrx_dual`` (``LANES`` = 2)
serves beam carriers 0 to 7 with two FFT lanes and 26 SRAMs, and it is the
build of the chip's plan, in which four instances serve the chip's 32
carriers. The one-lane build ``ulrx`` (``LANES`` = 1) serves carriers 0 to 3
with 13 SRAMs, so the same chip would need eight of them. Both builds are fed
only from the package's bumps, carry their own power grid up to M9 and leave
an 80 x 80 um keep-out at the die's north-east corner for the chip's process
monitor and thermal sensor.

=============  =========  ========  =====  ===========  ========================
Build          ``LANES``  Carriers  SRAMs  Instances    State
                                           for 32
                                           carriers
=============  =========  ========  =====  ===========  ========================
``ulrx_dual``  2          0 to 7    26     4            released as 2.0 (runs
                                                        r24 and r26) and 2.1;
                                                        new layout, run r40
``ulrx``       1          0 to 3    13     8            released as 1.0, 2.0
                                                        (runs r25 and r27) and
                                                        2.1; new layout, run
                                                        r41
=============  =========  ========  =====  ===========  ========================

The figures of these notes come from two runs of ``SIGNOFF_ARGS=--record
make signoff`` from clean checkouts of commit ``5b16e25``: run r24 for
``ulrx_dual`` and run r25 for ``ulrx``. Each run builds the layout from
synthesis to the GDS, runs the sign-off command, the project's own checks on
the final netlist and layout, and the hand-off step. A figure that the
constraints, the interface or the floorplan scripts fix is given without a
run. Positions are in um from the die's lower-left corner.

Sign-off state
--------------

The RTL after release 2.1 mends the scheduler's drop accounting, its issue
races, the reset order (section "Clocks and resets" below and
"Micrometer-ULRX interface", section "Resets") and the spacing restart of a
start of symbol that the history writer holds. Each build has a new layout
of it, not yet released, and the outline, keep-out, bump map, ports, pin
placement and budgets are those of release 2.0. Run r40 (``ulrx_dual``) and
run r41 (``ulrx``) are ``SIGNOFF_ARGS=--record make signoff`` from clean
checkouts of commit ``4b68191``. The figures that differ from release 2.0:

=================================  ======================  ======================
Figure                             ``ulrx_dual``, run r40  ``ulrx``, run r41
=================================  ======================  ======================
setup, ``func``, SS                +4.5 ps                 +10.0 ps
hold, ``func`` and ``shift``, FF   +5.7 ps                 +6.8 ps
setup, ``shift``, SS               +291.9 ps               +307.7 ps
static drop VDD / VSS              1.72 / 2.03 %           1.82 / 1.48 %
power at SS, workload              247.1 mW                124.6 mW
cells in the final layout          159,361                 79,449
=================================  ======================  ======================

The worst setup path of the new ``ulrx_dual`` layout runs from the memory
test's enable register to the write data of bank ``u_bank_c4_p1``, and it
rests on the SRAM's typical view (section "Estimates").

The rest of these notes gives release 2.0's figures.

Both builds are signed off at commit ``5b16e25`` and released there as 2.0,
after the release runs r26 and r27 passed on the same layouts. In each run
the sign-off command gave SIGNOFF PASS, the project's own checks on the
final netlist and layout (scan shift, memory test, reset X check and layout
figures) passed, and the hand-off step wrote all twelve views and read them
back, 9 of 9 sessions passing.

=================================  ======================  ======================
Figure                             ``ulrx_dual``, run r24  ``ulrx``, run r25
=================================  ======================  ======================
checks passed, not applicable      28, 6                   28, 6
setup, ``func``, SS                +3.7 ps                 +15.2 ps
hold, ``func`` and ``shift``, FF   +7.0 ps                 +7.3 ps
setup, ``shift``, SS               +317.6 ps               +329.0 ps
static drop, VDD / VSS             1.69 / 2.09 %           1.82 / 1.58 %
workload power at SS               247.3 mW                124.2 mW
cells in the final layout          157,548                 78,815
DRC windows checked                260 of 1,300            141 of 703
=================================  ======================  ======================

The worst setup path of ``ulrx_dual`` is a read of bank ``u_bank_c0_p0``
into the memory test's word register, and it rests on the SRAM's typical
view (section "Estimates").

The sign-off command of run r24 ran on 5 jobs and took 5,205 s. Two earlier
attempts of the run, on 6 and on 5 jobs, were stopped by the machine's
out-of-memory handler after 671 s and 901 s, each while a sign-off run of
``ulrx`` ran beside it. Each attempt started from an empty build folder and
built a final layout of the same content. Run the two-lane sign-off alone on
this machine.

Release 1.0 of ``ulrx`` is commit ``a7bb15a``, the layout of run r12, which
gave SIGNOFF PASS, as did its release run r13. The RTL and the layout
scripts have changed since then,
each change with its reason ("Micrometer-ULRX", section "Changes since
release 1.0"). The outline, keep-out, bump map, ports and budgets
are those of release 1.0. These figures differ:

=============================================  ====================  ====================
Figure of ``ulrx``                             Release 1.0, run r12  Run r25
=============================================  ====================  ====================
west pins                                      y = 88.6 to 110.7     y = 90.54 to 112.67
east pins                                      y = 71.9 to 102.2     y = 85.74 to 103.12
south pins                                     x = 131.7 to 233.9    x = 131.68 to 234.20
``core_clk`` arrival in the models, SS / FF    268.0 / 166.0 ps      251.2 / 156.9 ps
``rx_clk`` arrival in the models, SS / FF      116.6 / 71.2 ps       167.9 / 103.6 ps
M9 straps between the pad columns              35 VDD, 7 VSS         35 VDD, 35 VSS
workload power at SS                           123.1 mW              124.2 mW
static drop, VDD / VSS                         2.03 / 2.09 %         1.82 / 1.58 %
scan chains 1 to 31                            577 or 578 flops      565 or 566 flops
=============================================  ====================  ====================

ECO layouts
-----------

Release 2.0 enables a memory for one cycle while the logic that drives it
enters reset ("Micrometer-ULRX", section "Open items"). Release 2.1 mends it
on the released layouts with one AND gate with the core reset at each memory
enable pin, 15 gates in ``ulrx_eco`` and 30 in ``ulrx_dual_eco``, placed on
the sites of fill cells, and ``ulrx_eco`` gains one buffer that splits a
scan-enable net of 100 pins. The sign-off command's frozen check found no
change of placement, clock tree, pins, pin order or outline against the
release layouts, so the outline, keep-out, pins, bumps, grid, clocks and
port budgets of these notes stand for the ECO layouts too. Their hand-off
views are built the same way, from ``build/ulrx_eco`` and
``build/ulrx_dual_eco``.

==============================  ==================  ==================  ==================  ==================
Figure                          ``ulrx_dual``, r24  ``ulrx_dual_eco``,  ``ulrx``, r25       ``ulrx_eco``, r34
                                                    r33
==============================  ==================  ==================  ==================  ==================
sign-off verdict                SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup, ``func``, SS             +3.7 ps             +3.7 ps             +15.2 ps            +15.2 ps
hold, ``func`` and ``shift``    +7.0 ps             +6.7 ps             +7.3 ps             +7.3 ps
static drop, VDD / VSS          1.69 / 2.09 %       1.69 / 2.09 %       1.82 / 1.58 %       1.82 / 1.58 %
workload power at SS            247.3 mW            247.3 mW            124.2 mW            124.2 mW
cells in the final layout       157,548             157,578             78,815              78,831
==============================  ==================  ==================  ==================  ==================

Runs r33 and r34 are release runs from a clean checkout, with the project's
own checks and the hand-off read-back after them.

Carriers and instances
----------------------

An instance of ``ulrx_dual`` serves every carrier number of the ingress
stream, so no beat or packet is turned away for its carrier. Give each
instance its own eight carriers as carriers 0 to 7.

An instance of ``ulrx`` serves four carriers. Sample beats of carriers 4 to
7 are accepted and discarded, and configuration packets for them are refused
("Micrometer-ULRX interface", section "Ingress beats"). Give each instance
its own four carriers as carriers 0 to 3.

Both builds have the same ports, budgets and resets. They differ in their
outline, their pin places, their bump map and their power.

Outline
-------

Each core is fixed at its build's RTL freeze, so a later RTL change moves no
macro, pin or bump. The core starts 1.08 um inside the die on every side, and
the keep-out is the die's north-east 80 x 80 um square. The grid
descriptions of runs r24 and r25 give:

==========================  ====================================  ====================================
Item                        ``ulrx_dual`` (run r24)               ``ulrx`` (run r25)
==========================  ====================================  ====================================
die                         498.582 x 250.560 um (124,925 um2)    367.848 x 185.220 um (68,133 um2)
core                        1.080 to 497.502, 1.080 to 249.480    1.080 to 366.768, 1.080 to 184.140
keep-out                    418.582 to 498.582, 170.560 to        287.848 to 367.848, 105.220 to
                            250.560                               185.220
==========================  ====================================  ====================================

Keep-out
--------

The keep-out is a placement blockage and a routing obstruction on M1 to M7.
The block places no cell, macro, signal route, bump or supply shape on M1 to
M7 there, so the chip can place its process monitor and thermal sensor in it
and reach them from the north and east edges. The LEF abstract leaves the
keep-out free on M1 to M7 and on the implant layers, and keeps M8 and M9
obstructed there.

Only M8 and M9 supply straps and the vias between them cross the keep-out.
No via reaches down to M7 inside it. The 2.0 um M9 stripes are those that
the grid runs through the pad columns and the strip at the east edge. The
grid descriptions of runs r24 and r25 list the crossings:

=====  ====  ====================================  ===============  ===============
Layer  Net   Straps                                ``ulrx_dual``    ``ulrx``
                                                   (run r24)        (run r25)
=====  ====  ====================================  ===============  ===============
M8     VDD   horizontal, 2.0 um                    13               13
M8     VSS   horizontal, 2.0 um                    13               13
M9     VDD   vertical, 1.8 um                      5                10
M9     VDD   vertical, 2.0 um stripe               5                2
M9     VSS   vertical, 1.8 um                      5                10
M9     VSS   vertical, 2.0 um stripe               11               5
V8     VDD   via arrays between M8 and M9          91               156
V8     VSS   via arrays between M8 and M9          117              195
=====  ====  ====================================  ===============  ===============

Pins
----

Every signal pin sits on the die edge, and no pin stands on the north edge.
Horizontal pins are on M4 and M6 and vertical pins on M5. The pin list
``ulrx_pins.csv`` in the hand-off folder gives each pin's layer and centre.
The tables below are taken from the pin lists of runs r24 and r25.

``ulrx_dual`` (run r24):

=====  =====  ======================================  =============  ======================
Edge   Pins   Ports                                   Layers         Span along the edge
=====  =====  ======================================  =============  ======================
west   78     ``s_axis_*``, ``rx_clk``, ``rx_rst_n``  M4 46, M6 32   y = 90.64 to 107.29
east   165    ``bin_*``                               M4 94, M6 71   y = 140.82 to 168.54
south  76     ``core_clk``, ``core_rst_n``,           M5 76          x = 121.84 to 312.83
              ``test_*``
=====  =====  ======================================  =============  ======================

``rx_clk`` stands at y = 96.78 and ``rx_rst_n`` at y = 97.49. On the south
edge ``core_clk`` stands at x = 226.19 and ``core_rst_n`` at x = 208.33,
with ``test_mode``, ``test_scan_en`` and the memory test pins between
x = 222.1 and 226.3, all in the channel of carrier 6. The scan pins of
chains 0 to 15 lie at x = 121.84 to 139.79 in the channel of carrier 5, and
those of chains 16 to 31 at x = 294.88 to 312.83 in the channel of carrier
7. The egress pins stay below the keep-out, whose lower edge lies at
y = 170.56.

``ulrx`` (run r25):

=====  =====  ======================================  =============  ======================
Edge   Pins   Ports                                   Layers         Span along the edge
=====  =====  ======================================  =============  ======================
west   78     ``s_axis_*``, ``rx_clk``, ``rx_rst_n``  M4 42, M6 36   y = 90.54 to 112.67
east   165    ``bin_*``                               M4 98, M6 67   y = 85.74 to 103.12
south  76     ``core_clk``, ``core_rst_n``,           M5 76          x = 131.68 to 234.20
              ``test_*``
=====  =====  ======================================  =============  ======================

``rx_clk`` stands at y = 104.03 and ``rx_rst_n`` at y = 102.74. On the
south edge ``core_clk`` stands at x = 233.44 and ``core_rst_n`` at
x = 218.17, with ``test_mode``, ``test_scan_en`` and the memory test pins
between x = 218.2 and 221.2, all in the channel of carrier 2. The scan pins
of chains 0 to 15 lie at x = 131.68 to 149.63 in the channel of carrier 1,
and those of chains 16 to 31 at x = 218.89 to 234.20 in the channel of
carrier 2. Every egress pin stands beside the strip between the bank row
and the keep-out, whose lower edge lies at y = 105.22.

Bumps and grid
--------------

The block's supply pins are its bump pads on M9, at a 50 um pitch from
(25, 25). Rows alternate VDD and VSS, the first row VDD. Each pad fills a
20 um square with seven upright stripes, 2 um wide and 1 um apart, because
M9 may be at most 2 um wide. Rows are lettered from the south and columns
numbered from the west, and a bump whose pad would reach into the keep-out
or off the die is absent. The bump map ``ulrx_bumps.csv`` gives each bump's
name, net and centre.

``ulrx_dual`` has 28 VDD and 18 VSS bumps (run r24). The keep-out removes
D9, D10, E9 and E10.

===  =====  =====  ======================================
Row  y      Net    Bumps (x = 25, 75, ..., 475)
===  =====  =====  ======================================
A    25     VDD    A1 to A10
B    75     VSS    B1 to B10
C    125    VDD    C1 to C10
D    175    VSS    D1 to D8
E    225    VDD    E1 to E8
===  =====  =====  ======================================

``ulrx`` has 13 VDD and 13 VSS bumps (run r25). The keep-out removes C7 and
D7.

===  =====  =====  ======================================
Row  y      Net    Bumps (x = 25, 75, ..., 325)
===  =====  =====  ======================================
A    25     VDD    A1 to A7
B    75     VSS    B1 to B7
C    125    VDD    C1 to C6
D    175    VSS    D1 to D6
===  =====  =====  ======================================

The grid description ``ulrx_grid.txt`` lists every strap group and via rule
of the final layout. Both builds take the same grid rules, which
"Micrometer-ULRX floorplan, clocking and power" (section "Power grid")
derives. The upper layers of the two layouts are:

=====  ==========  ====================================  =====================  =====================
Layer  Direction   Straps                                ``ulrx_dual``          ``ulrx``
                                                         (run r24)              (run r25)
=====  ==========  ====================================  =====================  =====================
M9     vertical    1.8 um, five pairs in each gap        45 VDD, 45 VSS         35 VDD, 35 VSS
                   between pad columns
M9     vertical    2.0 um stripes through the pad        21 VDD, 52 VSS         14 VDD, 35 VSS
                   columns and the east strip
M8     horizontal  2.0 um every 6.0 um                   41 VDD, 41 VSS         30 VDD, 30 VSS
M7     vertical    0.64 um every 4.0 um                  124 VDD, 124 VSS       91 VDD, 91 VSS
=====  ==========  ====================================  =====================  =====================

The via arrays between M6 and M7, M7 and M8, and M8 and M9 have cut pitches
of 0.078, 0.078 and 0.114 um in both layouts (runs r24 and r25).

Power, bump current and static drop
-----------------------------------

The sign-off command's power check runs the testbench's sustained workload
(``+test=workload``) in the functional mode and takes its power at SS
(0.63 V, 100 C). Its drop check solves each rail statically with that power,
fed only at the bumps, 21 points on the stripes of each pad. The
specification's limit is a static drop of 3 % per rail at 1.25 times the
workload's power, which is 2.4 % (15.1 mV) at the workload. This is the
block's own drop, from its bump pads to every cell and SRAM pin. The
package's and the chip's drop up to the pads come on top and are the chip's
to budget.

=================================  ===============================  ===============================
Figure                             ``ulrx_dual``, run r24           ``ulrx``, run r25
=================================  ===============================  ===============================
workload power at SS               247.3 mW                         124.2 mW
SRAMs, by the kit's Liberty and    191.5 mW (117.5 and 74)          95.8 mW (58.8 and 37)
the specification's figures
current of each rail               392.6 mA                         197.1 mA
VDD bumps                          28                               13
VDD current, mean of the bumps     14.0 mA                          15.2 mA
VDD current, worst bump            37.4 mA at A9                    39.1 mA at C5
VDD current, least bump            3.3 mA at C1                     3.3 mA at C1
VSS bumps                          18                               13
VSS current, mean of the bumps     21.8 mA                          15.2 mA
VSS current, worst bump            53.4 mA at B9                    35.5 mA at D5
VSS current, least bump            12.6 mA at D3                    0.9 mA at D1
static drop, VDD                   10.7 mV, 1.69 %, lane 0's        11.4 mV, 1.82 %, lane 0's
                                   stage-5 register file            stage-4 register file
                                   (432.7, 64.2)                    (217.2, 170.0)
static drop, VSS                   13.2 mV, 2.09 %, lane 0's        9.98 mV, 1.58 %, repair buffer
                                   stage-4 register file            ``rebuffer12357``
                                   (432.7, 35.6)                    (219.5, 32.9)
=================================  ===============================  ===============================

In ``ulrx_dual`` the lanes' region east of the bank rows has four VSS bumps,
B8, B9, B10 and D8, which carry 166 mA of the rail's 392.6 mA, and its VDD
bumps A9, C9 and C10 carry 28 to 37 mA each. In ``ulrx`` the bumps next to
the lane's SRAMs in the band carry the most (C5 and C6 on VDD, D5 on VSS).
VSS keeps 1.9 mV to the limit in ``ulrx_dual`` and VDD 3.7 mV in ``ulrx``,
on their closer rails.

The current of each bump is taken by ``scripts/bump_currents.py`` from the
drop check's wire currents (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
in the sign-off report's folder). The solver holds every M9 node inside a feed point's 2 x 2 um box
at the supply, so each wire with one end on such a node carries current
away from it on VDD and into it on VSS. A bump's current is the sum of those
wires over its 21 feed points. The sums over all bumps of a rail come to the
rail's current within 0.003 mA in both builds, so no current is missed or
counted twice. Summing the wire currents across each pad's edge instead, as
the region split of "Micrometer-ULRX floorplan, clocking and power" (section
"IR budget") does, also counts current that leaves a pad and comes back.
On the same files that gives sums 6 to 10 % above the rail's current and up
to 22 % more at one bump.

The bump currents are static means over the workload. Peak currents, the
package's current limits and electromigration were not checked, since the
kit gives no current limits. Whether the chip's instances and their
neighbours stay within the chip's budget together is not checked at this
level. The hand-off folder holds the drop map of each rail
(``ulrx_ir_vdd.png`` and ``ulrx_ir_vss.png``) when ``make handoff`` is given
the sign-off report.

Clocks and resets
-----------------

============  ===================================  ============  =========
Clock         Source                               ``func``      ``shift``
============  ===================================  ============  =========
``core_clk``  chip core clock, south edge          1.41 GHz      200 MHz
                                                   (709 ps)
``rx_clk``    front end's stream clock, west edge  491.52 MHz    200 MHz
                                                   (2,034.5 ps)
============  ===================================  ============  =========

The two clocks are asynchronous, and the block crosses between them itself.
The front end must drive the stream and sample ``s_axis_tready`` on the same
``rx_clk`` that it gives the block. Every crossing passes a synchronizer, and
the constraints bound each crossing wire to one ``core_clk`` period, the
shorter of the two:

=================================  ============  ==========================================
Crossing                           Into          Synchronizer
=================================  ============  ==========================================
``core_rst_n``, ``rx_rst_n``       both domains  a reset synchronizer for each pin and
                                                 domain
ingress FIFO write pointer, Gray   ``core_clk``  two flops a bit
coded, 5 bits
ingress FIFO live flag             ``core_clk``  two flops
ingress FIFO read pointer, Gray    ``rx_clk``    two flops a bit
coded, 5 bits
ingress FIFO words                 ``core_clk``  read only once the synchronized write
                                                 pointer shows them written
``test_bist_start``                ``core_clk``  two flops
=================================  ============  ==========================================

The first stages of these synchronizers, 16 flops in all, stay off the scan
chains.

The mean clock arrival at the block's registers is the reference of every
port budget (section "Port timing"). Three steps of a run measure it from the
clock port on the extracted final layout. The timing models carry the
hand-off step's figure in their header, which it measures with the
constraints' input drivers left out. The sign-off command's clocks check
gives its own figure, and the layout figures check reports the late arrival
at every register.

============================================  ======================  ======================
Mean arrival at the registers (ps), SS / FF   ``ulrx_dual``, run r24  ``ulrx``, run r25
============================================  ======================  ======================
``core_clk``, timing models                   335.1 / 212.3           251.2 / 156.9
``rx_clk``, timing models                     156.9 / 95.4            167.9 / 103.6
``core_clk``, sign-off clocks check           345.9 / 219.6           272.5 / 166.6
``rx_clk``, sign-off clocks check             171.9 / 102.2           193.3 / 114.0
``core_clk``, layout figures                  371.0 / 232.5           293.6 / 177.8
``rx_clk``, layout figures                    186.0 / 109.8           207.1 / 121.0
============================================  ======================  ======================

The layout figures of the same runs give the arrival at every register at
SS from 359.9 to 388.4 ps for ``core_clk`` and from 184.2 to 190.5 ps for
``rx_clk`` in ``ulrx_dual``, and from 281.7 to 305.2 ps and from 196.8 to
216.8 ps in ``ulrx``.

Use the timing models' own figure with the models, and the reference pins
that the hand-off constraints name with the netlist. The three figures
differ by up to 42 ps, and the difference was not analysed.

``core_rst_n`` and ``rx_rst_n`` are active low and asynchronous. Each pin is
synchronized inside into both clock domains, in assertion and in release. A
reset must stay low for at least 32 ``rx_clk`` cycles (65.1 ns) with both
clocks running. ``s_axis_tready`` is low from the fifth ``rx_clk`` edge after
either pin falls. From commit ``268a246`` on, the core enters reset only
after the ingress port has closed, so ``bin_valid`` falls up to 13.8 ns after
``core_rst_n`` (five ``core_clk`` edges after the fifth ``rx_clk`` edge). In
releases 2.0 and 2.1 the core's own synchronizer put it into reset after
four ``core_clk`` edges, ahead of the ingress port's closing, which the
interface specification no longer allows. After both pins are high, the first
beat can be accepted and the first egress beat offered within 16 ``rx_clk``
cycles. What a reset of one domain alone does is given in "Micrometer-ULRX
interface", section "Resets". In functional operation ``test_mode`` and
``test_scan_en`` must be 0.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Balance
the chip's registers that talk to the block against it. The block's
constraints assume a BUFx4 driver on every input and a 5 fF load on every
output. The budgets are the same in both builds.

===========================================  ==========  ===================
Ports                                        Clock       Budget outside
===========================================  ==========  ===================
``s_axis_tvalid``, ``tdata``, ``tuser``,     rx_clk      input delay 920 ps
``tlast``
``s_axis_tready``                            rx_clk      output delay 920 ps
``bin_valid``, ``bin_data``, ``bin_tag``     core_clk    output delay 300 ps
``bin_ready``                                core_clk    input delay 300 ps
``test_*`` and the stream ports, in          200 MHz     40 % of the period
``shift``                                                (2 ns)
``test_bist_*``, resets, in ``func``         none        asynchronous,
                                                         bounded to 709 ps
===========================================  ==========  ===================

``test_bist_start`` is synchronized inside. ``test_bist_done``,
``test_bist_fail`` and ``test_bist_fail_id`` are levels held until the next
start, so the chip reads them at any time after done rises.

The Liberty models give the block at SS (0.63 V, 100 C) and at FF (0.77 V,
0 C), the corners of the kit's cell libraries. Each model is written with
only its own corner loaded and with the routed wires extracted. Note the
following when you use them:

* The arcs count from the clock ports and include the block's clock tree,
  which the models give as an early and a late path.
* The inputs carry no driving cell in the models, so your own driver counts
  once. The output arcs are tables over load, so the 5 fF of the budget is
  not built in.
* The SRAMs' views are typical only, so every figure that rests on them is
  an estimate at both corners. The constraints derate them by 10 % each
  way.
* The models leave out path exceptions that end on a pin (``-to``) or pass
  one (``-through``). They may therefore be tight on the memory-test
  results, the scan outputs and the synchronizer inputs.

A few arcs as the read-back reports them, at 20 ps of input slew and 5 fF of
load, are given below in ps. Each is the late figure, the larger of rise and
fall, and each clock tree is given as its early and late path.

==========================================  =============  =============  =============  =============
Arc                                         ``ulrx_dual``  ``ulrx_dual``  ``ulrx``       ``ulrx``
                                            SS, run r24    FF, run r24    SS, run r25    FF, run r25
==========================================  =============  =============  =============  =============
setup of ``s_axis_tdata[0]`` to ``rx_clk``  -17.5          -23.4          -13.9          -22.3
hold of ``s_axis_tdata[0]`` to ``rx_clk``   90.0           59.0           79.7           61.9
setup of ``bin_ready`` to ``core_clk``      1.2            -26.8          41.9           13.4
clock to ``bin_valid``                      571.0          319.0          468.1          265.8
clock to ``s_axis_tready``                  392.3          202.4          397.4          209.0
clock tree of ``core_clk``                  205.2 / 365.4  118.4 / 239.5  157.7 / 274.2  90.6 / 176.3
clock tree of ``rx_clk``                    155.8 / 170.8  94.6 / 103.1   163.5 / 186.8  100.2 / 114.8
==========================================  =============  =============  =============  =============

Test access
-----------

In scan shift ``test_mode`` and ``test_scan_en`` are 1 and both clocks run
at 200 MHz. There are 32 chains from ``test_scan_in[i]`` to
``test_scan_out[i]``. Chain 0 holds the ``rx_clk`` flops and chains 1 to 31
the ``core_clk`` flops, so no chain crosses a domain. Every scan flop
inverts, because the kit's scan flop has only an inverting output, so a
chain of odd length inverts. The scan check of each run traced the final
netlist and shifted a flush, a marker bit and random bits through every
chain:

=========================  ==========================  ==========================
Figure                     ``ulrx_dual``, run r24      ``ulrx``, run r25
=========================  ==========================  ==========================
chain 0 (``rx_clk``)       1,284 flops, true           1,284 flops, true
chains 1 to 31             1,065 flops, inverted,      566 flops, true, except
(``core_clk``)             except chain 31 with        chains 1 and 16 with 565,
                           1,066, true                 inverted
scan flops on chains       34,300                      18,828
flops off the chains       16 synchronizer stages      16 synchronizer stages
shift of one load          1,284 cycles, 6.42 us       1,284 cycles, 6.42 us
=========================  ==========================  ==========================

Chain 0 sets the shift length in both builds.

The memory test starts on a rising edge of ``test_bist_start``. The block
stops issuing windows, lets issued windows finish, tests the SRAMs one at a
time with March C- at the functional clock, and restarts every carrier's
stream. ``test_bist_done`` rises at the end, and ``test_bist_fail`` with
``test_bist_fail_id[4:0]`` hold the result until the next start. The test
takes at least ten operations a word over every SRAM, which is 56,320
``core_clk`` cycles in ``ulrx_dual`` and 28,160 in ``ulrx``. The memory
test check ran it on each final netlist:

==============  ======  ======================  ===========
Build           SRAMs   Cycles, start to done   Fail
==============  ======  ======================  ===========
``ulrx_dual``   26      56,329 (run r24)        0
``ulrx``        13      28,169 (run r25)        0
==============  ======  ======================  ===========

The memory ids are given in "Micrometer-ULRX interface", section "Memory
test".

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/LEVEL/handoff/`` and then reads each one back (``make
handoff-check``). The read-back fails on a missing or unread view, an
obstruction over the keep-out on M1 to M7, a pin blocked by an obstruction
of its own layer, and a fast model with the slow clock-to-output. The grid
description takes its drop figures and maps from the sign-off report that
``IR_REPORT`` names.

=====================  ==============================  ======================================
View                   Use                             Read back with
=====================  ==============================  ======================================
``ulrx.gds``           the block's layout for the      KLayout: top cell, cells, SRAMs, layers,
                       chip's GDS, with the kit's      outline equal to the die, only M8 and
                       cells. The SRAM cells are       M9 supply and their vias in the
                       empty, since the kit has no     keep-out
                       layout for them
``ulrx.lef``           placement and routing of the    OpenROAD: size, pins by layer and edge,
                       chip                            supply pins, obstructions, keep-out
``ulrx_bumps.csv``     bump positions for the package  with the abstract: bumps of each net
                                                       against its supply pins
``ulrx_pins.csv``      pin positions for the chip's    not read back
                       floorplan
``ulrx_ss.lib``,       the chip's timing at SS and FF  OpenSTA: cell, pins and arcs, each
``ulrx_ff.lib``                                        model at its own corner
``ulrx.v``             the chip's netlist, timing,     OpenSTA with the kit's Liberty and the
                       and gate simulation             parasitics: annotation, constraints
``ulrx_ss.spef``,      flat timing of the chip with    (with the netlist)
``ulrx_ff.spef``       the block
``ulrx_func.sdc``,     the block's constraints, with   OpenSTA: read and checked with the
``ulrx_shift.sdc``     each port budget tied to a      netlist at both corners
                       clock pin of this layout
``ulrx_grid.txt``      the chip's power planning and   its die and keep-out lines serve the
                       IR analysis                     other read-backs
=====================  ==============================  ======================================

ASAP7 has one set of extraction rules, so the two parasitics files hold the
same extraction. Both constraint files name their reference pins, so they
read without the sign-off command's SDC procedures.

In runs r24 and r25 the hand-off step wrote all twelve views of each build
from its routed database, and the read-back passed 9 of 9 sessions. Some of
its lines for ``ulrx_dual`` (run r24):

.. code-block:: text

   abstract: macro ulrx, class BLOCK, 498.582 x 250.560 um
   abstract: 319 signal pins, shapes by layer: M6 103 M4 140 M5 76, by edge: east 165 south 76 west 78
   abstract: VDD: USE POWER, 28 ports of 196 shapes on M9
   abstract: VSS: USE GROUND, 18 ports of 126 shapes on M9
   abstract: keep-out 418.582 170.560 498.582 250.560: free on M1, M2, M3, M4, M5, M6, M7, covered on M8, M9
   abstract: 641 pin shapes, 0 within their layer's spacing of an obstruction
   corners: clock-to-output of bin_valid 319.0 ps at FF, 571.0 ps at SS
   gds: keep-out 418.582 170.560 498.582 250.560: shapes by layer M8 234, M9 234, V8 55692, DIEAREA 1

And for ``ulrx`` (run r25):

.. code-block:: text

   abstract: 319 signal pins, shapes by layer: M4 140 M6 103 M5 76, by edge: east 165 south 76 west 78
   abstract: VDD: USE POWER, 13 ports of 91 shapes on M9
   abstract: keep-out 287.848 105.220 367.848 185.220: free on M1, M2, M3, M4, M5, M6, M7, covered on M8, M9
   abstract: 501 pin shapes, 0 within their layer's spacing of an obstruction
   corners: clock-to-output of bin_valid 265.8 ps at FF, 468.1 ps at SS
   gds: keep-out 287.848 105.220 367.848 185.220: shapes by layer M8 377, M9 378, V8 92820, DIEAREA 1

The netlist sessions annotated 172,754 of 172,924 nets of ``ulrx_dual`` and
86,622 of 86,674 nets of ``ulrx``. The drivers without parasitics (173 and
52) are full-adder outputs without a load. In ``func`` the timing engine's
setup check lists the reset pins and ``test_bist_start`` without an input
delay and the 39 outputs ``test_bist_*`` and ``test_scan_out`` without an
output delay, and in ``shift`` the reset pins. The constraints bound these
ports with ``set_max_delay`` instead. The GDS holds the kit's SRAM cells
empty, 26 in ``ulrx_dual`` and 13 in ``ulrx``.

Estimates
---------

Two inputs of these figures are estimates, and every figure that rests on
them is one too.

* The SRAMs and register files have typical views only. Their timing is the
  typical view at every corner, derated by 10 % each way in the
  constraints, so every slack and model arc that crosses an SRAM is an
  estimate.
* Their power is what the kit's Liberty gives plus the specification's
  per-macro figures, which the sign-off limits carry as ``power.macro_mw``.
  The workload power, the current per bump and the static drop of both
  builds therefore rest on these figures.

=====================  ===========================  =========  =================  ============
Macro                  Memory                       Per macro  ``ulrx_dual``      ``ulrx``
=====================  ===========================  =========  =================  ============
``fakeram7_256x256``   history bank                 3.0 mW     16, 48 mW          8, 24 mW
``fakeram_256x128``    stage-1 delay line           4.0 mW     2, 8 mW            1, 4 mW
``fakeram_256x64``     stage-2 delay line           3.0 mW     2, 6 mW            1, 3 mW
``fakeram7_128x64``    stage-3 delay line           2.0 mW     2, 4 mW            1, 2 mW
``fakeregfile_64x64``  stage-4 and 5 delay lines    2.0 mW     4, 8 mW            2, 4 mW
all                                                            26, 74 mW          13, 37 mW
=====================  ===========================  =========  =================  ============

Not verified
------------

* The LEF abstracts and the timing models have not been used in a
  chip-level placement, route or timing run.
* Every figure that rests on the SRAMs is an estimate (section
  "Estimates").
* The DRC deck ran on 260 of the die's 1,300 windows in run r24 and on 141
  of 703 in run r25.
* The three figures of the mean clock arrival differ by up to 42 ps
  (section "Clocks and resets"), and the difference was not analysed.
* The bump currents are static means at the workload. Peak currents, the
  package's current limits and electromigration were not checked.
