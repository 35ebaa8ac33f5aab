ECO route with held wires
=========================

Run r32 rebuilt both ECO layouts in the flow alone (``make final
LEVEL=ulrx_eco`` on 4 to 6 threads and ``LEVEL=ulrx_dual_eco`` on 6 to 8),
on the release layouts of run r29's build, while the route of the ECO was
changed. Runs r30 and r31 had left two misses. The ECO of ``ulrx_dual``
routed 125 nets again against its goal of 90, and the ECO of ``ulrx`` kept
the released layout's scan-enable net of 100 pins, which the floorplan
check allows 96. The trials below end at commit ``e64363c``.

Causes
------

The global router's incremental pass, and not the detailed router, moved
the neighbours. Where a new route crowded a gcell edge it took the wires off
the nets that crossed it, and those nets were then routed again. A DEF
written after that pass had 45 nets of ``ulrx_dual`` without wires that the
stage had not named.

The scan-enable net ``net39`` came from the flow's timing repair before
release 2.0, which buffered the tree's far end with one BUFx8 (97 SE pins
and 2 buffers).

Changes
-------

* The touched nets are routed in a session of their own
  (``flow/eco_route.tcl``), which reads the placed change as DEF and makes
  every other signal net with wires special, its wire shapes and vias
  copied as special wiring, so that the router routes round them.
  ``scripts/def_splice.py`` puts the routed nets into the placed DEF and
  ``flow/eco_finish.tcl`` fills, extracts and writes the views.
* Each touched net keeps its old wires, except the statements that land on
  a pin it lost (``scripts/def_trim.py``), and the router only completes
  it. The global route for the guides is made beside the real wires, and
  each guide is widened by the net's old wires.
* A new cell can land under held wires that leave one of its pins no access
  point (``DRT-0073``). The route session then releases the held nets with
  a shape on M1, V1 or M2 within 50 nm of that pin, and routes again.
* A scan-enable net above the floorplan check's fanout gets one buffer of
  its driver's size, which takes the half of its loads on the far side from
  the driver. The goals of ``ulrx_eco`` were set to 16 cells and 48 nets
  before this change was made.
* After extraction, cells on paths under the 5 ps setup margin are swapped
  to a faster threshold voltage of the same footprint, which changes no wire
  or place. The finish stops on any net that extraction finds open. It also
  sets the supply connection rules again, since a DEF carries none: without
  them the new fill cells' supply pins were on no net, which the sign-off
  command's grid check found (58 pins of ``ulrx_eco``).

Both scripts were seen to fail on a bad list. ``def_splice.py`` given a held
net: "def_splice: FAIL net _000001_ has no wiring in routed.def", exit 1.
``def_trim.py`` given a pin box that ``net39`` does not reach: "def_trim:
FAIL net net39: no wiring found on its lost pin at (1, 1, 2, 2) on M2",
exit 1.

Trials
------

Slack is the flow's at SS after extraction, for ``ulrx_dual_eco``. The
start is +4.7 ps.

=====  ======================================================  ========  =====
Trial  Route of the touched nets                               Setup     Nets
=====  ======================================================  ========  =====
1      from nothing, other wires held, guides from a global    -3.8      89
       route in the session itself
2      as 1, guides from the global route beside the real      -3.9      89
       wires, widened by the old wires, threshold swaps
3      as 2, guides cut to the old wires and to the global     -3.1      89
       route between a new pin and its nearest old wire
4      as 2, gate places on nets of over 20 um passed over     -2.4      89
5      as 2, layers below long old runs blocked                n/a       n/a
6      as 2, each net's old wires kept but on its lost pins    +4.9      89
=====  ======================================================  ========  =====

In trials 1 to 4 the worst path ran through the new gate ``eco_gate_7`` at
the far end of net ``_124743_``, a 75 um run that the released layout has on
M6. Routed from nothing, it came back on M4 (75.1 um), and the gate's stage
took 58.5 ps and its driver 95.5 ps, against 44.0 and 91.3 ps with the M6
run. Routed alone, with no other touched net in the session, it still went
on M4 (62.6 um), so the other new routes did not take its tracks. The sign-off
command's slack check on the layout of trial 2 gave -0.3 ps at that path,
one endpoint of 74,027. In trial 4 the gate stood at the SRAM pin with the
reset tree's nearest net 128 um away. In trial 5 the blockages cut across
held wires, and the router ended with 2,610 violations. In trial 6 the net
kept its M6 run and the router added 0.63 um of M2 to the gate's pin.

Results
-------

.. code-block:: text

   ulrx_eco:      def_trim: PASS 100 statements dropped from 16 nets
   ulrx_eco:      nets held: 86599; nets released for pin access: 0; router violations: 0
   ulrx_eco:      net39: BUFx8_ASAP7_75t_R eco_enable_buffer_0 takes 49 of 99 loads
   ulrx_eco:      setup 10.6 to 10.6 ps at SS, hold 7.4 to 7.4 ps
   ulrx_dual_eco: def_trim: PASS 32 statements dropped from 30 nets
   ulrx_dual_eco: nets held: 172695; nets released for pin access: 6 (_037757_, ...)
   ulrx_dual_eco: setup after routing: 4.6 ps at SS, cells swapped to a faster threshold: 6
   ulrx_dual_eco: setup 4.7 to 4.9 ps at SS, hold 7.0 to 6.9 ps

=============================  ==================  ==================  ==================  ==================
Figure                         ``ulrx_eco`` r29    ``ulrx_eco`` r32    ``ulrx_dual_eco``   ``ulrx_dual_eco``
                                                                       r29                 r32
=============================  ==================  ==================  ==================  ==================
cells added                    15                  16                  30                  30
nets given to the router       37                  39                  83                  89
setup, ``func``, SS (flow)     +10.6 ps            +10.6 ps            +4.7 ps             +4.9 ps
hold (flow)                    +7.4 ps             +7.4 ps             +7.0 ps             +6.9 ps
largest scan-enable fanout     100                 55                  48                  48
=============================  ==================  ==================  ==================  ==================

The floorplan check on the one-lane layout gave "test_scan_en buffered to
18828 SE pins, largest fanout 55". The sign-off command's frozen check on
the two-lane layout of trial 2 gave 0 changes of placement, clock tree,
pins, pin order and outline, 30 cells added, 16 resized and 89 nets routed
again, against the goal of 90. The release runs r33 and r34, of commit
``0f4cc80``, judge the layouts of trial 6.
