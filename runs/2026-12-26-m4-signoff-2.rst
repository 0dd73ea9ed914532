===================================================================
Run m4-signoff-2: sign-off of the second layout, figures renewed
===================================================================

The sign-off command's ``record`` check holds each run's main figures
within 2% of runs/signoff.csv, and the second layout (run m4-cts-2) moved
hold at the fast corner from 0.080 to 0.063 ns. Its figures were therefore
recorded again before the clean-clone run, with ``signoff run
signoff/difrx_m4.toml -D layout=FOLDER --record`` on the layout that
m4-cts-2 built in a folder of its own (final DEF e38c57d2), at commit
6ac1b02, in 25 min 47 s at 8 threads::

   SIGNOFF OPEN difrx_m4 (not signed off): 28 passed; open: drc

drc was open on TM2.c alone, under the row of signoff/pending. The figures
that changed are listed below (commit b49e329).

.. table::

   ================  ==============  ==============
   Figure            m4-signoff-1    m4-signoff-2
   ================  ==============  ==============
   hold_slack_ns     0.080389        0.06263
   setup_slack_ns    0.534371        0.544803
   power_mw          20.6447         20.6497
   cell_area_um2     736,189         736,022
   wire_length_um    2,105,310       2,104,410
   ================  ==============  ==============

``setup_slack_ns`` is the worst of setup and recovery, a recovery path
from ``rst_core_n``. Every other check gave the figures of m4-signoff-1
within their last digit: static drop 0.045% (VDD) and 0.035% (VSS),
coverage 98.8% and 97.8%, mutants 30 of 30 and 19 of 20, LVS clean.
