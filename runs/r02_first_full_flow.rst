First full flow with one lane
=============================

The one-lane RTL at commit ``bc17a17`` was taken from synthesis to GDS with
the flow at commit ``f56e0df`` (8 threads, synthesis effort high). The whole
run took 2 min 48 s after synthesis.

===============  ============  ===========  ===========  ========  ===========
Stage            Setup WNS     Setup TNS    Hold WNS     Cells     SLVT share
                 at SS (ps)    (ps)         at FF (ps)
===============  ============  ===========  ===========  ========  ===========
Placed           +14.0         0            -3.9 (ideal  72,274    7.2 %
                                            clocks)
Tree built       -134.0        -1,439.1     -34.4        73,226    7.2 %
Tree repaired    +14.5         0            +6.2         74,709    9.8 %
Global route     +0.4          0            +5.0         74,709    9.8 %
Routed, final    +13.8         0            +4.8         74,709    9.8 %
===============  ============  ===========  ===========  ========  ===========

The die is 367.85 x 185.22 um and the cells and macros fill 62.7 % of the
core less the keep-out, short of the 63 % target because the height is held
at 185 um to keep the fourth bump row on the die. Global routing left 80
gcell edges one track over capacity, all with free tracks beside them, and
detailed routing ended with no violation (102, 3, 1, then 0 over its passes).
The one-cycle history read, from a bank output to the lane's capture
register, has 125 ps of slack after routing.

Before this run the placed design had missed by -198 ps with two lanes and
by -92 ps with one lane, on the twiddle multipliers' adder chains and on the
memory test's broadcast of the memory number. Registering the multipliers'
inputs and a carry-save form of their products (commit ``bcc762d``) removed
those misses; the worst placed paths are now the stage-10 twiddle result and
the multipliers' partial sums, at +14 to +18 ps.

These slacks are the flow's own estimates with its extracted parasitics.
Sign-off timing is recorded separately. Not done in this run: metal fill and
decap cells, and a hand-built clock spine (the tree builder's own tree gave
21 ps of skew at the registers).
