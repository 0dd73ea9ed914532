=======================================================
Run release-6: release 2.0 handed off, not signed off
=======================================================

``signoff run signoff/difrx.toml --release -j 8 --out build/signoff/release``
was run on commit 28cd2bc in the clone of run signoff-13, whose layout
(final DEF sha256 119b6c59) it kept, after that run had recorded its
figures in runs/signoff.csv. It took 14 min 58 s and ended::

   SIGNOFF FAIL difrx (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The failing item is the one open in signoff/pending, which a release does
not allow::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

Every other check passed at the release's bars. The coverage and mutant
checks count the design's own bench alone at a release, which covered
98.8% of the lines and 97.8% of the branches and caught 90.0% of the all
draw and 95.0% of the control draw. The ``record`` check compared 18
figures with those that signoff-13 wrote, all within their bounds. The
release leaves out the kit's extra DRC rules for a block of over 10,000
cells, which signoff-13 ran on the same GDS with no marker.

The item is the fault of the sign-off command that releases 1.1, 1.2 and
2.0 share: the block keeps every TopMetal2 mask empty, as the
specification asks, and the density deck holds it to the kit's global
TopMetal2 minimum. Release 2.0 is therefore handed off from commit 28cd2bc
and the layout of signoff-13 without sign-off, with TM2.c left to the
chip's TopMetal2 straps and fill. Release 1.0 (commit 5de094f, run
release-1) remains the last signed-off release.

The metal-fix method's test change, which failed in signoff-13 because it
named a clock net of an earlier build, was made again for this layout in
commit b0cddeb, and ``make metal-eco-cases`` then passed on a copy of the
same build in 11 min 36 s::

   metal eco cases: the test change passed, and every bad input was stopped for its own reason

Later commits change records, documents, the metal-fix test change and
the floorplan check's utilization rule, and rebuild the same layout.
