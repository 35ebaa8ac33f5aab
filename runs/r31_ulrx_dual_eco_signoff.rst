Sign-off of the two-lane ECO
============================

Run r31 is ``SIGNOFF_ARGS=--record make signoff LEVEL=ulrx_dual_eco`` from a
clean checkout of commit ``2ac8b6c``, on 3 jobs beside run r30. It rebuilt
the final layout of ``ulrx_dual`` from the released RTL (661 s with the
ECO and the GDS), applied the ECO of run r29 with the same 30 edits, ran the
sign-off command on ``signoff/ulrx_dual_eco.toml`` for 8,366 s and then the
project's own checks and the hand-off step.

The sign-off command gave SIGNOFF OPEN. Every check passed but the goals,
where the nets routed again exceed their goal, which ``signoff/pending``
lists:

.. code-block:: text

   SIGNOFF OPEN ulrx_dual_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        4 of 5 items passed
   goals cells_added | 30 (at most 30)
   goals nets_rerouted | 125 (at most 90)
   frozen placement, clock_tree, pins, pin_order, outline | 0 changes
   slack setup/func/SS | 0.003545 ns, u_bank_c0_p0.u_sram.u_macro/rd_out[2] to u_mbist.bank_word[2]$_DFF_P_/D
   slack hold/func/FF | 0.006992 ns
   ir drop/VDD | 1.6924 % (at most 2.4), 10.7 mV at u_lane0.u_stage5.u_regfile.u_macro (432.7, 64.176)
   ir drop/VSS | 2.0919 % (at most 2.4), 13.2 mV at u_lane0.u_stage4.u_regfile.u_macro (432.7, 35.616)
   mutants all | 86.667 %, 26 of 30 caught; control | 85 %, 17 of 20 caught
   drc deck | ran 258 rules on 260 of the die's 1,300 windows
   lvs shorts 0, opens 0

The ECO stage gave the router 83 nets, three for each edit. The sign-off
command counts 125 nets whose wires differ from the start, so the detailed
router moved 42 neighbouring nets as it placed the new wires. The goal was
set from the change before the ECO was made and is kept. Holding the other
wires while the touched nets are routed (as special nets in a scratch
session, with their wiring spliced back) was not tried.

Own checks
----------

.. code-block:: text

     clean     pass       0 s  build/ulrx_dual_eco and build/ulrx_dual emptied
     flow      pass     661 s  see build/ulrx_dual_eco/logs/signoff_flow.log
     command   FAIL    8366 s  SIGNOFF OPEN ulrx_dual_eco (not signed off): 28 passed; open: goals; ...
     scan      pass       9 s  scan: PASS (ulrx_dual_eco)
     bist      pass      10 s  bist: PASS (ulrx_dual_eco, 26 SRAMs)
     xprop     pass       2 s  xprop: PASS (ulrx_dual_eco, netlist)
     metrics   pass     518 s  metrics: PASS (ulrx_dual_eco)
     floorplan pass      13 s  see build/ulrx_dual_eco/logs/signoff_floorplan.log
     defects   pass     791 s  see build/ulrx_dual_eco/logs/signoff_defects.log
     handoff   pass     397 s  handoff: PASS: 12 views in build/ulrx_dual_eco/handoff
   signoff: FAIL: 1 of 9 steps failed

The step counts the command as failed because its verdict is OPEN and not
PASS. Every own check passed on the ECO's netlist and layout: the floorplan
check (largest scan-enable fanout 48), the memory test with planted defects
(79 cases, every memory reported under its own id) and the hand-off
read-back (9 of 9 sessions).

Before and after
----------------

=============================  ==================  ==================
Figure                         Run r24 (2.0)       Run r31 (ECO)
=============================  ==================  ==================
setup, ``func``, SS            +3.7 ps             +3.5 ps
setup, ``func``, TT and FF     +112.4, +172.5 ps   +112.3, +172.5 ps
hold, ``func`` and ``shift``   +7.0 ps             +7.0 ps
setup, ``shift``, SS           +317.6 ps           +317.6 ps
static drop, VDD / VSS         1.69 / 2.09 %       1.69 / 2.09 %
workload power at SS           247.3 mW            247.3 mW
cells in the final layout      157,548             157,578
mutants, all and control       26 / 30, 17 / 20    26 / 30, 17 / 20
coverage, lines and branches   99.0 / 99.1 %       99.1 / 99.1 %
=============================  ==================  ==================

The worst setup path is the same read of bank ``u_bank_c0_p0`` into the
memory test's word register as in run r24. The ECO's draw has survivors 9,
19, 20 and 24 and control survivors 100, 104 and 107. Mutant 4 of run r24's
draw, a lane reader's ``fetch_first`` bit, is caught by the collision run's
idle-start case. Survivor 20 is new: the write enable of lane 1's stage-5
register file with everything but the reset stuck at 1, so that it writes
in every cycle out of reset, the memory test's cycles included. In
functional operation a stalled or idle lane holds its stage clock, so the
held word goes again to the held address. Whether a memory test can show
it was not analysed. The access checks would fail on it, but the mutant
runs leave assertions out.

The drop maps come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r31.png
   :width: 480
   :alt: VDD drop map of run r31

.. image:: ../doc/ir_vss_r31.png
   :width: 480
   :alt: VSS drop map of run r31
