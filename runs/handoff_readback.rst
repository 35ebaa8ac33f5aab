Hand-off views and their read-back
==================================

Both builds' hand-off views were built by ``make handoff`` inside ``make
signoff`` from the routed databases of runs r24 (``ulrx_dual``) and r25
(``ulrx``), each with its own sign-off report (``IR_REPORT``), and read back
by ``make handoff-check``. All nine read-back sessions passed for each
build. The step took 338 s for ``ulrx_dual`` and 180 s for ``ulrx``. None of
the views is committed.

============================================  ==============================  ==============================
Read-back                                     ``ulrx_dual``, run r24          ``ulrx``, run r25
============================================  ==============================  ==============================
abstract: outline                             498.582 x 250.560 um            367.848 x 185.220 um
abstract: signal pins (west, south, east)     319 (78, 76, 165)               319 (78, 76, 165)
abstract: pin shapes by layer                 M4 140, M5 76, M6 103           M4 140, M5 76, M6 103
abstract: supply ports on M9                  28 VDD, 18 VSS                  13 VDD, 13 VSS
abstract: keep-out                            free on M1 to M7                free on M1 to M7
pin shapes within spacing of an obstruction   0 of 641                        0 of 501
Liberty SS: clock-to-output ``bin_valid``     571.0 ps (late)                 468.1 ps (late)
Liberty FF: clock-to-output ``bin_valid``     319.0 ps (late)                 265.8 ps (late)
Liberty SS: ``core_clk`` tree, early / late   205.2 / 365.4 ps                157.7 / 274.2 ps
netlist and SPEF: nets annotated              172,754 of 172,924              86,622 of 86,674
netlist, SS func: setup / hold WNS            +4.8 / +19.6 ps                 +11.5 / +22.3 ps
netlist, FF func: setup / hold WNS            +172.8 / +7.0 ps                +207.9 / +7.4 ps
GDS: cells, layers                            316 cells, 44 layers            285 cells, 44 layers
GDS: keep-out shapes                          M8 and M9 straps and V8 only    M8 and M9 straps and V8 only
============================================  ==============================  ==============================

The nets without parasitics are those of full adders' unused CON and SN
outputs (173 and 52), none of which has a load. The netlist sessions read
the hand-off netlist, SPEF and SDC in a timer session of their own, and
their setup differs from the sign-off figures of runs r24 and r25 by up to
4 ps and their hold by under 1 ps. The SRAM views in the GDS are empty
cells, as the kit ships them.

Release 1.0 (run r12)
---------------------

Every hand-off view was built by ``make handoff`` from the routed database
of run r12, the whole sign-off run from a clean checkout of commit
``860cc90``, and then read back by ``make handoff-check`` on 8 threads. The
step was given run r12's sign-off report (``IR_REPORT``), and the grid
description took its drop figures and maps from it once it had found that
the report judged the same ``6_final.def``. All nine read-back sessions
passed. Each of the four netlist sessions took 28 or 29 s, and the GDS was
read in 3 s. The log of run r12 gives no time for the whole target.

.. code-block:: text

   The layout it judged, build/ulrx/6_final.def, has the same content as this build's 6_final.def.
   Workload: 123.1 mW on the run test=workload, mode func, corner SS (pass).

The read-back was first run on the baseline routed database of commit
``564ae44``, after the views step had been changed. Before that change the
step wrote the abstract with every layer blocked over the whole die, which
covered the keep-out on M1 to M7 and every pin. The step now finds the
keep-out in the database as the blockage that also has routing obstructions
(on M1 to M7), cuts it out of every layer that no supply strap crosses, and
leaves each pin its layer's spacing free. The bump map had counted each of a
pad's seven M9 stripes as a bump, and now takes each pad as one bump. The
corner step had written its copy of the constraints without drivers into the
build folder, and now writes it into a work folder of its own. Each timing
model now states in its header its corner, the block's mean clock insertion
delay and that the SRAMs' views are typical only.

Since then the GDS merge leaves out the DEF's placement blockages (commit
``9c06176``). It had written them, keep-out included, on layer 31/0, which
the kit's layer map does not name. The GDS of run r12 holds 44 layers, and
31/0 is not among them.

=========================================  =======================  ==========================
Figure                                     Before the changes       Run r12
=========================================  =======================  ==========================
Abstract: M1 to M7 over the keep-out       whole keep-out blocked   free
Abstract: pin shapes within their layer's  501 of 501               0 of 501
spacing of an obstruction
Bump map                                   182 bumps in 49 columns  26 bumps in 4 rows and
                                                                    7 columns
Grid description: keep-out crossings,      none                     listed
via rules, drop and maps
Timing model header                        none                     corner, insertion, SRAM
                                                                    views
GDS: placement blockages on layer 31/0     written                  absent
=========================================  =======================  ==========================

What each tool read
-------------------

OpenROAD read the kit's technology LEF and the abstract. It found the macro
at 367.848 x 185.22 um with 319 signal pins on the edges that the floorplan
gives them, and 13 VDD and 13 VSS ports on M9 that match the bump map.

.. code-block:: text

   abstract: 319 signal pins, shapes by layer: M6 103 M4 140 M5 76, by edge: east 165 south 76 west 78
   abstract: VDD: USE POWER, 13 ports of 91 shapes on M9
   abstract: keep-out 287.848 105.220 367.848 185.220: free on M1, M2, M3, M4, M5, M6, M7, covered on M8, M9
   abstract: 501 pin shapes, 0 within their layer's spacing of an obstruction

OpenSTA read each timing model under a wrapper with the same ports and
evaluated its arcs at 20 ps of input slew and 5 fF of load. The FF model
gives the fast clock-to-output, and both models carry their kit corner.

.. code-block:: text

   liberty ss: clock-to-output of bin_valid from core_clk: 450.65/443.30, 426.06/419.34, late 450.6, early 419.3
   liberty ff: clock-to-output of bin_valid from core_clk: 246.29/245.53, 235.42/234.57, late 246.3, early 234.6
   liberty ss: clock tree of core_clk: early 189.7, late 298.8
   corners: FF model at 0.77 V and 0 C, as the kit's FF cells

OpenSTA also read the netlist with the kit's Liberty, the parasitics and
one mode's constraints at a time, in four sessions (SS and FF, ``func`` and
``shift``). The hand-off step measured the mean clock arrival at the
registers as 268.0 ps for ``core_clk`` and 116.6 ps for ``rx_clk`` at SS,
and 166.0 and 71.2 ps at FF, and wrote them into the models' headers.

.. code-block:: text

   netlist ss func: parasitics: 86484 of 86576 nets annotated; 93 drivers without parasitics (88 FAx1_ASAP7_75t_R/CON, 1 FAx1_ASAP7_75t_SL/SN, 1 FAx1_ASAP7_75t_L/SN, 1 FAx1_ASAP7_75t_R/SN, 2 FAx1_ASAP7_75t_L/CON), 92 of them on a net, 0 with a load
   netlist ss func: func constraints read: setup WNS 16.7 ps, hold WNS 11.2 ps
   netlist ff func: func constraints read: setup WNS 224.2 ps, hold WNS 2.8 ps
   netlist ff shift: shift constraints read: setup WNS 517.2 ps, hold WNS 2.8 ps

These sessions show that the netlist, the parasitics and the constraints
load together. The slack of record is that of the sign-off run, +21.4 ps of
setup at SS and +2.7 ps of hold at FF in run r12.

KLayout read the GDS: one top cell ``ulrx``, 299 cells, the 13 SRAMs as in
the netlist (their cells empty, since the kit has no layout for them), 44
layers and an outline equal to the die. In the keep-out it found only M8,
M9 and V8 shapes and the die outline.

.. code-block:: text

   gds: top cells ulrx; 299 cells; database unit 0.25 nm
   gds: bounding box 0.000 0.000 367.848 185.220, die 0.000 0.000 367.848 185.220
   gds: keep-out 287.848 105.220 367.848 185.220: shapes by layer M8 182, M9 168, V8 39780, DIEAREA 1

The scan check of run r12 traced the final netlist and found chain 0 with
1,284 ``rx_clk`` flops and chains 1 to 31 with 577 or 578 ``core_clk``
flops, 19,185 scan flops in all, with 16 plain flops off the chains. The
same trace (``scripts/scan_chains.py``) on the hand-off netlist ``ulrx.v``
gives the same chains.

Seen failing
------------

These runs were made on the baseline database of commit ``564ae44`` and
were not repeated on the views of run r12. The read-back was given the same
views with the abstract that the old step wrote. The abstract session failed
on the keep-out covered on each of M1 to M7 and on all 501 pin shapes
blocked by their own layer, and the read-back exited 1. Given an FF model
copied from the SS one, with the FF corner's voltage and temperature written
into it, it failed on the comparison of the corners (``bin_valid`` 491.4 ps
at both).

Found and not judged
--------------------

* M9 has 35 VDD straps, five in each gap between the pad columns, but only
  7 VSS straps, one in each gap. "Micrometer-ULRX floorplan, clocking and
  power" (section "Power grid") gives the grid as built.
* ``check_setup`` lists the reset pins and ``test_bist_start`` without an
  input delay, in ``func`` also 39 outputs (``test_bist_*`` and
  ``test_scan_out``) without an output delay, and the first stages of the
  reset and start synchronizers as unconstrained endpoints. The
  constraints bound these ports with ``set_max_delay`` instead.
* The layout tool warned that the models leave out path exceptions with
  ``-through`` or ``-to``, so they may be tight on those paths.
* The 93 drivers without parasitics are all full-adder outputs (``CON`` or
  ``SN``). Of these, 92 are on nets without a load, and one connects to no
  net.
* The SS and FF parasitics files hold one extraction, since ASAP7 has one
  set of rules.

Not run here: the sign-off command on these views, a chip-level placement,
route or timing run with the abstract and the models, and any view of the
two-lane build.
