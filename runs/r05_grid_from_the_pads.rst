Grid strengthened from the pads down
====================================

Run r04 missed the static drop limit on both rails (VDD 9.49 %, VSS 7.34 %
against 2.4 % at the workload's power). Grid variants were rebuilt on the
r04 database in a scratch session, each judged by the same drop analysis,
about 2 minutes a variant. The resistance lay in three places:

* from each pad into M9: a pad sat on one 1.6 um M8 strap of its net and
  sent its current about 13 um sideways into the only 1.6 um M9 strap of that
  net in 50 um (five M9 pairs alone took VDD from 59.8 to 43.2 mV; dense M8
  as well, to 24.8 mV);
* M7 carrying VDD 60 um up into the band from the bump row at y = 125 um;
* the register files' narrow entry through three M5 straps, about 4 to 5 mV.

Doubling M5 or the vias from M2 to M5 changed nothing. Denser M6 over every
macro starved the bank channels (a global-route failure with 1,921 nets on
1,444 tracks), and blocking M7 in the channels stopped the grid generator,
so neither was kept.

The committed grid (commit ``1469069``) has M8 pairs of 2.0 um every 6 um,
five M9 pairs of 1.8 um between each two pad columns, M7 of 0.8 um every
5 um, and a denser M6 with an M6 to M7 connection over the register files.
The flow took 3 min 26 s from the floorplan and routed with no violation.
The sign-off run of power, ir, slack, electrical, routing, grid, macros, lvs,
drc, placement and clocks (8 jobs, ``--record``) on it gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 273 points of power.sources; VSS at the 273 points of power.sources

=====================================  ====================  ====================
Figure                                 r04                   r05
=====================================  ====================  ====================
Worst drop, VDD                        59.8 mV, 9.49 %       14.5 mV, 2.31 %
Worst drop, VSS                        46.3 mV, 7.34 %       13.4 mV, 2.12 %
Setup slack, func, SS (flow, ps)       +8.8                  +9.0
Hold slack, func, FF (flow, ps)        +5.3                  +5.5
Hold slack, shift, SS / FF (flow, ps)  +18.8 / +5.3          +19.0 / +5.5
Share of M7 taken by the grid          about 11 %            about 32 %
=====================================  ====================  ====================

The worst VDD point is at the top edge between the lane's stage-4 register
file and its stage-2 SRAM, with 0.6 mV in hand, so a placement change there
can use it up. The maps ``doc/ir_vdd_r05.png`` and ``doc/ir_vss_r05.png``
come from this run's voltages through ``scripts/ir_map.py``.

Not run on this layout: gatesim, equiv, rtl, structure and crossings. Its
final netlist differs from r04's in the buffers that placement and the tree
added; the project's own equivalence step proved it equal to the RTL in CI,
and the RTL and the bench are unchanged since r04.
