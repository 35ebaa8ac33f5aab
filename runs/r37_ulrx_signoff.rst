Sign-off of ulrx with the mended scheduler and reset order
==========================================================

Run r37 is ``SIGNOFF_ARGS=--record make signoff`` of ``ulrx`` from a clean
checkout of commit ``46ebce3`` under the project's parent folder, so the
lock check compared the limits. It is a new layout of the mended RTL (run
r35), not an ECO of release 2.0 or 2.1. The flow took 350 s on 8 threads,
and the sign-off command ran on 3 jobs beside run r36's attempts on
``ulrx_dual``. It gave SIGNOFF PASS with 28 checks passed and 6 not
applicable, after 4,295 s. Every own check of ``make signoff`` passed after
it: scan shift, memory test on the final netlist, reset X check, layout
figures, the floorplan check on the final layout, the 40 planted memory
defects and the hand-off views with their read-back.

.. code-block:: text

   SIGNOFF PASS ulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS | 0.009091 ns (at least 0), u_lane0.u_selector.offset_1[3]$_DFF_P_/QN to u_lane0.u_selector.block_2[3]$_DFF_P_/D
   slack hold/func/FF  | 0.006705 ns (at least 0), u_lane0.u_stage7.u_butterfly.result_first$_DFF_P_/QN to u_lane0.u_stage7.line[412]$_DFF_P_/SI
   ir drop/VDD | 1.83 % (at most 2.4), 11.5 mV at u_lane0.u_stage4.u_regfile.u_macro (217.228, 170.016)
   ir drop/VSS | 1.5817 % (at most 2.4), 9.96 mV at clkbuf_3_6__f_core_clk (234.792, 129.6)
   mutants all | 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   lvs opens | 0 of 87433 nets open

The drop maps below come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r37.png
   :width: 480
   :alt: VDD drop map of run r37

.. image:: ../doc/ir_vss_r37.png
   :width: 480
   :alt: VSS drop map of run r37

Figures
-------

=============================================  ============================================
Figure                                         Run r37 (release 2.0's run r25)
=============================================  ============================================
setup, func, SS / TT / FF                      +9.1 / +147.0 / +203.4 ps (+15.2 at SS)
hold, func, SS / TT / FF                       +21.0 / +13.0 / +6.7 ps (+7.3 at FF)
setup, shift, SS                               +263.3 ps (+329.0)
static drop at 124.3 mW, VDD / VSS             1.83 / 1.58 % (1.82 / 1.58 % at 124.2 mW)
cells at synthesis, in the final layout        68,374, 79,609 (67,143, 78,815)
utilization, SLVT share                        63.6 %, 9.5 % (63.5 %, 8.8 %)
core_clk register skew, SS / FF                23.7 / 19.6 ps
mutants, control                               26 of 30, 19 of 20 (27, 17)
coverage, lines and branches                   98.7 %, 98.7 % (98.9 %, 99.0 %)
memory test on the final netlist               28,169 cycles over 13 SRAMs, fail 0
planted memory defects                         40 of 40 reported under their ids
floorplan check, largest scan-enable fanout    47 (100 in release 2.0)
=============================================  ============================================

The setup margin fell from +15.2 to +9.1 ps, and the worst path runs
inside lane 0's selector. Mutant survivors are 8, 16, 21 and 25 of
the whole draw (25 is the functional row bit of bank c1_p0, kept in
``signoff/pending``) and 95 of the control draw ('!a_valid' stuck at 0 in
the scheduler's record of a lane's fetching window).

The commits after ``46ebce3`` change the collision run of the bench, which
only ``ulrx_dual`` runs, and documents. Run r38 repeats this run at the
commit of run r36.
