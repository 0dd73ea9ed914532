==================================================
Run eco-4: first sign-off of the release 2.1 ECO
==================================================

``make eco-signoff-run`` ran signoff/difrx_eco.toml once in the working
build, on the ECO's layout of commit 0f195e6 (changed DEF sha256
d42c37ea), in 34 min 5 s at 8 threads. The ECO's layout,
views and synthesized patched RTL had been made with ``make eco-layout
eco-views eco-synth`` the hour before, and ``make eco-equiv
eco-equiv-cases eco-compare eco-compare-cases eco-checks`` passed on it.

The run ended in SIGNOFF FAIL with 29 checks passed, ``drc`` open on TM2.c
alone under the ECO's own 'tool:' row, and ``record`` failed::

   OPEN  drc          3 of 4 items passed, 1922 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for difrx_eco: run once with --record, and commit it
   SIGNOFF FAIL difrx_eco (not signed off): 29 passed; failed: record; open: drc

``frozen`` passed its nine items against the 2.0 final DEF (base layers,
pins, outline, and wires from Via4 up), ``equiv`` and ``rtl`` proved the
changed netlist against the patched RTL (319 of 20,491 points of ``rtl``
rest on random cycles, as in 2.0), and every other density rule passed
with the fill taken off ``scan_clock_west11461``. Its figures equal those
of 2.0 (run signoff-13) but for the synthesized cells of the patched RTL
(35,105 against 35,104) and 10 um of wire::

   power_mw=21.996 setup_slack_ns=0.63056 hold_slack_ns=0.077861 synth_cells=35105
   wire_length_um=2.3194e+06 die_area_um2=3.7898e+06 bench_output_msps=15.001

Fix
===

The figures were written to runs/signoff.csv with ``signoff run
signoff/difrx_eco.toml --record`` on the checks that give them (bench,
size, placement, routing, power, slack, exceptions, corners, and then
constrained for ``timed_endpoints``), in the working build, and committed
(66c20b7). The whole sign-off of release 2.1 from a clean clone is run
signoff-14.
