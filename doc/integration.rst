=========================
DIFRX Integration Notes
=========================

1 Placement in the Chip
=======================

DIFRX is delivered as a hard block with its GDS, LEF, Liberty views of the
slow, typical and fast corners, routed netlist, SPEF, the constraints of
its three modes and a list of its spare cells. These notes describe release
2.0 (section 1.6), which has the function of release 1.2, a metal-only
change of release 1.1 (section 1.4), and its outline, pins and supply pins,
and which adds register clock gates to draw about half of 1.2's power. The modem carries
two instances, one for each IF stream. Ports
lie on the edges listed in DIFRX Ports and Registers, section 1, with
``clk_core`` in the middle of the north edge. The block uses Metal1 to
Metal5 for signals and TopMetal1 for its supply straps and pins. TopMetal2
is left to the chip, and the chip's TopMetal2 straps connect to the block's
TopMetal1 supply pins.

1.1 Supply
----------

The specification limits the static drop to 2% of the 1.2 V supply on each
rail, counted from the chip's supply to the cells. Drops of the chip's grid
and the block's grid add, so the limit is shared between the two levels. The
block's own drop was measured with ideal supplies at its 27 TopMetal1 pin
shapes of each rail, in run signoff-5 (``make -k signoff``). The budget at
the block's pins is listed below.

.. table::

   ============================================  ================  ==========
   Item                                          Drop              Share
   ============================================  ================  ==========
   limit for each rail                           24 mV             2%
   block, from its TopMetal1 pins to the cells   0.735 mV          0.061%
   chip's grid, up to the block's pins           23.26 mV at most  1.938%
   ============================================  ================  ==========

The chip's grid must hold every TopMetal1 supply pin of the block within
23.26 mV of the supply. Release 2.0 draws half the current, and its own
drop is 0.63 mV (run signoff-13), so the same figure holds for it.

1.2 Metal fill
--------------

The block's GDS is filled on Activ, Metal1 to Metal5 and TopMetal1, in the
block's own top cell on the kit's filler datatype, up to one fill spacing
inside its outline (0.42 um on Activ and Metal1 to Metal5, 3.0 um on
TopMetal1). With the fill every density rule of the kit is met inside the
block except the global TopMetal2 minimum (TM2.c), since the block draws
nothing on TopMetal2. The chip's own fill must keep out of the block's
outline on every layer up to TopMetal1. TopMetal2 over the block is the
chip's to strap and fill, and the chip must meet TM2.c with it. The
abstract obstructs Metal1 to TopMetal1 over the whole block, so the chip's
router keeps off the fill.

The fill keeps clear of the wires where the density allows. It lies 1.0 um
from the wires of Metal2 to Metal5, and comes to the rules' 0.42 um only in
the 200 um tiles that an 800 um window or a layer's global density needs.
The clock tree's wires keep fill away on their own layer, the layers next
to it and the layers two levels off, by 4.0, 3.0 and 2.0 um from trunk
wires and 2.0, 1.0 and 0.5 um from leaf wires. The densities reached are
listed below (fill log of run signoff-6).

.. table::

   =========  ======  ===============  ==============
   Layer      Global  Lowest window    Rule minimum
   =========  ======  ===============  ==============
   Activ      36.8%   34.3%            35%, 25%
   Metal1     45.9%   43.8%            35%, 25%
   Metal2     38.4%   26.8%            35%, 25%
   Metal3     39.4%   27.5%            35%, 25%
   Metal4     39.8%   28.0%            35%, 25%
   Metal5     36.7%   33.1%            35%, 25%
   TopMetal1  29.9%   no window rule   25%
   =========  ======  ===============  ==============

The timing views and SPEF are extracted from the layout without its fill.
An extraction of the filled GDS adds 18% to the wires' capacitance with the
fill floating, and with it setup and hold are still met in every mode at
both corners (functional setup 0.199 ns at the slow corner) and every clock
stays in its insertion window (``clk_core`` 2.514 to 2.665 ns, the divided
clocks up to 2.864 ns), as run fill-3 estimates. A chip that balances its
trees to the block can take the latencies of the views, which lie up to
0.08 ns below these.

1.3 Spare cells
---------------

The block carries 825 spare cells for metal-only fixes after tape-out, in 75
clusters on a 180 um grid over the standard-cell area. Each cluster holds
two inverters, two two-input NAND and two NOR gates, an a21oi and an a22oi,
a two-input multiplexer, a buffer and a scan flop with reset. Every input is
tied low through a tie cell of its cluster, so each flop sits in reset with
its clock and scan enable low, and every output is open. The spare flops are
on no scan chain and no clock tree. ``difrx_spare_cells.txt`` of the
hand-off files lists each spare with its cell, kind, place and orientation,
and each cluster's centre. A fix cuts the spare's inputs from their tie net
and connects them and the output in metal, and a spare flop used in a fix
also needs its clock and reset connected.

1.4 Release 1.2
---------------

Release 1.2 adds the sticky status bit ``DELAY_CLAMPED`` (``STATUS[4]``),
set by every write of ``DELAY`` that the port clamps, and sets the metal
revision in the low byte of ``ID`` to 1, so that ``ID`` reads 0xD1F0_0101
(DIFRX Ports and Registers, section 2.2). Software can tell the release by
``ID`` alone. The change is made in metal on the layout of release 1.1. No
cell is added, moved or resized, and every layer below Metal1 is as in 1.1.
The masks that change against 1.1 are listed below, with the reason for
each (run signoff-8).

.. table::

   ==================  ==============================================
   Mask                Reason
   ==================  ==============================================
   Metal1, Via1        pin access of the spare cells and the changed
                       gates, clock wire to the spare flop, fill
   Metal2, Via2        changed nets and clock wire, fill
   Metal3, Via3        changed nets, fill
   Metal4              changed nets, fill
   ==================  ==============================================

Every other mask, Activ and its fill, GatPoly, Cont, the wells and
implants, Via4, Metal5, TopVia1 and TopMetal1 with their fill, is as
released in 1.1. The spare cells used are listed below. Each is marked
``used`` in ``difrx_spare_cells.txt`` with its function.

.. table::

   ====================  =========  ============  ==========================================
   Spare                 Kind       Place (um)    Function
   ====================  =========  ============  ==========================================
   spare_12_sdfrbp_0     scan flop  1020, 465     ``DELAY_CLAMPED`` register, on a
                                                  ``clk_div4`` leaf, chain 4 after
                                                  ``u_regs/gain[8]``
   spare_12_nand2_0      nand2      1020, 465     ``DELAY`` data outside 1 to 204
   spare_12_inv_0        inverter   1020, 465     ``DELAY`` write
   spare_12_inv_1        inverter   1020, 465     request data bit 4
   spare_12_nand2_1      nand2      1020, 465     no W1C of bit 4
   spare_12_a22oi_0      and_or     1020, 465     next flag value, inverted
   spare_12_nor2_0       nor2       1020, 465     next flag value
   spare_05_mux2_0       mux2       1008, 283     ``STATUS`` read value bit 4
   spare_05_nor2_0       nor2       1008, 283     ``ID`` read value bit 0, inverted
   spare_05_inv_0        inverter   1008, 283     ``ID`` read value bit 0
   ====================  =========  ============  ==========================================

Places are those of each cluster's flop. The spares left for later fixes
are listed below by kind.

.. table::

   =========  =====  ====  ====
   Kind       1.1    Used  Left
   =========  =====  ====  ====
   inverter   150    3     147
   nand2      150    2     148
   nor2       150    2     148
   and_or     150    1     149
   mux2       75     1     74
   buffer     75     0     75
   scan_flop  75     1     74
   total      825    10    815
   =========  =====  ====  ====

The new flop is a ``clk_div4`` sink and flop 287 of the 458 of chain 4,
between ``u_regs/gain[8]`` and ``u_regs/gain[11]``, so a shift takes the
same 838 ``scan_clk`` pulses as before (section 5.1). The routed netlist of
the hand-off files holds the new chain, and the flow's chain table
(``scan_chains.txt``, written by flow/eco_netlist.tcl) lists every flop of
every chain in order. The new flop lies 2.827 ns after the ``clk_core`` pin
at the slow corner, the latest ``clk_div4`` sink and 0.173 ns inside its
window, and the figures of every clock are in ``clock_slow.rpt`` of the
hand-off files (run signoff-8).

1.5 The 2.0 base
----------------

The 2.0 base carries the change of release 1.2 in its RTL and reads ``ID``
0xD1F0_0200, full-layer revision 0x02 and metal revision 0x00 (DIFRX Ports
and Registers, section 2.2). Its outline, every signal pin (name, direction,
layer, shape and place) and both supply pins equal those of release 1.2, as
the footprint record in doc/footprint/release_1p2.txt gives them and ``make
check-footprint`` checks on its LEF (run signoff-9), so it can take 1.2's
place on the chip without a change there. Its cells, wires and fill are
new, and its insertion delays and latencies are those of run signoff-9. The
75 spare-cell clusters are placed on the same grid as in 1.1, and the
spare flops stay off the scan chains. The 2.0 base is not a release.

1.6 Release 2.0
---------------

Release 2.0 carries the function of the 2.0 base (section 1.5) and reads
the same ``ID`` 0xD1F0_0200, full-layer revision 0x02 and metal revision
0x00. It adds 95 register clock gates inside the units (specification,
section 11.4) and is laid out again with release 1.2's outline, signal
pins and supply pins, which ``make check-footprint`` found equal (run
signoff-13), so it takes 1.2's place on the chip with no change there. The
chip sees the changes listed below.

.. table::

   ======================  ==============================  ==============================
   Item                    2.0 base (signoff-11)           Release 2.0 (signoff-13)
   ======================  ==============================  ==============================
   power, VDD at 1.2 V,    43.79 mW, 36.5 mA               21.996 mW, 18.3 mA
   workload, typical
   static drop, block      0.044%                          0.053%
   clk_core insertion      2.327 to 2.446 ns               2.335 to 2.504 ns
   clk_mac insertion       2.336 to 2.453 ns               2.335 to 2.506 ns
   clk_div2 insertion      2.656 to 2.760 ns               2.660 to 2.786 ns
   clk_div4 insertion      2.632 to 2.759 ns               2.707 to 2.808 ns
   latency difference,     0.392 ns                        0.416 ns
   core to divided
   scan chains             8, 458 to 838 flops             8, 458 to 838 flops, gated
                                                           flops included
   ======================  ==============================  ==============================

The block has one supply, VDD and VSS, so its whole power is drawn from
VDD. The figure is that of the sign-off's workload at the typical corner,
whose clocks run at their full rate. A chip that stops the stream draws
less, because the playout's gates then stay closed, and one that loads
coefficients or registers more often draws a little more. The chip's grid
must still hold every TopMetal1 supply pin within 23.26 mV of the supply
(section 1.1). The scan chains keep their lengths, and every gate passes
``scan_clk`` while ``scan_en`` is 1 (section 5).

1.7 Release 2.1
---------------

Release 2.1 is release 2.0 with a metal-only change, so it takes 2.0's
place on the chip with no change there: the same outline, signal pins,
supply pins, cells and placement, and the footprint of release 1.2 (``make
check-footprint``, run signoff-14). The chip sees the two changes listed
below.

.. table::

   ======================  ==============================  ==============================
   Item                    Release 2.0                     Release 2.1
   ======================  ==============================  ==============================
   ``ID``                  0xD1F0_0200                     0xD1F0_0201, metal revision
                                                           0x01
   fill round the scan     at the rules' 0.42 um beside    none within 4.0 um on its own
   clock's branch to the   ``scan_clock_west11461``        layers, 3.0 um on the next
   MAC clock multiplexer                                   and 2.0 um two layers off
   Metal5 global density   35.46%                          35.23%
   scan shift and capture  -0.015 ns (run fill-6)          0.114 ns (run fill-9)
   hold with the fill,
   grounded, fast
   spare cells             825 free                        823 free: ``spare_05_nor2_0``
                                                           and ``spare_05_inv_0`` taken
   ======================  ==============================  ==============================

The ``ID`` change ORs the decoded read of address 0x000 into the next value
of ``reg_rdata[0]`` through two spare cells, on new wires of Metal2 to
Metal4, so software that reads ``ID`` sees metal revision 0x01 and nothing
else changes at the ports. The views, timing models and SPEF of 2.1 are
those of its changed layout (``make eco-views``). Their insertion delays,
latencies and slacks equal 2.0's to the figures' last digit (runs
signoff-13 and signoff-14), since the change adds two gates on a register
port path of ``clk_div4``. The chip's own fill must still keep out of the
block's outline up to TopMetal1 (section 1.2), and TopMetal2 over the block
stays the chip's. The spare-cell list of 2.1 marks the two taken cells as
used.

1.8 Derivative difrx_m4
-----------------------

The derivative ``difrx_m4`` (release 3.0) is the receiver for a chip that
needs a smaller block. It has the function, ports, port budgets, clocks,
modes, timing targets and chip constraints of release 2.1, and the chip
takes one or the other: its top module is also ``difrx``. It is delivered
with its own GDS, LEF, Liberty and SPEF of each corner, routed netlist,
stand-alone constraints of each mode, scan chain table, spare-cell list and
footprint record (doc/footprint/difrx_m4.txt), built by ``make m4-views``.
What differs for the chip is listed below.

.. table::

   ======================  ==============================  ==============================
   Item                    Release 2.1 (difrx)             Release 3.0 (difrx_m4)
   ======================  ==============================  ==============================
   outline                 2058.72 x 1840.86 um,           2058.72 x 1610.28 um,
                           3,789,815 um2                   3,315,116 um2
   signal pins             footprint of release 1.2        own footprint record, the same
                                                           edges and layers, in bit
                                                           order (specification, section
                                                           13.4)
   supply pins             27 TopMetal1 straps a rail      27 TopMetal1 straps a rail,
                                                           over the smaller height
   ``ID``                  0xD1F0_0201                     0xD1F0_0300, full-layer
                                                           revision 0x03
   reorder-buffer SRAMs    eight 512x32                    four 1024x32, read in two
                                                           ``clk_core`` cycles
   longest scan chain      838 flops                       786 flops, so a pattern
                                                           needs 786 ``scan_clk``
                                                           shift pulses
   spare cells             75 clusters, 825 cells          56 clusters, 616 cells, on
                                                           the same 180 um grid
   ======================  ==============================  ==============================

The chip's clock trees balance to the same insertion windows, and the
divider-sync, reset and test sequences of sections 2 to 5 hold unchanged.
The derivative's divided clocks arrive about 0.3 ns after ``clk_core``
(0.36 ns in the block), and its figures are given in the README's table
of the derivative. The chip's own fill must keep out of the outline up to
TopMetal1, and TopMetal2 over the block is the chip's, as for the block.

1.9 Releases 4.0 and 5.0
------------------------

Releases 4.0 (the block) and 5.0 (the derivative) are new layouts with
new masks, which take the places of 2.1 and 3.0 with the same outlines,
signal pins, supply pins and footprints (``make check-footprint`` and
``make m4-check-footprint``, run signoff-17). The chip sees the changes
listed below, and takes the new views of each.

.. table::

   ======================  ==============================  ==============================
   Item                    Releases 2.1 and 3.0            Releases 4.0 and 5.0
   ======================  ==============================  ==============================
   ``ID``                  0xD1F0_0201, 0xD1F0_0300        0xD1F0_0400, 0xD1F0_0500
   ``rst_mac_n`` on the    cleared at once                 cleared at the second or third
   playout's side of the                                   ``clk_core`` edge, so
   slot link                                               ``clk_core`` must run while
                                                           ``rst_mac_n`` is low
   cells, placement,       as released                     laid out again from the RTL
   scan chains and
   spare cells
   ======================  ==============================  ==============================

2 Divider Sync
==============

The block divides ``clk_core`` by 2 and by 4 with clock gates on its own
tree. The demodulator and the control bus divide ``clk_core`` themselves, so
all three dividers must agree on which ``clk_core`` edge starts a divided
cycle. The rule is the following. ``div_sync`` is sampled on the rising edge
of ``clk_core``. If it is first sampled high at edge N, both divided clocks
rise at edge N+1, then ``clk_div2`` every second edge and ``clk_div4`` every
fourth edge.

The chip must meet these conditions:

- ``div_sync`` is driven from a ``clk_core`` register and meets the block's
  input budget of half a ``clk_core`` period, counted from the mean clock
  arrival at the block's registers.
- The first pulse is sent before ``rst_core_n`` is released, so that the
  register port and the sample port start in phase with their neighbours.
- Every later pulse is in phase, that is sampled at an edge N for which N+1
  is already a ``clk_div4`` edge. A pulse out of phase shortens one divided
  cycle, which can corrupt a sample or a register transfer in flight, and
  sets ``SYNC_SLIP`` in the status register.
- The block's divider is not reset, so the divided clocks run before the
  first pulse, with an unknown phase.

``div_sync`` passes one input cell (``sg13g2_dlygate4sd2_1``) to the port
register ``u_clkrst/sync_sampled``, which is clocked through the block's own
``clk_core`` tree. Its setup and hold window at the block's pin is listed
below, in ns after the ``clk_core`` rising edge at the block's pin. It
contains the constraints' derates and ``sg13g2_buf_4`` driver at the pin, and
no clock uncertainty, which the chip adds for its own clock. The figures
come from ``make port-window`` on the delivered layout of release 1.1, as
rebuilt in run signoff-5 (DEF sha256 9b522163), with the slow corner's
maximum and the fast corner's minimum wire values. Release 1.2 changes no
wire of the ``clk_core`` tree or of the path from ``div_sync``, so they hold
for it too.

.. table::

   ======  ===========  ============  ==============  =================
   Corner  Stable from  Stable until  Pin to          ``clk_core`` at
                                      register        the register
   ======  ===========  ============  ==============  =================
   slow    1.393 ns     1.789 ns      0.439 to 0.485  2.489 ns
   fast    0.610 ns     0.766 ns      0.166 to 0.192  1.039 ns
   ======  ===========  ============  ==============  =================

The window lies after the edge at the pin because the block's tree delays
``clk_core`` by more than the input path. Over both corners, ``div_sync``
must be stable from 0.610 ns to 1.789 ns after each ``clk_core`` edge at the
pin, and may change in the remaining 7.155 ns of the period. The timing
models carry setup and hold arcs of ``div_sync`` against ``clk_core``,
through which the chip's timer checks this window.

3 Clock Latency
===============

The insertion delays of the block's trees are matched to the MAC's and the
demodulator's trees. The targets at the slow corner are listed below. The
measured values of the routed block are in its clock report.

.. table::

   ========  ===================  ====================================
   Clock     Insertion delay      Counted from
   ========  ===================  ====================================
   clk_core  2.2 to 2.7 ns        the ``clk_core`` port
   clk_mac   2.2 to 2.7 ns        the ``clk_mac`` port
   clk_div2  2.5 to 3.0 ns        the ``clk_core`` port
   clk_div4  2.5 to 3.0 ns        the ``clk_core`` port
   ========  ===================  ====================================

A sample moving between ``clk_core`` and ``clk_div2`` gets one ``clk_core``
period, so the chip's tree must not add skew between the block's
``clk_core`` pin and the demodulator's divider beyond the budget of the
sample port.

The clock report of the slow corner has a section for each clock. It gives
the insertion delay at the earliest, latest and mean sink, names the
earliest and latest sink with its cell, and gives the skew and the margin to
each edge of the clock's window. A margin under 0.1 ns is marked as under the
project's aim and does not fail the report. For ``clk_core`` against each
divided clock, in both directions, it gives the number of register pairs
that exchange data, the widest latency difference between them and the pair
that has it. The report fails where a window or limit of the specification is
missed. The fast-corner report has the same content and is not judged, so
its margins are not given.

4 Resets
========

Both resets are released inside the block through synchronizers. Each
must stay asserted for at least 16 ``clk_core`` cycles. ``rst_core_n`` acts
at once. ``rst_mac_n`` acts at once on the ingress and is sampled on
``clk_core`` for the playout's side of the slot link, so ``clk_core`` must
run while it is low. Either reset clears the slot link on both sides.
``rst_mac_n`` alone keeps the registers, counters, coefficients and loop
state, and the stream resumes with a new de-jitter wait.

5 Test
======

In scan shift, ``test_mode`` and ``scan_en`` are 1 and every flop is clocked
by ``scan_clk`` at 25 MHz. In the capture cycle of a pattern ``test_mode`` is
1 and ``scan_en`` is 0, and every flop is still clocked by ``scan_clk``. The 8 chains run from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. ``test_mode`` must be static in functional
operation.

The chains are listed below with their lengths, as stitched in the flow and
shifted in simulation in run signoff-5. Each chain lies in one tree of the
functional mode, so it needs no lockup latch, and in shift every tree is fed
by ``scan_clk`` through its root multiplexer.

.. table::

   =====  ===========  ============  =====  ======================
   Chain  Input        Output        Flops  Tree in functional mode
   =====  ===========  ============  =====  ======================
   0      scan_in[0]   scan_out[0]   837    clk_core
   1      scan_in[1]   scan_out[1]   837    clk_core
   2      scan_in[2]   scan_out[2]   572    clk_mac
   3      scan_in[3]   scan_out[3]   838    clk_core
   4      scan_in[4]   scan_out[4]   458    clk_div4
   5      scan_in[5]   scan_out[5]   707    clk_div2
   6      scan_in[6]   scan_out[6]   837    clk_core
   7      scan_in[7]   scan_out[7]   838    clk_core
   =====  ===========  ============  =====  ======================

A full load takes 838 ``scan_clk`` cycles, 33.52 us at 25 MHz. In shift,
``scan_clk`` reaches its 5,940 sinks 2.887 to 3.546 ns after its pin at the
slow corner (``make clock-report-shift``, same layout as the divider sync
window).

5.1 Stuck-at patterns
---------------------

A stuck-at pattern is applied in the order below. Every step changes its
inputs while ``scan_clk`` is low, and each input meets the budget of 40% of
the ``scan_clk`` period against the mean arrival of ``scan_clk`` at the
registers, as in both test modes of the constraints.

1. Stop ``clk_core`` and ``clk_mac`` low, hold ``rst_core_n`` and
   ``rst_mac_n`` high and set ``test_mode`` to 1. The root clock
   multiplexers are plain multiplexer cells, so ``test_mode`` changes only
   while every clock input is low, to avoid a short pulse on the trees.
2. Shift: set ``scan_en`` to 1 and give 838 ``scan_clk`` pulses, with the
   next pattern on ``scan_in[7:0]`` and the last response read from
   ``scan_out[7:0]``.
3. Set ``scan_en`` to 0 and apply the pattern's values to the functional
   inputs. Primary outputs may be strobed now.
4. Capture: give one ``scan_clk`` pulse.
5. Set ``scan_en`` to 1 and continue with step 2 for the next pattern.

The resets reach the flops directly in test mode, since the reset
synchronizers are bypassed, and both must stay high through shift and
capture. A pattern generator must hold them at 1 and must not use them as
clocks or sets. ``clk_core`` and ``clk_mac`` are deselected in test mode and
have no effect. ``test_mode`` stays 1 for the whole test.

The SRAMs are disabled in both test modes: their read and write enables are
forced low by ``test_mode``, so they neither write nor read, and their
outputs keep the last word read before test mode. The registers that load
SRAM data are therefore unknown after a capture and must be masked: the
reorder buffer's read capture registers (``u_rob/capture``, 256 flops) and
the resampler's coefficient registers (``u_resampler/coef_rdata`` and
``u_resampler/bank``). The SRAMs themselves are not tested by the scan
patterns.

In capture the divider's clock gates pass ``scan_clk`` only when their
enables are high, because ``scan_en`` is their test enable. The enables come
from the divider's own scan flops (``u_clkrst/phase`` and the ``div_sync``
sampling registers), so a pattern generator must model the two gate cells,
and the ``clk_div2`` and ``clk_div4`` registers capture only in patterns
whose loaded divider state enables their gate. The gate's latch is not on a
chain, and its state follows its enable while ``scan_clk`` is low.

Release 2.0 adds 95 register clock gates inside the units (specification,
section 11.4), the same cell with ``scan_en`` as its test enable. In shift
every gate passes ``scan_clk``, so every flop shifts, and the gated flops
stay on their chains, whose lengths are those of the table above. In
capture a gated flop captures only where its gate's enable is 1. Each
enable is its bank's load condition, formed from scan flops of the same
unit, or'ed with the bank's reset, which is held inactive in test, so a
pattern generator must model the register gates as it models the divider
gates. Their latches are not on a chain.

The capture mode (``constraints/capture.sdc``) times every path between scan
flops through the functional logic on the single ``scan_clk``: within each
tree and between the ``clk_mac``, ``clk_core``, ``clk_div2`` and
``clk_div4`` trees, whose paths the functional constraints bound only by a
maximum delay. It also times the divider gates' enable checks and the inputs
and outputs against ``scan_clk``. The worst capture paths of the delivered
layout are listed in run record signoff-5.

6 Hand-off Files
================

The views of the routed block are built with ``make views``, which ``make
views-check`` checks. The main branch builds those of release 2.0 in
build/views and those of release 2.1, its ECO, in build/eco/views (``make
eco-views``). The views of releases 1.0 to 1.2 are built from their own
commits (README, release table). The files handed over are listed below.

.. table::

   ================================  ==============================================
   File                              Contents
   ================================  ==============================================
   ``difrx.gds``                     Layout, with the standard cells and SRAMs
   ``difrx.lef``                     Abstract, 2058.72 by 1840.86 um, with pins,
                                     obstructions on Metal1 to TopMetal1 and
                                     antenna data
   ``difrx_<corner>.lib``            Timing model of each corner, written from
                                     that corner's parasitics
   ``difrx_<corner>.spef``           Parasitics of the routed netlist at each
                                     corner
   ``difrx.v``                       Routed netlist
   ``func_<corner>.sdc``             Stand-alone constraints of the functional
                                     mode at each corner
   ``shift_<corner>.sdc``            The same for the scan shift mode
   ``capture_<corner>.sdc``          The same for the capture cycle of a scan
                                     pattern
   ``difrx_spare_cells.txt``         Spare cells with their kinds and
                                     places, for metal-only fixes
   ``difrx_scan_chains.txt``         Scan chains: chain, order, flop and the
                                     clock tree of each chain (2.0 base on)
   ``difrx_chip.sdc``                Chip constraints for the divided-clock ports
                                     of the timing models
   ``clock_slow.rpt``                Measured insertion delay, skew, margins
                                     and latency differences, slow corner,
                                     judged
   ``clock_fast.rpt``                The same at the fast corner, not judged
   ================================  ==============================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
parasitics of every corner come from one extraction of the final layout with
the kit's rules. The capacitance is scaled by 1.12 at the slow corner
(maximum RC) and by 0.88 at the fast corner (minimum RC), with resistance as
extracted, as sign-off does.

6.1 Timing Models
-----------------

The timing models describe the functional mode, with ``test_mode`` and
``scan_en`` held at 0, so these two ports and ``scan_clk`` have no arcs. Scan
shift is timed on the netlist and parasitics with ``shift_<corner>.sdc``.
Each model gives the insertion delays of ``clk_core`` and ``clk_mac`` as
clock tree arcs. The models contain no derates and no input drivers, so the
chip applies its own to the block's instance as to any cell. The reset
inputs have setup arcs against ``clk_core`` and ``clk_mac`` in place of the
8 ns bound of the constraints, because the models carry no path exceptions.

``make model-arcs`` compares the clock-to-output, setup and hold arcs of a
few ports of each model (``smp_data[0]``, ``smp_valid``, ``reg_rdata[0]``,
``reg_ack``, ``s_axis_tready``, ``s_axis_tdata[0]``, ``reg_req``,
``reg_wdata[0]`` and ``div_sync``) with a timing session of the routed
netlist and the same corner's parasitics, and fails on a difference over
10 ps.

6.2 Divided-Clock Ports
-----------------------

Inside the block, the sample port runs on ``clk_div2`` and the register port
on ``clk_div4``, and the models refer both ports' arcs to ``clk_core``. The
block launches ``smp_data``, ``smp_valid`` and ``smp_fill`` only at the
``clk_core`` edges where its ``clk_div2`` rises. It launches ``reg_ack`` and
``reg_rdata``, and captures ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata``, only where its ``clk_div4`` rises. Once ``div_sync`` has
aligned the dividers (section 2), these are the edges where the neighbours'
divided clocks rise. Chip timing with the models must therefore time these
ports at the divided clocks' edges, and not at the next ``clk_core`` edge.

``difrx_chip.sdc`` does this. It is read after the chip's clocks are
created, with three Tcl variables set: ``difrx_instances`` (the instance
paths), ``difrx_div2_clock`` (the chip clock of the sample port's registers)
and ``difrx_div4_clock`` (that of the register port's registers). Both chip
clocks must be generated from the ``clk_core`` that reaches the block with
``-divide_by 2`` and ``-divide_by 4``, so that they rise with ``clk_core`` at
time zero, which is the phase that ``div_sync`` gives them. The multicycle
paths that it sets are listed below. Each moves the setup check to the
divided clock's next rising edge and keeps the hold check at the launch edge.

.. table::

   =========================  ==========================  =================  =============
   Ports                      Path                        Setup              Hold
   =========================  ==========================  =================  =============
   ``smp_data``,              model output to a           ``-start 2``       ``-start 1``
   ``smp_valid``,             ``clk_div2`` register       (16.666 ns)
   ``smp_fill``
   ``reg_ack``,               model output to a           ``-start 4``       ``-start 3``
   ``reg_rdata``              ``clk_div4`` register       (33.332 ns)
   ``reg_req``, ``reg_we``,   ``clk_div4`` register to    ``-end 4``         ``-end 3``
   ``reg_addr``,              model input                 (33.332 ns)
   ``reg_wdata``
   =========================  ==========================  =================  =============

In flat timing with the routed netlist, the block's own generated clocks
give these relations, and ``difrx_chip.sdc`` is not read. ``make chip-ports``
times a small chip (tests/cases/chip) in which the slow, typical and fast
models meet launch and capture registers on a chip divider of ``clk_core``,
and checks each port path's edge relation and slack. Without
``difrx_chip.sdc`` the same session fails on six paths with the wrong edge
relation (``make views-cases``).

6.3 Hand-off Constraints
------------------------

``func_<corner>.sdc``, ``shift_<corner>.sdc`` and ``capture_<corner>.sdc``
time the block alone, with
the routed netlist and the parasitics of the same corner. The port budgets of
the source constraints count from the clock's arrival at the register
nearest the mean arrival. In these files that arrival is resolved at the
file's corner: it is added to each input delay and taken from each output
delay, the late arrival for ``-max`` and the early one for ``-min``. Each file
lists its reference registers with their arrivals, holds only for its own
corner and this layout, and reads no other file. ``make views-sdc-check``
reads each with the netlist, requires every port to be constrained, and
compares every port's setup and hold slack with the source constraints
within 2 ps.

With the models, none of the block's constraints are read. The models carry
the port arcs and the clock tree arcs, and the chip adds ``difrx_chip.sdc``.
In flat timing with the netlist and each corner's parasitics read for the
instance (``read_spef -path``), the chip's own paths replace the port budgets,
so the ``set_input_delay`` and ``set_output_delay`` commands are not applied.
The rest of the file is applied for each instance, with the block's clock
names mapped to the chip's: the generated ``clk_div2`` and ``clk_div4`` on the
divider gates with the chip's ``clk_core`` as source, the case analysis on
``test_mode`` and ``scan_en``, and the bounds on the resets and on the
crossings between ``clk_mac`` and the core clocks.
