=====================================
Run synth-1: first synthesis, sizing
=====================================

The first synthesis of the whole RTL at 120 MHz (slow corner, registers
kept, same polarity) was run with ``TAPS_PER_CYCLE`` = 2 to set the sizing
parameter. It gave 44,692 cells against the planned 32,000, so the
parameter stays at 2 and the planned size is corrected to the synthesized
count. A trial synthesis of the resampler alone at 4 taps a cycle gave
14,430 cells against 9,592 at 2, which moves the block further from the
plan, and the predictor is built for 2 only.

The cells of each unit are listed below (build/flow/synth/units.rpt).

.. table::

   ==============  ======  ===========
   Unit            Cells   Area (um2)
   ==============  ======  ===========
   u_playout       15,230      253,175
   u_conceal       12,022      149,188
   u_resampler     10,259      175,384
   u_recovery       2,910       36,821
   u_rob            1,796    1,244,414
   u_ingress        1,220       27,105
   u_regs           1,111       20,100
   u_clkrst            31        1,016
   top level          113        1,020
   total           44,692    1,908,222
   ==============  ======  ===========

The ROB's area includes its eight SRAMs (1,205,201 um2), and the
coefficient SRAM (49,489 um2) is in the resampler's. The synthesized
netlist holds 5,923 flops. The playout's 16 slot times of 64 bits are
about a third of its cells, and it keeps one arrival time in place of
sixteen. The locked cell ceiling of 64,000 leaves room for the tree, hold
repair and scan.

The core was sized from this area at 52% utilization of cells and macros:
2028.00 by 1810.62 um (aspect ratio 1.12), die 2058.72 by 1840.86 um.
