=======================================================
Run release-7: release 2.1 handed off, not signed off
=======================================================

``signoff run signoff/difrx_eco.toml --release -j 8 --out
build/signoff/release-eco`` was run on commit b48aabd in the clone of run
signoff-14, whose layouts (2.0 final DEF sha256 119b6c59, ECO DEF
d42c37ea) it kept. It took 14 min 3 s and ended::

   SIGNOFF FAIL difrx_eco (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, levels, faults

The failing item is the one open in signoff/pending under the ECO's own
'tool:' row, which a release does not allow::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

Every other check passed at the release's bars. The frozen check held the
ECO to the 2.0 final DEF. The coverage and mutant checks count the
design's own bench alone at a release, which covered 98.8% of the lines
and 97.8% of the branches of the patched RTL and caught 90.0% of the all
draw and 95.0% of the control draw. The ``record`` check compared 18
figures with those recorded for ``difrx_eco``, all within their bounds.
The release leaves out the kit's extra DRC rules for a block of over
10,000 cells. ``lock`` had nothing to compare in the clone, and passes in
the checkout.

The item is the fault of the sign-off command that releases 1.1 to 2.0
share: the block keeps every TopMetal2 mask empty, as the specification
asks, and the density deck holds it to the kit's global TopMetal2 minimum.
Release 2.1 is therefore handed off from commit b48aabd and the layouts of
signoff-14 without sign-off, with TM2.c left to the chip's TopMetal2
straps and fill. Release 1.0 (commit 5de094f, run release-1) remains the
last signed-off release.

Later commits than b48aabd change records and documents and add a make
target for the README's picture, which at its size equals 2.0's. They
rebuild the same layouts.
