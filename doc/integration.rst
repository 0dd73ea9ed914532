=========================
DIFRX Integration Notes
=========================

1 Placement in the Chip
=======================

DIFRX is delivered as a hard block with its GDS, LEF, Liberty views of the
slow, typical and fast corners, routed netlist, SPEF and the constraints of
both modes. The modem carries two instances, one for each IF stream. Ports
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
shapes of each rail, in run signoff-3 (``make -k signoff``). The budget at
the block's pins is listed below.

.. table::

   ============================================  ================  ==========
   Item                                          Drop              Share
   ============================================  ================  ==========
   limit for each rail                           24 mV             2%
   block, from its TopMetal1 pins to the cells   0.75 mV           0.062%
   chip's grid, up to the block's pins           23.25 mV at most  1.938%
   ============================================  ================  ==========

The chip's grid must hold every TopMetal1 supply pin of the block within
23.25 mV of the supply. This share will change when the block's drop is
measured again.

1.2 Metal fill
--------------

The block is delivered without metal fill. The chip's fill and its density
check cover the block's area along with the rest of the chip.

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
no clock uncertainty, which the chip adds for its own clock. The figures come from
``make port-window`` on the routed layout that followed run signoff-3 (final
DEF with sha256 824de79d), with the slow corner's maximum and the fast
corner's minimum wire values.

.. table::

   ======  ===========  ============  ==============  =================
   Corner  Stable from  Stable until  Pin to          ``clk_core`` at
                                      register        the register
   ======  ===========  ============  ==============  =================
   slow    1.358 ns     1.751 ns      0.440 to 0.486  2.452 ns
   fast    0.563 ns     0.714 ns      0.165 to 0.191  0.987 ns
   ======  ===========  ============  ==============  =================

The window lies after the edge at the pin because the block's tree delays
``clk_core`` by more than the input path. Over both corners, ``div_sync``
must be stable from 0.563 ns to 1.751 ns after each ``clk_core`` edge at the
pin, and may change in the remaining 7.145 ns of the period. The timing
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

Both resets are asserted asynchronously and released inside the block
through synchronizers. Each must stay asserted for at least 16 ``clk_core``
cycles. Either reset clears the slot link on both sides. ``rst_mac_n`` alone
keeps the registers, counters, coefficients and loop state, and the stream
resumes with a new de-jitter wait.

5 Test
======

In scan shift, ``test_mode`` and ``scan_en`` are 1 and every flop is clocked
by ``scan_clk`` at 25 MHz. The 8 chains run from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. ``test_mode`` must be static in functional
operation.

The chains are listed below with their lengths, as stitched in the flow and
shifted in simulation in run signoff-3. Each chain lies in one tree of the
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
   4      scan_in[4]   scan_out[4]   457    clk_div4
   5      scan_in[5]   scan_out[5]   707    clk_div2
   6      scan_in[6]   scan_out[6]   837    clk_core
   7      scan_in[7]   scan_out[7]   838    clk_core
   =====  ===========  ============  =====  ======================

A full load takes 838 ``scan_clk`` cycles, 33.52 us at 25 MHz. In shift,
``scan_clk`` reaches its 5,940 sinks 2.879 to 3.527 ns after its pin at the
slow corner (``make clock-report-shift``, same layout as the divider sync
window).

6 Hand-off Files
================

The views of the routed block are built from the final layout with
``make views``. The files handed over are listed below.

.. table::

   ===============================  ==============================================
   File                             Contents
   ===============================  ==============================================
   ``difrx.gds``                    Layout, with the standard cells and SRAMs
   ``difrx.lef``                    Abstract, 2058.72 by 1840.86 um, with pins,
                                    obstructions on Metal1 to TopMetal1 and
                                    antenna data
   ``difrx_slow_1p08V_125C.lib``    Timing model, slow corner
   ``difrx_typ_1p20V_25C.lib``      Timing model, typical corner
   ``difrx_fast_1p32V_m40C.lib``    Timing model, fast corner
   ``difrx.v``                      Routed netlist
   ``difrx.spef``                   Parasitics of the routed netlist
   ``func.sdc``                     Constraints of the functional mode
   ``shift.sdc``                    Constraints of the scan shift mode
   ``clock_slow.rpt``               Measured insertion delay, skew, margins
                                    and latency differences, slow corner,
                                    judged
   ``clock_fast.rpt``               The same at the fast corner, not judged
   ===============================  ==============================================

The timing models describe the functional mode, with ``test_mode`` and
``scan_en`` held at 0, so these two ports and ``scan_clk`` have no arcs. Scan
shift is timed on the netlist and parasitics with ``shift.sdc``. Each model
gives the insertion delays of ``clk_core`` and ``clk_mac`` as clock tree
arcs. The models contain no derates and no input drivers, so the chip applies
its own to the block's instance as to any cell.

The sample port and the register port are clocked inside the block by
``clk_div2`` and ``clk_div4``, which a model cannot name. Their arcs are
referred to ``clk_core``, so the chip's timer gives these paths one
``clk_core`` period, where ``func.sdc`` allows two and four. The reset inputs
have setup arcs against ``clk_core`` and ``clk_mac`` in place of the 8 ns
bound of ``func.sdc``, because the models carry no path exceptions.

The parasitics come from one extraction at nominal wire values, and all three
timing models were written from them. Sign-off extracts the slow corner with
maximum and the fast corner with minimum wire values.
