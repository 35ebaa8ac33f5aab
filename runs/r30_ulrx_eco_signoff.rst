Sign-off of the one-lane ECO
============================

Run r30 is ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=3 make signoff
LEVEL=ulrx_eco`` from a clean checkout of commit ``2ac8b6c``, on 3 jobs
beside the two-lane run r31. It rebuilt the final layout of ``ulrx`` from the
released RTL, applied the ECO of run r29, ran the sign-off command on
``signoff/ulrx_eco.toml`` and then the project's own checks on the ECO's
netlist and layout and the hand-off step. The rebuilt release layout
(``6_final.def``) was byte for byte that of the build of run r25, and the
ECO's edits and layout were those of run r29.

.. code-block:: text

     clean     pass       0 s  build/ulrx_eco and build/ulrx emptied
     flow      pass     321 s  see build/ulrx_eco/logs/signoff_flow.log
     command   pass    4494 s  SIGNOFF PASS ulrx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     scan      pass       4 s  scan: PASS (ulrx_eco)
     bist      pass       4 s  bist: PASS (ulrx_eco, 13 SRAMs)
     xprop     pass       1 s  xprop: PASS (ulrx_eco, netlist)
     metrics   pass     224 s  metrics: PASS (ulrx_eco)
     floorplan FAIL       6 s  see build/ulrx_eco/logs/signoff_floorplan.log
     defects   pass     108 s  see build/ulrx_eco/logs/signoff_defects.log
     handoff   pass     154 s  handoff: PASS: 12 views in build/ulrx_eco/handoff
   signoff: FAIL: 1 of 9 steps failed

The sign-off command passed every check, the frozen check among them. Some
of its lines:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 189 s
   frozen placement | 0 changes; clock_tree, pins, pin_order, outline: 0 changes
   goals cells_added | 15 (at most 15); nets_rerouted | 40 (at most 45)
   slack setup/func/SS | 0.015163 ns, u_lane0.u_selector.offset_1[1]$_DFF_P_/QN to u_lane0.u_selector.block_2[6]$_DFF_P_/D
   slack hold/func/FF | 0.007298 ns, u_scheduler.segment_seen_carrier[1]$_DFF_P_/QN to u_scheduler.stream_start[1][10]$_DFFE_PP_/SI
   ir drop/VDD | 1.8173 % (at most 2.4), 11.4 mV at u_lane0.u_stage4.u_regfile.u_macro (217.228, 170.016)
   ir drop/VSS | 1.5846 % (at most 2.4), 9.98 mV at rebuffer12357 (219.456, 32.94)
   mutants all | 86.667 % (at least 85), 26 of 30 caught; control | 90 %, 18 of 20 caught
   coverage lines | 98.937 %, 1768 of 1787; branches | 99.011 %, 1001 of 1011
   drc deck | ran 258 rules on 141 of the die's 703 windows
   lvs opens | 0 of 86691 nets open; shorts 0

The bench, mutants and coverage ran on the patched copy in
``build/ulrx_eco/source``, so the memory access checks ran in every bench
run and passed, reset_core's memory test cut by a core reset among them.

Own checks
----------

The scan shift, the memory test, the reset X check, the layout figures and
the memory test with planted defects (40 cases, every memory reported under
its own id) passed on the ECO's netlist and layout, and the hand-off
read-back passed 9 of 9 sessions. The floorplan check failed on one rule:

.. code-block:: text

   check: ok   8 banks on their rows facing the band, 5 delay lines in R0 beside their stages
   check: ok   32 chains, chain 0 1284 rx_clk flops, chains 1 to 31 565 to 566 core_clk flops
   check: MISS test_scan_en reaches 18828 SE pins of 18828 scan flops, largest fanout 100

The net is ``net39``, whose driver ``rebuffer39`` (BUFx8) the flow's repair
put there before release 2.0: it carries 97 SE pins and 2 buffers. The
check allows four times the tree's 24 loads a buffer. The same check on the
release layout of run r25's build gives the same miss, and the ECO does not
touch the net. The check had been run on placed layouts only, where the
largest fanout is 46. It stays open in ``signoff/pending``.

Before and after
----------------

=============================  ==================  ==================
Figure                         Run r25 (2.0)       Run r30 (ECO)
=============================  ==================  ==================
setup, ``func``, SS            +15.2 ps            +15.2 ps
hold, ``func`` and ``shift``   +7.3 ps             +7.3 ps
setup, ``shift``, SS           +329.0 ps           +329.0 ps
static drop, VDD / VSS         1.82 / 1.58 %       1.82 / 1.58 %
workload power at SS           124.2 mW            124.2 mW
cells in the final layout      78,815              78,830
mutants, all and control       27 / 30, 17 / 20    26 / 30, 18 / 20
=============================  ==================  ==================

The ECO's draw has survivors 8, 16, 21 and 25 and control survivors 95 and
99. The draw follows the patched RTL, so its numbers differ from run r25's.
Survivor 25 is new: a functional row bit of bank ``u_bank_c1_p0`` inverted
in the wrapper's address mux, the expression that the fix patch rewrote.
Both writes and reads of the bank pass that mux, and every stream restarts
after a memory test, so no window sees it. This was reasoned and not run.

The drop maps come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r30.png
   :width: 480
   :alt: VDD drop map of run r30

.. image:: ../doc/ir_vss_r30.png
   :width: 480
   :alt: VSS drop map of run r30
