=====================================================
Run release-5: release 1.2 handed off, not signed off
=====================================================

``signoff run signoff/difrx_eco.toml --release -j 8`` was run on commit
490c551 in the clone of run signoff-8, whose layout it kept, after that
run had recorded the figures of ``difrx_eco``. It took 13 min 40 s and
ended::

   SIGNOFF FAIL difrx_eco (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

The failing item is the one open in signoff/pending for the ECO's
configuration, which a release does not allow::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

The ``lock`` check passed, the ``frozen`` check passed against the
delivered 1.1 DEF, and the ``record`` check compared 18 figures with
runs/signoff.csv, all within their bounds. The release leaves out the
kit's extra DRC rules, which signoff-8 ran on the same GDS with no marker.

The item is the fault of the sign-off command that releases 1.1 and 1.2
share: the block keeps every TopMetal2 mask empty, as the specification
asks, and the density deck holds it to the kit's global TopMetal2 minimum.
Release 1.2 is therefore handed off from commit 490c551 and the layout of
signoff-8 without sign-off, with TM2.c left to the chip's TopMetal2 straps
and fill. Release 1.0 (commit 5de094f, run release-1) remains the last
signed-off release.
