Sign-off of ulrx_dual at the closure commit
===========================================

Run r24 is ``SIGNOFF_ARGS=--record make signoff LEVEL=ulrx_dual`` from a
clean checkout of commit ``5b16e25`` under the project's parent folder, so
the lock check compared the limits. The flow took 499 s on 8 threads, and
the sign-off command ran on 5 jobs (``SIGNOFF_JOBS=5``). It gave SIGNOFF
PASS with 28 checks passed and 6 not applicable, after 5,205 s. The scan
shift, the memory test on the final netlist, the reset X check, the
layout figures and the hand-off views with their read-back passed after it.

Two earlier attempts at this run did not end. Each was started beside a run
of ``ulrx`` (its sign-off, and then its release run r27), on 6 and then 5
jobs, and the kernel's out-of-memory killer stopped the sign-off command
after 671 s and 901 s, when its main process held 12.2 GB and the machine's
47 GB were spent. In the first attempt a layout run of the two-lane build on
4 threads ran as well. Both attempts had passed every check they reached
(lock to equiv, and the bench in the first). The third attempt ran beside
the last 30 minutes of run r27, then beside a CI run of ``ulrx`` and short
checks of the two-lane layout on 2 threads, and its hand-off step beside
the start of run r26.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 105 s
   PASS  placement    4 of 4 items passed, 125 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  grid         7 of 7 items passed, 295 s
   PASS  crossings    6 of 6 items passed, 310 s
   PASS  bench        16 of 16 items passed, 725 s
   PASS  coverage     3 of 3 items passed, 858 s
   PASS  equiv        6 of 6 items passed, 870 s
   PASS  lvs          7 of 7 items passed, 1254 s
   PASS  electrical   13 of 13 items passed, 1568 s
   PASS  parasitics   3 of 3 items passed, 1578 s
   PASS  slack        36 of 36 items passed, 1587 s
   PASS  corners      11 of 11 items passed, 1587 s
   PASS  rtl          7 of 7 items passed, 1725 s
   PASS  power        4 of 4 items passed, 1804 s
   PASS  ir           2 of 2 items passed, 2470 s
   PASS  exceptions   3 of 3 items passed, 2736 s
   PASS  clocks       16 of 16 items passed, 2737 s
   PASS  constrained  19 of 19 items passed, 2738 s
   PASS  sdc          21 of 21 items passed, 2738 s
   PASS  macros       23 of 23 items passed, 3174 s
   PASS  gatesim      24 of 24 items passed, 3287 s
   PASS  routing      6 of 6 items passed, 4242 s
   PASS  drc          3 of 3 items passed, 5117 s
   PASS  mutants      2 of 2 items passed, 5179 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ulrx_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ir drop/VDD | 1.6922 % (at most 2.4), 10.7 mV at u_lane0.u_stage5.u_regfile.u_macro (432.7, 64.176)
   ir drop/VSS | 2.0919 % (at most 2.4), 13.2 mV at u_lane0.u_stage4.u_regfile.u_macro (432.7, 35.616)
   drc deck | ran 258 rules (260 of the die's 1300 windows; 626,749 markers in 17 rules that stock blocks break too, not judged)
   lvs opens | 0 of 172926 nets open; shorts 0; 0 of 321 ports lack their label

The drop maps below come from this run's voltage files through
``scripts/ir_map.py``, blue for no drop and red at the limit, VDD first.

.. image:: ../doc/ir_vdd_r24.png
   :width: 480
   :alt: VDD drop map of run r24

.. image:: ../doc/ir_vss_r24.png
   :width: 480
   :alt: VSS drop map of run r24

Figures
-------

=============================================  ============================================
Figure                                         Run r24
=============================================  ============================================
setup, func, SS / TT / FF                      +3.7 / +112.4 / +172.5 ps
hold, func, SS / TT / FF                       +19.4 / +11.2 / +7.0 ps
setup, shift, SS / TT / FF                     +317.6 / +451.2 / +521.6 ps
hold, shift, SS / TT / FF                      +19.4 / +11.2 / +7.0 ps
static drop at 247.3 mW, VDD / VSS             1.69 % (10.7 mV) / 2.09 % (13.2 mV)
cells, final layout                            157,548 (about 128,400 at synthesis)
utilization, final layout                      65.1 %
SLVT share                                     10.1 %
``core_clk`` register skew, SS / FF            28.5 / 32.7 ps
``core_clk`` insertion, SS (mean)              359.9 to 388.4 ps (371.0 ps)
SRAM advance on the register mean, SS / FF     77.3 / 51.3 ps
advance of each SRAM pin, SS / FF              -7.2 to 148.5 / -7.7 to 105.8 ps
``rx_clk`` register skew, SS / FF              6.3 / 5.9 ps
worst clock slew at a tree pin, SS / FF        46.2 / 24.4 ps (``core_clk``, a bank's clock pin;
                                               limits from Liberty)
worst clock slew at a register, TT             29.7 ps (at most 60, sign-off clocks check)
hold buffers added by the ECO                  5,977 (17 ends under the margin at its start)
mutants                                        26 of 30, control 17 of 20
coverage, lines / branches                     99.0 / 99.1 %
memory test on the final netlist               56,329 cycles for 26 SRAMs, fail 0
scan shift                                     32 chains (one of 1,284 ``rx_clk`` flops,
                                               31 of 1,065 or 1,066), 0 mismatches
=============================================  ============================================

The worst setup path at SS is a bank's read into the memory test's word
register (``u_bank_c0_p0`` ``rd_out[2]`` to ``u_mbist.bank_word[2]``) at
+3.7 ps, the figure of run r23 on the same layout. The flow's own final
report gave +4.7 ps. The survivors of the mutant draw are 4 (a lane
reader's ``fetch_first`` bit inverted), 9 (the writer's ``restart_every``
stuck at 0, survivor 8 of ``ulrx``), 19 (``test_scan_en`` stuck at 0 in a
lane reader's test enable) and 24 (a memory-test address bit of bank
``u_bank_c5_p0`` inverted), as in run r20. Their entries were not analysed
in this round.

The register skew of ``core_clk`` is 28.5 ps at SS and 32.7 ps at FF,
where the tree builder was given 30 ps, against 98.7 ps in run r15. The
latest SRAM clock pin arrives 7.2 ps after the register mean at SS, where
the plan puts every pin 50 ps ahead. The slack check passed with both.

Not run: a DRC over all 1,300 windows of the die (the deck drew 260). The
read-back of the hand-off views is recorded in "Hand-off views and their
read-back", and run r26 is the release run on this layout.
