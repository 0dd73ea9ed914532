====================================================
Run loop-2: recovery-loop settling over start phases
====================================================

The settling figure of run loop-1 (10 ppm by packet 3,000, the RTL at
packet 2,790) came from one start phase of each sender and from a
derivation that began at zero loop error. The loop does not start there.
The read point stands still until the resampler's first output, which waits
for four samples in the FIFO, so the RTL's first loop error is about
+267 ns. At -100 ppm the decay of that offset adds to the tail of the rate
step's transient, which the linear loop puts at 1.68 ppm at packet 3,000.
With a ripple above the ±7.8 ppm of the proportional term, a slow sender's
word then has no margin at packet 3,000, and the settling point depends on
where the ripple's peaks fall, which is set by the start phase.

The requirements set no settling time, so the specification, section 6.5.3,
now states what the recommended gains give (within 3,300 packets), with the
start offset in its derivation. This run measured the gains on the bit-exact
model over start phases at both signs. No RTL, testbench or vector file was
changed.

1 Runs
======

``model/loop_settling.py`` gained the options below. Without them it runs
the bench's two settling cases as before.

.. table::

   ======================  ==================================================
   Option                  Effect
   ======================  ==================================================
   ``--phases N``          each sender from N start phases, every packet sent
                           k/N of a sample period later (k = 0 to N-1) with
                           its timestamp unchanged
   ``--start-lag S``       the model's first output attempt held back by S
                           sample periods
   ``--delay``             ``DELAY`` in us
   ``--burst``             first of the 16 lost packets
   ``--packets``           packets sent
   ``--settle-by``         packet from which every word must lie within
                           10 ppm
   ``--jobs``              worker processes, 1 to 4
   ======================  ==================================================

Start phase has the meaning of the vector generator's settling cases, the
sender's timestamps against the local clock at the first packet. The model
tells apart only the first packet's position within a ``clk_core`` cycle,
25 positions of a third of a nanosecond, and 72 phases cover every one of
them (25 distinct results per sender). The model's first loop error is
+133,294 ps, two sample periods below the RTL's (run loop-1, section 7).
``--start-lag 2`` gives +266,628 ps, the RTL's start offset.

Both sweeps ran with ``LOOP_KP`` 64, ``LOOP_KI`` 16, ``NCO_NOMINAL``
0x4000_0000, ``DELAY`` 60 us, 4,000 packets and packets 3,100 to 3,115
lost, each in about 6 minutes on four processes::

   python3 model/loop_settling.py --delay 60 --phases 72 --packets 4000 --burst 3100 --settle-by 3300 --start-lag 2 --jobs 4
   python3 model/loop_settling.py --delay 60 --phases 72 --packets 4000 --burst 3100 --settle-by 3300 --jobs 4

Both printed ``LOOP SETTLED``. ``make loop-settling`` gave its earlier
figures (packets 2,599 and 2,677, ``LOOP SETTLED``).

2 Results
=========

The range of the packet from which every word stayed within 10 ppm of the
sender is listed below, over the 72 phases of each sender, with the largest
offset after the burst and the range of the mean loop error after it.

.. table::

   =================  ==========  ==============  ==========  ==================
   Model              Sender      Settled from    After the   Mean error after
                      (ppm)       packet          burst       the burst (ps)
                                                  (ppm)
   =================  ==========  ==============  ==========  ==================
   RTL start offset   +100.02     2,405 to 2,525  8.93        +7,076 to +7,245
   RTL start offset   -99.98      2,716 to 2,867  9.77        -6,629 to -6,365
   as released        +100.02     2,522 to 2,603  9.05        +7,915 to +8,084
   as released        -99.98      2,673 to 2,792  9.64        -5,818 to -5,541
   =================  ==========  ==============  ==========  ==================

The worst phase at each sign is therefore packet 2,525 at +100 ppm and
packet 2,867 at -100 ppm with the RTL's start offset, which the README
gives. The slow sender settles last at both start offsets, and the larger
offset delays it by about 75 packets.

The linear loop of section 6.5.1, started at +266,667 ps, puts the
transient within 2.2 ppm from pair 2,504 at +100 ppm and 2,820 at -100 ppm,
and at 0.64 and 1.06 ppm at pair 3,300. The word less that transient, in
sixteen of the runs (both senders and both start offsets, four phases each,
from packet 1,500 on, leaving out the burst and the 14 packets after it),
lay within 8.35 ppm of the sender, so the ripple
exceeds the proportional term's ±7.76 ppm by up to 0.6 ppm. With that
ripple, a slow sender's word can leave the tolerance up to packet 3,032.
The specification's 3,300 packets leave room for a ripple of ±8.9 ppm.

3 Checks on bad input
=====================

The sweep's check failed on each bad input below.

.. table::

   ================================  ===================================================
   Bad input                         Failure
   ================================  ===================================================
   settling by packet 2,800          ``--phases 18 --start-lag 2 --settle-by 2800``:
                                     three of the 18 slow phases settled at packets
                                     2,828 to 2,831, exit 1
   the ppm runs' gains               ``--phases 4 --start-lag 2 --kp 0x800 --ki 0x2000
                                     --settle-by 3300``: no phase of either sender
                                     settled, words up to 407 ppm off after the burst,
                                     exit 1
   five worker processes             ``--jobs 5`` refused, exit 2
   ================================  ===================================================

4 Not run
=========

The RTL's settling runs (``make loop-settling-rtl``) were not run again.
Their vectors are unchanged, from one start phase with ``DELAY`` 40 us and
the burst at packet 3,000, and their figures in run loop-1 stand. The
RTL's words ripple a little more than the model's (run loop-1, 9.24 against
9.01 ppm after the burst at -100 ppm), so its settling points can lie later
than the model's, and the RTL has start phases that the model lacks (the
``clk_mac`` and divider phases against the first arrival). A sender at
exactly the local rate and network delay variation were not run.
