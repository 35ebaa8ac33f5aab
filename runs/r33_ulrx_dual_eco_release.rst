Release run of the two-lane ECO
===============================

Run r33 is ``SIGNOFF_ARGS=--release SIGNOFF_JOBS=6 make signoff
LEVEL=ulrx_dual_eco`` from a clean checkout of commit ``0f4cc80``, beside
the one-lane run r34 (4 jobs) and, for its last 45 minutes, a rehearsal of
continuous integration. It rebuilt the final layout of ``ulrx_dual`` from
the released RTL, applied the ECO of run r32, ran the sign-off command on
``signoff/ulrx_dual_eco.toml`` with the release bars and then the project's
own checks and the hand-off step. The rebuilt release layout
(``6_final.def``) was byte for byte that of run r31's build, and the ECO's
layout was that of run r32.

.. code-block:: text

     clean     pass       0 s  build/ulrx_dual_eco and build/ulrx_dual emptied
     flow      pass     817 s  see build/ulrx_dual_eco/logs/signoff_flow.log
     command   pass    5039 s  SIGNOFF PASS ulrx_dual_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     scan      pass       8 s  scan: PASS (ulrx_dual_eco)
     bist      pass      11 s  bist: PASS (ulrx_dual_eco, 26 SRAMs)
     xprop     pass       2 s  xprop: PASS (ulrx_dual_eco, netlist)
     metrics   pass     525 s  metrics: PASS (ulrx_dual_eco)
     floorplan pass      18 s  see build/ulrx_dual_eco/logs/signoff_floorplan.log
     defects   pass     771 s  see build/ulrx_dual_eco/logs/signoff_defects.log
     handoff   pass     384 s  handoff: PASS: 12 views in build/ulrx_dual_eco/handoff
   signoff: PASS (ulrx_dual_eco)

The release bars leave nothing open, and the record check held the figures
to those of run r31 in ``runs/signoff.csv``. Some of the command's lines:

.. code-block:: text

   frozen placement | 0 changes; clock_tree, pins, pin_order, outline: 0 changes
   goals cells_added | 30 (at most 30); nets_rerouted | 89 (at most 90)
   slack setup/func/SS | 0.003674 ns, u_bank_c0_p0.u_sram.u_macro/rd_out[2] to u_mbist.bank_word[2]$_DFF_P_/D
   slack hold/func/FF | 0.006733 ns, u_config.applied_offsets_q[0]$_DFF_P_/QN to u_config.g_carrier[7].offsets_q[39]$_DFF_P_/SI
   ir drop/VDD | 1.6924 % (at most 2.4), 10.7 mV at u_lane0.u_stage5.u_regfile.u_macro (432.7, 64.176)
   ir drop/VSS | 2.0919 % (at most 2.4), 13.2 mV at u_lane0.u_stage4.u_regfile.u_macro (432.7, 35.616)
   mutants all | 86.667 %, 26 of 30 caught; control | 85 %, 17 of 20 caught
   lvs opens | 0 of 172956 nets open; shorts 0

The own checks passed on the ECO's netlist and layout:

.. code-block:: text

   check: ok   test_scan_en buffered to 34300 SE pins, largest fanout 48
   bist_defects: PASS (ulrx_dual_eco, build/ulrx_dual_eco/6_final.v, 79 cases)
   readback: 9 passed, 0 failed

The ECO added 30 AND gates on the sites of 47 fill cells, swapped 15 of
their neighbours to SLVT before routing and 6 cells on paths under the
5 ps margin after it, and routed 89 nets again with 172,695 held (6 of them
released where a new gate's pin had no access point). The worst hold path
now starts at ``u_config.applied_offsets_q[0]``, one of the six cells
swapped after routing, 0.3 ps closer than in run r31.

=============================  ==================  ==================  ==================
Figure                         Run r24 (2.0)       Run r31 (ECO)       Run r33 (ECO)
=============================  ==================  ==================  ==================
setup, ``func``, SS            +3.7 ps             +3.5 ps             +3.7 ps
setup, ``func``, TT and FF     +112.4, +172.5 ps   +112.3, +172.5 ps   +112.4, +172.6 ps
hold, ``func`` and ``shift``   +7.0 ps             +7.0 ps             +6.7 ps
setup, ``shift``, SS           +317.6 ps           +317.6 ps           +317.6 ps
static drop, VDD / VSS         1.69 / 2.09 %       1.69 / 2.09 %       1.69 / 2.09 %
workload power at SS           247.3 mW            247.3 mW            247.3 mW
cells in the final layout      157,548             157,578             157,578
nets routed again              n/a                 125                 89
mutants, all and control       26 / 30, 17 / 20    26 / 30, 17 / 20    26 / 30, 17 / 20
coverage, lines and branches   99.0 / 99.1 %       99.1 / 99.1 %       99.1 / 99.1 %
=============================  ==================  ==================  ==================

The draw is the one of run r31: survivors 9, 19, 20 and 24 and control
survivors 100, 104 and 107. ``signoff/pending`` gives the reasons for 19,
20 and 24.

The drop maps come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r33.png
   :width: 480
   :alt: VDD drop map of run r33

.. image:: ../doc/ir_vss_r33.png
   :width: 480
   :alt: VSS drop map of run r33
