Micrometer-ULRX integration notes
=================================

Micrometer-ULRX is one flat ASAP7 block that the chip places four times. The
trial outline is a 370 x 185 um core in a 372.16 x 187.16 um die, and the
outline is fixed at RTL freeze. The block is built with one FFT lane, so each
instance serves four beam carriers, numbered 0 to 3 at its ingress. Sample
beats of carriers 4 to 7 are accepted and discarded and their configuration
packets refused (interface specification, section "Ingress beats"). The block
contains 13 SRAMs: eight history banks and the lane's five delay lines. It is
fed only from the package's bumps and carries its own power grid up to M9.
These notes describe the plan. The hand-off views are built by make from the
final routed database, and until sign-off passes their figures are not final.

Clocks and resets
-----------------

============  ====================================  ==========  ========
Clock         Source                                ``func``    ``shift``
============  ====================================  ==========  ========
``core_clk``  chip core clock, on the south edge    1.41 GHz    200 MHz
``rx_clk``    front end's stream clock, west edge   491.52 MHz  200 MHz
============  ====================================  ==========  ========

The two clocks are asynchronous, and the block crosses between them itself.
The front end must drive the stream and sample ``s_axis_tready`` on the same
``rx_clk`` that it gives the block.

``core_rst_n`` and ``rx_rst_n`` are active low and asynchronous. Each pin is
synchronized inside into both clock domains, in assertion and in release. A
reset must stay low for at least 32 ``rx_clk`` cycles (65.1 ns) with both
clocks running. After both pins are high, the first beat can be accepted and
the first egress beat offered within 16 ``rx_clk`` cycles. What a reset of
one domain alone does is given in the interface specification (section
"Resets").

In functional operation ``test_mode`` and ``test_scan_en`` must be 0.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, and the
timing views carry the block's clock insertion delay, so you balance the
chip's registers against it. The budgets assume a BUFx4 driver on every
input and a 5 fF load on every output.

===========================================  ==========  ==================
Ports                                        Clock       Budget outside
===========================================  ==========  ==================
``s_axis_tvalid``, ``tdata``, ``tuser``,     rx_clk      input delay
``tlast``                                                0.92 ns
``s_axis_tready``                            rx_clk      output delay
                                                         0.92 ns
``bin_valid``, ``bin_data``, ``bin_tag``     core_clk    output delay 300 ps
``bin_ready``                                core_clk    input delay 300 ps
``test_*``, in ``shift``                     200 MHz     40% of the period
                                                         (2 ns)
``test_bist_*``, in ``func``                 none        asynchronous
===========================================  ==========  ==================

``test_bist_start`` is synchronized inside. ``test_bist_done``,
``test_bist_fail`` and ``test_bist_fail_id`` are levels held until the next
start, so the chip reads them at any time after done rises.

Keep-out
--------

The 80 x 80 um square at the die's north-east corner (x 292.16 to 372.16,
y 107.16 to 187.16 from the die's lower-left corner) holds the chip's process
monitor and thermal sensor. The block places no cell, macro, signal route or
bump there and routes no supply on M1 to M7 there. Only the block's M8 and M9
power straps cross it. The keep-out's north and east sides lie on the
block's edge, so the chip reaches the monitor and sensor from there. The LEF abstract
shows the keep-out as an obstruction on M1 to M7.

Bumps and grid
--------------

The block's supply pins are its bump pads, 20 um squares on M9 at a 50 um
pitch from (25, 25) um from the die's lower-left corner, in four rows that
alternate VDD and VSS, the first row VDD, and seven columns from x = 25 to
325. The keep-out removes the bumps at (325, 125) and (325, 175), which
leaves 13 VDD and 13 VSS bumps. The grid description
(bump map, pads, strap layers, widths and pitches) is given in the
floorplan, clocking and power document (section "Power grid").

The block holds a static drop of 3% per rail at 1.25 times the workload's
power, which is 2.4% (15.1 mV at 0.63 V) at the workload, from its bump pads
to every cell and SRAM pin. The package's and the chip's own drop up to the
pads comes on top and is the chip's to budget.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/ulrx/handoff/``.

====================  =======================================================
View                  Content
====================  =======================================================
GDS                   the block merged with the kit's cells and SRAMs
LEF abstract          outline, signal pins, bump pads as supply pins,
                      obstructions on M1 to M7 and over the keep-out
Liberty, SS and FF    timing model of each corner, written one corner a
                      session, from constraints without the driving cells
netlist               the final Verilog netlist with scan
SPEF                  extracted parasitics of the routed block
SDC                   the ``func`` and ``shift`` constraints
====================  =======================================================

Not yet verified
----------------

Nothing above has been measured on a layout yet. The die must stay at least
185 um high to keep the fourth bump row, so utilization is expected near 61%
at RTL freeze, short of the 63% target. The outline, the port timing with the
real clock tree, the IR drop and the Liberty views are plan figures until the
final routed database signs off. The SRAM timing rests on typical-only views
and is an estimate at both corners. Whether the chip's four instances and
their neighbours stay within the chip's IR budget is not checked at this
level.