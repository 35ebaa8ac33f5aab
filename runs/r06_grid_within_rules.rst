Grid within the layer rules
===========================

Run r05's grid met the drop limit but its 0.8 um M7 straps broke M7's 0.64
um maximum width (rule M7.W.2, 138 markers). M7 became 0.64 um every 4 um,
which keeps its conductance per um of die (commit ``ad02fdc``). The flow
routed with no violation, at +6.9 ps setup and +5.4 ps hold in its own
figures; placement is unchanged at -22.7 ps. The same sign-off checks as in
r05 (8 jobs, ``--record``) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/rule/M7.W.2: nothing fails under the pending row ulrx:drc:rule/M7.W.2: remove the row

The drc failure was only the stale pending row, which is now removed.

=====================================  ====================  ====================
Figure                                 r05                   r06
=====================================  ====================  ====================
Worst drop, VDD                        14.5 mV, 2.31 %       14.8 mV, 2.35 %
Worst drop, VSS                        13.4 mV, 2.12 %       13.4 mV, 2.12 %
Setup slack, func, SS (sign-off, ps)   +12.6                 +14.8
Hold slack, worst (sign-off, ps)       +5.2                  +5.2
Workload power (mW)                    123.15                123.15
DRC markers beyond stock rules         138 (M7.W.2)          0
=====================================  ====================  ====================

The drop maps are ``doc/ir_vdd_r06.png`` and ``doc/ir_vss_r06.png``. VDD has
0.3 mV in hand at the top edge between the stage-4 register file and the
stage-2 SRAM, so the next change there must be judged at ir.

Not run on this layout: the function and logic checks (bench, gatesim,
mutants, coverage, equiv, rtl, structure, crossings) and sdc, constrained and
exceptions, which passed in run r04 on the same RTL and constraints; CI's
equivalence step proved this layout's netlist equal to the RTL.
