Sign-off of ulrx at the closure commit
======================================

Run r25 is ``SIGNOFF_ARGS=--record make signoff`` from a clean checkout of
commit ``5b16e25`` under the project's parent folder, so the lock check
compared the limits. The flow took 266 s on 6 threads, and the sign-off
command ran on 5 jobs beside the two-lane runs. It gave SIGNOFF PASS with
28 checks passed and 6 not applicable, after 3,010 s. The scan shift, the
memory test on the final netlist, the reset X check, the layout figures and
the hand-off views with their read-back passed after it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  crossings    6 of 6 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  bench        15 of 15 items passed, 694 s
   PASS  coverage     3 of 3 items passed, 706 s
   PASS  rtl          7 of 7 items passed, 747 s
   PASS  electrical   13 of 13 items passed, 761 s
   PASS  parasitics   3 of 3 items passed, 763 s
   PASS  corners      11 of 11 items passed, 766 s
   PASS  slack        36 of 36 items passed, 766 s
   PASS  constrained  19 of 19 items passed, 1350 s
   PASS  clocks       16 of 16 items passed, 1350 s
   PASS  exceptions   3 of 3 items passed, 1350 s
   PASS  sdc          21 of 21 items passed, 1350 s
   PASS  routing      6 of 6 items passed, 1531 s
   PASS  power        4 of 4 items passed, 1590 s
   PASS  macros       23 of 23 items passed, 1731 s
   PASS  ir           2 of 2 items passed, 1831 s
   PASS  gatesim      22 of 22 items passed, 2272 s
   PASS  drc          3 of 3 items passed, 2786 s
   PASS  mutants      2 of 2 items passed, 2999 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ir drop/VDD | 1.817 % (at most 2.4), 11.4 mV at u_lane0.u_stage4.u_regfile.u_macro (217.228, 170.016)
   ir drop/VSS | 1.5846 % (at most 2.4), 9.98 mV at rebuffer12357 (219.456, 32.94)
   drc deck | ran 258 rules (141 of the die's 703 windows; 332,545 markers in 15 rules that stock blocks break too, not judged)
   lvs opens | 0 of 86676 nets open; shorts 0; 0 of 321 ports lack their label

The drop maps below come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r25.png
   :width: 480
   :alt: VDD drop map of run r25

.. image:: ../doc/ir_vss_r25.png
   :width: 480
   :alt: VSS drop map of run r25

Figures
-------

=============================================  ============================================
Figure                                         Run r25
=============================================  ============================================
setup, func, SS / TT / FF                      +15.2 / +163.4 / +208.7 ps
hold, func, SS / TT / FF                       +22.3 / +13.7 / +7.3 ps
setup, shift, SS / TT / FF                     +329.0 / +449.4 / +518.7 ps
hold, shift, SS / TT / FF                      +22.3 / +13.7 / +7.3 ps
static drop at 124.2 mW, VDD / VSS             1.82 % (11.4 mV) / 1.58 % (10.0 mV)
cells, final layout                            78,815 (67,143 at synthesis)
utilization, final layout                      63.5 %
SLVT share                                     8.8 %
``core_clk`` register skew, SS / FF            23.5 / 24.7 ps
``core_clk`` insertion, SS (mean)              281.7 to 305.2 ps (293.6 ps)
SRAM advance on the register mean, SS / FF     74.2 / 51.1 ps
``rx_clk`` register skew, SS / FF              20.0 / 10.6 ps
worst clock slew at a tree pin, SS / FF        56.4 / 49.8 ps (``rx_clk``; limits from Liberty)
worst clock slew at a register, TT             33.0 ps (at most 60, sign-off clocks check)
hold buffers added by the ECO                  2,890
mutants                                        27 of 30, control 17 of 20
coverage, lines / branches                     98.9 / 99.0 %
memory test on the final netlist               28,169 cycles for 13 SRAMs, fail 0
scan shift                                     32 chains (one of 1,284 rx_clk flops, 31 of
                                               565 or 566), 0 mismatches
=============================================  ============================================

The survivors of the draw are 8 (a restart left pending over the end of a
memory test), 16 (a rounding bit that the packer's shift drops) and 21 (the
FIFO's read-side reset), as in run r21, with one more mutant proved
equivalent. The control survivors are 95, 99 and 102.

The register skew of ``core_clk`` at SS is 23.5 ps, within the 30 ps that
the tree builder is given (33.4 ps in run r17). The worst setup path at SS
runs inside the lane's selector (``offset_1[1]`` to ``block_2[6]``), and
the worst hold at FF is a scan path of the scheduler.

The hand-off views were written from the routed database of this run with
its sign-off report, and all nine read-back sessions passed (abstract,
Liberty at SS and FF, the netlist with SPEF in both modes at SS and FF, the
corner comparison and the GDS). The abstract has 319 signal pins (west 78,
south 76, east 165), 13 VDD and 13 VSS ports on M9, and the keep-out free
on M1 to M7.

Not run: a DRC over all 703 windows of the die (the deck drew 141). Run
r27 is the release run on this layout.
