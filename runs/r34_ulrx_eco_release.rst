Release run of the one-lane ECO
===============================

Run r34 is ``SIGNOFF_ARGS=--release SIGNOFF_JOBS=4 make signoff
LEVEL=ulrx_eco`` from a clean checkout of commit ``0f4cc80``, beside the
two-lane run r33 (6 jobs). It rebuilt the final layout of ``ulrx`` from the
released RTL, applied the ECO of run r32, ran the sign-off command on
``signoff/ulrx_eco.toml`` with the release bars and then the project's own
checks and the hand-off step. The rebuilt release layout (``6_final.def``)
was byte for byte that of runs r25 and r30, and the ECO's layout was that of
run r32.

.. code-block:: text

     clean     pass       0 s  build/ulrx_eco and build/ulrx emptied
     flow      pass     392 s  see build/ulrx_eco/logs/signoff_flow.log
     command   pass    3835 s  SIGNOFF PASS ulrx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     scan      pass       5 s  scan: PASS (ulrx_eco)
     bist      pass       4 s  bist: PASS (ulrx_eco, 13 SRAMs)
     xprop     pass       1 s  xprop: PASS (ulrx_eco, netlist)
     metrics   pass     268 s  metrics: PASS (ulrx_eco)
     floorplan pass      10 s  see build/ulrx_eco/logs/signoff_floorplan.log
     defects   pass     139 s  see build/ulrx_eco/logs/signoff_defects.log
     handoff   pass     195 s  handoff: PASS: 12 views in build/ulrx_eco/handoff
   signoff: PASS (ulrx_eco)

The release bars leave nothing open, and the record check held the figures
to those of run r30 in ``runs/signoff.csv``. Some of the command's lines:

.. code-block:: text

   frozen placement | 0 changes; clock_tree, pins, pin_order, outline: 0 changes
   goals cells_added | 16 (at most 16); nets_rerouted | 39 (at most 48)
   slack setup/func/SS | 0.015163 ns, u_lane0.u_selector.offset_1[1]$_DFF_P_/QN to u_lane0.u_selector.block_2[6]$_DFF_P_/D
   slack hold/func/FF | 0.007298 ns, u_scheduler.segment_seen_carrier[1]$_DFF_P_/QN to u_scheduler.stream_start[1][10]$_DFFE_PP_/SI
   ir drop/VDD | 1.8173 % (at most 2.4), 11.4 mV at u_lane0.u_stage4.u_regfile.u_macro (217.228, 170.016)
   ir drop/VSS | 1.5846 % (at most 2.4), 9.98 mV at rebuffer12357 (219.456, 32.94)
   mutants all | 86.667 %, 26 of 30 caught (1 others proved equivalent); control | 90 %, 18 of 20 caught
   lvs opens | 0 of 86692 nets open; shorts 0
   record setup_slack_ns | 0.015163, recorded as 0.015163 (within 0.0142)

The own checks passed on the ECO's netlist and layout, the floorplan check
among them, which run r30 had failed on the released scan-enable net:

.. code-block:: text

   check: ok   test_scan_en buffered to 18828 SE pins, largest fanout 55
   bist_defects: PASS (ulrx_eco, build/ulrx_eco/6_final.v, 40 cases)
   readback: 9 passed, 0 failed

The ECO added 15 AND gates and the scan-enable buffer ``eco_enable_buffer_0``
on the sites of 30 fill cells, took 64 pins off their nets (49 of them SE
pins to the new buffer) and routed 39 nets again with 86,599 held.

=============================  ==================  ==================
Figure                         Run r25 (2.0)       Run r34 (ECO)
=============================  ==================  ==================
setup, ``func``, SS            +15.2 ps            +15.2 ps
hold, ``func`` and ``shift``   +7.3 ps             +7.3 ps
setup, ``shift``, SS           +329.0 ps           +329.0 ps
static drop, VDD / VSS         1.82 / 1.58 %       1.82 / 1.58 %
workload power at SS           124.2 mW            124.2 mW
cells in the final layout      78,815              78,831
largest scan-enable fanout     100                 55
mutants, all and control       27 / 30, 17 / 20    26 / 30, 18 / 20
=============================  ==================  ==================

The draw is the one of run r30, since it follows the patched RTL: survivors
8, 16, 21 and 25 and control survivors 95 and 99, with mutant 4 proved
equivalent. ``signoff/pending`` gives the reasons for survivor 25.

The drop maps come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r34.png
   :width: 480
   :alt: VDD drop map of run r34

.. image:: ../doc/ir_vss_r34.png
   :width: 480
   :alt: VSS drop map of run r34
