First sign-off run of the two-lane build
========================================

Run r16 is the whole sign-off command, ``signoff run
signoff/ulrx_dual.toml -j 3``, on the first full pass of the two-lane build
(the final layout of run r15, RTL of commit ``bd9278e``, configuration of
commit ``c798cc7`` with three times the time-outs). It ran from a checkout of
that commit with the layout copied beside it, so that later work on the
build folder could not touch it, and took 124 minutes (7,455 s) in all.

.. code-block:: text

   N/A    frozen        the configuration freezes nothing
   PASS   lock          2 of 2 items passed, 0 s
   N/A    rebuilt       no [[rebuilt]] view is listed
   PASS   size          2 of 2 items passed, 40 s
   N/A    antenna       the kit has no antenna rules
   PASS   structure     6 of 6 items passed, 90 s
   PASS   placement     4 of 4 items passed, 97 s
   PASS   design        14 of 14 items passed, 110 s
   PASS   equiv         6 of 6 items passed, 539 s
   PASS   grid          7 of 7 items passed, 580 s
   PASS   bench         16 of 16 items passed, 631 s
   PASS   crossings     6 of 6 items passed, 646 s
   PASS   lvs           7 of 7 items passed, 777 s
   PASS   electrical    13 of 13 items passed, 1415 s
   PASS   parasitics    3 of 3 items passed, 1418 s
   FAIL   slack         32 of 36 items passed, 1423 s
   PASS   corners       11 of 11 items passed, 1423 s
   PASS   coverage      3 of 3 items passed, 1617 s
   PASS   rtl           7 of 7 items passed, 1975 s
   PASS   power         4 of 4 items passed, 2472 s
   PASS   macros        23 of 23 items passed, 3143 s
   FAIL   ir            0 of 2 items passed, 3365 s
   PASS   exceptions    3 of 3 items passed, 3775 s
   PASS   clocks        16 of 16 items passed, 3775 s
   PASS   constrained   19 of 19 items passed, 3776 s
   PASS   sdc           21 of 21 items passed, 3776 s
   PASS   routing       6 of 6 items passed, 4308 s
   PASS   gatesim       24 of 24 items passed, 4782 s
   PASS   mutants       2 of 2 items passed, 7388 s
   PASS   drc           3 of 3 items passed, 7436 s
   N/A    levels        no macro is a hardened block with a gds and no netlist
   PASS   goals         2 of 2 items passed, 0 s
   N/A    faults        no [[fault]] is listed for this run
   ERROR  record        0 of 1 items passed, 0 s
   SIGNOFF FAIL ulrx_dual (not signed off): 26 passed; failed: ir, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Three checks failed. The record check failed because ``runs/signoff.csv``
has no row of the two-lane build yet, and the run was not recorded, since
its layout was changed after it. Power at SS for the workload run was
246.6 mW. Mutants were caught 26 of 30 (control 17 of 20), and the DRC deck
ran on 260 of the die's 1,300 windows.

Hold
----

.. code-block:: text

   fail hold/func/FF: -0.000771 ns, u_lane0.u_rotator.phase_low[15]$_DFF_P_/QN to u_lane0.window_step[2][2]$_DFFE_PP_/SI
   fail hold/shift/FF: -0.004883 ns, test_scan_in[10] to u_writer.w_data[173]$_DFF_P_/SI; 5 of 73980 endpoints miss

The flow had read these paths 9 ps (chain heads) and 1.7 ps better. A port
budget counts from the register nearest the mean clock arrival, and that
register is picked when the constraints are read. The ECO and final stages
read them right after loading the database, before the wires were
extracted, so the flow picked ``u_scheduler.head_carrier[0]`` (338.4 ps at
SS) where sign-off picked ``u_crossbar.select[0][0]`` (327.4 ps). The ECO
also repaired only ends that already missed.

The ECO and final stages now read the constraints again after extraction,
and the ECO repairs hold to the tree stage's 5 ps margin in both modes,
without moving existing cells. Only the ECO, final and GDS stages were
redone. ``signoff run signoff/ulrx_dual.toml --only slack -j 4`` on the new
layout passed, and the same check passed on the one-lane layout:

=====================================  ===========  ===========  ===========
Figure                                 two lanes,   two lanes,   one lane,
                                       r16          after        after
=====================================  ===========  ===========  ===========
sign-off setup, worst (ps)             +0.155       +0.404       +10.8
sign-off hold, worst (ps)              -4.883       +7.192       +8.6
chain head ``test_scan_in[10]``, FF    -4.9         +35.0
flow hold, func FF (ps)                +0.9         +7.2         +8.9
hold buffers added by the ECO                       5,824        2,920
cells in the final layout              154,443      160,267      80,466
=====================================  ===========  ===========  ===========

The worst setup path at sign-off runs from bank ``c4_p0`` (``rd_out[52]``)
into the memory test's compare register ``u_mbist.bank_word[52]``, an
estimate on the typical SRAM view.

Static drop
-----------

.. code-block:: text

   fail drop/VDD: 2.6632 % (at most 2.4), 16.8 mV at clkbuf_3_3__f_core_clk (382.428, 81.81)
   fail drop/VSS: 4.736 % (at most 2.4), 29.8 mV at u_lane0.u_stage4.u_regfile.u_macro (465.42, 15.024)

The maps (``doc/ir_vdd_r16.png``, ``doc/ir_vss_r16.png``, written by
``scripts/ir_map.py`` from the run's voltage files) show the drop within
the limit over both bank rows and the band west of x = 360 um, and beyond
it on VSS over the lane region east of x = 380 um, except near the VSS bump
row at y = 75 um. The lane region has only the VSS bumps at (375, 75),
(425, 75), (475, 75) and (375, 175), since the keep-out removes two VSS
bumps of the y = 175 row. The design review had predicted this shortfall
(row 24). The cause within the grid has not been analysed, and no fix was
tried.

Own checks
----------

The project's own checks ran on the same final netlist and layout:

========================  =========================================================
Check                     Result
========================  =========================================================
scan shift                PASS, 32 chains (chain 0 1,284 flops, 1 to 31 1,064)
memory test               PASS, 56,329 cycles for 56,320 operations over 26 SRAMs
reset X check             PASS, no unknown control output after reset
layout figures            PASS: utilization 64.9 %, SLVT 11.3 %, core_clk skew
                          98.7 ps at SS (41.1 ps at FF), clock-pin slew at most
                          46.5 ps
floorplan check           PASS, all floorplan and scan targets met
========================  =========================================================

Not run on this layout: the hand-off views and their read-back. The run was
not recorded with ``--record``, so ``runs/signoff.csv`` holds no figures of
the two-lane build.
