Runs
====

One row per run that decided something. WNS and TNS are setup at SS and hold
is at FF in functional operation, all in ps; a shift-mode figure says so.
Overflow counts global-route edges over capacity. DRC counts the router's
violations at the end, or the deck's markers for a sign-off run. Area is that
of cells and macros in um2 (at synthesis, with two lanes and with one, in
run r01). Runs r14 to r16, r18 to r20, r24 and r26 are of the two-lane build
``ulrx_dual``, runs r19, r22, r23, r28 and r29 of both builds, runs r30 and r34 of ``ulrx_eco``, runs r31 and r33 of
``ulrx_dual_eco``, run r32 of both ECO levels and run r35 of both builds (the row gives the build named), run r36 of ``ulrx_dual``, and the others of ``ulrx``. The sign-off figures of runs r19 and r23
come from the slack (and clocks or power and ir) checks alone.

=====  ========  ==========  ======  =====  ==================  ========  ===  ===============  =============================================
Run    Commit    Stage       WNS     TNS    Hold                Overflow  DRC  Area             Record
=====  ========  ==========  ======  =====  ==================  ========  ===  ===============  =============================================
r01    e5a8466   synthesis   n/a     n/a    n/a                 n/a       n/a  68,542 / 35,085  First synthesis and the choice of LANES
r02    f56e0df   final       +13.8   0      +4.8                80        0    38,227           First full flow with one lane
r03    f56e0df   sign-off    +17.9   0      +4.6, shift -78.6   n/a       522  38,227           First whole sign-off run
r04    e5d3573   sign-off    +13.6   0      +5.0, shift +5.0    n/a       0    38,139           Sign-off after the shift, port and DRC fixes
r05    1469069   sign-off    +12.6   0      +5.2                n/a       138  38,139           Grid strengthened from the pads down
r06    ad02fdc   sign-off    +14.8   0      +5.2                n/a       0    38,135           Grid within the layer rules
r07    70d90bb   sign-off    +14.8   0      +5.2, shift +5.2    n/a       0    38,135           Shift timing behind the clock gates
r08    4087352   sign-off    +15.4   0      +5.0                76        n/a  39,067           Layout after the larger report queue
r09    ebee2fd   sign-off    +15.4   0      +3.8                76        n/a  39,034           SRAM clock buffers on the grid's straps
r10    924bfaf   sign-off    +15.4   0      +3.8, shift +3.8    76        0    38,859           Whole sign-off of commit 924bfaf (make signoff)
r11    924bfaf   release     +15.4   0      +3.8                n/a       0    38,859           Whole sign-off of commit 924bfaf (release run)
r12    860cc90   sign-off    +21.4   0      +2.7, shift +2.7    31        0    38,612           Sign-off and release 1.0 (make signoff)
r13    860cc90   release     +21.4   0      +2.7                n/a       0    38,612           Sign-off and release 1.0 (release run)
r14    407431b   synthesis   n/a     n/a    n/a                 n/a       n/a  70,783           Two-lane build: first synthesis, count by unit
r15    24651e9   final       +2.0    0      +0.9                237       0    75,933           Two-lane build: first layout, M9 grid fix
r16    c798cc7   sign-off    +0.2    0      -0.8, shift -4.9    n/a       0    75,933           Two-lane build: first sign-off run, hold fix
r17    e7e978a   sign-off    +10.8   0      +8.6, shift +8.6    n/a       0    38,639           Sign-off of ulrx after the two-lane work (make signoff)
r18    ffc547d   final       +4.6    0      +7.2                0         0    76,273           Two-lane build: static drop at its cause, lane SRAMs by the VSS rows
r19    2c174f1   sign-off    +8.7    0      +7.8                0         0    76,471           Two-lane build: SRAM clock feeds and the M7 clock estimate
r20    ffc547d   sign-off    +7.8    0      +7.5, shift +7.5    n/a       0    76,362           Sign-off of ulrx_dual with the closure changes (make signoff)
r21    ffc547d   sign-off    +9.7    0      +6.7, shift +6.7    n/a       0    38,474           Sign-off of ulrx with the closure changes (make signoff)
r22    5febbd6   final       +4.9    0      +6.7                n/a       0    n/a              SRAM clock feeds on rails of their own (ulrx)
r23    5b16e25   sign-off    +3.7    0      +7.0, shift +7.0    n/a       n/a  n/a              Clock buffers within reach of the grid's stacks (ulrx_dual)
r24    5b16e25   sign-off    +3.7    0      +7.0, shift +7.0    n/a       0    76,219           Sign-off of ulrx_dual at the closure commit (make signoff)
r25    5b16e25   sign-off    +15.2   0      +7.3, shift +7.3    n/a       0    38,530           Sign-off of ulrx at the closure commit (make signoff)
r26    5b16e25   release     +3.7    0      +7.0                n/a       0    76,219           Release run of ulrx_dual at the closure commit
r27    5b16e25   release     +15.2   0      +7.3                n/a       0    38,530           Release run of ulrx at the closure commit
r28    2ac8b6c   bench       n/a     n/a    n/a                 n/a       n/a  n/a              Memory access checks on the RTL of release 2.0
r29    f39cb0e   ECO         +4.7    0      +7.0, shift +7.0    n/a       0    n/a              Functional ECO stage on the released layouts (ulrx_dual; ulrx +10.6)
r30    2ac8b6c   sign-off    +15.2   0      +7.3, shift +7.3    n/a       0    38,531           Sign-off of the one-lane ECO, ulrx_eco (make signoff)
r31    2ac8b6c   sign-off    +3.5    0      +7.0, shift +7.0    n/a       0    76,222           Sign-off of the two-lane ECO, ulrx_dual_eco (make signoff)
r32    e64363c   ECO         +4.9    0      +6.9, shift +6.9    n/a       0    n/a              ECO route with held wires (ulrx_dual; ulrx +10.6)
r33    0f4cc80   release     +3.7    0      +6.7, shift +6.7    n/a       0    76,222           Release run of the two-lane ECO, ulrx_dual_eco (make signoff)
r34    0f4cc80   release     +15.2   0      +7.3, shift +7.3    n/a       0    38,531           Release run of the one-lane ECO, ulrx_eco (make signoff)
r35    268a246   final       +3.9    0      +6.9                n/a       0    n/a              Scheduler and reset mends: bench cases and trial layouts (ulrx_dual; ulrx +4.8)
r36    e98fd69   sign-off    +8.2    0      +6.9, shift +6.9    n/a       0    77,013           Sign-off of ulrx_dual's new layout (make signoff)
r37    46ebce3   sign-off    +9.1    0      +6.7, shift +6.7    n/a       0    38,642           Sign-off of ulrx's new layout (make signoff)
r38    e98fd69   sign-off    +9.1    0      +6.7, shift +6.7    n/a       0    38,642           Sign-off of ulrx's new layout at run r36's commit (make signoff)
=====  ========  ==========  ======  =====  ==================  ========  ===  ===============  =============================================
