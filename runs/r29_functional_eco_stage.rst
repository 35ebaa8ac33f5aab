Functional ECO stage on the released layouts
============================================

Run r29 built the functional ECO of both builds on the final layouts of
release 2.0, rebuilt from the released RTL, in the flow alone (``make final
LEVEL=ulrx_eco`` and ``LEVEL=ulrx_dual_eco`` on 6 to 8 threads). The patches
in ``eco/`` hold each memory enable low in reset (run r28 gives the failing
bench runs). The netlist comparison found the changed endpoints and the one
gate each needs:

.. code-block:: text

   eco_diff: 22107 endpoints compared on 1024 random vectors, 15 changed
   eco_diff: macro:u_bank_c0_p0.u_sram.u_macro/ce_in[0]: and with reg:u_core_reset_core.held$_DFF_P_
   eco_diff: macro:u_lane0.u_stage4.u_regfile.u_macro/ren_in[0]: and with reg:u_core_reset_core.held$_DFF_P_
   eco_diff: PASS: 15 edits written to build/ulrx_eco/eco_edits.txt

The comparison is by simulation and not a proof: a change that shows in
fewer than about one of 1,024 random vectors could pass unseen, and the
equivalence check of the ECO's netlist against the patched RTL then fails.
It was seen to fail on a copy of the released netlist with the AND2x2
``_083167_`` made an OR2x2: "10 changed", then "FAIL:
reg:u_ingress_fifo.write_binary[0]$_DFFE_PP_/D changed in a way that no
single gate with one leaf gives", exit 1.

That is one AND gate with the core reset at every memory enable pin: 8 bank
and 7 delay-line pins in ``ulrx``, 16 and 14 in ``ulrx_dual``. The reset is
the output of ``u_core_reset_core``'s last register (``held``), which reaches
the layout through a tree of repair buffers and inverters.

Trials
------

The one-lane build met timing at the first trial. The two-lane build did
not, and each trial below changed how a gate takes its place and its reset
net. Slack is the flow's at SS after extraction; the start is +10.6 ps for
``ulrx`` and +4.7 ps for ``ulrx_dual``.

=====  =============  ======================================================  ========  =======
Trial  Build          Gate and reset net                                      Setup     Hold
=====  =============  ======================================================  ========  =======
1      ``ulrx``       at the pin, nearest net of the reset tree (7 delay      +10.6     +7.4
                      lines only)
2      ``ulrx``       the same with the 8 banks                               +10.6     +7.4
3      ``ulrx_dual``  at the pin, nearest net                                 -120.1    +7.0
4      ``ulrx_dual``  at the pin, net of best slack at the gate               -24.8     +7.0
5      ``ulrx_dual``  at the pin or before the enable's buffer chain, LVT     -33.6     +7.0
                      or SLVT gate, best slack at the gate
6      ``ulrx_dual``  as 5, judged by the worst slack at the gate and at      -1.2      +7.0
                      the drivers of both its input nets
7      ``ulrx_dual``  as 6, and the gate's neighbours swapped to SLVT where   +4.7      +7.0
                      the 5 ps margin needs it
7      ``ulrx``       the same script                                         +10.6     +7.4
=====  =============  ======================================================  ========  =======

Trial 3 hung the bank of carrier 2, parity 1 on ``rebuffer10923``, a BUFx2
at the end of six stages of the reset tree that drives 22 loads. Its output
arrived at 901.5 ps with a slew of 424 ps, against a required time of
921.8 ps at the SRAM, whose clock is advanced and whose setup is 50 ps:

.. code-block:: text

   ^ rebuffer10923/Y (BUFx2_ASAP7_75t_R)         208.6    901.5
   ^ eco_gate_20/Y (AND2x2_ASAP7_75t_L)          139.8   1041.3
   ^ u_bank_c2_p1.u_sram.u_macro/ce_in             0.5   1041.8
                                                 slack   -120.1

Trial 4 took for each gate the net that gave the best slack on wires
estimated from placement, among the 12 nearest of the right polarity. The
worst path was then the writer's enable of bank ``u_bank_c3_p0``, which
had about 34 ps in hand and lost the gate's 59 ps. Trial 5 let the gate
stand ahead of the inverter pair that the flow's repair had put between the
enable's logic and the pin, and tried an SLVT gate. The gates' own paths
then met, but their loads slowed the reset tree: the clock gate enable of
``u_config.g_carrier[6].u_map_gate`` missed by 33.6 ps through
``rebuffer10815``. Trial 6 judged each choice by the worst slack through
the gate and through the drivers of both of its input nets, which left the
two bank enables of carriers 3 and 4 at -0.7 and -1.2 ps. Trial 7 swaps the
driver of the gate's old input and the buffers between the gate and the pin
to SLVT, one at a time while the estimated slack stays under the ECO
stage's 5 ps margin and each swap gains 2 ps. It swapped 15 cells in
``ulrx_dual`` (AO32, AO332 and one INVx3) and none in ``ulrx``. A swap keeps
the footprint and the pins, so no wire changes.

Result
------

=============================  ==================  ==================
Figure (flow, SS and FF)       ``ulrx_eco``        ``ulrx_dual_eco``
=============================  ==================  ==================
Gates added                    15                  30
Start cells resized            0                   15 (to SLVT)
Fill cells removed, added      28, 27              47, 35
Nets given to the router       37                  83
Router violations              0                   0
Setup before, after            +10.6, +10.6 ps     +4.7, +4.7 ps
Hold before, after             +7.4, +7.4 ps       +7.0, +7.0 ps
Shift setup, hold after        +312.6, +7.4 ps     +295.2, +7.0 ps
Equivalence with patched RTL   EQUIVALENT (27 s)   EQUIVALENT (41 s)
=============================  ==================  ==================

The sign-off command's frozen check compared each ECO layout with its start
(``--only frozen``): placement, clock tree, pins, pin order and outline had 0
changes in both. It leaves fill cells out and counts the nets whose wires
differ: 15 cells added and 40 nets routed again in ``ulrx_eco``, and 30
cells added, 15 resized and 125 nets routed again in ``ulrx_dual_eco``. The
detailed router moved 42 neighbouring nets of the new wires in the two-lane
build, beyond the 83 it was given, so that build misses its goal of 90 nets
(``signoff/pending``).

Not checked in this run: the drop, DRC, LVS and the rest of sign-off, which
the sign-off runs of both ECO levels judge.
