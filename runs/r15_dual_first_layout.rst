First layout of the two-lane build
==================================

The two-lane build was taken from synthesis to GDS with the layout scripts of
the released build, after three changes that this run made: the floorplan
of the two-lane build, a full setup repair at placement, and a power grid
that keeps every M9 strap of both rails.

Grid
----

The grid script asked for five M9 pairs (VDD and VSS) in each gap between
the pad columns, one call of the grid generator per pair, and the released
layout had 35 VDD and 7 VSS straps on M9. Reading the straps that the
generator made showed that it drops a strap that stands close to a strap of
the other net laid by an earlier call (gaps of 1.0 and 1.4 um were both
dropped), but never checks the straps of one call against each other. Only
the first pair of each gap survived whole. The script now lays the five
pairs of a gap in one call and counts the M9 straps of each net afterwards.
The count stops the step when a rail is short, and it did so on the old
geometry (``pdn: M9 carries 35 VDD and 7 VSS straps in 7 gaps``).

================================  ===============  ==========  ==========
One-lane layout                   M9 VDD / VSS     VDD drop    VSS drop
================================  ===============  ==========  ==========
r12, before the fix               35 / 7           2.03 %      2.09 %
r12 RTL with the fix              35 / 35          2.03 %      2.02 %
RTL of commit ``24651e9``         35 / 35          2.06 %      2.14 %
================================  ===============  ==========  ==========

The drops come from ``signoff run signoff/ulrx.toml --only
grid,ir,power,routing,drc``, which passed all five checks on both layouts
with the fix. The VSS drop hardly moved, because it is set by the current
per pad and the distance from the pad more than by the M9 straps. The
two-lane grid has 45 VDD and 45 VSS straps in 9 gaps.

Floorplan
---------

The outline follows from the cells at scan size (23,021 um2) and the macros
(50,560 um2) at 63 % of the core less the keep-out, at 2:1. The bank rows
need only 484.5 um of width, so the area sets the outline.

==========================  ======================  ==========
Item                        Size (um)               Area (um2)
==========================  ======================  ==========
die                         498.582 x 250.560       124,925
core                        496.422 x 248.400       123,311
core less the keep-out                              117,083
==========================  ======================  ==========

Utilization is 62.8 % at the floorplan, 64.3 % placed and 65.2 % in the
final layout (taps counted, fill and decoupling cells left out). The south
bank row holds carriers 4 to 7 and the north row carriers 0 to 3, in
mirrored pairs at an 86.5 um pitch facing four channels. Each lane's five
delay lines stand in one row east of the bank rows in stage order, lane 0
on the south edge and lane 1 at y = 101 um, so lane 1's stage-1 line stands
west of the keep-out. This differs from the first plan, which put stage 1
below the keep-out and stages 2 to 5 in the band. The 46 bumps (28 VDD, 18
VSS) are those of five rows, less the four in the keep-out.

Placement and full pass
-----------------------

On the RTL of the first synthesis (133,134 cells) placement missed by
61.9 ps with the restricted repair that the released build uses:

.. code-block:: text

   u_lane0.u_selector.offset_1[0] -> block_2[4]: 22 levels, 8 MAJx2 ripple carry, slack -61.9

A full repair in a scratch session gave +0.95 ps in 22 s, rebuilding 576
logic cones, so the placement stage now runs it where placement still
misses. On the RTL of commit ``24651e9`` (128,284 cells after the cuts of
the multipliers) no RTL change was needed:

==================  ========  ==========  ===========  =====================
Stage               Setup     TNS         Hold (FF)    Routing
==================  ========  ==========  ===========  =====================
placed              +16.1     0           -4.8 (ideal
                                          clocks)
tree repaired       -41.8     -2,957      +2.3
global route        -120.9    -6,180      -2.8         237 edges over
detailed route      -76.0     -2,763      +1.0         0 violations
ECO                 +2.2      0           +0.8         0 violations
final               +2.0      0           +0.9         154,443 cells
==================  ========  ==========  ===========  =====================

The flow took 6 min 54 s from synthesis to GDS on 8 threads. The worst read
of a bank, ``g_upper_banks.u_bank_c4_p1`` to ``u_lane0.u_reader.capture``,
kept 16.9 ps in the flow's timing (an estimate on the typical SRAM view). On
that path the bank is clocked 113 ps after its capture register, not ahead
of it as the plan intends.

Sign-off timing
---------------

``signoff run signoff/ulrx_dual.toml --only slack,electrical,clocks -j 4``
on the final layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 686 s
   FAIL  slack        32 of 36 items passed, 688 s
     fail hold/func/FF: -0.000771 ns, u_lane0.u_rotator.phase_low[15]$_DFF_P_/QN to u_lane0.window_step[2][2]$_DFFE_PP_/SI
     fail hold/shift/FF: -0.004883 ns, test_scan_in[10] to u_writer.w_data[173]$_DFF_P_/SI; 5 of 73980 endpoints miss
   PASS  clocks       16 of 16 items passed, 1439 s
   figures: period_ns=0.709 setup_slack_ns=0.000155 hold_slack_ns=-0.004883

The sign-off reads the chain heads about 9 ps worse than the flow, and the
functional miss 1.7 ps worse. A run on the earlier 129,079-cell RTL had
passed all three checks (setup +8.4 ps, hold +5.8 ps). The floorplan check
passed on the placed and final layouts, and the equivalence check passed
on the final netlist in 49 s.

Not run on this layout: ir, power, drc, lvs, antenna and the function and
logic checks of the sign-off command.
