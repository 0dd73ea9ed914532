====================================================
Run eco-3: release 1.2 as a metal-only change
====================================================

Release 1.2 adds ``STATUS[4]`` ``DELAY_CLAMPED`` and the metal revision in
``ID`` (0xD1F0_0101) to the delivered layout of release 1.1, with spare
cells and metal alone. The flow rebuilds the 1.1 layout from its own
scripts and checks that its DEF is the delivered one (``make
check-release-1p1``, sha256 9b522163). The ECO stages then apply the change
list ``eco/changes.txt`` (``flow/eco_netlist.tcl``), route the changed nets
(``flow/eco_route.tcl``, two passes), splice their wires into the DEF
(``flow/eco_splice.py``) and check and time the result
(``flow/eco_final.tcl``). The figures below come from ``make eco-layout
eco-gds eco-checks`` on the scripts of commit 75b48ed, in the build folder
whose 1.1 stages came from run signoff-7.

Change list
===========

The patched RTL adds one register and two read-data terms. The nets to tap
were found in the 1.1 netlist by simulating the register port's logic with
random patterns, biased towards the addresses and data values in question,
and matching each net's response to the function needed. The equivalence
check of the changed layout against the patched RTL then proves the choice.
Ten spares of two clusters near the register port take the change, listed
below.

.. table::

   =======  =====================================================  =======================
   Cluster  Spares                                                 Function
   =======  =====================================================  =======================
   12       sdfrbp, a22oi, two nand2, two inverters, one nor2      ``DELAY_CLAMPED`` and
                                                                   its next value
   05       mux2, nor2, inverter                                   read value bits 4 and 0
   =======  =====================================================  =======================

The flag's next value is the set term (a ``DELAY`` write with data not in 1
to 204) or the flag with no W1C of bit 4. The set and the clear need
different addresses, so they never meet, and one a22oi with an inverter
forms both. The mux2 puts the flag on read value bit 4 when the address is
``STATUS``, where the other registers read 0 at bit 4. Bit 0 of the read
value is ORed with the ``ID`` address decode.

Every ``clk_div4`` leaf net drives 8 sinks, Liberty's fanout limit, except
``clknet_leaf_50__1292_`` with 7, so the flag's flop is cluster 12's, 73 um
from that leaf's buffer. Its reset is ``net8812`` of the register port's
reset tree and its scan enable ``net3292``, both with 7 loads. Chain 4 is
cut between ``u_regs/gain[8]`` and ``u_regs/gain[11]``, the pair whose detour
through the new flop is shortest (37 um). 31 nets change: 11 new, 13
tapped or cut, and the 8 tie nets of the two clusters, each of which keeps a
load.

Routing
=======

The router also moves the wires of nets beside the ones that it routes, so
every other net is held as special wiring in the routing session, and only
the changed nets are routed. A first trial routed the clock net on Metal2
and Metal3 and the rest on Metal2 to Metal4. The fill keeps clear of a clock
wire on its own layer and up to two layers off, so a clock wire on Metal3
would have called for new Metal5 fill. The clock net was then routed on
Metal1 and Metal2, and after the signal nets, because its Metal1 wire had
shut in the pin of a tie cell that a signal net must reach (DRT-0073).

.. table::

   ======  ====  ======  ======================================
   Pass    Nets  Layers  Wire and vias
   ======  ====  ======  ======================================
   signal  30    M2-M4   2,672 um (M3 1,270, M4 1,351), 338 vias
   clock   1     M1-M2   326 um (M1 96, M2 230), 28 vias
   ======  ====  ======  ======================================

Both passes ended with no violation, and the final stage found no DRC
violation and no antenna violation on the spliced layout. The wires added
(red) and taken away (blue) are drawn in doc/images/difrx_eco_change.png
(``make eco-images``).

.. code-block:: text

   [INFO DRT-9903] check_drc: 0 violations.
   antenna violations 0

Timing and clock
================

Setup and hold of every path group are as in 1.1 to within 4 ps
(build/eco/reports/timing_corners_eco.rpt, router-side parasitics). The
flag's own paths are listed below
(build/eco/reports/paths_spare_12_sdfrbp_0.rpt).

.. table::

   ====================================  ======  ======
   Path                                  Slow    Fast
   ====================================  ======  ======
   into the flag, setup (ns)             27.586  30.699
   into the flag, hold (ns)              0.864   0.304
   from the flag, setup (ns)             30.682  31.715
   from the flag, hold, scan link (ns)   0.747   0.246
   ====================================  ======  ======

The new sink's insertion delay against the clock tree of 1.1 is listed below
(``make eco-clock-report``, slow corner).

.. table::

   ============================  ==================  ==================
   clk_div4                      1.1 (signoff-7)     1.2
   ============================  ==================  ==================
   sinks                         457                 458
   insertion                     2.689 to 2.795 ns   2.690 to 2.827 ns
   skew                          0.105 ns            0.137 ns
   new sink                      none                2.827 ns, latest
   margin to the window          0.189 ns            0.173 ns
   ============================  ==================  ==================

With the clock net on Metal2 and Metal3 the new sink lay at 2.793 ns. The
longer Metal1 route costs 0.034 ns of its margin, which stays above the
project's aim of 0.1 ns, and keeps Metal5 as released.

Fill and masks
==============

``flow/eco_fill.py`` keeps the released fill of Activ, Metal5 and
TopMetal1 after checking its spacing to the changed wires and that no new
clock wire lies within two layers of them, and takes the fill of the
unchanged fill script on Metal1 to Metal4 (``make eco-gds``, 286 s). The
fill script would have filled 127.6 um2 of Metal5 otherwise, where the old
Metal3 wires of the leaf net were taken away, and the released fill is
kept there. Densities are as in 1.1 to 0.1 point.

.. code-block:: text

   eco fill: new clock wires on Metal1        40.2 um2
   eco fill: new clock wires on Metal2        82.1 um2
   eco fill: no new clock wire lies within 2 layers of a kept layer
   eco fill: Metal3    refilled  133510 shapes,  133398 in 1.1 ..., density  39.4%, 1.1  39.4%
   eco fill: Metal5    kept      150849 shapes,  150849 in 1.1 ..., density  36.7%, 1.1  36.7%

The comparison of the 1.1 and 1.2 GDS (``make eco-gds-compare``) gives the
masks that change, Metal1 to Metal4 and Via1 to Via3, drawing and fill. Every
layer below Metal1 (Activ and its fill, GatPoly, Cont, NWell, pSD), Via4,
Metal5, TopVia1 and TopMetal1 with their fill are equal.

.. code-block:: text

   compare: layers that differ: Metal1.drawing Metal1.filler Metal2.drawing Metal2.filler
            Via1.drawing Via2.drawing Metal3.drawing Metal3.filler Via3.drawing
            Metal4.drawing Metal4.filler
   compare: pass, the 19 frozen layers are equal

Proofs
======

The project's equivalence check proves the changed layout's netlist equal to
the patched RTL (``make eco-equiv``, 36 s), and the 1.1 layout fails against
it at ``reg_rdata[0]``, the ``ID`` read (``make eco-equiv-cases``). The scan
shift simulation passes all 8 chains of the changed netlist with chain 4 at
458 flops. What was not checked here is left to the whole sign-off run
signoff-8.
