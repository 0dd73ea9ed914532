====================================
Run release-2: release 1.1, FAIL
====================================

``signoff run signoff/difrx.toml --release -j 8`` was run on commit
5e652c8 in the clone of run signoff-5, whose layout it kept. The commit
adds only records, the README and its picture to the one that run rebuilt
(5dad5de), and ``make gds views`` rebuilt nothing that the run reads, only
the build's own picture. The run took 14 min 22 s and ended::

   SIGNOFF FAIL difrx (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

The only failing item is the one open in signoff/pending, which a release
does not allow::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

Its report gives ``release: true`` and no check left out. The ``record``
check compared 18 figures with runs/signoff.csv as signoff-5 wrote it, and
all lay within their bounds. At a release of over 10,000 cells the command
leaves out the kit's extra DRC rules, which run signoff-5 ran on the same
layout with no marker.

Release 1.1 is therefore not declared. The block is delivered from the
layout of signoff-5 with the open item stated in the README and the
integration notes, and release 1.0 (commit 5de094f, run release-1) remains
the last signed-off release.
