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
by ``scan_clk`` (25 MHz). The 8 chains run from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. ``test_mode`` must be static in functional
operation.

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
   ``clock_slow.rpt``               Measured clock insertion delay and skew,
                                    slow corner
   ``clock_fast.rpt``               The same at the fast corner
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
