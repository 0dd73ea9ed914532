=======================================================================
Run signoff-12: first whole sign-off of release 2.0, rtl check stopped
=======================================================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of
commit 7bbb169 (98 register clock gates, build 7 of run flow-2) with an
empty build folder and an empty HOME. It took 57 min 31 s and ended::

   SIGNOFF FAIL difrx (not signed off): 27 passed; failed: rtl; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The ``drc`` item open under its 'tool:' row is TM2.c, as in every run
since fill-2. The ``rtl`` check, which proves the next state of every
register of the routed netlist against the RTL, could not read the RTL::

   ERROR rtl          0 of 1 items passed, 127 s
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Its reader took the reorder buffer's four pair registers, which have no
reset, are read by an index and were written on four gated clocks, for a
memory with four write clocks (``Not mapping memory \\u_rob.pair_data ...
write clock 1 is incompatible with other clocks``). Commit 3190b51 gives
the four registers one gate on ``capture_valid``, after which no memory is
left in the check's reading and the mutant check could also set aside the
survivors that change only a RAM's idle pins (``make ci-function``, the
same draw: 29 of 30 and 19 of 20, and 90% and 95% by the design's own
bench).

Of the project's own checks, ``make metal-eco-cases`` failed, because the
test change still named nets of the 2.0 base's layout and its Metal5 case
passed on the new one::

   build/metal-eco-cases/bad/metal5_net.log: the bad input passed

Commit 93bb18c made the three change lists again for the new layout, and
the cases then passed on a copy of the same build. Every other own check
passed.

The figures of the run are listed below. Power is 22.247 mW against
43.79 mW for the 2.0 base (signoff-11), below the goal of 35.0 mW, which
the ``goals`` check passed.

.. table::

   ==============================  ============  =============
   Figure                          signoff-11    signoff-12
   ==============================  ============  =============
   setup slack, worst, slow        0.381 ns      0.667 ns
   hold slack, worst, fast         0.073 ns      0.052 ns
   power                           43.79 mW      22.247 mW
   internal, switching             33.14, 10.64  15.17, 7.06
   clock, sequential               11.49, 25.33  6.10, 9.46
   combinational, macro            5.64, 1.33    5.36, 1.32
   static drop                     0.044%        0.047%
   synthesized cells               44,622        35,146
   lines and branches covered      98.7%, 97.9%  98.8%, 97.8%
   ==============================  ============  =============
