Clock buffers within reach of the grid's stacks
===============================================

Run r22 left ``ulrx_dual`` over the static drop limit of 2.4 % on both
rails: VDD 2.79 % at four BUFx12f of the register tree beside the pin edge
of bank ``u_bank_c3_p0``, and VSS 2.48 % at the egress output buffers at
the east edge below the keep-out. Run r23 changes the grid, the tree stage
and the ECO stage, builds both layouts from the floorplan to the GDS and
runs the sign-off command's power, ir and slack checks on each. Both builds
now meet the drop limit on both rails with timing met. Positions are the
sign-off command's, in um from the die's lower-left corner.

Cause
-----

The grid feeds each M2 rail through via stacks under its M5 straps. The
grid script gives every rail a stack within 6 um of each point, except at
the macros' pin edges and, as it turned out, at the core's east edge.

* VDD. Bank ``u_bank_c3_p0`` ends at x = 293.83. The VDD strap at x = 295.28
  lies in its halo, where no row runs, so it has no stack on the rails of
  the channel beside the bank, and their first stack is at x = 306.08. The
  tree builder stood ``clkbuf_leaf_1``, ``clkbuf_3_4_0``, ``clkbuf_4_8_0``,
  ``clkbuf_5_11__f`` and ``clkbuf_5_12__f`` (BUFx12f) at x = 295.97 to
  298.46, y = 185.49 to 186.57, 7.6 to 9.6 um along their rail from that
  stack. All nine instances over the limit stood there. Against the same
  rule as the tree stage now applies (both rails of a cell within 6 um of a
  stack), 108 of the 2,208 clock buffers of run r22 were out of reach. The
  2,100 in reach dropped VDD 1.61 % at most and the 108 out of reach up to
  2.79 % (the voltage files of run r22's drop run).
* VSS. The regular M5 straps begin 2 um inside the core's west edge and, at
  their 10.8 um pitch, end with the pair at x = 489.08 (VSS) and 489.68
  (VDD), 8.4 um short of the core's east edge at x = 497.50. The egress
  output buffers stand against that edge at x = 497.1, 7.4 um along their
  rails from the last VSS stack, and all 55 instances over the limit stood
  there (x above 480, y = 133 to 166).

Change
------

* Grid (``flow/pdn.tcl``). A rail that ends at the core's west or east edge
  more than ``rail_reach`` (6 um, the distance that the script already
  used for macro edges) beyond its last stack gets a short 0.12 um strap of
  its net 3 um inside the edge, with a stack on each rail it crosses. Each
  build gains one pair, at x = 493.90 (VSS) and 494.50 (VDD) in
  ``ulrx_dual``; the script reports 18 short straps there (16 before) and
  11 in ``ulrx`` (9 before), and no rail point left beyond 6 um.
* Tree stage (``flow/cts.tcl``). Every clock buffer (the tree builder's, the
  SRAM clock buffers, taps, feeds and repeaters) whose cell does not lie
  within 6 um of a stack on both of its rails moves to the nearest site that
  does, in its row or those around it, and is locked there with room for
  the widest tree buffer. Legalization follows, and the moves repeat until
  none is needed; they are made before the global route and again after
  the tree trim and the timing repair. The SRAM taps, feeds and repeaters
  take only sites in reach. The stage stops if a clock buffer is still out
  of reach after the moves. A first version checked once after one
  legalization, and the stage stopped on ``ulrx_dual`` with
  ``clkbuf_leaf_5__039327_`` at (40.82, 73.98) pushed out of reach by it,
  which is why the moves now repeat.
* Routing and ECO stages (``flow/route.tcl``, ``flow/eco.tcl``). With the
  changed placement the router ended ``ulrx`` with one V5 cut spacing
  violation (net ``net10514`` at (292.27, 18.59)) after its last round, and
  the routing stage stopped. The routing stage now passes up to 20
  violations to the ECO stage, whose first round routes the nets named in
  them again with the nets it changes, and which still stops on any
  violation left. On ``ulrx_dual`` the ECO's setup repair reached +4.9 ps,
  but after the hold repair (5,977 buffers) and the nets routed again it
  read -5.4 ps. The ECO stage now repeats its round on the new extraction
  until setup keeps its 5 ps margin, up to three rounds: -5.4, -1.1 and
  +5.0 ps.

The reach check was seen to fail on a bad input: run on the final database
of run r22 (``ulrx_dual``) it stops with

.. code-block:: text

   cts: 108 clock buffers reach no stack within 6.0 um on a rail: clkbuf_0_core_clk at (224.21, 15.66); clkbuf_3_4_0_core_clk at (296.30, 186.30); ...

The stage's log on the new layouts reads:

.. code-block:: text

   ulrx_dual  cts: 120 clock buffers moved within reach of a stack on both rails
   ulrx_dual  cts: 1 clock buffers moved within reach of a stack on both rails
   ulrx_dual  cts: 3063 clock buffers, each within 6.0 um of a stack on both rails
   ulrx       cts: 20 clock buffers moved within reach of a stack on both rails
   ulrx       cts: 961 clock buffers, each within 6.0 um of a stack on both rails

Results
-------

Each build ran from the floorplan to the GDS (``make final gds``, 8 threads
for ``ulrx_dual``, 6 for ``ulrx``), and then ``signoff run
signoff/LEVEL.toml --only power,ir,slack`` on 5 and 4 jobs. The ``ulrx``
layout was built with the ECO stage before its rounds were added; its first
round met the 5 ps margin (+10.7 ps), so the rounds change nothing there.
The figures before are those of run r22.

.. code-block:: text

   ulrx_dual  ir drop/VDD pass 1.6922 % (at most 2.4), 10.7 mV at u_lane0.u_stage5.u_regfile.u_macro (432.7, 64.176)
   ulrx_dual  ir drop/VSS pass 2.0919 % (at most 2.4), 13.2 mV at u_lane0.u_stage4.u_regfile.u_macro (432.7, 35.616)
   ulrx_dual  power total pass 247.3 mW on the run test=workload, mode func, corner SS
   ulrx       ir drop/VDD pass 1.817 % (at most 2.4), 11.4 mV at u_lane0.u_stage4.u_regfile.u_macro (217.228, 170.016)
   ulrx       ir drop/VSS pass 1.5846 % (at most 2.4), 9.98 mV at rebuffer12357 (219.456, 32.94)
   ulrx       power total pass 124.2 mW on the run test=workload, mode func, corner SS

=========================================  ===================  ===================  ===================  ===================
Figure                                     ``ulrx_dual`` r22    ``ulrx_dual`` r23    ``ulrx`` r22         ``ulrx`` r23
=========================================  ===================  ===================  ===================  ===================
worst drop, VDD                            2.79 %               1.69 %               1.82 %               1.82 %
worst drop, VSS                            2.48 %               2.09 %               1.90 %               1.58 %
workload power                             247.7 mW             247.3 mW             123.9 mW             124.2 mW
clock buffers moved into reach             n/a                  121                  n/a                  20
sign-off setup, func, SS                   not run              +3.7 ps              not run              +15.2 ps
sign-off hold, func and shift, FF          not run              +7.0 ps              not run              +7.3 ps
flow setup / hold, tree stage              -55.9 / +5.7 ps      -65.9 / +3.1 ps      -41.0 / +6.0 ps      +11.3 / +6.5 ps
flow setup / hold, final                   +2.2 / +7.9 ps       +4.7 / +7.0 ps       +4.9 / +6.7 ps       +10.6 / +7.4 ps
cells in the final layout                  158,455              157,548              77,441               78,815
=========================================  ===================  ===================  ===================  ===================

The worst points of both rails are now register files and, in ``ulrx``, a
repair buffer, and no clock buffer. The worst setup path of ``ulrx_dual``
at SS is a bank's read into the memory test's word register
(``u_bank_c0_p0`` ``rd_out[2]`` to ``u_mbist.bank_word[2]``), +3.7 ps.

The flow took 3 to 5 minutes a build, and the three checks 25 minutes for
``ulrx_dual`` (slack 752 s, power 837 s, ir 1,381 s) and 15 for ``ulrx``.

Open
----

* Not run on these layouts: the sign-off checks other than power, ir and
  slack, the project's own checks and the clock figures; the whole runs
  follow at the commit that holds these changes.
* The setup margin of ``ulrx_dual`` at SS is +3.7 ps.
* The ECO stage still adds about 6,000 hold buffers on ``ulrx_dual``.
