First whole sign-off run
========================

The final layout of run r02's flow (commit ``bc17a17`` RTL, flow of
``f56e0df``) was given to the whole sign-off run with 6 jobs. It took 47
minutes and ended in SIGNOFF FAIL.

============  ==========  =====================================================
Check         Verdict     Figures or cause
============  ==========  =====================================================
size          PASS        66,318 logic cells of 170,000
equiv, rtl    PASS        rtl: 40 of 58,091 points rest on 20,000 random cycles
crossings     PASS        1,200 crossings, all by a listed scheme
bench         PASS        ``missed_windows`` 0, ``window_cycles`` 2,048
coverage      PASS        98.3 % of lines, 97.9 % of branches
mutants       FAIL        23 of 30 caught (control logic 19 of 20)
gatesim       FAIL        bench read beats before the first reset had acted, and
                          required ``test_scan_out`` = 0 in functional operation
power, ir     ERROR       the workload run failed on the final netlist (as above)
slack         FAIL        hold in shift -78.6 ps at SS (31 endpoints), setup
                          +17.9 ps and hold +4.6 ps in functional operation
electrical    FAIL        ``test_scan_in[*]`` met logic with no buffer
drc           FAIL        M4.S.2 506 markers at the banks' pin edges, M9.W.5 16
                          markers on the 20 um bump pads (141 of 703 windows)
lvs, routing  PASS        0 router violations, 684,000 um of signal wire
clocks        PASS        insertion 288 ps at SS, skew 39 ps, slew 31 ps
record        ERROR       no ``runs/signoff.csv`` yet
============  ==========  =====================================================

Causes and fixes:

* The bench consumed egress beats from the first cycle, so netlists that
  start from random or all-ones states showed beats before the reset had
  closed the port. Beats are now read only once the first reset has acted.
  The bench also still held ``test_scan_out`` to 0 in functional operation,
  which the interface no longer asks for, since the chains end on the ports.
* The flow timed only the functional mode, where ``test_scan_en`` and the
  scan inputs are constant, so shift paths got no hold repair and the scan
  inputs no port buffer. The flow now adds the shift mode after the tree,
  repairs hold there and checks functional setup again, and it buffers the
  scan inputs, ``test_mode`` and ``test_scan_en``. A sign-off run of slack and
  electrical on that layout passed both: shift hold +11.9 ps at SS and +3.5
  ps at FF, functional setup +15.4 ps at SS.
* The mirrored banks' M4 pins do not sit on the M4 tracks, and M9 may be at
  most 2 um wide, which the 20 um pads break. Both are layout fixes of the
  floorplan and grid scripts.
* The surviving mutants are listed in ``signoff/pending`` with their reasons.

Not run here: the project's own scan, memory test, X and layout checks,
which ran separately on the same netlist (all passed; utilization 62.7 %,
SLVT 9.8 %).
