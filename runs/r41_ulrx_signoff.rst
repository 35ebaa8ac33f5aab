Sign-off of ulrx with the held start's restart mended
=====================================================

Run r41 is ``SIGNOFF_ARGS=--record make signoff`` of ``ulrx`` from a clean
checkout of commit ``4b68191`` under the project's parent folder, so the lock
check compared the limits. It is a new layout of the RTL of run r39, not an
ECO of a released layout. The flow took 263 s on 8 threads and built the
same final DEF, byte for byte, as run r39's trial of commit ``ee0b562``: the
word register region applies to ``ulrx_dual`` only, and the ECO's second
round met its margin, so no earlier round was read back. The sign-off
command ran on 3 jobs beside run r40 and gave SIGNOFF PASS with 28 checks
passed and 6 not applicable, after 5,039 s. Every own check of ``make
signoff`` passed after it: scan shift, the memory test on the final netlist
(28,169 cycles over 13 SRAMs, fail 0), the reset X check, the layout
figures, the floorplan check on the final layout (largest scan-enable
fanout 47), the 40 planted memory defects and the hand-off views with their
read-back.

.. code-block:: text

   SIGNOFF PASS ulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS | 0.009999 ns (at least 0), u_lane0.u_twiddle2.u_multiplier.product[18]$_DFF_P_/QN to u_lane0.u_stage3.g_staged.staged[31]$_DFF_P_/D
   slack hold/func/FF  | 0.006835 ns (at least 0), u_lane0.window_start[0][1]$_DFFE_PP_/QN to u_lane0.window_start[0][8]$_DFFE_PP_/SI
   ir drop/VDD | 1.82 % (at most 2.4), 11.5 mV at u_lane0.u_stage4.u_regfile.u_macro (217.228, 170.016)
   ir drop/VSS | 1.4773 % (at most 2.4), 9.31 mV at u_lane0.u_stage5.u_regfile.u_macro (217.228, 141.504)
   mutants all | 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   mutants control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   lvs opens | 0 of 87223 nets open

The drop maps below come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r41.png
   :width: 480
   :alt: VDD drop map of run r41

.. image:: ../doc/ir_vss_r41.png
   :width: 480
   :alt: VSS drop map of run r41

Figures
-------

=============================================  ============================================
Figure                                         Run r41 (run r37)
=============================================  ============================================
setup, func, SS / TT / FF                      +10.0 / +131.1 / +174.3 ps (+9.1 at SS)
hold, func, SS / TT / FF                       +20.7 / +12.1 / +6.8 ps (+6.7 at FF)
setup, shift, SS                               +307.7 ps (+263.3)
static drop at 124.6 mW, VDD / VSS             1.82 / 1.48 % (1.83 / 1.58 % at 124.3 mW)
cells at synthesis, in the final layout        68,750, 79,449 (68,374, 79,609)
utilization, SLVT share                        63.7 %, 8.9 % (63.6 %, 9.5 %)
core_clk register skew, SS                     39.3 ps
mutants, control                               26 of 30, 18 of 20 (26, 19)
coverage, lines and branches                   98.7 %, 98.7 % (98.7 %, 98.7 %)
memory test on the final netlist               28,169 cycles over 13 SRAMs, fail 0
=============================================  ============================================

The survivors of the whole draw are 8, 16, 21 and 25, as in run r37. The
control draw leaves 95, as before, and 98, the reset value of the writer's
stage-1 valid flag stuck at 1. With it a core reset leaves the last beat that
stage 1 took before the reset to move once more after the reset, with its
old count, and a segment end among such beats reports an old segment index
after the restart of every stream. No bench case placed a core reset right
behind a segment's last beat. Commit ``a549559`` adds one to the reset_core
run: with the mutant applied the first window after the reset takes the old
stream's exponent and differs in all its 636 beats, on both builds, and
without it the run passes. The mutant check of the CI rehearsal at that
commit (``.ci/run`` with an empty home folder, 22 steps passed in 1,453 s)
drew the same mutants and caught 98 on both builds, control 19 of 20.
