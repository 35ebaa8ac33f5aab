Release run of ulrx_dual at the closure commit
==============================================

Run r26 is ``signoff run signoff/ulrx_dual.toml --release`` on the layout
of run r24, in the same clean checkout of commit ``5b16e25`` right after
it (6 jobs, ``--out build/signoff/release``), with the figures that run r24
recorded in ``runs/signoff.csv``. It applies the release bars, and an open
item would have failed it. It started beside the hand-off step of run r24
and then had the machine to itself. It gave SIGNOFF PASS with 29 checks
passed after 4,390 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  grid         7 of 7 items passed, 249 s
   PASS  crossings    6 of 6 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 257 s
   PASS  bench        16 of 16 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  electrical   13 of 13 items passed, 1054 s
   PASS  parasitics   3 of 3 items passed, 1056 s
   PASS  slack        36 of 36 items passed, 1066 s
   PASS  corners      11 of 11 items passed, 1066 s
   PASS  rtl          7 of 7 items passed, 1359 s
   PASS  lvs          7 of 7 items passed, 1378 s
   PASS  power        4 of 4 items passed, 1926 s
   PASS  macros       23 of 23 items passed, 2175 s
   PASS  exceptions   3 of 3 items passed, 2347 s
   PASS  clocks       16 of 16 items passed, 2347 s
   PASS  constrained  19 of 19 items passed, 2347 s
   PASS  sdc          21 of 21 items passed, 2347 s
   PASS  gatesim      24 of 24 items passed, 2376 s
   PASS  ir           2 of 2 items passed, 2509 s
   PASS  routing      6 of 6 items passed, 3217 s
   PASS  mutants      2 of 2 items passed, 4277 s
   PASS  drc          3 of 3 items passed, 4390 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ulrx_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's figures equal those of run r24 (power 247.33 mW, setup
+3.7 ps, hold +7.0 ps, cell area 25,659 um2), and the record check found
each of the 17 within its bar. The mutant draw left the same survivors (4,
9, 19 and 24, control 99, 103 and 106), and the bench runs took 49 s in
all. Nothing was pending. The deck ran on the same 260 of the die's 1,300
windows, so a DRC over the whole die was not run.
