==============================================
Run m4-views-1: hand-off views of difrx_m4
==============================================

The hand-off views of the derivative's second layout (final DEF e38c57d2,
run m4-cts-2) were written and checked with ``make m4-views
m4-views-check`` in 3 min 10 s: the GDS, the LEF, Liberty and SPEF of the
slow, typical and fast corners, the routed netlist, the stand-alone
constraints of each mode at each corner, the chip constraints, the
spare-cell list, the scan chain table and the clock reports. Each Liberty
view was written in a session of its own corner.

Each model's port arcs agree with the routed netlist timed with the same
corner's parasitics to 0.010 ns at every corner, every stand-alone
constraint file reads alone and leaves no port unconstrained, with its 334
port slacks within 0.002 ns of the source constraints, and the chip
constraints time every port path at its edge relation::

   model arcs at slow_1p08V_125C: every figure within 0.010 ns
   model arcs at typ_1p20V_25C: every figure within 0.010 ns
   model arcs at fast_1p32V_m40C: every figure within 0.010 ns
   chip ports: every port path is timed at its edge relation

The footprint written from the LEF equals the derivative's footprint
record (doc/footprint/difrx_m4.txt, from the first layout), since the
clock-tree change of m4-cts-2 moved no pin (``make m4-check-footprint``).
The views are named after the top module (difrx.lef, difrx.v and so on)
and lie in build/m4/views, apart from the block's.
