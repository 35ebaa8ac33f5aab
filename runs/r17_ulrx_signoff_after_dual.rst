Sign-off of the released build after the two-lane work
=======================================================

The two-lane work changed RTL and scripts that the released build shares:
the multipliers lost storage that the function does not need (run r14), the
lane's assertions wait for the first reset, the history writer reports a
timed-out carrier's restart when its next beat arrives (restart run), the
M9 grid keeps every strap of both rails (run r15), and the ECO re-reads the
constraints on the extracted wires and repairs hold to a 5 ps margin (run
r16). Run r17 is ``SIGNOFF_ARGS=--record make signoff`` from a clean
checkout of commit ``e7e978a``: the flow in 274 s on 8 threads, the whole
sign-off in 2,276 s on 6 jobs, then the project's own checks and the
hand-off views.

.. code-block:: text

   flow      pass     274 s  see build/ulrx/logs/signoff_flow.log
   command   FAIL    2276 s  SIGNOFF OPEN ulrx (not signed off): 27 passed; open: mutants
   scan      pass       5 s  scan: PASS (ulrx)
   bist      pass       4 s  bist: PASS (ulrx, 13 SRAMs)
   xprop     pass       1 s  xprop: PASS (ulrx, netlist)
   metrics   pass     243 s  metrics: PASS (ulrx)
   handoff   pass     149 s  handoff: PASS: 12 views in build/ulrx/handoff
   signoff: FAIL: 1 of 7 steps failed

.. code-block:: text

   N/A    rebuilt       no [[rebuilt]] view is listed
   PASS   lock          2 of 2 items passed, 0 s
   N/A    frozen        the configuration freezes nothing
   N/A    antenna       the kit has no antenna rules
   PASS   placement     4 of 4 items passed, 47 s
   PASS   size          2 of 2 items passed, 52 s
   PASS   structure     6 of 6 items passed, 62 s
   PASS   design        14 of 14 items passed, 76 s
   PASS   grid          7 of 7 items passed, 88 s
   PASS   equiv         6 of 6 items passed, 244 s
   PASS   lvs           7 of 7 items passed, 301 s
   PASS   crossings     6 of 6 items passed, 382 s
   PASS   electrical    13 of 13 items passed, 463 s
   PASS   parasitics    3 of 3 items passed, 467 s
   PASS   slack         36 of 36 items passed, 469 s
   PASS   corners       11 of 11 items passed, 469 s
   PASS   bench         15 of 15 items passed, 547 s
   PASS   coverage      3 of 3 items passed, 574 s
   PASS   clocks        16 of 16 items passed, 999 s
   PASS   constrained   19 of 19 items passed, 999 s
   PASS   exceptions    3 of 3 items passed, 999 s
   PASS   sdc           21 of 21 items passed, 999 s
   PASS   power         4 of 4 items passed, 1152 s
   PASS   macros        23 of 23 items passed, 1440 s
   PASS   ir            2 of 2 items passed, 1441 s
   PASS   rtl           7 of 7 items passed, 1455 s
   PASS   gatesim       22 of 22 items passed, 1619 s
   PASS   routing       6 of 6 items passed, 1737 s
   PASS   drc           3 of 3 items passed, 2108 s
   OPEN   mutants       1 of 2 items passed, 2265 s
   N/A    levels        no macro is a hardened block with a gds and no netlist
   PASS   goals         3 of 3 items passed, 0 s
   N/A    faults        no [[fault]] is listed for this run
   N/A    record        15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ulrx (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants
-------

The draw catches 25 of 30 against 26 (control 19 of 20). Mutant 8, the end
of a memory test no longer clearing pending restarts, was caught by the
bist run until the restart fix. A restart left pending over the end of a
test now lands at sample 0, as the test's own restart does, before any
window of its carrier is armed. A bench probe swept the timing of an
ingress reset's end against the end of the test cycle by cycle and found
no case in which the mutant differs at a port. Survivors 16, 21, 22 and 25
were caught by no run before either, and their reasons are listed in
``signoff/pending``. The item is open, so the released build is not signed
off on main. Release 1.0 (runs r12 and r13, commit ``a7bb15a``) is
unchanged.

Slew after the hold margin
--------------------------

A first attempt of this run, from commit ``45dda50``, failed the electrical
check on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_lane0.g_gate[19].u_gate.u_icg/SE 0.3371 ns (at most 0.32)

A BUFx5 that timing repair had put on the test enable net drove eleven clock
gates' SE pins over 140 um. The test enable is constant under the case
analysis of both modes, so the flow's repair never judged its slew, and the
ECO's new hold buffers had added load. The ECO now repairs slew once more
after the hold repair with the test pins' case analysis lifted and a 10 %
margin, which split the net. ``signoff run signoff/ulrx.toml --only
electrical`` then passed, and the attempt was stopped and run again.

=====================================  ===================  ===================
Figure                                 r12                  r17
=====================================  ===================  ===================
Cells at synthesis                     68,590               67,214
Cells in the final layout              78,510               80,471
Setup slack, func, SS (ps)             +21.4                +10.8
Hold slack, worst (ps)                 +2.7 (FF)            +8.6 (FF)
Shift setup, SS (ps)                   +316.1               +279.2
Static drop, VDD / VSS                 2.03 % / 2.09 %      2.06 % / 2.14 %
Power at SS, workload (mW)             123.1                123.0
M9 straps, VDD / VSS                   35 / 7               35 / 35
Utilization, final layout              63.6 %               63.6 %
SLVT share                             8.9 %                7.3 %
core_clk register skew, SS (ps)        36.6                 33.4
Mutants, all / control                 26 of 30, 19 of 20   25 of 30, 19 of 20
Coverage, lines / branches             98.3 % / 98.0 %      98.9 % / 99.0 %
=====================================  ===================  ===================

The worst setup path runs from ``u_writer.last_start[3][4]`` to
``u_writer.restart_sample[3]``, in the restart logic that the fix changed.
The run's figures are recorded in ``runs/signoff.csv``. The DRC deck ran on
the command's own draw of windows. No release run was made, since an item
is open.
