==========================================
Run loop-1: recovery-loop settling
==========================================

The ppm runs of bench-1 end with ``NCO_WORD`` at +186 and -208 ppm, far from
the sender. Their gains (``LOOP_KP`` = 0x0800, ``LOOP_KI`` = 0x2000) are not
at fault in the arithmetic, which the bench checks pair by pair, but in the
measurement. The read point moves once per output attempt, so the loop error
carries a sawtooth of one sample period (66,667 ps) peak to peak, and a
proportional gain of 8 LSB per ps passes it to the word as ±248 ppm. Those
gains also damp the loop at 1.45 with the slow pole at 0.982, and the 48
packets of a ppm run are far too few to settle. Note also that the bench runs
``clk_core`` at 8.333 ns, 40 ppm fast, so the word that matches the ppm
senders is +60 and -140 ppm there, not ±100.

The loop was derived in the specification, section 6.5.1 to 6.5.3, and the
gains ``LOOP_KP`` = 64 and ``LOOP_KI`` = 16 are recommended there. With them
the ripple falls to ±7.8 ppm, the damping is 1.01, and the transient is
derived to lie within 2.2 ppm of a 100 ppm step from packet 2,678, so the
word lies within the tolerance of ±10 ppm from about then. The RTL needs no
change for this. The ppm runs keep their gains, because they check the
filter's arithmetic and the pair forming, not settling.

1 Runs
======

Two settling cases were added to the vector generator. Each sends 3,600
packets from a sender 100 ppm fast (settle_fast) or slow (settle_slow)
against ``clk_core``, with packets 3,000 to 3,015 lost, and the
recommended gains. The commands are listed below.

.. table::

   ==============================  ====================================  =======
   Command                         Run                                   Time
   ==============================  ====================================  =======
   ``make vectors``                writes tb/vectors/settle_*, of which  26 s
                                   the schedule is in the bench's time
                                   base
   ``make loop-settling``          bit-exact model, both senders         26 s
   ``make loop-settling-rtl``      testbench runs ``+test=settle_fast``  77 s
                                   and ``+test=settle_slow`` in the
                                   simulator, two threads
   ==============================  ====================================  =======

The model run passes when every word from packet 3,000 on lies within
±10 ppm of the sender's rate and the mean loop error after the burst lies
within half a sample period. The testbench run checks every ``NCO_WORD``
against the filter applied to the RTL's own ``LOOP_ERROR``, checks that each
pair belongs to the same packet as the model's, applies the same settling
rule as the model run, compares the RTL's words with the model's, and checks
the counters at the end of the stream (3,584 accepted and 16 lost).

In Verilator the settle_fast run took 45 s (1.37 ms simulated per second)
and gave the same figures. Both runs together would exceed the sign-off
bench's 40 s, whose twelve runs are also its limit, so the settling runs
stay outside CI and the sign-off bench.

2 Results
=========

The words at every 250th packet are listed below, as ppm off
``NCO_NOMINAL`` from ``make loop-settling`` (model) and
``make loop-settling-rtl`` (RTL). The sender lies at +100.02 and -99.98 ppm,
since the timestamps step 17,066,667 ps and the sends 17,066,666.7 ps.

.. table::

   ======  ==========  ==========  ==========  ==========
   Packet  Fast model  Fast RTL    Slow model  Slow RTL
   ======  ==========  ==========  ==========  ==========
   250     +77.49      +92.49      -49.01      -33.91
   500     +108.56     +115.69     -96.87      -89.69
   750     +109.55     +112.79     -105.84     -102.62
   1000    +119.83     +105.87     -119.50     -117.86
   1250    +111.69     +112.70     -112.64     -111.72
   1500    +103.26     +104.04     -104.49     -119.34
   1750    +110.21     +111.11     -111.25     -110.51
   2000    +102.07     +102.98     -102.84     -102.05
   2250    +110.11     +95.74      -110.57     -109.43
   2500    +102.62     +103.87     -102.87     -101.59
   2750    +95.80      +97.00      -95.82      -110.10
   3016    +97.78      +99.16      -97.66      -96.35
   3250    +97.77      +99.19      -97.46      -96.09
   3500    +107.04     +108.57     -106.67     -105.22
   ======  ==========  ==========  ==========  ==========

Single rows can differ by about 15 ppm, which is one step of the sawtooth
through the proportional term (Kp x Ts = 15.5 ppm), where a pair falls on
the other side of an output attempt. The settling figures are listed below
against the derivation.

.. table::

   ==================================  ==========  ======  ======  ======  ======
   Figure                              Derived     Fast    Fast    Slow    Slow
                                                   model   RTL     model   RTL
   ==================================  ==========  ======  ======  ======  ======
   within ±10 ppm from packet          2,678       2,599   2,524   2,677   2,790
   largest offset after the burst      ±7.8 ppm    8.71    9.26    9.01    9.24
   (ppm)                               ripple
   mean loop error after the burst     +2,048      +9,862  +8,911  -8,243  -9,137
   (ps)
   largest loop error in acquisition   317         356     376     -353    -359
   (ns)
   ==================================  ==========  ======  ======  ======  ======

The derived packet counts from the first pair and the runs from the first
packet, three packets earlier. The offsets after the burst exceed the derived
ripple because the slow transient has not quite decayed and the integral
term ripples too. The mean error after the burst holds the rest of the
transient as well as the floor's bias of +2,048 ps, and stays well inside
half a sample period (33,333 ps). The acquisition errors of the runs
include the offset at the start, 133,279 ps in the model and 266,613 ps in
the RTL (section 4).

3 Loss burst
============

Packets 3,000 to 3,015 are not sent, so sixteen slots are concealed and no
pair is formed. The word holds, and the buffered time drifts by at most
16 x P x 10 ppm = 2.7 ns. The first pair after the burst (packet 3,016) gave
+97.78 and -97.66 ppm in the model with loop errors of +102 and +2,209 ps,
and +99.16 and -96.35 ppm in the RTL with +5,078 and +6,862 ps. No restart
was counted.

4 RTL against model
===================

The model's timeline is accurate to about a microsecond, and its first loop
error (133,279 ps) lies two sample periods below the RTL's (266,613 ps),
seen in both senders. That offset is a constant phase, which the loop
removes, and it makes the words differ by up to 31 ppm in the first few
hundred packets (packet 250 above). The words are therefore compared as
means over 64 pairs from packet 1,000 on, where the two agree within
1.36 ppm (fast) and 1.23 ppm (slow) against a limit of 2 ppm. The bench's
filter check found every ``NCO_WORD`` equal to the filter of the RTL's own
loop error, and every pair on the model's packet.

5 Checks on bad input
=====================

Each check failed once on a bad input, as listed below. The testbench cases
ran the RTL with vectors written to a scratch folder.

.. table::

   ==========================================  ==========================================
   Bad input                                   Failure
   ==========================================  ==========================================
   model, ``--kp 0x800 --ki 0x2000``           the word is not within 10 ppm of +100.02
                                               ppm from packet 3000 on (both senders),
                                               exit 1
   model, ``--ki 0``                           the mean loop error after the burst is
                                               +429053 ps, beyond 33333 ps, exit 1
   bench, settle_fast at 0x800 and 0x2000      NCO_WORD is not within 10 ppm of the
                                               sender from packet 3000 on (settled from
                                               packet 3600), and averages 46.45 ppm off
                                               the model's
   bench, settle_fast with every model word    NCO_WORD averages 4.36 ppm off the model's
   3 ppm high
   bench, settle_fast at ``LOOP_KI`` = 0       the mean loop error after the burst is
                                               beyond half a sample period (429,153 ps)
   ==========================================  ==========================================

Without the integral term the word still reaches the sender's rate, at a
loop error of Pε / a = 430 ns, which only the error check catches.

6 Not checked
=============

A sender at exactly the local rate, where the sawtooth stands still and the
integral's dead band of 4,096 ps shows, was not run. Network delay variation
was not modelled. The arrival times carry only the bench's own rounding to
``clk_mac`` edges. A variation larger than one sample period would need a
narrower loop than ``LOOP_KI`` = 1 can damp critically (specification,
section 6.5.2). The existing ppm runs were regenerated unchanged and passed
in the sign-off bench (``--only bench``).

7 Offset between Model and RTL
==============================

After release 1.0 the cause of the two-sample offset between the model's
and the RTL's loop errors was traced in scratch copies of the testbench and
the model, without changing a committed file. At the first pair (packet 3)
the RTL has pushed sample index i = 180 and the model i = 182, while f, the
NCO phase and Lp agree (16, 0 and 0). With the FIFO full, i - f counts the
samples drawn by the resampler, 164 in the RTL and 166 in the model, so the
loop errors differ by exactly 133,334 ps. The RTL draws its first sample 13
``clk_core`` cycles later than the model, as listed below.

.. table::

   =======  ==========================================================
   Cycles   Cause in the RTL
   =======  ==========================================================
   1        registered compare of the de-jitter wait in the playout
   7        reorder-buffer read and predictor issue ahead of the first
            push
   5        write pointer crossing into ``clk_div2`` and the
            resampler leaving its wait state after the fourth push
   =======  ==========================================================

The model pushes in the cycle in which it starts playing and attempts the
first output in the cycle in which the FIFO reaches four samples. It also
counts f at the attempt, where the RTL's write-side occupancy sees a pop
about 3 cycles later. Neither side breaks the specification, which gives no
bound on these latencies (sections 6.3 and 6.7) and does not say whether f
is the write side's or the read side's count (section 6.5). A scratch model
with the three RTL latencies gave the RTL's first loop error exactly and
brought the 64-pair means within 0.79 and 0.57 ppm of the RTL. The model
and the specification's text are left as released, and the bench keeps
comparing the words as averages.
