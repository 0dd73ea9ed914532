=========================================================
Run m4-synth-1: first synthesis and outline of difrx_m4
=========================================================

The derivative's RTL of commit 1ab88f7 (the block's units with the
reorder buffer of rtl/m4 and ``ID`` 0xD1F0_0300) was synthesized at 120 MHz
with the block's script and settings (``make m4-synth``). It gave 34,846
cells and 5,666 registers, against 35,113 cells and 5,924 registers of the
block. The cells of each unit are listed below (build/m4/flow/synth/units.rpt).

.. table::

   ==============  ===========  ===========  ============
   Unit            Block cells  Cells        Area (um2)
   ==============  ===========  ===========  ============
   u_conceal            10,535       10,650       138,414
   u_playout             9,080        9,145       200,755
   u_resampler           9,084        9,078       164,855
   u_recovery            2,924        2,896        36,477
   u_rob                 1,798        1,356     1,082,263
   u_ingress               816          825        23,752
   u_regs                  756          757        17,333
   u_clkrst                 31           31         1,016
   top level                89          108           998
   total                35,113       34,846     1,665,862
   ==============  ===========  ===========  ============

The buffer loses 442 cells and 258 registers: four capture banks of 32 bits
in place of eight, no pair stage, and four 10-bit write addresses in place
of four 9-bit ones. The rest differs by synthesis noise. The estimate's
worst slack, with ideal clocks and wires by fan-out, is -1.65 ns against
-1.75 ns for the block, before any repair, and the read multicycle path
of constraints/m4/func.sdc matched the four macros' ``B_CLK`` pins.

Outline
=======

The area is 559,701 um2 of cells and 1,106,161 um2 of macros, so 52%
utilization needs 3,203,581 um2 of core. The square root, 1,790 um, is
below the least width of 2,027.6 um that two macros, the coefficient macro
and the south pin room need, so the width is 2,028.00 um on the site grid
and the height 1,580.04 um (418 rows), aspect 1.28. The cell area lies
inside the window of 539,000 to 629,000 um2 in which that width keeps the
aspect and die limits (design review, I2). The floorplan stage reported::

   cell area                  559856.7 um2
   macro area                1106157.6 um2
   utilization                    52.0 %
   core width                  2028.00 um
   core height                 1580.04 um
   aspect ratio                  1.284
   die width                   2058.72 um
   die height                  1610.28 um

The die is 3,315,116 um2 against the limit of 3,450,000 um2 and the block's
3,789,815 um2. The outline was fixed in m4/outline.txt (commit d832e08).
