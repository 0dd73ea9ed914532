===========================================
Run signoff-5: whole sign-off of 1.1, OPEN
===========================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit 5dad5de, with an empty build folder and an empty home folder. It
rebuilt release 1.0 from synthesis to its final layout, whose DEF equalled
the released one (sha256 8511b76d, ``make check-base``), ran the ECO stages
of release 1.1 (capture pass, spare cells, delivered layout, fill), the
hand-off views and the project's own checks, and then the whole sign-off on
8 cores, in 47 min 0 s. The sign-off command ended::

   SIGNOFF OPEN difrx (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The one open item is the kit's global TopMetal2 density rule, listed in
signoff/pending with a 'tool:' reason::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

A first run of the same flow (signoff-5a) on commit 3eec533, before the
pending row and the abstract's full obstruction were committed, gave the same figures and
ended in SIGNOFF FAIL on this item alone (29 checks passed, 51 min 12 s).
It showed that no rule but TM2.c fails on the delivered GDS with spare
cells and fill, and the row was added.

Timing
======

The slack of each mode and corner is listed below, in ns.

.. table::

   =======  ===============  ======  =====
   Mode     Corner           Setup   Hold
   =======  ===============  ======  =====
   func     slow_1p08V_125C  0.422   0.285
   func     typ_1p20V_25C    1.748   0.167
   func     fast_1p32V_m40C  2.456   0.094
   shift    slow_1p08V_125C  15.485  0.393
   shift    typ_1p20V_25C    18.729  0.217
   shift    fast_1p32V_m40C  20.564  0.122
   capture  slow_1p08V_125C  15.485  0.393
   capture  typ_1p20V_25C    18.729  0.217
   capture  fast_1p32V_m40C  20.564  0.122
   =======  ===============  ======  =====

The functional figures equal those of release 1.0 (run signoff-4), since the
spare cells and their ties touch no functional path. Shift and capture have
the same worst paths: setup is the 40 ns bound on ``rst_core_n`` into the
playout's event counters, and hold is the input ``s_axis_tvalid`` into
``u_ingress/word_valid``, which both modes time because the flop's
functional and scan inputs are timed in every mode. Shift setup moved from
15.488 to 15.485 ns with the wires that the spare cells' ties displaced.

The worst capture paths between registers, at the fast corner with
minimum RC, are listed below (``make capture-report``,
build/flow/reports/capture_fast.rpt)::

   from      to          sinks       hold  endpoint
   clk_core  clk_core     4195      0.139  u_conceal/acc_q[15]$_DFFE_PP_/SCD
   clk_core  clk_mac       580      0.139  u_ingress/u_return_sync/meta[0]$_DFF_PP0_/D
   clk_mac   clk_core     4195      0.188  u_playout/packet_tsf[31]$_DFFE_PP0P_/D
   clk_div4  clk_div2      708      0.161  u_resampler/gain_reg[10]$_DFF_PP0_/D

The worst register-to-register capture path is a chain link inside the
``clk_core`` tree, and the worst between two functional trees runs from
``u_playout/return_toggle[0]`` (``clk_core`` tree) to the first stage of
the ingress's return synchronizer (``clk_mac`` tree), both at 0.139 ns. Run
record eco-2 gives every pair of trees and the path in full.

Clocks
======

The clock report on the delivered layout, at the slow corner with the
maximum-RC parasitics of the views, is unchanged from release 1.0
(build/flow/reports/clock_slow.rpt)::

   clock       sinks   min_ns   max_ns  mean_ns  skew_ns  slew_ns      target_ns result
   clk_core     4195    2.423    2.585    2.520    0.163    0.099        2.2-2.7   pass
   clk_mac       580    2.352    2.581    2.544    0.229    0.086        2.2-2.7   pass
   clk_div2      708    2.661    2.782    2.755    0.120    0.086        2.5-3.0   pass
   clk_div4      457    2.689    2.795    2.775    0.105    0.080        2.5-3.0   pass

The widest latency difference between ``clk_core`` and a divided clock at
registers that exchange data is 0.327 ns (``clk_core`` to ``clk_div2``).

Spare Cells, Frozen Check and Density
=====================================

The frozen check against the final DEF of release 1.0, keeping placement,
pins and outline, passed with these figures::

   cells_added 1125   cells_removed 0   cells_resized 0   cells_moved 0
   nets_rerouted 460

The 1,125 added cells are the 825 spare cells (11,703 um2) and their 300 tie
cells (2,177 um2), in 75 clusters (run record eco-2). The synthesized
netlist holds 44,672 cells without spares, and the placed layout 55,628
cells with them against 54,503 in release 1.0.

The density rules ran on the delivered GDS in the drc check. Global
densities are listed below in %, from the check's density log.

.. table::

   =========  =======  ============
   Layer      Density  Limits
   =========  =======  ============
   Activ      36.87    35 to 55
   GatPoly    23.70    15 or more
   Metal1     47.33    35 to 60
   Metal2     42.99    35 to 60
   Metal3     45.29    35 to 60
   Metal4     48.49    35 to 60
   Metal5     42.77    35 to 60
   TopMetal1  35.73    25 to 70
   TopMetal2  0.00     25 to 70
   =========  =======  ============

No window rule of Activ or Metal1 to Metal5 failed. The main deck and the
extra rules found no marker, and the drc check took 30.7 min.

Other Figures
=============

The other figures of the run are listed below.

.. table::

   ==========================  ==============================
   Figure                      Value
   ==========================  ==============================
   synthesized cells           44,672 (41,328 logic)
   placed cells                55,628
   utilization                 56.77%, ceiling 65%
   power on the workload       44.2 mW (clock 11.8 mW)
   static drop                 0.061% (0.735 mV)
   router violations           0
   DRC                         1 marker (TM2.c, listed)
   LVS                         11 of 11 items
   clock-pin slew, typical     61 ps
   lines, branches covered     98.5%, 97.5%
   mutants caught              96.7% (90.0% in control logic)
   output rate                 15.0006 Msps
   ==========================  ==============================

The project's own checks in the same run all passed: the release 1.0 base
check, the clock report, the utilization and TopMetal2 checks, the scan
shift simulation of all 8 chains on the delivered netlist, the four-state
simulations of the RTL and of the delivered netlist, the reset sweeps, the
CNT_LATE saturation run, the random-start runs, the latency runs of every
bench test (predictor at most 8 ``clk_core`` cycles in every run, recovery
at most 5 ``clk_div4`` cycles in ppm_fast, ppm_slow and resets), the
recovery loop's settling on the model and the RTL, and the capture report.
Each check with a bad input (``make layout-cases``, ``make bench-cases``,
``make scan-shift-cases``, ``make four-state-cases``) stopped it in the same
run, among them a DEF with one cell moved, which the base check refused.

What this run does not show is listed here. TM2.c is open, as above. The
fill's effect on timing was not measured (run record fill-1). The static
drop is taken with ideal supplies at the block's TopMetal1 pins. The SRAMs
are black boxes in DRC and LVS. The equivalence and rtl checks compare
functional mode only, and the capture and shift modes are proved by no
equivalence check. The hand-off views were built in this run, and their
checks (make views-check, make views-cases) passed on the same layout in the
working build, not in this run.
