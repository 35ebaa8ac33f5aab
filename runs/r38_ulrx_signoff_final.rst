Sign-off of ulrx at the commit of run r36
=========================================

Run r38 is ``SIGNOFF_ARGS=--record make signoff`` of ``ulrx`` from a clean
checkout of commit ``e98fd69``, the commit of run r36, so that both builds
are signed off at one commit. The commits after run r37's ``46ebce3`` change
only the bench's collision run, which ``ulrx`` does not run, and documents,
so the flow built the same final DEF, byte for byte, and every figure of
the sign-off command is that of run r37. The sign-off command ran on 3 jobs
beside run r36 and gave SIGNOFF PASS with 28 checks passed and 6 not
applicable, after 4,530 s. Every own check of ``make signoff`` passed after
it: scan shift, the memory test on the final netlist (28,169 cycles over 13
SRAMs, fail 0), the reset X check, the layout figures, the floorplan check on
the final layout (largest scan-enable fanout 47), the 40 planted memory
defects and the hand-off views with their read-back.

.. code-block:: text

   SIGNOFF PASS ulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS | 0.009091 ns (at least 0)
   slack hold/func/FF  | 0.006705 ns (at least 0)
   ir drop/VDD | 1.83 % (at most 2.4), 11.5 mV at u_lane0.u_stage4.u_regfile.u_macro (217.228, 170.016)
   ir drop/VSS | 1.5817 % (at most 2.4), 9.96 mV at clkbuf_3_6__f_core_clk (234.792, 129.6)
   mutants all | 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The figures, drop maps and survivors are those of run r37's record.
