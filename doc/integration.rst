Micrometer-ULRX integration notes
=================================

Micrometer-ULRX is one flat ASAP7 block with a die of 367.848 x 185.22 um
(68,133 um2) and a core of 365.688 x 183.06 um, which starts 1.08 um inside
the die on every side. It is built with one FFT lane (``LANES`` = 1), so an
instance serves beam carriers 0 to 3 at its ingress and contains 13 SRAMs:
eight history banks and the lane's five delay lines. The block is fed only
from the package's bumps and carries its own power grid up to M9. Its
north-east corner is a keep-out for the chip's process monitor and thermal
sensor.

These notes describe the final layout, that of run r12, which is ``make
signoff`` from a clean checkout of commit ``860cc90`` and gave SIGNOFF PASS.
Every figure below comes from run r12 unless another run is named. The views
themselves were built from the routed database of run r12 and read back as
the run record "Hand-off views and their read-back" describes.

Carriers and instances
----------------------

One instance serves four carriers, so the chip's 32 carriers need eight
instances. Sample beats of carriers 4 to 7 are accepted and discarded, and
configuration packets for them are refused ("Micrometer-ULRX interface",
section "Ingress beats"). Give each instance its own four carriers as
carriers 0 to 3.

The chip's plan of four instances needs the two-lane build (``LANES`` = 2),
which serves carriers 0 to 7 with 16 banks and two lanes. That build has
been laid out (run r15) and has been through its first whole sign-off run
(run r16), which it did not pass. Section "Two-lane build" gives what is
known of it.

Outline and pins
----------------

Positions are given in um from the die's lower-left corner. Every signal pin
sits on the die edge. The pin list with each pin's layer and centre is
``ulrx_pins.csv`` in the hand-off folder, and the table below is taken from
that of run r12.

=====  =====  ======================================  ======  ==========================
Side   Pins   Ports                                   Layers  Span along the edge
=====  =====  ======================================  ======  ==========================
west   78     ``s_axis_*``, ``rx_clk``, ``rx_rst_n``  M4, M6  y = 88.6 to 110.7
east   165    ``bin_*``                               M4, M6  y = 71.9 to 102.2
south  76     ``core_clk``, ``core_rst_n``,           M5      x = 131.7 to 233.9
              ``test_*``
north  0
=====  =====  ======================================  ======  ==========================

The egress pins stay below the keep-out, whose lower edge lies at
y = 105.22. The south pins lie in the channels between the history banks of
carrier 1 (x = 130.7 to 150.7, 32 pins) and carrier 2 (x = 217.2 to 237.2,
44 pins), with ``core_clk`` at x = 233.44.

Clocks and resets
-----------------

============  ====================================  ==========  =========  ==================
Clock         Source                                ``func``    ``shift``  Insertion, SS / FF
============  ====================================  ==========  =========  ==================
``core_clk``  chip core clock, south edge           1.41 GHz    200 MHz    268.0 / 166.0 ps
``rx_clk``    front end's stream clock, west edge   491.52 MHz  200 MHz    116.6 / 71.2 ps
============  ====================================  ==========  =========  ==================

The insertion delay is the mean clock arrival at the block's registers,
from the port, as the hand-off step of run r12 measured it and wrote it into
the header of each timing model (run record "Hand-off views and their
read-back"). The two clocks are asynchronous, and the block crosses between
them itself. The front end must drive the stream and sample
``s_axis_tready`` on the same ``rx_clk`` that it gives the block.

``core_rst_n`` and ``rx_rst_n`` are active low and asynchronous. Each pin is
synchronized inside into both clock domains, in assertion and in release. A
reset must stay low for at least 32 ``rx_clk`` cycles (65.1 ns) with both
clocks running. After both pins are high, the first beat can be accepted and
the first egress beat offered within 16 ``rx_clk`` cycles. What a reset of
one domain alone does is given in "Micrometer-ULRX interface", section
"Resets". In functional operation ``test_mode`` and ``test_scan_en`` must
be 0.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, which is
the insertion delay above. Balance the chip's registers that talk to the
block against it. The block's constraints assume a BUFx4 driver on every
input and a 5 fF load on every output.

===========================================  ==========  ===================
Ports                                        Clock       Budget outside
===========================================  ==========  ===================
``s_axis_tvalid``, ``tdata``, ``tuser``,     rx_clk      input delay 920 ps
``tlast``
``s_axis_tready``                            rx_clk      output delay 920 ps
``bin_valid``, ``bin_data``, ``bin_tag``     core_clk    output delay 300 ps
``bin_ready``                                core_clk    input delay 300 ps
``test_*``, in ``shift``                     200 MHz     40% of the period
                                                         (2 ns)
``test_bist_*``, resets, in ``func``         none        asynchronous,
                                                         bounded to 709 ps
===========================================  ==========  ===================

``test_bist_start`` is synchronized inside. ``test_bist_done``,
``test_bist_fail`` and ``test_bist_fail_id`` are levels held until the next
start, so the chip reads them at any time after done rises.

The Liberty models give the block at SS (0.63 V, 100 C) and at FF (0.77 V,
0 C), the corners of the kit's cell libraries. Each model was written with
only its own corner loaded and with the routed wires extracted. Note the
following when you use them:

* The arcs count from the clock ports and include the block's clock tree,
  which the models give as an early and a late path. At 20 ps of input slew
  the models of run r12 give 189.7 and 298.8 ps for ``core_clk`` at SS
  (117.1 and 189.8 ps at FF), and 113.3 and 129.3 ps for ``rx_clk`` (69.0
  and 79.6 ps at FF).
* The inputs carry no driving cell in the models, so your own driver counts
  once. The output arcs are tables over load, so the 5 fF of the budget is
  not built in.
* The SRAMs' views are typical only, so every figure that rests on them is
  an estimate at both corners. The constraints derate them by 10% each way.
* The models leave out path exceptions that end on a pin (``-to``) or pass
  one (``-through``). They may therefore be tight on the memory-test
  results, the scan outputs and the synchronizer inputs.

A few arcs as the read-back of run r12 reports them, at 20 ps of input slew
and 5 fF of load, are given below in ps. Each is the late figure, the larger
of rise and fall.

===========================================  ========  ========
Arc                                          SS        FF
===========================================  ========  ========
setup of ``s_axis_tdata[0]`` to ``rx_clk``   0.7       -7.4
hold of ``s_axis_tdata[0]`` to ``rx_clk``    57.3      42.0
setup of ``bin_ready`` to ``core_clk``       -8.2      -15.9
clock to ``bin_valid``                       450.6     246.3
clock to ``s_axis_tready``                   321.5     164.3
===========================================  ========  ========

Keep-out
--------

The keep-out is the 80 x 80 um square from x = 287.848 to 367.848 and
y = 105.22 to 185.22, at the die's north-east corner. The database holds it
as a placement blockage and as a routing obstruction on M1 to M7. The block
places no cell, macro, signal route, bump or supply shape on M1 to M7
there, so the chip can place its process monitor and thermal sensor in it
and reach them from the north and east edges. The LEF abstract leaves the
keep-out free on M1 to M7 and on the implant layers.

Only M8 and M9 supply straps cross the keep-out, and the abstract keeps
both layers obstructed there. They have no via down to M7 inside it. The
grid description of run r12 lists them:

=====  ====  ===========================  ======
Layer  Net   Straps                       Count
=====  ====  ===========================  ======
M8     VDD   horizontal, 2.0 um           13
M8     VSS   horizontal, 2.0 um           13
M9     VDD   vertical, 1.8 um             10
M9     VSS   vertical, 1.8 um             2
=====  ====  ===========================  ======

The straps meet at 130 VDD and 26 VSS via arrays between M8 and M9 inside
the keep-out.

Bumps and grid
--------------

The block's supply pins are its bump pads on M9, at a 50 um pitch from
(25, 25). Each pad fills a 20 um square with seven upright stripes, 2 um
wide and 1 um apart, because M9 may be at most 2 um wide. Rows are lettered
from the south and columns numbered from the west. The keep-out removes
bumps C7 and D7, which leaves 13 VDD and 13 VSS bumps. The bump map
``ulrx_bumps.csv`` gives each bump's name, net and centre.

===  =====  =====  ======================================
Row  y      Net    Bumps (x = 25, 75, ..., 325)
===  =====  =====  ======================================
A    25     VDD    A1 to A7
B    75     VSS    B1 to B7
C    125    VDD    C1 to C6
D    175    VSS    D1 to D6
===  =====  =====  ======================================

The grid description ``ulrx_grid.txt`` lists every strap group and via rule
of the final layout. In run r12 it gives:

=====  ==========  ========================================================
Layer  Direction   Straps (width, pitch of one net)
=====  ==========  ========================================================
M9     vertical    1.8 um. VDD five straps 5.6 um apart in each gap between
                   the pad columns (35 in all), VSS one strap in each gap
                   (7 in all, every 50 um)
M8     horizontal  2.0 um every 6.0 um, 30 VDD and 30 VSS
M7     vertical    0.64 um every 4.0 um, 91 of each net
M6     horizontal  0.288 um every 5.4 um, every 1.35 um over the register
                   files
M5     vertical    0.504 um every 2.7 um over the macros, 0.12 um every
                   10.8 um elsewhere
M1/M2  rails       0.018 um on every cell row
=====  ==========  ========================================================

M9 carries five VDD straps but only one VSS strap in each gap, which is the
grid as built. "Micrometer-ULRX floorplan, clocking and power" (section
"Power grid") explains why. The grid script has since been fixed to lay five
straps of each net in every gap (35 VSS straps on this die), and the next
layout of the released build will carry them. The drop figures below were
measured on the grid as built. The via arrays between M6 and M7, M7 and M8,
and M8 and M9 have cut pitches of 0.078, 0.078 and 0.114 um.

Static drop
-----------

The specification's limit is a static drop of 3% per rail at 1.25 times
the workload's power, which is 2.4% (15.1 mV at 0.63 V) at the workload.
This is the block's own drop, from its bump pads to every cell and SRAM
pin. The package's and the chip's drop up to the pads comes on top and is
the chip's to budget. Run r12 measured the drop at SS with the testbench's
sustained workload (``test=workload``), which drew 123.1 mW. Of that,
95.8 mW is the SRAMs' share by the specification's per-macro estimates, so
the power and both drops are estimates.

=====  ============  ==============  ==============  ==========================================
Rail   Drop (r12)    Share of 2.4%   At 1.25 times   Worst point
=====  ============  ==============  ==============  ==========================================
VDD    12.8 mV,      85%             2.54%           stage-4 register file (217.2, 170.0)
       2.03%
VSS    13.2 mV,      87%             2.62%           stage-5 register file (217.2, 141.5)
       2.09%
=====  ============  ==============  ==============  ==========================================

VSS is the closer rail, with 1.9 mV in hand, and VDD keeps 2.3 mV. The
drop maps are ``doc/ir_vdd_r12.png`` and ``doc/ir_vss_r12.png``. When
``make handoff`` is given the sign-off run's report (``IR_REPORT``), as in
run r12, the grid description repeats these figures with the workload and
writes the two maps into the hand-off folder, and it says so plainly when
no report was given. Whether the chip's instances and their neighbours stay
within the chip's budget together is not checked at this level.

Test pins
---------

There are 32 scan chains from ``test_scan_in[i]`` to ``test_scan_out[i]``,
shifted at 200 MHz with ``test_mode`` and ``test_scan_en`` at 1. Their
lengths come from the scan trace of the final netlist in run r12, and the
hand-off netlist holds the same chains.

==================================================  =========  ======  ===============
Chains                                              Clock      Flops   Data at the end
==================================================  =========  ======  ===============
0                                                   rx_clk     1,284   true
3, 5, 7, 9, 12, 14, 16, 18, 20, 23, 25, 27, 29, 31  core_clk   578     true
the other 17 of chains 1 to 31                      core_clk   577     inverted
==================================================  =========  ======  ===============

Every scan flop inverts, because the kit's scan flop has only an inverting
output, so a chain of an odd length inverts. The 19,185 scan flops are all
on chains, and the 16 first stages of the synchronizers are not. Chain 0
sets the shift length, 1,284 cycles or 6.42 us a load.

The memory test starts on a rising edge of ``test_bist_start``. The block
stops issuing windows, lets issued windows finish, tests the 13 SRAMs one
at a time with March C- at the functional clock, and restarts every
carrier's stream. ``test_bist_done`` rises at the end, and
``test_bist_fail`` with ``test_bist_fail_id[4:0]`` hold the result until the
next start. The test takes at least 28,160 ``core_clk`` cycles, and the
final netlist of run r12 took 28,169 with no failure. The memory ids are
given in "Micrometer-ULRX interface", section "Memory test".

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/ulrx/handoff/`` and then reads each one back (``make
handoff-check``). The read-back fails on a missing or unread view, an
obstruction over the keep-out on M1 to M7, a pin blocked by an obstruction
of its own layer, and a fast model with the slow clock-to-output. It writes
its findings to ``ulrx_readback.txt`` in the same folder.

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
same extraction. Both constraint files name their reference pins and need
no helper script.

Two-lane build
--------------

The two-lane build ``ulrx_dual`` has 26 SRAMs: 16 history banks in two rows,
carriers 0 to 3 along the north edge and 4 to 7 along the south edge, and
each lane's five delay lines in a row east of them. It is not signed off.
Its first whole sign-off run, run r16 on the layout of run r15, failed the
static drop on both rails, and the cause has not been diagnosed yet. Use the
figures below for planning only.

The die is 498.582 x 250.560 um (124,925 um2) and the core
496.422 x 248.400 um, 1.08 um inside the die on every side. The keep-out is
the 80 x 80 um square from x = 418.582 to 498.582 and y = 170.56 to 250.56,
built as in the released build. The pins of the layout of run r15 are:

=====  =====  ======================================  ======  ==========================
Side   Pins   Ports                                   Layers  Span along the edge
=====  =====  ======================================  ======  ==========================
west   78     ``s_axis_*``, ``rx_clk``, ``rx_rst_n``  M4, M6  y = 89.0 to 110.2
east   165    ``bin_*``                               M4, M6  y = 148.0 to 168.5
south  76     ``core_clk``, ``core_rst_n``,           M5      x = 121.8 to 312.8
              ``test_*``
north  0
=====  =====  ======================================  ======  ==========================

``rx_clk`` stands at y = 96.9, and ``core_clk`` and ``core_rst_n`` at
x = 225.9 and 208.3, in the channel of carrier 6. Scan chains 0 to 15 use
the channel of carrier 5 and chains 16 to 31 that of carrier 7.

The die holds five bump rows (A to E) of ten columns, 28 VDD and 18 VSS
bumps, on the same pads and grid rules as the released build. The keep-out
removes D9, D10, E9 and E10. M9 carries 45 VDD and 45 VSS straps.

===  =====  =====  ======================================
Row  y      Net    Bumps (x = 25, 75, ..., 475)
===  =====  =====  ======================================
A    25     VDD    A1 to A10
B    75     VSS    B1 to B10
C    125    VDD    C1 to C10
D    175    VSS    D1 to D8
E    225    VDD    E1 to E8
===  =====  =====  ======================================

The workload power of this build has not been recorded. By the
specification's per-macro estimates its SRAMs alone draw 74 mW, twice those
of the released build. Run r16 measured the static drop at 0.63 V with the
bumps as the only sources, against the same limit of 2.4 %:

=====  ===============  ================================================
Rail   Drop (r16)       Worst point
=====  ===============  ================================================
VDD    16.8 mV, 2.66 %  ``clkbuf_3_3__f_core_clk`` (382.4, 81.8)
VSS    29.8 mV, 4.74 %  ``u_lane0.u_stage4.u_regfile.u_macro``
                        (465.4, 15.0)
=====  ===============  ================================================

The drop maps are ``doc/ir_vdd_r16.png`` and ``doc/ir_vss_r16.png``. VSS
passes the limit over most of the lanes' region east of x = 360 um, which
has only four VSS bumps (B8, B9, B10 and D8), and stays within it over the
bank rows and the band. VDD passes it only at the clock buffer named above.
Both drops rest on the SRAMs' estimated power and are estimates.

The layout figures of run r16 give a ``core_clk`` mean insertion of 380.2 ps
at SS and 238.1 ps at FF, with 98.7 ps of skew at the registers at SS, and
17.9 ps of ``rx_clk`` skew at SS. There are 32 scan chains. Chain 0 holds 1,284
``rx_clk`` flops and sets the shift length, as in the released build, and
chains 1 to 31 hold 1,064 flops each. On the layout of run r15 sign-off read
a setup slack of +0.2 ps and missed hold at FF, by 4.9 ps at the scan chain
heads in shift and by 0.8 ps between registers. With the hold repair that
followed run r16, the sign-off slack check alone gave setup +0.4 ps and hold
+7.2 ps, at the cost of 5,824 hold buffers. The worst read from a bank keeps
16.9 ps in the flow's timing, an estimate on the SRAMs' typical view. No
hand-off views of this build are described here.

Not verified
------------

* The two-lane build is not signed off (section "Two-lane build").
* The LEF abstract and the timing models have not been used in a chip-level
  placement, route or timing run.
* Every figure that rests on the SRAMs is an estimate. Their timing comes
  from typical-only views, and their power, and with it the drop, from the
  per-macro estimates.
* The DRC deck of run r12 ran on 141 of the die's 703 windows.
* The mean clock arrival that the models carry (268.0 ps for ``core_clk`` at
  SS) is earlier than the mean over every register in the layout figures of
  run r12 (311.0 ps). The difference was not analysed.
