====================================
Run route-3: final layout of pass 1
====================================

The whole flow was run from synthesis on the current RTL to the GDS in
1 min 19 s of layout time on 8 threads. The delay lines aim at 2.75 ns for
clk_core and 2.66 ns for clk_mac on placement estimates, with the divided
clocks 0.33 ns after clk_core, and hold is repaired with a margin of
0.15 ns in the functional mode and 0.10 ns in the shift mode.

The stages, their run times, instance counts (without fill) and design
area (cells and macros) are listed below.

.. table::

   ==============  ======  ==========  ===========  =============================
   Stage           Time    Instances   Area (um2)   Setup WNS, slow (ns)
   ==============  ======  ==========  ===========  =============================
   placement       7 s     51,738      2,035,255    0.777 (clk_core)
   scan stitching  2 s     51,936      2,036,761    0.753 (clk_core)
   clock tree      12 s    52,951      2,055,424    -0.551 (ideal port budgets)
   post-CTS        12 s    53,277      2,059,899    -0.664 (reset recovery)
   global route    8 s     53,686      2,063,647    0.519 (path delay)
   shift hold      2 s     53,906      2,065,823    21.050 (scan_clk)
   detailed route  8 s     53,968      2,066,019
   final           7 s     53,968      2,066,019    0.354 (path delay)
   ==============  ======  ==========  ===========  =============================

Post-CTS repair left four reset recovery ends and two reset paths under
their 8.0 ns bound on placement estimates, and took its own setup steps
back (RSZ-9930). On global routes these ends met by 0.52 ns or more without
further steps. Global routing ended without overflow (tightest gcell 88 %),
detailed routing with no violation, and check_drc and check_antennas found
none.

The slack per clock on the extracted routes is listed below (TNS 0 on
every line).

.. table::

   ============  ===========  ==========  ===========  ==========
   Group         Setup slow   Hold slow   Setup fast   Hold fast
   ============  ===========  ==========  ===========  ==========
   clk_core      0.708        0.334       3.305        0.118
   clk_div2      2.283        0.397       3.089        0.157
   clk_div4      1.675        0.444       2.598        0.157
   clk_mac       2.629        0.235       3.529        0.075
   asynchronous  0.584        0.896       2.481        0.338
   ============  ===========  ==========  ===========  ==========

The clock report passed on the extracted routes at the slow corner, as
listed below.

.. table::

   ========  ===============  ========  ===========  ==================
   Clock     Insertion (ns)   Skew      Mean (ns)    Worst pair to core
   ========  ===============  ========  ===========  ==================
   clk_core  2.400 to 2.575   0.176     2.502
   clk_mac   2.370 to 2.613   0.243     2.570
   clk_div2  2.528 to 2.767   0.239     2.742        0.331 ns
   clk_div4  2.672 to 2.791   0.119     2.768        0.325 ns
   ========  ===============  ========  ===========  ==================

A hold margin of 0.20 ns was tried on the same netlist. It put in 2,928
hold cells after the tree against 326, and the fast corner's worst hold
moved from 0.075 ns to 0.096 ns (2,087,583 um2 against 2,066,019 um2), so
the margin stays at 0.15 ns. The SRAM pins keep 0.1 ns or more at the fast
corner. The two ends under 0.1 ns are ingress input ports
(s_axis_tdata[16] at 0.075 ns).

The sign-off groups slack and electrical passed on this layout: worst setup
0.246 ns (func, slow, scan_in[2] to a clk_mac scan input), worst hold
0.070 ns.
