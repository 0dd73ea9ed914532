=========================================
Run signoff-3: whole sign-off, PASS
=========================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit 705a73e, with an empty build folder. It rebuilt the block from
synthesis to GDS and the hand-off views, ran the project's own checks and
then the whole sign-off on 8 cores. The sign-off command took 45 min 16 s
and ended::

   SIGNOFF PASS difrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``record`` check was not applicable because the run wrote
runs/signoff.csv, which is committed with this record. Between signoff-1 and
this run, a second whole run (signoff-2, on the layout with the scan ports
retimed) passed every check but ``mutants`` and ``gatesim``, which failed on
ppm_slow because its vectors and the testbench were changed while it ran. It
was stopped during DRC and is not used for any figure.

The slack of each mode and corner is listed below, in ns.

.. table::

   =====  ===============  ======  =====
   Mode   Corner           Setup   Hold
   =====  ===============  ======  =====
   func   slow_1p08V_125C  0.314   0.253
   func   typ_1p20V_25C    1.682   0.114
   func   fast_1p32V_m40C  2.416   0.043
   shift  slow_1p08V_125C  15.402  0.383
   shift  typ_1p20V_25C    18.673  0.199
   shift  fast_1p32V_m40C  20.524  0.085
   =====  ===============  ======  =====

The worst setup path at the slow corner is a reset recovery from
u_clkrst/u_core_rst_sync to the playout's counters. The other figures of
the run are listed below.

.. table::

   ==========================  ==============================
   Figure                      Value
   ==========================  ==============================
   synthesized cells           44,672 (41,328 logic)
   placed cells                54,490
   utilization                 56.4%
   power on the workload       44.2 mW (clock 11.8 mW)
   static drop                 0.062% (0.75 mV)
   router violations, DRC      0, 0 (main and extra rules)
   LVS                         11 of 11 items
   mean clock arrival, slow    clk_core 2.477, clk_mac 2.526,
                               clk_div2 2.701, clk_div4 2.720 ns
   clock-pin slew, typical     61 ps
   lines, branches covered     98.2%, 97.3%
   mutants caught              93.3% (90.0% in control logic)
   output rate                 15.0006 Msps
   ==========================  ==============================

The project's own checks in the same run all passed. The clock report on
the extracted routes at the slow corner is excerpted below::

   clock       sinks   min_ns   max_ns  mean_ns  skew_ns  target_ns result
   clk_core     4195    2.405    2.565    2.507    0.161    2.2-2.7   pass
   clk_mac       580    2.374    2.611    2.571    0.236    2.2-2.7   pass
   clk_div2      708    2.528    2.771    2.744    0.243    2.5-3.0   pass
   clk_div4      457    2.673    2.795    2.771    0.122    2.5-3.0   pass

   crossing              pairs  difference_ns result
   clk_core>clk_div2       970          0.327   pass
   clk_div2>clk_core        35          0.288   pass
   clk_core>clk_div4       351          0.295   pass
   clk_div4>clk_core        13          0.321   pass

The scan shift simulation passed all 8 chains (837, 837, 572, 838, 457,
707, 837 and 838 flops), the four-state simulations of the RTL and of the
routed netlist found no unknown control output, utilization was 56.39%
against its 65% ceiling, and the GDS has no TopMetal2 shape. Each of these
checks also failed on its bad input in the same run.

What this run does not show is listed here. The static drop is taken with
ideal supplies at the 27 TopMetal1 pin shapes of each rail, so it leaves out
the chip's own grid above the block. Density rules were not checked, and no
metal fill is drawn. The SRAMs are black boxes in DRC and LVS. The
equivalence and rtl checks compare functional mode only, and 320 of 20,488
compare points of rtl rest on 20,000 random cycles. The clk_div2 tree's
earliest sink, the coefficient SRAM's clock pin, lies 28 ps inside its
window. The fast-corner clock report reads 1.04 to 1.20 ns, which the
targets do not judge.
