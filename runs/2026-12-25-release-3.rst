====================================
Run release-3: release 1.1, FAIL
====================================

``signoff run signoff/difrx.toml --release -j 8`` was run on commit
ffa0511 in the clone of run signoff-6, whose layout it kept. The commit
adds only records and documents to the one that run rebuilt (8b5b933). The
run took 14 min 31 s and ended::

   SIGNOFF FAIL difrx (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

The only failing item is the one open in signoff/pending, which a release
does not allow::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

The ``lock`` check passed, and the ``record`` check compared 18 figures
with runs/signoff.csv, all within their bounds. At a release of over 10,000
cells the command leaves out the kit's extra DRC rules, which run signoff-6
ran on the same GDS with no marker. Every other density rule passed on the
new fill, as in signoff-6.

Release 1.1 is therefore not declared, as after run release-2. The block is
delivered from the layout of signoff-6 with the open item stated in the
README and the integration notes, and release 1.0 (commit 5de094f, run
release-1) remains the last signed-off release.
