==============================
Run release-1: release 1.0
==============================

``signoff run signoff/difrx.toml --release -j 8`` was run on commit 5de094f
in the clone of run signoff-4, whose layout it kept. The commit adds only
the records of signoff-4 to the one that run rebuilt (c3fc583), so ``make
gds views`` found every stage's inputs unchanged and rebuilt nothing. The
run took 18 min 40 s and ended::

   SIGNOFF PASS difrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report gives ``release: true`` and no check left out. The ``record``
check compared 18 figures with runs/signoff.csv as signoff-4 wrote it, and
all lay within their bounds. The slack, clock, drop, power and goal figures
equal those of signoff-4, listed in its record.

At a release of over 10,000 cells the sign-off command leaves out the
kit's extra DRC rules, which run signoff-4 ran on the same GDS with no
marker. As in signoff-4, density was not checked, the SRAMs are black boxes
in DRC and LVS, and the pending list is empty.
