=====================================================
Run synth-2: release 2.0 with register clock gates
=====================================================

The RTL of commit 11b167e puts 98 register clock gates on the load
conditions of their banks and drops each gated bank's hold multiplexer.
Synthesis at 120 MHz, with the settings of the 2.0 base, gave 35,155 cells
and 5,924 registers against 44,631 cells and 5,924 registers of the base
(run flow-1, the same synthesis that sign-off counted as 44,622 cells in
signoff-11). The netlist holds 100 ``sg13g2_slgcp_1`` cells, the 98
register gates and the two divider gates, and equivalence with the RTL
was proved (``make equiv-synth``).

The cells of each unit are listed below (build/flow/synth/units.rpt). The
playout loses 6,216 cells, most of them the hold multiplexers of its
sixteen 64-bit slot times and of the packet and pair pipelines.

.. table::

   ==============  ===========  ===========  ===========  ============
   Unit            Base cells   2.0 cells    Gates        Area (um2)
   ==============  ===========  ===========  ===========  ============
   u_playout            15,289        9,073           60       200,675
   u_conceal            11,877       10,574            9       137,366
   u_resampler          10,257        9,090            8       164,860
   u_recovery            2,936        2,915            1        36,543
   u_rob                 1,804        1,807            5     1,244,632
   u_ingress             1,220          820            8        23,741
   u_regs                1,116          757            7        17,311
   u_clkrst                 31           31            2         1,016
   top level               101           88            0           760
   total                44,631       35,155          100     1,826,903
   ==============  ===========  ===========  ===========  ============

The synthesis estimate still meets 8.00 ns with 0.18 ns to spare, as at
the base. The latest path moved to the predictor's ``error_i`` into
``product[4]``, which stays on the free clock.

Pair registers on one gate
==========================

The sign-off command's ``rtl`` check of run signoff-12 stopped on the
reorder buffer's four pair registers, which are read by an index and were
written on four gated clocks::

   ERROR rtl          0 of 1 items passed, 127 s
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Its reader takes such an array for a memory with four write clocks and
cannot map it to flops. Commit 3190b51 gives the four registers one gate on
``capture_valid``, as the plan's change 3 had it. Synthesis then gave
35,113 cells, 5,924 registers and 97 gate cells, 95 of them register gates,
and the estimate of the gates 15.10 to 20.29 mW (``make power-plan-gates``).
No memory is left in the check's reading of the RTL.
