=====================================
Run fill-1: metal fill and density
=====================================

flow/fill.py fills the merged GDS in its own top cell, on the kit's filler
datatype: Activ, Metal1 to Metal5 and TopMetal1. It finds the kit's layers
by name in its layer map, the SRAMs as placed cells with the SRAM marker
and the standard cells by their outlines, works out the free area in
200 um tiles and fills it with squares and bars of the kit's fill sizes,
largest first, at the fill rules' spacings to every drawn shape. Fill keeps
out of the SRAMs, keeps Activ fill off the placed cells, and stays one fill
spacing inside the block's outline. GatPoly is not filled, since it stands
at 23.8% against a minimum of 15%, and nothing is drawn on TopMetal2. A last
pass drops shapes that come too close across a tile edge or miss the 5 nm
grid (156, 113, 20 and 6 on Metal2 to Metal5).

The figures below come from the fill of commit e039efd on the GDS of the
1.0 layout (build/flow/results/final.gds), measured with the kit's density
deck. To read every 800 um window, and not only the failing ones, the deck
was run once more with a copy of its rule values whose window minimum was
raised to 100%. The fill took 115 s on 4 threads, and the GDS grew from 66
to 125 MB. Global density and the lowest and highest window are listed in %.

.. table::

   =========  ==============  ===============  ===============  ===============
   Layer      Global before   Global after     Windows before   Windows after
   =========  ==============  ===============  ===============  ===============
   Activ      33.82           36.82            32.25 to 36.00   34.21 to 37.93
   GatPoly    23.78           23.78
   Metal1     25.92           47.41            21.16 to 28.52   45.38 to 51.65
   Metal2     17.21           43.09            9.68 to 21.91    33.10 to 48.92
   Metal3     19.88           45.33            11.76 to 25.17   35.21 to 50.10
   Metal4     19.44           48.50            10.21 to 24.80   39.60 to 50.95
   Metal5     12.57           42.77            10.44 to 14.01   37.30 to 50.38
   TopMetal1  10.32           35.73
   TopMetal2  0               0
   =========  ==============  ===============  ===============  ===============

The limits are 35 to 55% global and 25 to 65% in each window on Activ, 15%
global on GatPoly, 35 to 60% global and 25 to 75% in each window on Metal1
to Metal5, and 25 to 70% global on TopMetal1 and TopMetal2.

The sign-off command's drc check with ``density = true`` on this GDS ran
the main deck, the extra rules and the density rules in 29.8 min and
failed on one item alone::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

TM2.c is a rule of the whole chip. The specification gives TopMetal2 to the
chip, so the block can't meet it and stays open on it in signoff/pending
with a reason that starts with 'tool:'. The chip's TopMetal2 straps and
fill over the block must meet it. lvs passed on the filled GDS (11 of 11
items), and the TopMetal2 check found no shape on TopMetal2 or TopVia2.

The abstract of release 1.0 obstructed only 66 to 75% of Metal2 to Metal5,
and the fill takes the rest, so a chip router could have routed over the
block into the fill. flow/views.tcl now writes the abstract with every used
layer obstructed over the whole block.

The fill's effect on timing was not measured. Sign-off and the flow extract
from the DEF, which carries no fill. In a trial, 10,000 squares of 1 um were
added to the layout as a grounded special net on Metal3 over a 200 um
square, and OpenROAD's extraction of the whole block gave 370.76 pF of
total net capacitance against 371.47 pF without them, so it does not count
such shapes as added capacitance. No extractor on this machine that reads
the fill in the GDS was run on the block.
