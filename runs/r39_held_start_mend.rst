Spacing restart of a held start of symbol, and trial layouts of the mend
=========================================================================

A start of symbol off the spacing must begin the new stream and arm its own
windows (interface specification, section "Windows"). The history writer
reported a start one cycle after it took the beat, but judged its spacing
only when the beat left stage 1. Stage 1 holds a beat that completes a word
while the previous word still waits for its bank, which always happens in the
cycle after another word-completing beat. With a hold of one cycle the
restart reached the scheduler in the start's second arming stage, the restart
won, and the start's groups were dropped with kind 12. With a longer hold
the restart came after the arming and dropped the freshly armed windows.

Commit ``ee0b562`` judges the spacing in the start's first cycle in stage 1,
the cycle of its report, so the restart always arrives in the start's first
arming stage, as it did for a beat that moved on at once. The report, the
configuration store's order of starts and packet ends and the start-of-symbol
hold are unchanged.

Bench
-----

Commit ``4b68191`` adds two rounds to the ``restart`` run ("Project checks").
They were run through the sign-off command's bench item on each build, on the
writer of commit ``9ceda77`` and on the mended one:

=================  ======================================  ===========================
Build              Writer of ``9ceda77``                   Mended writer
=================  ======================================  ===========================
``ulrx``           c1 s2 g0 dropped 12, then c2 s2 g0 and  every window sent whole,
                   c0 s4 g0 to g3; ``drops`` 25 and 29;    ``drops`` 24; bench 15 of
                   BENCH FAIL, 12 errors                   15 passed
``ulrx_dual``      c1 s2 g0 dropped 12, then c6 s2 g0 and  every window sent whole,
                   c4 s4 g0 to g3; ``drops`` 25 and 29;    ``drops`` 24; bench 16 of
                   BENCH FAIL, 12 errors                   16 passed
=================  ======================================  ===========================

The first round failed in the same way on seeds 1 to 7, and both rounds
failed at each of 16 clock phases of the case's start (a temporary delay,
since removed) on the old writer and passed at all 16 on the mended one. A
single ``restart`` run grew from 2.2 s to 3.5 to 3.9 s (``ulrx``) and from
4.3 to 5.2 s to 6.2 to 6.5 s (``ulrx_dual``), with other runs on the machine.

.. code-block:: text

   ERROR at 114438000 ps (core cycle 161408): window c1 s2 g0 (s0 2742): seen dropped 12 (restart), expected sent
   ERROR at 115859000 ps (core cycle 163411): held start: window c1 s2 g0 (s0 2742), of the stream that its start began, was not sent whole

Trial layouts
-------------

Clean clones of commit ``ee0b562`` were taken through ``make gds`` (8
threads for ``ulrx_dual``, 4 for ``ulrx``), and the sign-off command's slack
and electrical items (``--only slack,electrical``) were run on the results.

``ulrx`` came out as before: 6_final +4.6 ps in the flow, and the slack item
gave +10.0 ps setup and +6.8 ps hold (electrical passed). With the
placement and ECO changes below its final DEF stayed byte for byte the same.

``ulrx_dual`` missed setup by 11.0 ps in the flow (TNS -98.7 ps, worst at
the scheduler's ``push_held``, then lane adder chains and bank c7's write
data). Synthesis rated the netlist as before (clock missed by 1 ps against
met by 1 ps in run r36), but placement started at -201.6 ps at bank c7_p1's
``wd_in[179]``, and its repair stopped at -118.5 ps after sizing made the
slack worse and its buffering was taken back. The writer's word register
stood at a mean of (50.1, 159.3) um, beside bank c0_p0 in the north row,
against (120.4, 79.7) um in run r36. Each word bit drives all 16 banks in
two rows, so the far row's banks were about 420 um away.

===============================  ===========  ===========  ===============
Step                             Placement    6_final      Sign-off slack
                                 (flow)       (flow)       (setup, hold)
===============================  ===========  ===========  ===============
``ee0b562`` as it stood          -77.5 ps     -11.0 ps     not run
synthesis with 4 tries           -77.5 ps     -11.0 ps     not run
word register region             +16.1 ps     -1.3 ps      +3.0, +5.6 ps
region and best ECO round kept   +16.1 ps     +2.2 ps      +4.5, +5.7 ps
===============================  ===========  ===========  ===============

Four synthesis tries kept the first build (the others rated 9.2 to 16.4 %
worse) and gave the same layout, so the change was dropped. A build with 8
tries stopped at placement, where the port buffer check found
``core_rst_n`` feeding logic with no buffer. That draw was not followed up.

Commit ``c2085f2`` places the word register and its clock gate in a region
of 14 x 14 um at the centre of the bank pin edges in ``ulrx_dual``
(x 150.55 to 164.27 um, y 117.99 to 132.03 um). In that layout the ECO's
second round reached +2.8 ps. Its third round changed no cell, but the
repair had stripped the wires of the 1,753 nets that it tried, and routing
them again left -1.1 ps. Commit ``4bf896a`` saves every round and reads the
best clean round back. Both builds' sign-off runs of this mend use these
commits (runs r40 and r41).

Not run on the trials: the full sign-off, the mutant and coverage items, and
the project's own checks.
