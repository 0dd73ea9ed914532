===================================================
Run bench-2: reset sweeps and the surviving mutants
===================================================

The testbench now resets the block at the minimum length of 16 ``clk_core``
cycles in every cycle of each transfer between clocks, starts it from random
register contents, and drives ``CNT_LATE`` into saturation. The bench, its
coverage and its mutants were run through the sign-off command
(``signoff run signoff/difrx.toml --only bench,coverage,mutants -j 4``) before
and after the change, on the frozen RTL. Every run ends in BENCH PASS.

The sign-off command takes at most twelve runs, and the bench already has
twelve, so design.json is unchanged. The resets run carries seven sweep
points, and the full sweep, the saturation run and the random starts run
outside CI through the make targets below. Each target runs the bench in the
simulator with one thread a run (tools/sim.mk).

.. table::

   ==========================  ===========================================
   Target                      Runs
   ==========================  ===========================================
   ``make -j4 reset-sweeps``   ``+test=reset_sweep +crossing=NAME`` for
                               each of the six crossings, 450 points
   ``make late-saturation``    ``+test=late_saturation``, 65,540 late
                               packets
   ``make -j4 random-start``   resets, workload and coef from four random
                               starts of the design
   ``make bench-cases``        two bad copies of the RTL that the new runs
                               must stop
   ==========================  ===========================================

The checks added to the bench are listed below.

.. table::

   =============================  =============================================
   Check                          Rule
   =============================  =============================================
   first register request         ``reg_ack`` comes on the fifth ``clk_div4``
                                  edge after ``rst_core_n`` is released or
                                  later, since the port runs from the third
                                  edge (specification, section 4.3), samples
                                  the request there and acknowledges at least
                                  two cycles later (Ports and Registers, 2.1)
   ready after release            ``s_axis_tready`` is high on the fourth
                                  ``clk_mac`` edge after both resets are
                                  released, three cycles of release and one
                                  for the port register
   rst_mac_n alone                settings, counters, ``LOOP_ERROR``,
                                  ``NCO_WORD`` with both loop gains set, and
                                  all 256 coefficient words are kept
   sweep point                    after the reset, a packet offered from the
                                  first ``clk_mac`` cycle is taken from its
                                  header, then 16 packets sent to all 16 slots
                                  are all accepted and their 4,000 outputs
                                  match the bench's resampler, with no
                                  prediction among them
   CNT_LATE saturation            the counter reads 65,000, 65,535 and 65,535
                                  after 65,000, 65,535 and 65,540 late packets
   =============================  =============================================

A sweep point asserts ``rst_core_n``, ``rst_mac_n`` or both just after one
edge of the crossing's window and holds them for 16 ``clk_core`` cycles. Each
window starts at a port event and covers the whole transfer. The windows are
listed below.

.. table::

   ==========  ==========================================  =========  ==========
   Crossing    Start of the window                         clk_mac    clk_core
                                                           edges      edges
   ==========  ==========================================  =========  ==========
   handover    last word of a packet, RUN set              17         17
   reject      last word of a packet, RUN clear            19         19
   return      ``reg_ack`` of the write that clears RUN    8          8
               with two slots held
   stream_id   ``reg_ack`` of a ``STREAM_ID`` write        7          7
   register    ``reg_req`` of a ``GAIN`` write             none       20
   coef        ``reg_req`` of a coefficient write          none       28
   ==========  ==========================================  =========  ==========

The handover window covers the 12 or more cycles in which ``s_axis_tready``
stays low for the acknowledge, as the ingress run reports ("140 handover waits
of at least 12 clk_mac cycles"). A register write is acknowledged 14
``clk_core`` cycles after its request and a coefficient write 22 cycles after,
as a print added to a scratch copy of the resets run showed.

The shortest legal late packet is a whole 263-word packet, since a shorter one
is malformed and never handed over, and each one waits about 10 ``clk_mac``
cycles for its acknowledge. A copy of the first packet sent to the next slot
is one period late. Sent in groups of 80 within the 204 us ``DELAY``, so that
the playout never leaves WAITING, 65,540 copies take 148 ms of simulated time.

Results
=======

The figures of the sign-off command before and after the change are listed
below. The run times are the sums over the twelve runs of the walltime that
each log reports, and the second run shared the machine at a load average of
12, so only the resets run is compared in simulated time.

.. table::

   ===================  ===========  ===========  ===============================
   Figure               Before       After        Source
   ===================  ===========  ===========  ===============================
   bench runs passing   12 of 12     12 of 12     bench check
   run time, 12 runs    6.5 s        10.9 s       run logs
   resets run           0.29 s,      2.07 s,      run logs
                        491 us       3 ms
   lines covered        98.2%        98.5%        coverage check, before from
                                                  bench-1
   branches covered     97.3%        97.5%        coverage check, before from
                                                  bench-1
   mutants, all         28 of 30     29 of 30     mutants check
   mutants, control     18 of 20     18 of 20     mutants check
   ===================  ===========  ===========  ===============================

The runs outside CI are listed below, with the wall time of each target on
the same loaded machine.

.. table::

   ==========================  ==============================  ============
   Target                      Result                          Wall time
   ==========================  ==============================  ============
   ``make -j3 reset-sweeps``   450 of 450 points pass          48 s
   ``make late-saturation``    BENCH PASS, CNT_LATE 65,535     111 s
   ``make -j2 random-start``   12 of 12 runs pass              28 s
   ``make bench-cases``        both bad inputs stopped         16 s
   ==========================  ==============================  ============

In the sign-off command's simulator build, run by hand, the saturation run
took 116 s of wall time for 148 ms of simulated time.

Surviving mutants
=================

The outcome for each of the four survivors of bench-1 is listed below.

.. table::

   ==========================================  ================================
   Mutant                                      Outcome
   ==========================================  ================================
   u_regs.request never reset (26)             caught by the first-request
                                               check in every run, first in
                                               test=divsync
   'counter[k] != 16'hFFFF' stuck at 1,        caught by
   drawn on CNT_LATE (93)                      ``+test=late_saturation``,
                                               outside CI
   u_playout.run_core never reset (105)        survives, no port behaviour
                                               differs (argued below)
   u_rob.u_ram5.a_men stuck at 1 (12)          survives, no port behaviour of
                                               a defined mode differs (argued
                                               below)
   ==========================================  ================================

Mutant 26 lets the request register take ``reg_req`` while the register port
is still in reset, so a request presented in the first cycle after release is
acknowledged on the fourth ``clk_div4`` edge instead of the fifth::

   BENCH FAIL: reg_ack for address 0x000 on clk_div4 edge 4 after rst_core_n was released, before the port can have sampled a request (at 358.319 ns)

Mutant 93 wraps the counter. Run from the sign-off command's mutant build
with ``+test=late_saturation +signoff_mutant=93``, it fails as it should::

   BENCH FAIL: CNT_LATE is 4 after 65540 late packets (at 147998938.139 ns)

Mutant 105 leaves ``run_core`` without its reset. That register takes RUN on
every ``clk_core`` edge, and every clock runs in reset (section 4.3), so it
equals RUN from the first edge of any reset on. After ``rst_core_n`` RUN is 0
on both sides. After ``rst_mac_n`` alone with RUN set, the playout leaves
STOPPED one ``clk_core`` cycle earlier. The only state that this cycle moves
is local time, which the playout compares only as a difference from the
first packet's arrival (section 6.3), and no handover can be decided within
the first seven cycles after release. A random start does not reach it
either, because the first edge in reset overwrites the register. The mutant
build passed ``+test=resets`` from random starts with seeds 2 and 3
(``+verilator+rand+reset+2``).

Mutant 12 holds the write port's memory enable of one two-port SRAM high.
The macro accesses its array only when the enable and a write or read enable
are high together. In ``func`` the enable equals the write enable of the
same port, and the port's read enable is tied low, so the mutant raises the
enable only in cycles with no access. It differs only with ``test_mode`` set,
where the specification keeps the memory enables low (section 5). Test mode
is defined only for scan shift (section 4.4), where the flops take scan data
and not the ingress's words, and a slot's words reach ``smp_data`` only after
the ingress has written all 256 of them again. A bench could see the mutant
only by sending packet words with ``test_mode`` set, which the RTL allows and
the chip does not, so no test was added.

Checks seen to fail
===================

Each new check was seen to fail once on a bad input, as listed below.

.. table::

   ======================  ===============================  =====================================
   Check                   Bad input                        Failure
   ======================  ===============================  =====================================
   first register request  mutant 26                        ``reg_ack for address 0x000 on
                                                            clk_div4 edge 4 after rst_core_n
                                                            was released``
   ready after release     the bench's bound set to the     ``s_axis_tready is not high on
                           second edge                      clk_mac edge 2 after the resets
                                                            were released``
   loop state kept         the recovery loop also reset by  ``LOOP_ERROR and NCO_WORD are
                           the slot link's reset            0x0016832c and 0x4105fad7 after
                                                            rst_mac_n alone, 0x0016832c and
                                                            0x4106e140 before``
   coefficients kept       the bench's expected word with   ``COEF[0] reads 0x00b20000 after
                           bit 0 inverted                   rst_mac_n alone``
   sweep point             tests/cases/resets/              ``output 144273 is a prediction,
                           owned_on_core_reset.patch        yet no slot was lost``, at the
                                                            first rst_mac_n point of the
                                                            handover crossing
   random start            tests/cases/resets/              ``CNT_ACCEPT is 59434, expected 48
                           counters_unreset.patch           at the end of the run``
   CNT_LATE saturation     mutant 93                        ``CNT_LATE is 4 after 65540 late
                                                            packets``
   ======================  ===============================  =====================================

The two patched copies are the cases of ``make bench-cases``. The ready, loop
and coefficient cases were edits of scratch copies and are not kept.

Not covered
===========

No sweep point failed, so there are no listed misses. Returns of a slot
after its last word is read are swept only through the returns that RUN
clearing and a rejected packet cause, because the playout's read point is not
visible at the ports. The window of each crossing was sized from the run
logs and not from the RTL's internal toggles, which the bench cannot reach.
Saturation of the counters other than ``CNT_MALFORMED`` and ``CNT_LATE`` is
not tested.
