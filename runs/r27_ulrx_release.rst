Release run of ulrx at the closure commit
=========================================

Run r27 is ``signoff run signoff/ulrx.toml --release`` on the layout of run
r25, in the same clean checkout of commit ``5b16e25`` right after it (5
jobs, ``--out build/signoff/release``), with the figures that run r25
recorded in ``runs/signoff.csv``. It applies the release bars, and an open
item would have failed it. It gave SIGNOFF PASS with 29 checks passed after
2,831 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 289 s
   PASS  crossings    6 of 6 items passed, 377 s
   PASS  parasitics   3 of 3 items passed, 627 s
   PASS  electrical   13 of 13 items passed, 627 s
   PASS  slack        36 of 36 items passed, 630 s
   PASS  corners      11 of 11 items passed, 630 s
   PASS  power        4 of 4 items passed, 864 s
   PASS  rtl          7 of 7 items passed, 899 s
   PASS  coverage     3 of 3 items passed, 954 s
   PASS  bench        15 of 15 items passed, 1038 s
   PASS  constrained  19 of 19 items passed, 1098 s
   PASS  exceptions   3 of 3 items passed, 1098 s
   PASS  clocks       16 of 16 items passed, 1098 s
   PASS  sdc          21 of 21 items passed, 1098 s
   PASS  ir           2 of 2 items passed, 1196 s
   PASS  macros       23 of 23 items passed, 1557 s
   PASS  routing      6 of 6 items passed, 1889 s
   PASS  gatesim      22 of 22 items passed, 2057 s
   PASS  drc          3 of 3 items passed, 2682 s
   PASS  mutants      2 of 2 items passed, 2831 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's figures equal those of run r25 (power 124.17 mW, setup
+15.2 ps, hold +7.3 ps, cell area 13,250 um2), and the record check found each of
the 17 within its bar. The mutant draw left the same survivors (8, 16 and
21, control 95, 99 and 102). Nothing was pending. The deck ran on the same
141 of the die's 703 windows, so a DRC over the whole die was not run.
