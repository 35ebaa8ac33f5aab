Sign-off of ulrx_dual with the mended scheduler and reset order
===============================================================

Run r36 is ``SIGNOFF_ARGS=--record make signoff LEVEL=ulrx_dual`` from a
clean checkout of commit ``e98fd69`` under the project's parent folder, so
the lock check compared the limits. It is a new layout of the mended RTL
(run r35), not an ECO of release 2.0 or 2.1. The flow took 493 s on 8
threads, and the sign-off command ran on 5 jobs beside runs r37 and r38 of
``ulrx`` on 3. It gave SIGNOFF PASS with 28 checks passed and 6 not
applicable, after 5,066 s. Every own check of ``make signoff`` passed after
it: scan shift through all 32 chains, the memory test on the final netlist
(56,329 cycles over 26 SRAMs, fail 0), the reset X check, the layout
figures, the floorplan check on the final layout (largest scan-enable
fanout 48), the 79 planted memory defects (1,474 s) and the hand-off views
with their read-back.

.. code-block:: text

   SIGNOFF PASS ulrx_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS | 0.008202 ns (at least 0), u_lane0.u_stage7.u_butterfly.result_first$_DFF_P_/QN to u_lane0.u_stage8.line[15]$_DFF_P_/D
   slack hold/func/FF  | 0.00692 ns (at least 0), u_lane0.u_reader.in_offset[1]$_DFFE_PP_/QN to u_lane0.u_reader.in_offset[0]$_DFFE_PP_/SI
   ir drop/VDD | 1.6976 % (at most 2.4), 10.7 mV at u_lane0.u_stage5.u_regfile.u_macro (432.7, 64.176)
   ir drop/VSS | 2.217 % (at most 2.4), 14 mV at clkbuf_6_46_0_core_clk (483.84, 152.82)
   mutants all | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   lvs opens | 0 of 181741 nets open

The drop maps below come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r36.png
   :width: 480
   :alt: VDD drop map of run r36

.. image:: ../doc/ir_vss_r36.png
   :width: 480
   :alt: VSS drop map of run r36

Figures
-------

=============================================  ============================================
Figure                                         Run r36 (release 2.0's run r24)
=============================================  ============================================
setup, func, SS / TT / FF                      +8.2 / +139.2 / +190.9 ps (+3.7 at SS)
hold, func, SS / TT / FF                       +19.5 / +11.2 / +6.9 ps (+7.0 at FF)
setup, shift, SS                               +277.5 ps (+317.6)
static drop at 249.3 mW, VDD / VSS             1.70 / 2.22 % (1.69 / 2.09 % at 247.3 mW)
cells at synthesis, in the final layout        131,635, 166,325 (128,382, 157,548)
utilization, SLVT share                        65.8 %, 9.8 % (65.1 %, 10.1 %)
core_clk register skew, SS                     33.9 ps (28.5 ps)
port registers from the mean clock arrival     within 15.3 ps at SS (6.3 ps)
mutants, control                               26 of 30, 19 of 20 (26, 17)
coverage, lines and branches                   98.9 %, 98.8 % (99.0 %, 99.1 %)
memory test on the final netlist               56,329 cycles over 26 SRAMs, fail 0
=============================================  ============================================

Setup gained 4.5 ps over release 2.0, and its worst path runs between lane
0's stages 7 and 8. The VSS drop rose from 2.09 to 2.22 % at a core clock
buffer near the east edge, 0.18 points under the bar. Mutant survivors are
9, 19, 20 and 24 of the whole draw and 100 of the control draw; 19, 20 and
24 stand in ``signoff/pending`` with the reasons that no legal input shows
them.

Attempts before this run
------------------------

The same command at commit ``ddd8aa3`` (both builds) was stopped during its
sign-off step once the release queue's timing had to change (run r35). At
commit ``46ebce3`` it was stopped after the mutant check, run on its own on
that commit, caught 25 of 30: survivor 4, a lane reader's ``fetch_first``
bit inverted, which the collision run's idle-start case had caught before
the release queue's extra cycle. The case now sweeps a second carrier whose
late window starts in the other bank (commit ``f7888be``), and catches it.
