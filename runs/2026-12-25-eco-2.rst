===================================================
Run eco-2: capture pass and spare cells for 1.1
===================================================

Release 1.1 is an ECO on the final database of release 1.0. The flow
rebuilds that database from the frozen scripts (``make final``), checks
that its DEF equals the released one (``make check-base``, sha256
8511b76d), and then runs three stages on it: a capture pass of the ECO
script (``make capture``), spare cells (``make spares``) and the delivered
layout (``make release``), which fill follows in the GDS alone. The figures
below come from ``make release`` and ``make capture-report`` on the scripts
of commit e0dcfcd, before it was committed, on a build whose 1.0 stages came
from the clean clone of run signoff-4. The rebuilt final DEF had
sha256 8511b76d, the released one.

Capture pass
============

The capture cycle of a scan pattern (``constraints/capture.sdc``) had been
timed in no mode. The capture pass read the final database with the slow
(maximum-RC) and fast (minimum-RC) parasitics and found nothing to repair,
so it wrote the database unchanged (build/flow/reports/eco_capture.rpt).

.. code-block:: text

   before
     setup slack, slow (ns)               15.537
     hold slack, fast (ns)                 0.109
     slew, capacitance, fanout misses          0

   nothing to repair: the database is written unchanged

The worst hold path of 0.109 ns runs from the input port ``s_axis_tvalid``
to ``u_ingress/word_valid``. The worst hold slack of each pair of trees at
the fast corner is listed below, from the layout with spare cells
(build/flow/reports/capture_fast.rpt). ``clk_mac`` exchanges no data with the
divided clocks.

.. table::

   ========  ========  =========  ==========================================
   From      To        Hold (ns)  Endpoint
   ========  ========  =========  ==========================================
   clk_core  clk_core  0.139      u_conceal/acc_q[15] (SCD)
   clk_core  clk_mac   0.139      u_ingress/u_return_sync/meta[0]
   clk_core  clk_div2  0.197      u_resampler/history[0][13]
   clk_core  clk_div4  0.182      u_regs/reg_rdata[5]
   clk_mac   clk_core  0.188      u_playout/packet_tsf[31]
   clk_mac   clk_mac   0.152      u_ingress/word_valid (SCD)
   clk_div2  clk_core  0.253      u_playout/u_sample_fifo/rd_ptr_wr[4]
   clk_div2  clk_div2  0.153      u_resampler/operand[1][18] (SCD)
   clk_div2  clk_div4  0.191      u_regs/coef_ack_seen
   clk_div4  clk_core  0.263      u_playout/delay_core[7]
   clk_div4  clk_mac   0.212      u_ingress/u_stream_id_sync/meta
   clk_div4  clk_div2  0.161      u_resampler/gain_reg[10]
   clk_div4  clk_div4  0.156      u_regs/loop_kp[4] (SCD)
   ========  ========  =========  ==========================================

The worst register-to-register path is a chain link inside the
``clk_core`` tree, from ``u_playout/u_sample_fifo/entry[5][23]`` to the scan
input of ``u_conceal/acc_q[15]``, at 0.139 ns. The worst path between two
functional trees, also 0.139 ns, runs from ``u_playout/return_toggle[0]``
on the ``clk_core`` tree to the first stage of the return synchronizer on
the ``clk_mac`` tree. There the ``clk_mac`` tree's root delay line
(0.292 ns in its sg13g2_dlygate4sd3_1) makes the capture clock 0.087 ns
later than the launch clock, and the hold is met by the flop's own
clock-to-output delay. The slow corner's worst hold is 0.415 ns, from
``clk_mac`` to ``clk_core``.

Spare cells
===========

flow/spare_cells.tcl places 75 clusters on a 180 um grid over the
standard-cell area, leaving out the grid points over a macro, its halo or a
placement blockage. Each spare takes the room of filler cells only, and no
placed cell moves. Every input is tied low through sg13g2_tielo cells of at
most 8 inputs each: the scan flop then sits in reset with its clock and scan
enable low, and every gate's output is fixed. Outputs are left open, and the
spare flops are on no chain and no clock tree. The counts are listed below
(build/flow/reports/spare_cells.rpt).

.. table::

   ========================  =====  ===========
   Kind                      Cells  Area (um2)
   ========================  =====  ===========
   inverter (inv_1)          150    816.5
   nand2                     150    1,088.6
   nor2                      150    1,088.6
   and-or (a21oi, a22oi)     150    1,496.9
   mux2                      75     1,360.8
   buffer (buf_2)            75     680.4
   scan flop (sdfrbp_1)      75     5,171.0
   spare cells               825    11,702.9
   tie cells (tielo)         300    2,177.3
   ========================  =====  ===========

The spares are 1.64% of the placed logic cells by count and 1.49% by area:
50,403 logic cells (786,234 um2) without them and 51,228 (797,937 um2) with
them, counting every standard cell with an input apart from fill, antenna
and tie cells. The synthesized netlist holds 44,672 cells and no spares,
since they are added to the layout. 1,398 filler cells were taken out and
877 put back around the spares. The 300 tie nets were routed with no router
violation and no antenna violation, and the router moved the wires of 160
other nets aside.

Frozen check
============

A sign-off run of the structural, layout and timing checks on this layout
(``signoff run signoff/difrx.toml --only frozen,structure,placement,
routing,grid,antenna,slack,clocks,electrical,constrained,exceptions,sdc,
crossings,corners,parasitics,equiv``, 3 min 25 s) passed all 16 checks. The
frozen check against the 1.0 DEF, keeping placement, pins and outline, gave
the figures below.

.. code-block:: text

   cells_added 1125   cells_removed 0   cells_resized 0   cells_moved 0
   nets_rerouted 460

The spares need no ``except`` entry: added cells are no change to
placement, pins or outline, and the check fails an ``except`` that matches
no change. Filler cells are not counted as removed. A copy of the DEF with
one cell shifted by one site failed the check (``fail placement: 1 changes:
_1390_``). The clock report of this layout equals that of release 1.0, and
the worst slacks of the functional mode are unchanged (setup 0.422 ns slow,
hold 0.094 ns fast).
