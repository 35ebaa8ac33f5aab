Sign-off of ulrx_dual with the held start's restart mended
==========================================================

Run r40 is ``SIGNOFF_ARGS=--record make signoff LEVEL=ulrx_dual`` from a
clean checkout of commit ``4b68191`` under the project's parent folder, so
the lock check compared the limits. It is a new layout of the RTL of run
r39, with the word register region and the kept ECO round, not an ECO of a
released layout. The flow took 603 s on 8 threads and built the same final
DEF, byte for byte, as run r39's last trial: the ECO kept its second round
(+2.8 ps in the flow) over the third (-1.1 ps). The sign-off command ran on 5
jobs beside run r41 of ``ulrx`` on 3 and gave SIGNOFF PASS with 28 checks
passed and 6 not applicable, after 5,805 s. Every own check of ``make
signoff`` passed after it: scan shift through all 32 chains, the memory
test on the final netlist (56,329 cycles over 26 SRAMs, fail 0), the reset X
check, the layout figures, the floorplan check on the final layout (largest
scan-enable fanout 47), the 79 planted memory defects (1,808 s) and the
hand-off views with their read-back.

.. code-block:: text

   SIGNOFF PASS ulrx_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS | 0.004548 ns (at least 0), u_mbist.enable_q$_DFFE_PP_/QN to g_upper_banks.u_bank_c4_p1.u_sram.u_macro/wd_in[175]
   slack hold/func/FF  | 0.005653 ns (at least 0), u_writer.s1_data[15]$_DFFE_PP_/QN to u_writer.g_partial[5].g_slot[0].part_data[15]$_DFF_P_/D
   ir drop/VDD | 1.7221 % (at most 2.4), 10.8 mV at u_lane0.u_stage5.u_regfile.u_macro (432.7, 64.176)
   ir drop/VSS | 2.03 % (at most 2.4), 12.8 mV at u_lane0.u_stage4.u_regfile.u_macro (432.7, 35.616)
   mutants all | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   mutants control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   lvs opens | 0 of 174912 nets open

The drop maps below come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r40.png
   :width: 480
   :alt: VDD drop map of run r40

.. image:: ../doc/ir_vss_r40.png
   :width: 480
   :alt: VSS drop map of run r40

Figures
-------

=============================================  ============================================
Figure                                         Run r40 (run r36)
=============================================  ============================================
setup, func, SS / TT / FF                      +4.5 / +108.2 / +163.5 ps (+8.2 at SS)
hold, func, SS / TT / FF                       +20.8 / +12.7 / +5.7 ps (+6.9 at FF)
setup, shift, SS                               +291.9 ps (+277.5)
static drop at 247.1 mW, VDD / VSS             1.72 / 2.03 % (1.70 / 2.22 % at 249.3 mW)
cells at synthesis, in the final layout        131,781, 159,361 (131,635, 166,325)
utilization, SLVT share                        65.3 %, 10.6 % (65.8 %, 9.8 %)
core_clk register skew, SS                     70.4 ps (33.9 ps)
mutants, control                               26 of 30, 18 of 20 (26, 19)
coverage, lines and branches                   98.9 %, 98.8 % (98.9 %, 98.8 %)
memory test on the final netlist               56,329 cycles over 26 SRAMs, fail 0
=============================================  ============================================

The worst setup path now runs from the memory test's enable register to the
write data of bank c4_p1 in the south row, and it rests on the SRAM's
typical view. The layout has 6,964 fewer cells than run r36's. The VSS drop
fell from 2.22 to 2.03 %. The register skew of ``core_clk`` at SS doubled
to 70.4 ps (insertion 377.0 to 447.4 ps), and one SRAM clock pin now comes
6.1 ps after the register mean where the tree aims 50 ps ahead. The clock
checks of the sign-off command passed, and the cause was not analysed. The survivors of the whole draw are 9, 19, 20 and
24, as in run r36, and those of the control draw 100, as before, and 98,
the mutant 98 of ``ulrx``'s control draw, which the reset_core case of
commit ``a549559`` now shows (run r41).
