==============================================
DIFRX Digitized-IF Packet Receiver
==============================================

1 Description
=============

DIFRX receives one digitized-IF stream as DIFI (VITA 49.2) signal data
packets from an Ethernet MAC, puts the packets back in order, conceals lost
ones, recovers the sender's sample clock and delivers complex samples at
15 Msps on the demodulator's 60 MHz clock. The ground-station modem carries
two copies, one per IF stream.

The block is built flat as one level, ``difrx``, in IHP SG13G2 at a 120 MHz
core clock, with nine SRAM macros. It was planned at about 32,000
instances. The first synthesis gave 44,692 cells at two taps per cycle (run
synth-1), so the planned size is corrected to about 44,700 cells, and the
released netlist synthesizes to 44,672 (run signoff-4). Samples
flow from west to east: the ingress parser writes each packet's payload into
its slot of the reorder buffer, the playout unit reads the slots in order and
passes samples, or the concealment unit's predictions for a lost slot, into
a sample FIFO, and the resampler draws from that FIFO and drives the output
port. The clock-recovery loop steers the resampler's numerically controlled
oscillator (NCO), and the register port loads gains, delay and coefficients.

The fixed names are listed below. The constraints, the sign-off configuration
and the testbench use them.

.. table::

   ==========================  ==================================================
   Item                        Name
   ==========================  ==================================================
   Level and top module        ``difrx``
   Clocks                      ``clk_core``, ``clk_div2``, ``clk_div4``,
                               ``clk_mac``, ``scan_clk``
   Modes                       ``func``, ``shift``, ``capture``
   Port prefixes               ``s_axis_`` ingress, ``smp_`` sample output,
                               ``reg_`` register port, ``scan_`` scan
   ==========================  ==================================================

2 Units
=======

The units, their clocks and their functions are listed below. Cell counts
are taken from synthesis and recorded in the runs table.

.. table::

   ==================  =================  ======================================
   Module              Clock              Function
   ==================  =================  ======================================
   difrx_ingress       clk_mac            AXI4-Stream receive, DIFI header
                                          checks, payload write into its slot,
                                          slot handover
   difrx_rob           clk_mac write,     eight 512x32 two-port SRAMs, write
                       clk_core read      registers, read capture registers,
                                          pipelined 8:1 read multiplexer
   difrx_playout       clk_core           slot table, packet acceptance,
                                          in-order release, loss detection,
                                          sample FIFO, recovery pair
   difrx_conceal       clk_core           fourth-order complex delayed-LMS
                                          predictor
   difrx_recovery      clk_div4           PI filter, NCO word
   difrx_resampler     clk_div2           NCO, 64-phase by 8-tap polyphase FIR,
                                          coefficient SRAM, output gain
   difrx_regs          clk_div4           register port, run bit, counters,
                                          status
   difrx_clkrst        clk_core           divider counter and gates, divider
                                          sync, scan clock multiplexers, reset
                                          synchronizers
   ==================  =================  ======================================

SRAMs, clock gates, clock multiplexers and synchronizers are instantiated
only through the wrappers ``difrx_ram_2p``, ``difrx_ram_1p``,
``difrx_clock_gate``, ``difrx_clock_mux`` and ``difrx_sync``.

The sizing parameter ``TAPS_PER_CYCLE`` is the number of filter taps that the
resampler processes in one ``clk_div2`` cycle. The output rate is 7.5 Msps for
each tap per cycle, so 2 and 4 keep the 15 Msps rate. The predictor has three
real multipliers for each tap per cycle. The resampler is built for 2 and 4
and the predictor for 2 only, because at 12 multipliers an issue every 3
cycles cannot close the recursion from one prediction to the next through
registered multipliers. The block is built at 2, since the first synthesis
at 2 already lies above the planned size (runs table).

3 Packet Format and Ingress
===========================

3.1 Packet format
-----------------

A DIFI signal data packet arrives on ``s_axis_`` as 263 words of 32 bits,
with ``s_axis_tlast`` on the last. The words are listed below.

.. table::

   ======  ==================================================================
   Word    Content
   ======  ==================================================================
   0       header: type [31:28] = 0x1, class ID present [27] = 1,
           TSI [23:22] = 01 (UTC), TSF [21:20] = 10 (real-time picoseconds),
           packet count [19:16], packet size [15:0] = 263
   1       stream ID
   2, 3    class ID (not checked)
   4       integer-seconds timestamp (TSI)
   5, 6    fractional timestamp in picoseconds (TSF), upper word first,
           at most 999,999,999,999
   7-262   256 samples, I in [31:16] and Q in [15:0], two's complement
   ======  ==================================================================

Bits [26:24] of the header word are not checked.

3.2 Checks and slot write
-------------------------

The packet count selects the slot (0 to 15). The ingress checks each packet
in the order below, and a packet that fails a check is consumed and dropped.

.. table::

   ====  ===================================================  ================
   Step  Check                                                On failure
   ====  ===================================================  ================
   1     header fields as in 3.1, TSF below 10^12             ``CNT_MALFORMED``
   2     stream ID equals ``STREAM_ID`` as the ingress holds  ``CNT_STREAM``
         it in the cycle after word 1 is taken
   3     the ingress owns the slot (section 6)                ``CNT_BUSY``
   4     ``s_axis_tlast`` on word 262 and on no earlier word  ``CNT_MALFORMED``
   ====  ===================================================  ================

A packet that ends before word 6 fails step 1. A write of ``STREAM_ID``
reaches the ingress within 8 ``clk_mac`` cycles of its ``reg_ack``.

A packet handed over with a count that is not the count of the previous
packet handed over plus one (modulo 16) is counted in ``CNT_SEQ_GAP``. The
first packet handed over after a reset is not compared. Payload word i of
slot s is written to macro s/2 at address 256 (s mod 2) + i. A packet that
ends early or runs long leaves its slot owned by the ingress and is not
handed over. A packet that runs long is dropped up to and including its
``s_axis_tlast``.

``s_axis_tready`` is low while either reset is asserted, until the slot link
has left reset on the ``clk_mac`` side, and while a handover waits for its
acknowledge. For a handover it falls at the ``clk_mac`` edge after the last
word is taken, so one more word can be taken, and stays low for at most 16
``clk_mac`` cycles. It is otherwise high, also for packets that are being
dropped.

4 Clocks, Resets and Modes
==========================

4.1 Clocks
----------

The clocks are listed below with their insertion targets at the slow corner.
Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

.. table::

   ========  ===================  ========  ===================================
   Clock     Source               Period    Insertion delay
   ========  ===================  ========  ===================================
   clk_core  port, north edge     8.333 ns  2.2 to 2.7 ns
   clk_div2  gate on clk_core     16.667    2.5 to 3.0 ns from the clk_core port
   clk_div4  gate on clk_core     33.333    2.5 to 3.0 ns from the clk_core port
   clk_mac   port, west edge      8.000     2.2 to 2.7 ns
   scan_clk  port, north edge     40.000    none (shift only)
   ========  ===================  ========  ===================================

Skew within each domain is at most 0.6 ns. Registers that exchange data
between ``clk_core`` and a divided clock differ in latency by at most
0.5 ns.

4.2 Divider and divider sync
----------------------------

A 2-bit counter clocked by ``clk_core`` enables the ``clk_div2`` gate on
every second cycle and the ``clk_div4`` gate on every fourth. The gates are
``sg13g2_slgcp_1`` cells on the ``clk_core`` tree, so divided edges coincide
with ``clk_core`` rising edges and every divided high phase lasts half a
``clk_core`` period. The counter is not reset, so the divided clocks run
through every reset.

``div_sync`` is sampled by a port register on ``clk_core``. When it is first
sampled high at rising edge N (the register held 0 before), both divided
clocks rise at edge N+1, and from then on ``clk_div2`` rises at N+3, N+5 and
so on, and ``clk_div4`` at N+5, N+9 and so on. A pulse longer than one cycle
acts once, at its first sampled edge. A pulse in phase, one whose edge N+1 is
already a ``clk_div4`` edge, changes nothing. A pulse out of phase shortens
one divided cycle and sets the sticky status bit ``SYNC_SLIP``. The
neighbours that divide ``clk_core`` themselves must follow the same rule, and
the chip must send the first pulse before ``rst_core_n`` is released and
every later pulse in phase.

4.3 Resets
----------

The resets are listed below. Each is released through a two-stage
synchronizer in every clock domain that it covers, since every clock keeps
running in reset. ``rst_core_n`` is asserted asynchronously in every domain.
``rst_mac_n`` is asserted asynchronously on the ``clk_mac`` side of the slot
link and through its synchronizer on the ``clk_core`` side.

.. table::

   ==========  ======  ============================================  =========
   Reset       Active  Clears                                        Minimum
   ==========  ======  ============================================  =========
   rst_core_n  low     every register on clk_core, clk_div2 and      16 clk_core
                       clk_div4 except the divider counter; the       cycles
                       slot link (ingress, playout, handshakes)
   rst_mac_n   low     the slot link (ingress, playout, handshakes)  16 clk_core
                                                                     cycles
   ==========  ======  ============================================  =========

The slot link is cleared by either reset on both sides, so that ownership
of the sixteen slots can never be split between a side that was reset and
one that was not. After ``rst_mac_n`` alone, every slot belongs to the
ingress, the playout waits for a first packet as after power-up, and the
registers, counters, coefficients, loop state and predictor weights keep
their values. The samples already in the sample FIFO are still output, and
the resampler's and the predictor's histories are kept. The copy of
``STREAM_ID`` on ``clk_mac`` is cleared by ``rst_core_n`` only.

``rst_core_n`` takes effect at once. ``rst_mac_n`` takes effect at once on
the ``clk_mac`` side, where ``s_axis_tready`` falls, and at the second or
third ``clk_core`` edge after it falls on the ``clk_core`` side, which works
as in normal operation until then. The ``clk_core`` side is asserted and
released at a ``clk_core`` edge because the registers that ``rst_mac_n``
keeps (the owed predictions, the predictor's stage, the sample FIFO's write
side, the event counters and the recovery pair) read the link's logic, and a
clear between edges could leave them inconsistent. The ``clk_mac`` side
clears the ingress's event toggles at once, and the playout takes them one
cycle later than the link reset's synchronizer could, so a toggle that the
reset clears is never counted, even if its synchronizer takes it one edge
before the reset's.

The minimum length covers the slowest release. Release takes three cycles
of the slowest domain, ``clk_div4`` (100 ns), plus one cycle for the port
register. 16 ``clk_core`` cycles (133 ns) exceeds that, and keeps the
``clk_core`` side of the link in reset for at least 13 ``clk_core`` cycles
after ``rst_mac_n`` alone. ``clk_core`` must run while ``rst_mac_n`` is low.

While the link is in reset or being released, ``s_axis_tready`` is low.
``reg_ack`` stays low while the register port is in reset.

4.4 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1:
every root clock multiplexer selects ``scan_clk``, the divider gates are held
open by their test enable, and the reset synchronizers are bypassed, so every
flop is clocked by ``scan_clk``. The block has full scan in 8 chains
(``scan_in[7:0]`` to ``scan_out[7:0]``), stitched by location after placement,
each within one functional clock tree where possible and with a lockup latch
where a chain changes tree. The RTL declares the scan ports and ties
``scan_out`` low.

In ``capture``, the capture cycle of a scan pattern, ``test_mode`` is 1 and
``scan_en`` is 0. Every flop is still clocked by ``scan_clk`` and loads its
functional input, and the divider gates pass ``scan_clk`` only when the
divider's own enables are high. Paths between the ``clk_mac``, ``clk_core``
and divided trees, which the functional constraints bound without a hold
check, become paths of one clock there, so hold between the trees is timed
and closed in this mode as well. The SRAMs are disabled in both test modes.

5 Memories
==========

The nine macros are listed below.

.. table::

   ==========================  ===============================  ===============
   Instances                   Macro                            Use
   ==========================  ===============================  ===============
   u_rob/u_ram0 to u_ram7      RM_IHPSG13_2P_512x32_c2_bm_bist  slots 2k, 2k+1
                                                                (port A write
                                                                on clk_mac,
                                                                port B read on
                                                                clk_core)
   u_resampler/u_coef_ram      RM_IHPSG13_1P_256x32_c2_bm_bist  coefficients
                                                                on clk_div2
   ==========================  ===============================  ===============

``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs to 0. Every byte
mask is all ones. Memory enables are low in shift, since
``test_mode`` gates them.

Read access of the two-port macro is 6.6 ns at the slow corner, so its read
data is captured in flops at the ``B_DOUT`` pins with no logic between. The
8:1 read multiplexer has three stages: capture at the pins, a 2:1 stage for
each facing pair, and a 4:1 stage at the playout. A read issued at
``clk_core`` edge k reaches the playout's register at edge k+3.

The macros' inputs need up to 1.1 ns of hold at the slow corner and 0.45 ns
at the fast corner on their data pins. Hold is repaired at both corners with
a margin of 0.1 ns, and the budget allows two ``sg13g2_dlygate4sd3_1`` cells
for each write-data bit ahead of each pair's fork.

6 Slot Ownership, Playout and Recovery
======================================

6.1 Slot ownership
------------------

Each of the sixteen slots is owned by exactly one side. The ingress may write
slot s only while it owns s. Once the last word is written, it hands s over
to the playout with the packet's count and timestamp through a
request/acknowledge handshake into ``clk_core``, and waits for the
acknowledge before it hands over another slot. The playout returns a slot by
toggling that slot's return bit, which the ingress synchronizes on
``clk_mac``. The ingress owns s again when the synchronized toggle changes.

The playout returns a slot at once, in the cycle that decides it, when:

- it rejects the packet in it (early or late),
- it holds the slot while the run bit is clear,
- it restarts, for every slot that it holds,

and otherwise after the last word of the slot has been read. A slot that was
declared lost was never handed over, so it is never returned. These rules
were checked in the protocol models of section 9.

6.2 Packet acceptance
---------------------

Playout works on a sequence number n, of which the slot is n mod 16. Times
are in picoseconds. The packet period is P = 17,066,667 ps, the half window
W = 8,533,333 ps and the sample period Ts = 66,667 ps.

A handed-over packet for slot s, with the playout at sequence c (the slot
being played, or the first slot while waiting to start), is given the
sequence n = c + 1 + ((s - c - 1) mod 16). Its offset from the last accepted
packet (sequence m, timestamp TSI\ :sub:`m`, TSF\ :sub:`m`) is

  D = clamp(TSI - TSI\ :sub:`m`, -4, 3) x 10^12 + (TSF - TSF\ :sub:`m`)

and its error against the expected offset is E = D - (n - m) x P.
TSI - TSI\ :sub:`m` is the difference of the two unsigned fields, so a
stream must not cross the TSI wrap. The packet is accepted when -W < E < W,
counted in ``CNT_EARLY`` when E >= W and in ``CNT_LATE`` when E <= -W. An
accepted packet's linear sender time is L = L\ :sub:`m` + D (64 bits,
modulo 2^64), stored with its slot, and it becomes the last accepted packet.
A packet for the slot being concealed is thus given the sequence 16 ahead,
and a late one is rejected.

The first packet handed over after a start or restart is accepted without a
test, with L = 0, and sets c to its own sequence.

Expected times are counted from the last accepted packet, not from the start,
so rounding of P and a sender whose timestamps drift against its sample
clock move the window by at most 17 periods of error.

6.3 Playout
-----------

Local time is a 32-bit count of ``clk_core`` cycles. It is held at
0xFFFF_0000 while the playout is STOPPED, so that every run passes its wrap
within 546 us of setting the run bit, and every comparison on it is taken
modulo 2^32. The arrival time of the first packet after a start or restart
is its local time at handover. It is the only arrival time that the
playout compares, so it is the only one kept.

The playout states are listed below.

.. table::

   ========  ===============================================================
   State     Behaviour
   ========  ===============================================================
   STOPPED   run bit clear; every handed-over slot is returned at once, and
             the resampler empties the sample FIFO once it is idle
   WAITING   run bit set; waits for a first packet, then until the local time
             has passed its arrival time by ``DELAY`` x 120 cycles
   PLAYING   plays sequence c and then c + 1 and so on
   ========  ===============================================================

In PLAYING, the playout decides on each sequence when the sample FIFO can take
its first sample. A held slot is read word by word and returned after its
last word. A slot that is not held is declared lost, counted in ``CNT_LOST``
and filled with 256 predictions, and its linear time is taken as the
previous slot's plus P. The 17th consecutive lost slot is counted but not
filled: the playout returns every held slot, counts ``CNT_RESTART`` and goes
to WAITING. Clearing
the run bit goes to STOPPED from any state.

A sequence decision waits while a handed-over packet is being decided, and
no reorder-buffer read is issued in the cycle in which the playout stops.

The first output follows the end of the start delay within 1 us. With an
NCO word of 0.75 or more, a sequence is decided at most 2 us before the
output of its first sample, and a held slot is returned at most 2 us before
the output of its last sample, since at most 16 samples lie ahead of either.

Every sample, received or predicted, passes through the predictor, which
issues one sample every 6 ``clk_core`` cycles, so the playout pushes at most
one sample every 6 cycles (20 Msps) against a draw of 15 Msps.

The de-jitter delay plus the network's delay spread plus one packet period
must stay below 16 packet periods (273 us). ``DELAY`` is limited to 204 us,
12 periods.

6.4 Sample FIFO
---------------

The FIFO holds 16 entries of a 32-bit sample and a fill flag (1 for a
prediction). It is written on ``clk_core`` and read on ``clk_div2``, whose
edges coincide, so its pointers cross without synchronizers and are timed at
their true edge relation.

6.5 Recovery loop
-----------------

With each accepted packet during PLAYING, the playout forms a pair in one
``clk_core`` cycle: the packet's linear sender time L and the sender time of
the resampler's read point,

  R = L\ :sub:`p` + (i - f) x Ts + (phase x Ts) / 2^30

where L\ :sub:`p` is the linear time of the slot being pushed, i the index of
the next sample to push, f the FIFO's occupancy as its write side counts it
and phase the NCO phase (30 bits). All four are taken in the pair's cycle.
The resampler updates its phase up to 3 ``clk_div2`` cycles before the
step's samples leave the FIFO, so R can be one sample period off. The
buffered sender time is B = L - R, and the loop error is
e = sat32(B - ``DELAY`` x 10^6). The error crosses into ``clk_div4`` with a
toggle, and the loop computes, within 6 ``clk_div4`` cycles,

  p = (e x ``LOOP_KP``) >>> 8
  I = sat32(I + ((e x ``LOOP_KI``) >>> 16))
  word = (``NCO_NOMINAL`` + clamp(p + I, -2^20, 2^20)) mod 2^32

where ``>>>`` is an arithmetic shift. Without a pair, as for a lost or
rejected packet, I holds, and the word follows a write of ``LOOP_KP`` or
``NCO_NOMINAL`` within 4 ``clk_div4`` cycles, with the last e. I is cleared
by ``rst_core_n`` only, and holds through a restart, a change of RUN and
``rst_mac_n``. With both gains 0 the word is
``NCO_NOMINAL`` + clamp(I, -2^20, 2^20), and ``NCO_NOMINAL`` when I is 0.

6.5.1 Loop dynamics
~~~~~~~~~~~~~~~~~~~

The loop is modelled once per packet period P. Let the sender's sample clock
run ε faster than the output rate 1/Ts, and let the word be
``NCO_NOMINAL`` + δ with ``NCO_NOMINAL`` = 2^30 (1.0 in 2.30). Two pairs lie
P / (1 + ε) apart in local time, in which L grows by P and the read point by
P (1 + δ / 2^30) / (1 + ε), so to first order the buffered time moves by

  B[k+1] = B[k] + P x ε - g x δ[k]

  g = P / 2^30 = 17,066,667 / 1,073,741,824 = 0.015895 ps per LSB per packet

The word formed from pair k acts on the read point until pair k+1, so the
plant is an integrator with one packet of delay. The word follows its pair
within 0.4 us (2% of P), and that lag is neglected. With
Kp = ``LOOP_KP`` / 2^8 and Ki = ``LOOP_KI`` / 2^16, in LSB per ps, the filter
of 6.5 is

  δ[k] = Kp x e[k] + I[k],  I[k] = I[k-1] + Ki x e[k]

and the closed loop has the characteristic equation

  z^2 - (2 - a - b) z + (1 - a) = 0,  a = g x Kp,  b = g x Ki

It is stable for 0 < a < 2, b > 0 and 2a + b < 4, which holds for every
``LOOP_KI`` above 0 and ``LOOP_KP`` below 32,000. For small a and b,
z = 1 + s per packet gives s^2 + (a + b) s + b = 0, so

  ωn = sqrt(b) rad per packet,  ζ = (a + b) / (2 sqrt(b))

With ``LOOP_KI`` = ``LOOP_KP``^2 / 256 the damping is ζ = 8 sqrt(g) = 1.009
whatever the gain, close to critical. Both poles then lie at about 1 - a/2,
so ``LOOP_KP`` alone sets how fast the loop settles.

The loop is of type 2, so a constant ε leaves no error in the steady state.
The integral term carries the whole offset, I = ε x 2^30, which is
±107,374 LSB for a sender at ±100 ppm, and p averages 0.

6.5.2 Read-point steps and fixed-point limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R changes only when an output is attempted, by about Ts, so e carries a
sawtooth of Ts (66,667 ps) peak to peak on top of B. Its period is
Ts / (P x abs(ε)) packets, 39 packets at 100 ppm. The proportional term
passes it to the word as Kp x Ts, which is 0.243 ppm peak to peak for each
unit of ``LOOP_KP``. The integral term averages it out. ``LOOP_KP`` therefore trades
ripple on the word against settling time.

The fixed-point limits of 6.5 act as listed below for the gains of 6.5.3.

.. table::

   ====================  ========================================================
   Limit                 Effect
   ====================  ========================================================
   clamp of p + I,       2^20 is 976.6 ppm, far above the 107,374 LSB that a
   ±2^20                 100 ppm sender needs. The filter stays linear while
                         \|e\| < (2^20 - 107,374) / Kp = 3.76 us.
   sat32 of I            not reached, because I needs no more than 2^20
   I beyond the clamp    I is not held while p + I is clamped. An error beyond
                         3.76 us, as after a change of ``DELAY`` during a run,
                         winds I past the clamp, and the word stays clamped
                         until the error has reversed long enough to unwind I.
   (e x ``LOOP_KI``)     rounds toward minus infinity and moves I by one LSB
   >>> 16                for each 65,536 / ``LOOP_KI`` ps of error (4,096 ps at
                         ``LOOP_KI`` = 16). Its mean of -0.5 LSB per packet is
                         balanced by a mean error of +2,048 ps, a phase offset
                         only. With the sender exactly at the local rate the
                         sawtooth stands still, and I holds for any error from
                         0 to 4,096 ps, so B rests within that band with no
                         rate offset. At any other rate the sawtooth sweeps e
                         across the band and I follows the mean error.
   (e x ``LOOP_KP``)     one LSB for each 4 ps of error at ``LOOP_KP`` = 64,
   >>> 8                 negligible
   ``LOOP_KI`` = 1       the smallest integral gain. It is critically damped
                         at ``LOOP_KP`` = 16, with ωn = 0.00049 rad per packet,
                         so no narrower loop can be critically damped.
   ====================  ========================================================

6.5.3 Recommended gains
~~~~~~~~~~~~~~~~~~~~~~~

The loop has settled when every word from then on lies within ±10 ppm of the
word that matches the sender's rate, and the mean loop error lies within half
a sample period (33,333 ps). The word must stay within the tolerance through
a burst of 16 lost packets, during which it holds. The requirements set no
settling time, so the figure below is the one that the recommended gains
give.

The recommended gains are ``LOOP_KP`` = 64 and ``LOOP_KI`` = 16. Their ripple
of ±7.8 ppm leaves 2.2 ppm of the tolerance to the transient, and the
critically damped loop reaches that soonest for this ripple. Their figures
from 6.5.1 and 6.5.2 are listed below.

.. table::

   ===================================  ==================================
   Figure                               Value
   ===================================  ==================================
   Kp, Ki                               0.25, 2^-12 LSB per ps
   a, b                                 0.003974, 3.881 x 10^-6
   poles                                0.99828, 0.99774
   natural frequency ωn                 0.00197 rad per packet (18.4 Hz)
   damping ζ                            1.01
   ripple of the word                   ±7.8 ppm
   ===================================  ==================================

The loop does not start from zero error. The read point stands still until
the resampler's first output, which waits for four samples in the FIFO
(6.7), so the first loop error is about +267 ns (4 Ts). The transient from
that start offset and a sender at ±100 ppm is listed below, from the linear
model run packet by packet.

.. table::

   ===================================  ====================  ====================
   Figure                               +100 ppm              -100 ppm
   ===================================  ====================  ====================
   word overshoot                       14.5%, at packet 784  13.8%, at packet
                                                              1,130
   largest loop error in acquisition    +342 ns, at packet    -328 ns, at packet
                                        279                   625
   transient within 2.2 ppm             from packet 2,504     from packet 2,820
                                        (42.7 ms)             (48.1 ms)
   transient at packet 3,300 (56.3 ms)  0.64 ppm              1.06 ppm
   ===================================  ====================  ====================

The start offset takes from the tail of the transient at +100 ppm and adds
to it at -100 ppm, so a slow sender settles last. The largest error stays
far inside ``DELAY``. In the runs the word ripples by up to ±8.4 ppm, more
than the proportional term alone gives, because the integral term ripples
too. A word of a slow sender can then leave the tolerance for as long as the
transient exceeds 1.6 ppm, up to packet 3,032. A sender at ±100 ppm settles
within 3,300 packets (56 ms) of the start from any start phase, which leaves
room for a ripple of ±8.9 ppm.

On the bit-exact model, with its first output held back to the RTL's start
offset (a first loop error of +266,628 ps) and ``DELAY`` = 60 us, the word
stayed within ±10 ppm from packets 2,405 to 2,525 at +100 ppm and 2,716 to
2,867 at -100 ppm over every start phase that the model tells apart, and
within ±9.8 ppm after a burst of 16 lost packets from packet 3,100 (run
record loop-2). On the RTL, from one start phase, it did so from packets
2,524 and 2,790 (run record loop-1).

6.6 Concealment
---------------

The predictor sees every sample x(n) in stream order. Samples and
predictions are complex with 16-bit parts, weights have 24-bit parts (two
integer and 22 fractional bits) and the multipliers take the upper 16 bits of
each weight (w[23:8]). With products of two's-complement integers:

  p(n) = sum over k = 1..4 of w\ :sub:`k`\ (n) x(n-k)

  p\ :sub:`I` = sat16((acc\ :sub:`I` + 2^13) >>> 14), likewise Q

  e(n) = sat16(x(n) - p(n)) for a received sample, 0 for a predicted one

  w\ :sub:`k`\ (n+1) = sat24(w\ :sub:`k`\ (n) +
  ((e(n-1) conj(x(n-1-k))) >>> (8 + ``MU_SHIFT``)))

where acc\ :sub:`I` = sum of (w\ :sub:`I` x\ :sub:`I` - w\ :sub:`Q`
x\ :sub:`Q`), acc\ :sub:`Q` = sum of (w\ :sub:`I` x\ :sub:`Q` + w\ :sub:`Q`
x\ :sub:`I`), and the update's real part is e\ :sub:`I` x\ :sub:`I` +
e\ :sub:`Q` x\ :sub:`Q` and its imaginary part e\ :sub:`Q` x\ :sub:`I` -
e\ :sub:`I` x\ :sub:`Q`. For a predicted sample x(n) = p(n). Weights and
history start at zero after ``rst_core_n``. The update uses the error of the
previous sample (delayed LMS), so that prediction and update of one sample can
share the six multipliers over 6 cycles, and a prediction completes within 8
cycles of its issue.

When the playout stops, the samples in the sample FIFO and the predictions
still owed, 16 at most, have passed the predictor but are not output.

6.7 Resampler
-------------

The NCO keeps a 30-bit phase and adds the 32-bit word (two integer and 30
fractional bits, 1.0 = 0x4000_0000) once per output sample. The integer part
of the sum, taken modulo 4, is the number of samples (0 to 3) that are
shifted from the FIFO into an 8-sample history h(0) (newest) to h(7), and
the remainder is the new phase. The word must therefore not exceed 3.0
(0xC000_0000) and must not wrap below 0, which holds at any correction for
``NCO_NOMINAL`` from 0x0010_0000 to 0xBFF0_0000. The output is, with the
new phase,

  y = sat16((sum over t = 0..7 of c(phase[29:24], t) h(t) + 2^14) >>> 15)

for I and Q alike, then scaled by ``GAIN`` (four integer and 12 fractional
bits) as sat16((y x ``GAIN`` + 2^11) >>> 12). Coefficient word
4 x phase + j holds tap 2j in [15:0] and tap 2j+1 in [31:16].

One output sample is attempted every 4 ``clk_div2`` cycles, so the rate is
15 Msps. If the FIFO holds fewer samples than the step needs, the slot passes
with no output and nothing changes. ``smp_valid`` is high for one cycle with
each output, ``smp_data`` holds I in [31:16] and Q in [15:0], and
``smp_fill`` is the fill flag of h(0).

When the run bit is set, the history and phase are cleared and the first
output is attempted once the FIFO holds at least 4 samples. When it is
cleared, no further output is attempted. Up to two outputs already attempted
still appear, the last within 10 ``clk_div2`` cycles of the write's
``reg_ack``, and ``IDLE`` can rise before them.

7 Floorplan
===========

The core is sized at 52% utilization of cells and macros from the first
synthesis, with an aspect ratio of at most 1.3. The eight reorder-buffer
macros (685.5 by 219.8 um) form four facing pairs at the corners of the core,
each pair's pin edges facing across an 80 um channel that holds the capture
registers, write registers, hold delay cells and tie cells. The north gap
between the pairs holds the clock root, the divider and its gates under the
``clk_core`` pin. The south gap holds the register port and the coefficient
macro (416.6 by 118.8 um) with its pins facing north. The middle band holds
the ingress in the west, the playout and read multiplexer in the centre,
recovery south of centre, concealment east of centre and the resampler at the
east edge beside the output pins.

The outline follows from the first synthesis (runs record synth-1), as the
table below derives it.

.. table::

   ==================================  ==============  =========================
   Quantity                            Value           Source
   ==================================  ==============  =========================
   macro area (8 + 1 SRAMs)            1,254,690 um2   LEF sizes
   standard-cell area                  653,532 um2     synthesis, slow corner
   cells and macros                    1,908,222 um2
   core at 52%                         3,669,658 um2   1,908,222 / 0.52
   core chosen                         2028.00 x       aspect ratio 1.12, width
                                       1810.62 um      set by two macro pairs,
                                                       their channels and the
                                                       south pins
   die                                 2058.72 x       15 um margin on each side
                                       1840.86 um
   ==================================  ==============  =========================

The width holds two macros (1371 um) and a middle band of 657 um, and the
height holds two facing pairs of 519.5 um each and a middle band of 772 um.
The clock tree, hold repair and scan raise utilization to about 56% after
routing.

The layout carries spare cells for metal-only fixes and metal fill. 75
clusters of 11 spare cells each sit on a 180 um grid over the standard-cell
area: two inverters, two NAND2, two NOR2, an a21oi, an a22oi, a MUX2, a
buffer and a scan flop with reset, with four tie cells that hold every input
low, outputs open. That is about 1.6% of the logic cells. The clusters are
fixed on their grid points ahead of global placement, which places the
logic around them, and the spare flops stay off the scan chains. The GDS is
filled on Activ, Metal1 to Metal5 and TopMetal1 to the kit's density rules,
and nothing is drawn on TopMetal2. The fill keeps 1.0 um from signal wires
where the density allows and farther from the clock tree's wires, on their
layer and two levels above and below. It adds up to 0.09 ns to the latest
sinks of ``clk_core`` at the slow corner (run fill-3), so the ECO keeps
each clock's latest sink that much further inside its window (section 8).

Releases 1.1 and 1.2 were ECOs on the layout of release 1.0: 1.1 added the
spare cells and fill without moving a cell, and 1.2 made the sticky status
bit ``DELAY_CLAMPED`` and the metal revision in ``ID`` through ten spare
cells and new wires on Metal1 to Metal4. From the 2.0 base on, that change
is part of the RTL, and the whole layout is built again in one flow from the
RTL with the outline and signal pins of release 1.2, read from its
footprint record (doc/footprint/release_1p2.txt), so that the block replaces
1.2 on the chip. A later metal fix follows the method of 1.2 (``make metal-eco-layout
metal-eco-equiv metal-eco-gds metal-eco-compare``). A change list names the
spare cells taken and the pins that move to other nets. The changed nets
are routed again around every other wire, clock nets on Metal1 and Metal2
and the rest on Metal2 to Metal4, and fill is redone on Metal1 to Metal4. No
cell is added, removed, moved or resized, the pins and outline stay, and a
layer-by-layer comparison with the base GDS must show every layer other
than Metal1 to Metal4 and Via1 to Via3 unchanged. The changed layout must
stay equivalent to its RTL and inside the insertion windows of section 8.
``make metal-eco-cases`` runs the method on a test change that hangs a
spare flop and a spare gate on existing nets with their outputs open.

Signals use Metal1 to Metal5. The power grid uses Metal1 rails and Metal5
and TopMetal1 straps, with supply pins on TopMetal1 and Metal5 straps across
each SRAM's supply pins. The block draws nothing on TopMetal2. Static drop
is held to 2% on each rail.

8 Timing Budgets
================

The binding paths at the slow corner with 5% OCV are listed below.

.. table::

   ==========================================  ================================
   Path                                        Budget
   ==========================================  ================================
   ROB ``B_CLK`` to capture flop               8.08 ns after uncertainty, of
                                               which 6.93 ns is access with
                                               the 5% derate, leaving 1.15 ns
                                               for wire and setup
   capture flop to playout                     two stages of 8.08 ns
   clk_core to a divided clock, either way     one 8.333 ns period less the
                                               latency difference
   predictor                                   issue every 6 cycles, each
                                               prediction 8 cycles after issue
   recovery loop                               pair to word in 5 clk_div4
                                               cycles, against 6 allowed
   ingress input and ready output              3.6 ns outside, 4.1 ns inside
   sample output                               7.5 ns outside
   register port                               11.7 ns outside
   ==========================================  ================================

The routed layout is timed without its fill, which is drawn in the GDS
alone. Each clock's sinks are therefore kept 0.12 ns inside the early edge
of the insertion window (0.1 ns of margin and 0.02 ns for the ECO's own
estimate of new clock nets), and further inside the late edge by the delay
that the fill adds to that clock (runs fill-3 and fill-4). The aims of the
ECO stage at the slow corner, without fill, are listed below.

.. table::

   ==========  ============  =============  ============  ===============
   Clock       Window (ns)   Fill delay     Earliest      Latest sink
                             (ns)           sink (ns)     (ns)
   ==========  ============  =============  ============  ===============
   clk_core    2.2 to 2.7    0.09           2.32          2.49
   clk_mac     2.2 to 2.7    0.07           2.32          2.51
   clk_div2    2.5 to 3.0    0.08           2.62          2.80
   clk_div4    2.5 to 3.0    0.08           2.62          2.80
   ==========  ============  =============  ============  ===============

A clock whose sinks spread wider than its aims allow first gets delay
cells ahead of its earliest sinks, and its delay line is then shortened.

9 Verification
==============

A bit-exact reference model in model/ writes the testbench's input and
expected vectors. The self-checking testbench in tb/ is written from this
specification and from DIFRX Ports and Registers. The slot-ownership rules of
section 6.1 are model-checked in Murphi (``make model``).

9.1 Protocol models
-------------------

The slot link of section 6.1 is checked by two Murphi models in
model/murphi. ``make model`` builds each with Rumur and runs it on four
threads within 5 minutes, and it requires every seeded fault of the script to
be caught by its property. It runs outside CI.

``slot_link.m`` describes the link at message level with three slots,
sequence numbers modulo 6 and two words per slot. The ingress keeps an owned
bit for each slot, writes a packet word by word, can end it early or let it
run long, hands the slot over through a one-deep request channel and waits
for the acknowledge. The playout holds each slot as EMPTY, HELD or READING,
runs the states of section 6.3, declares a slot lost at its turn when it is
not held, restarts at the fourth consecutive loss and returns every held slot
when the run bit clears. Packets arrive for any slot at any time, late ones
and duplicates included. A packet carries the sender's sequence number in
place of its timestamp and is accepted when that number equals its sequence n
of section 6.2, so early and late rejections are one case. ``rst_core_n`` and
``rst_mac_n`` are asserted and released independently. Either clears both
sides of the link and every toggle in flight, and each side leaves reset on
its own. A toggle reaches its receiver after any delay.

``playout_pipe.m`` describes difrx_playout and the read control of the
reorder buffer cycle by cycle, with two slots and two words per slot, against
the same ingress. It keeps the five-stage packet pipeline, whose first stage
takes the sequence number from c and whose fifth decides, and the stages from
``rd_en`` to ``rd_valid``. FIFO room, predictor backpressure, the recovery
pair's hold, the end of the start delay and the run bit are free in every
cycle.

The properties are listed below.

.. table::

   ==============  ==========================================================
   Property        Check
   ==============  ==========================================================
   ownership       every slot is with exactly one of the ingress, the
                   handover, the playout and its return
   write           the ingress writes only a slot that it alone owns
   read            every macro read is of a slot that the ingress does not
                   own
   data            a played slot holds the packet accepted for it
   order           the slot played at sequence c was accepted for c, and a
                   held slot waits at most one window ahead of c
   messages        an acknowledge, return or handover that the receiving
                   state does not expect is an error
   liveness        from every state, without a further reset or run write,
                   every slot returns to the ingress and, with the run bit
                   set, the playout reads a slot again
   deadlock        no state has only stuttering steps
   ==============  ==========================================================

The runs are listed below. The script runs the smaller size of each, and the
larger ones were run once by hand. No run found an error in the present RTL.

.. table::

   ==================  =====  ==========  ========
   Model               Slots  States      Time
   ==================  =====  ==========  ========
   slot_link.m         3      849,912     10 s
   slot_link.m         4      14,253,848  241 s
   playout_pipe.m      2      967,816     23 s
   playout_pipe.m      3      22,993,760  678 s
   ==================  =====  ==========  ========

The models settled the rules below.

- The ingress gives up a slot when it raises the request. A packet that is
  returned at once toggles its return in the cycle of its acknowledge, and
  the two cross in separate synchronizers, so the return can arrive first.
- The current sequence c is the one last decided. A packet for c + 1 handed
  over before that decision is accepted for c + 1, and one for the slot of c
  after its last word is read is taken as c + 16.
- A sequence decision waits while a handed-over packet is being decided.
  Without this stall a packet for c + 1 takes its sequence, c + 1 is declared
  lost, and the packet is then accepted for a sequence already passed and
  played 16 sequences later.
- A packet decided in the cycle in which the run bit clears is returned with
  the held slots, so that no slot stays held in STOPPED.
- No read is issued in the cycle in which the playout stops. The first RTL
  did issue one, with ``rd_slot`` still naming an earlier slot that the
  ingress could own, and was corrected.
- The ingress may take packets once its own side of the link leaves reset.
  A handover made while the playout's side is in reset waits in its
  synchronizer and is taken after release.

Timestamps and the arithmetic of D, E and L, local time and the start delay,
the counters and event toggles, concealment, the sample FIFO, recovery and
the resampler are not modelled. Slot contents are reduced to the packet's
identity. The ``clk_mac`` side has no cycle timing, metastability appears
only as delay, and the run bit may change in any cycle, faster than the
register port allows. A fault that needs more slots than the runs above is
not covered.

9.2 Internal names
------------------

The latency probes of the testbench time the predictor and the recovery loop
against the budgets of section 8 in the RTL runs of ``make bench-latency``.
They count cycles on clocks that no unit's clock gate can stop, ``clk_core``
at the testbench and ``clk_div4`` at the divider's output in ``u_clkrst``, so
that a gate in front of a unit cannot hide the cycles in which it holds the
unit's clock. ``make bench-cases`` shows each probe failing on copies of the
RTL that answer one cycle late, and on copies whose predictor or loop clock
is held off by a gate. The four-state testbench reads the divided clocks.
The sign-off bench reads no internal name.

The names that the testbenches read inside ``difrx`` are listed below.
Release 2.0 keeps each of them with its function. Its register clock gates
sit inside the units, behind each unit's clock input, so the probed clocks
stay free-running.

.. table::

   =======================================  ===============  ====================================
   Name                                     Read by          Function
   =======================================  ===============  ====================================
   ``u_clkrst.div4_clk``                    latency probes   ``clk_div4`` at the divider's
                                                             output, counted for the loop
   ``u_conceal.rst_n``                      latency probes   predictor reset, before which
                                                             nothing is timed
   ``u_conceal.issue_valid``,               latency probes   sample issued, and whether it was
   ``issue_ready``, ``issue_real``                           received or predicted
   ``u_conceal.predict_valid``              latency probes   prediction taken by the playout
   ``u_conceal.stage[8]``                   latency probes   last weight writes of a sample
   ``u_recovery.rst_n``                     latency probes   loop reset, before which nothing is
                                                             timed
   ``u_recovery.pair_toggle``,              latency probes   new pair and its loop error
   ``pair_error``
   ``u_recovery.loop_kp``, ``loop_ki``,     latency probes   settings from which the testbench
   ``nco_nominal``                                           forms the expected word
   ``u_recovery.nco_word``                  latency probes   the loop's NCO word
   ``div2_clk``, ``div4_clk``               four-state, RTL  divided clocks, read for unknown
                                                             values
   ``u_clkrst/u_div2_gate/u_cell`` and      four-state,      the same clocks in the routed
   ``u_clkrst/u_div4_gate/u_cell``,         netlist          netlist
   pin ``GCLK``
   =======================================  ===============  ====================================

10 RTL Freeze
=============

The RTL was frozen at commit e23e20a, which removed a reorder-buffer read
in the playout's stop cycle. Its one later change moves the ECO of release
1.2 into the RTL for the 2.0 base (commit aa37807): the sticky status bit
``DELAY_CLAMPED`` and ``ID`` 0xD1F0_0200 with its full-layer revision. The
freeze fixes the outline derived in section 7: a die of 2058.72 by 1840.86 um and a core
of 2028.00 by 1810.62 um, aspect ratio 1.12. The specification's limits
hold it as a goal on the die area of at most 3,790,000 um2, which sign-off
judges. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit
message, and CI runs the coverage check from the freeze on.


11 Power of Release 2.0
=======================

Release 2.0 keeps the function, footprint and targets of the 2.0 base and
draws less power on the same workload, the sign-off command's workload run
at the typical corner. Its goal is 35.0 mW or less, 20% below release 1.2,
which drew 44.17 mW (run signoff-8), and sign-off judges it
(signoff/difrx.toml). A release at more than 39.7 mW, 10% below 1.2, would
not be worth new masks. The 2.0 base draws 43.79 mW (run signoff-11).

11.1 Where the power goes
-------------------------

The breakdown of the 2.0 base (run record power-1) is summarized below. The
clock takes most of it: the flops' clock pins and the tree's buffers
together draw 34.6 mW, 79% of the total, while the flops' data, the logic
and the SRAMs draw the rest.

.. table::

   ==========================================  ==========  ==================
   Part                                        Power (mW)  Share of the total
   ==========================================  ==========  ==================
   flops' clock pins                           23.13       53%
   clock tree buffers, leaf level              7.56        17%
   clock tree buffers, above the leaves        3.90        9%
   flops' data and output                      2.20        5%
   logic                                       4.30        10%
   repair and port buffers                     1.35        3%
   SRAMs (coefficient SRAM 1.26)               1.33        3%
   divider gates, root multiplexers, spare     0.02        0%
   and tie cells
   total                                       43.79       100%
   ==========================================  ==========  ==================

A ``clk_core`` flop draws 4.39 uW at its clock pin, a ``clk_mac`` flop
4.71 uW, a ``clk_div2`` flop 2.08 uW and a ``clk_div4`` flop 1.26 uW. On
the workload, 2,712 of the 4,204 ``clk_core`` flops of the RTL take a new
value on fewer than 1% of the clock's edges, and 3,626 of all 5,989 flops
do. The playout's sixteen 64-bit slot times load once a packet, 0.003% of
the edges, and still draw 5.9 mW at their clock pins and leaf buffers. The
eight reorder-buffer SRAMs draw 8 uW each, since they are enabled on 1.4%
of their edges, and the coefficient SRAM is enabled on 90% of its edges.

11.2 Candidate changes
----------------------

The changes considered are listed below with the measured figure that each
acts on and its estimated saving. A register clock gate
(``sg13g2_slgcp_1``, 30.8 um2) on a bank of flops stops their clock pins,
and the leaf buffers behind it, on every edge whose enable is low. Its own
power is about 7 uW at 120 MHz, as the divider gates draw. The savings come
from ``make power-plan``, which applies these figures to the load of each
register on the workload (run record power-1). The low figure counts the
flops' clock pins less the gate's own power, the high figure adds the leaf
buffers.

.. table::

   ====  ====================================  ========================  =========  ===========
   No.   Change                                Acts on (measured)        Saving     Cost
                                                                         (mW)
   ====  ====================================  ========================  =========  ===========
   1     gates on the load enables of the      2,082 flops, loads on     8.7 to     54 gates,
         playout's slot times, packet and      0.003 to 0.2% of edges    11.6       1,660 um2
         pair pipelines, last-packet
         registers and counters
   2     gates on the sample FIFO's sixteen    528 flops, loads on       2.2 to     16 gates
         entries                               0.7%                      2.9
   3     gates on the reorder buffer's         580 flops; capture and    2.4 to     21 gates, a
         capture, pair and read-data           pair load every edge,     3.2        valid flop
         registers (a new enable from the      change on 1.4 to 2.9%                per stage
         read pipeline's valid) and on its
         write registers
   4     gates on the predictor's history,     657 flops, loads on 11    2.2 to     25 gates
         sample, weight, error and update      to 45%                    2.9
         registers
   5     gates on the ingress timestamps,      337 flops on clk_mac,     1.4 to     12 gates
         stream ID copy and word registers     loads on 0.001 to 11%     2.0
   6     gates on the resampler's history,     658 flops on the          0.9 to     26 gates
         phase, filter and output registers,   divided clocks            1.2
         the register port and the loop
   7     clock or enable control of the        eight ROB SRAMs at        under      none
         SRAMs                                 8 uW, coefficient SRAM    0.15       planned
                                               enabled on 90%
   8     smaller drives where slack allows     data cells above the      under      none
                                               smallest drive: 0.25 mW   0.1        planned
                                               in all
   9     smaller trunk buffers of the clock    77 ``sg13g2_buf_16`` at   about      none
         trees                                 2.35 mW                   0.5        planned
   ====  ====================================  ========================  =========  ===========

Changes 1 to 6 are planned: 154 gates on 4,842 flops, 17.8 to 23.8 mW by
the estimate, for 4,740 um2 of gates. Every gate takes its enable from the
register's own load condition, or for change 3 from the valid bit of the
read pipeline, so no register loads on another cycle. Synthesis then drops
the hold multiplexer in front of each gated flop whose enable moves into
the gate, which saves area and some logic power that the estimate does not
count. Changes 7 to 9 act on less than 1 mW together and each puts a
target at risk, so they are not planned.

The estimate counts a gated flop's clock pin as idle on every edge whose
enable is low. It leaves out the enable logic's own switching, longer clock
wires to the gates, repair of the new enable paths, and delay cells that
the tree may need to balance gated against free branches. With a quarter of
the low figure set aside for these, the plan expects at least 13 mW less,
so release 2.0 at about 30 mW or less, against the aim of 39.7 mW, which
change 1 alone would meet. What is left is limited by the clock trunk above
the gates (3.9 mW), the flops that change on most edges (the predictor's
products and stage counter, the resampler's multiply-accumulate and the
divider counter), banks under 8 bits, the logic and repair buffers
(5.7 mW) and the coefficient SRAM (1.26 mW), which the resampler reads on
every cycle while it runs.

11.3 Corrections of the review
------------------------------

The plan of section 11.2 was reviewed before the testbench was locked
(design review, section 4), and five findings changed it.

* The reorder buffer's capture and write registers are the latest sinks of
  ``clk_core`` and ``clk_mac`` in the base, and a gate would push them past
  the late aims. They stay on free clocks (G1). The pair and read-data
  registers are gated, on the read pipeline's valid bits.
* ``error_i/q`` and ``side_i/q`` launch into the predictor's products 4
  and 5, whose margin with fill was the smallest of the base. They stay on
  the free clock, and so do the operands ``factor_i/q`` and
  ``sample_i/q`` of products 0 to 3 for the same reason (G2).
* Every register gate drives its bank through at least one clock buffer,
  which the estimate counts (G3).
* Gates go only on load conditions that the RTL defines, and the flops are
  counted in the synthesized netlist (G4). The ingress ``word_data``,
  ``wr_data`` and ``wr_index`` and the register port's ``request_addr``
  and ``request_wdata`` load on every edge and stay free.
* The bad RTL copies that patch gated blocks and the activity bind script
  follow the gated RTL (G5).

Each gate's enable is its bank's load condition, or'ed with the bank's
reset while that is asserted. The flops then take the reset on clock
edges as they did before, which a simulation from a random state needs.
The estimate of ``make power-plan-gates`` on the synthesized netlist of
commit 3190b51 (run synth-2), with the activity and per-sink figures of power-1, is listed
below by change. The low figure counts the flops' clock pins less the
power of each gate and of one ``sg13g2_buf_2`` behind it, the high figure
adds the leaf buffers.

.. table::

   ======  ==================================  =====  ======  ===========
   Change  Banks                               Gates  Flops   Saving (mW)
   ======  ==================================  =====  ======  ===========
   1       playout registers                   44     2,078   8.50 to
                                                              11.38
   2       sample FIFO entries                 16     528     2.09 to 2.82
   3       reorder buffer, pair and read data  2      160     0.64 to 0.86
   4       predictor                           9      595     2.03 to 2.71
   5       ingress                             8      223     0.93 to 1.31
   6       resampler, register port, loop      16     788     0.91 to 1.22
   total                                       95     4,372   15.10 to
                                                              20.29
   ======  ==================================  =====  ======  ===========

Against the plan's 154 gates on 4,842 flops and 17.8 to 23.8 mW, most of
the difference is change 3, which keeps 2 of its 21 gates. The estimate
leaves out the hold multiplexers that the gated banks no longer need,
which took 9,518 cells out of synthesis (run synth-2, commit 3190b51), and
expects release 2.0 at about 24 to 29 mW.

11.4 Register clock gates
-------------------------

Every register gate of release 2.0 is listed below. Each is an instance of
``difrx_clock_gate`` (cell ``sg13g2_slgcp_1``) with its test enable on
``scan_en``, placed by the RTL between its unit's clock input and the
bank. Flops are counted in the synthesized netlist, and the saving is the
estimate of section 11.3 for each gate. The enable's reset term is left
out of the table. Rows with a count in brackets stand for that many gates,
one for each element.

.. table::

   ===========  ========================================  ========  =====  ======================================  =======================  ============
   Unit         Bank                                      Clock     Flops  Enable                                  Enable from              Saving (mW)
   ===========  ========================================  ========  =====  ======================================  =======================  ============
   u_playout    ``packet_slot``, ``packet_tsi``,          clk_core  76     ``packet_start``                        ``packet_stage``,        0.32-0.43
                ``packet_tsf``                                                                                     ``pair_stage``, link
                                                                                                                   synchronizer
   u_playout    ``packet_seq``, ``packet_seq_delta``,     clk_core  60     ``packet_stage[0]``                     ``packet_stage``         0.25-0.33
                ``packet_seconds``,
                ``packet_tsf_delta``
   u_playout    ``packet_delta``, ``packet_expected``     clk_core  77     ``packet_stage[1]``                     ``packet_stage``         0.32-0.43
   u_playout    ``packet_error``, ``packet_linear``       clk_core  108    ``packet_stage[2]``                     ``packet_stage``         0.46-0.61
   u_playout    ``current_seq``                           clk_core  8      ``first_accept``, ``play_now``,         ``play_state``,          0.02-0.03
                                                                           ``conceal_now``                         ``packet_stage``
   u_playout    ``last_seq``, ``last_tsi``,               clk_core  144    ``packet_accept``                       ``packet_stage``,        0.62-0.82
                ``last_tsf``, ``last_linear``                                                                      ``play_state``
   u_playout    ``arrival_time``                          clk_core  32     ``first_accept``                        ``packet_stage``,        0.13-0.17
                                                                                                                   ``play_state``
   u_playout    ``slot_linear[k]`` (16)                   clk_core  64     ``packet_accept`` and                   ``packet_stage``,        0.27-0.36
                                                                    each   ``packet_slot`` = k                     ``packet_slot``          each
   u_playout    ``decided_linear``                        clk_core  64     ``start_now``, ``play_now``,            ``play_state``,          0.27-0.36
                                                                           ``conceal_now``                         ``source``
   u_playout    ``issue_left``                            clk_core  9      the same, or ``issue_taken``            ``play_state``,          0.02-0.03
                                                                                                                   ``source``
   u_playout    ``read_count``                            clk_core  9      ``start_now``, ``play_now`` or          ``play_state``,          0.02-0.03
                                                                           ``read_request``, not ``stop_now``      ``read_count``
   u_playout    ``rd_index``, ``rd_slot``                 clk_core  12     ``read_request`` alone                  ``read_count``,          0.03-0.05
                                                                                                                   ``read_pending``
   u_playout    ``sample_data``                           clk_core  32     ``rd_valid`` with ``read_pending``      ``u_rob.rd_valid``       0.11-0.15
   u_playout    ``push_index``                            clk_core  9      ``start_now`` or ``push_en``            ``issue_taken``,         0.02-0.03
                                                                                                                   ``predict_valid``
   u_playout    ``push_linear``                           clk_core  64     ``start_now``, or ``push_en`` at the    ``push_index``           0.27-0.36
                                                                           slot's last sample
   u_playout    ``pair_offset``, ``pair_phase``           clk_core  40     ``pair_start``                          ``packet_stage``         0.16-0.22
   u_playout    ``pair_step``, ``pair_partial``           clk_core  51     ``pair_stage[0]``                       ``pair_stage``           0.21-0.28
   u_playout    ``pair_fraction``                         clk_core  17     ``pair_stage[1]``                       ``pair_stage``           0.06-0.08
   u_playout    ``pair_sum``                              clk_core  65     ``pair_start``, ``pair_stage[4:1]``     ``pair_stage``           0.27-0.36
   u_playout    ``pair_error``, ``pair_toggle``           clk_core  33     ``pair_stage[5]``                       ``pair_stage``           0.13-0.18
   u_playout    ``counter[k]`` (9)                        clk_core  16     ``count_event[k]``, below saturation    ``count_event``,         0.06-0.08
                                                                    each                                           ``counter``              each
   u_playout    ``entry[k]`` of the sample FIFO (16)      clk_core  33     ``wr_en`` and write pointer = k         ``push_en``, ``wr_ptr``  0.13-0.18
                                                                    each                                                                    each
   u_rob        ``pair_data[0..3]``                       clk_core  128    ``capture_valid``                       ``capture_valid``        0.53-0.71
   u_rob        ``rd_data``                               clk_core  32     ``pair_valid``                          ``pair_valid``           0.11-0.15
   u_conceal    ``new_sample``, ``new_real``              clk_core  33     ``take``                                ``stage``,               0.12-0.16
                                                                                                                   ``issue_valid``
   u_conceal    ``history[1..5]``                         clk_core  160    ``stage[2]``                            ``stage``                0.61-0.81
   u_conceal    ``acc_i``, ``acc_q``                      clk_core  70     ``stage[2,3,5,6]``                      ``stage``                0.15-0.21
   u_conceal    ``update_real``, ``update_imag``          clk_core  50     ``stage[4,7]``                          ``stage``                0.16-0.21
   u_conceal    ``update_side``                           clk_core  25     ``stage[4..7]``                         ``stage``                0.05-0.07
   u_conceal    weights written in stage 5                clk_core  72     ``stage[5]``                            ``stage``                0.27-0.36
   u_conceal    ``current_sample``, weight in stage 6     clk_core  57     ``stage[6]``                            ``stage``                0.21-0.28
   u_conceal    ``predict_data``, weight in stage 7       clk_core  56     ``stage[7]``                            ``stage``                0.20-0.27
   u_conceal    weights written in stage 8                clk_core  72     ``stage[8]``                            ``stage``                0.27-0.36
   u_ingress    ``handover_slot``, ``handover_tsi``,      clk_mac   76     ``complete``                            ``word_valid``,          0.34-0.47
                ``handover_tsf``                                                                                   ``word_index``
   u_ingress    ``packet_tsi``                            clk_mac   32     header word 4 while checking            ``word_index``           0.14-0.19
   u_ingress    ``packet_tsf_upper`` and its flags        clk_mac   10     header word 5 while checking            ``word_index``           0.03-0.05
   u_ingress    ``packet_tsf_lower``                      clk_mac   32     header word 6 while checking            ``word_index``           0.14-0.19
   u_ingress    ``stream_id_copy``                        clk_mac   32     new synchronized stream ID toggle       ``stream_id_seen``       0.14-0.19
   u_ingress    ``word_index``                            clk_mac   9      a word that is kept                     ``word_valid``,          0.02-0.04
                                                                                                                   ``dropping``
   u_ingress    ``malformed_received``                    clk_mac   16     ``malformed_seen``                      ``malformed_seen``       0.06-0.09
   u_ingress    ``malformed_sent``                        clk_mac   16     ``malformed_send``                      ``holdoff``              0.06-0.09
   u_resampler  ``history[0..7]``                         clk_div2  257    ``start`` or ``fifo_read``              ``idle``, ``waiting``    0.41-0.54
   u_resampler  ``phase``                                 clk_div2  30     ``start`` or ``go``                     ``idle``, ``waiting``    0.04-0.06
   u_resampler  ``coef_rdata``                            clk_div2  32     ``read_busy``                           ``read_busy``            0.06-0.08
   u_resampler  ``bank``, ``operand``                     clk_div2  96     the stages that address the word        ``stage``                0.01-0.02
   u_resampler  ``acc_i``, ``acc_q``                      clk_div2  70     ``mac``                                 ``stage``                0.01
   u_resampler  ``filter_i``, ``filter_q``                clk_div2  33     ``stage[6]``                            ``stage``                0.05-0.06
   u_resampler  ``scaled_i``, ``scaled_q``                clk_div2  43     ``stage[7]``                            ``stage``                0.06-0.09
   u_resampler  ``smp_data``, ``smp_fill``                clk_div2  33     ``stage[8]``                            ``stage``                0.05-0.06
   u_regs       ``stream_id``, ``delay_us``,              clk_div4  8-33   register write to the address           ``state``,               0.01-0.05
                ``gain``, ``loop_kp``, ``loop_ki``,                                                                ``request_addr``         each
                ``nco_nominal`` (6)
   u_regs       ``coef_addr``, ``coef_wdata``,            clk_div4  41     coefficient access start                ``state``                0.05-0.06
                ``coef_we``
   u_recovery   ``integral``                              clk_div4  32     ``integral_step``                       ``integral_step``        0.04-0.05
   ===========  ========================================  ========  =====  ======================================  =======================  ============

11.5 Risks to the targets
-------------------------

Each planned gate puts the targets below at risk, and release 2.0 must
show each one met.

.. table::

   ==========================  ==================================================
   Target                      Risk and what the release must do
   ==========================  ==================================================
   enable timing, slow         The gate latches its enable before the edge it
   corner                      passes and sits ahead of its flops in the tree,
                               so the enable path has less than a period. Most
                               enables are stage bits of a pipeline, a few
                               (slot number decode, FIFO write pointer) are
                               deeper. Functional setup slack is 0.381 ns now,
                               and the enable paths must be met with the same
                               margin in every mode.
   insertion windows and       A gate adds about 0.2 ns ahead of its flops. The
   skew of gated sinks         trees must be built with the gates in place and
                               gated branches balanced against free ones, inside
                               the aims of section 8, with the fill's delay.
   hold between gated and      Gated sinks may arrive later than the free sinks
   free sinks, func and        that launch into them. Hold is repaired at both
   capture                     corners in func and capture, where the worst hold
                               between two trees is 0.150 ns now.
   scan                        Each gate's test enable is driven by
                               ``scan_en``, so that every flop shifts in
                               scan shift, and the gated flops stay on their
                               chains, so full scan is kept. The stitching
                               traces each flop's tree through buffers only,
                               and must learn to pass a clock gate. The
                               ``scan_en`` tree gains 154 loads.
   core-to-divided latency,    The widest pair, 0.392 ns of 0.5, runs from a
   0.5 ns                      sample FIFO entry to the resampler's history, both
                               gated by changes 2 and 6. The latency difference
                               must be measured again with the gates and held
                               under 0.5 ns.
   predictor latency of 8      The gates use the existing load conditions, so no
   ``clk_core`` cycles and     cycle is added. The testbench's probes count the
   loop latency of 6           free-running clocks (section 9.2) and would fail
   ``clk_div4`` cycles         a gated unit that answers late. The playout
                               expects each prediction within 8 cycles of
                               its issue, so a gate that delays the
                               predictor also changes the concealed samples,
                               as the bench's copy with a held predictor
                               clock showed.
   ==========================  ==================================================

11.6 Measured result
--------------------

Release 2.0 draws 21.996 mW on the workload at the typical corner (run
signoff-13), 21.79 mW less than the 2.0 base. The 95 gates saved 21.18 mW
at their flops and branches, against the estimate of 15.10 to 20.29 mW of
section 11.3, and no change differs from its high estimate by more than a
quarter (run record power-2). The risks of section 11.5 were met as listed
below.

.. table::

   ==========================  ==================================================
   Target                      Result
   ==========================  ==================================================
   enable timing               every gate's enable met setup in func and capture,
                               1.323 ns and more at the slow corner on the built
                               trees (run flow-2); sign-off setup 0.631 ns
   insertion windows, skew     every sink 0.135 ns inside its window, 0.105 ns
                               with the fill; skew at most 0.171 ns (runs
                               signoff-13 and fill-6)
   hold, gated and free        met at both corners in func and capture (0.078
                               and 0.101 ns); with the fill grounded, shift and
                               capture hold miss by 0.015 ns into the ingress
                               (run fill-6)
   scan                        every flop on its chain, the chains' lengths
                               unchanged, scan shift simulated through every
                               chain (run signoff-13)
   core-to-divided latency     0.416 ns, 0.451 ns with the fill
   predictor and loop          8 and 5 cycles, as before
   latency
   ==========================  ==================================================


12 Release 2.1
==============

Release 2.1 removes the hold miss that the metal fill caused in scan shift
and capture in release 2.0, and sets the metal revision of ``ID`` to 0x01.
It is a metal-only ECO on the final 2.0 layout (final DEF sha256 119b6c59),
with the function, footprint and targets of 2.0.

12.1 Cause
----------

With the fill, hold at the fast corner in shift and capture fell to 0.005
ns (fill floating) and -0.015 ns (fill grounded) at 52 endpoints of the
ingress on the ``clk_mac`` tree: the ``s_axis`` inputs and the
return-toggle synchronizers (run fill-6). In shift and capture ``scan_clk``
reaches the MAC clock multiplexer at the west edge through one net,
``scan_clock_west11461``, 813 um on Metal5 and 525 um on Metal4, driven by
the west branch's buffer that the clock-tree stage inserts (section 4).
The DEF marks that net as a signal net, and the fill keeps clear only of
clock nets, so fill lies beside it at the rules' spacing. The fill raises
its capacitance from 0.109 to 0.374 pF (grounded), which delays the MAC
branch by 0.17 ns against the ``clk_core`` branch, while the input budget in
those modes counts from the mean ``scan_clk`` arrival, which the
``clk_core`` tree sets. In func that net carries no clock, and the input
budget counts from the ``clk_mac`` tree itself, so functional hold rises
with the fill. With that one net's capacitance put back to its unfilled
value, shift hold is 0.114 ns with the fill in either form (run fill-7).

12.2 Choice of fix
------------------

The measurement names one net, so the fix is made where the fill is: the
fill is taken off that net as off a clock trunk, 4.0 um on its own layers,
3.0 um on the layers next to them and 2.0 um two layers off. That keeps
every cell and wire of 2.0 and costs Metal5 0.23 points of density (35.46
to 35.23%, against its minimum of 35%), so the metal-only release was tried
first and met the target (run fill-8). No base-layer release was needed.
A later full-layer release should mark the scan clock's branches as clock
wires for the fill, or measure the fill's clock delay on its own layout
(design review, H4).

12.3 Change
-----------

The change has three parts, each a stage of the ECO (eco/eco.mk), applied
to the rebuilt 2.0 layout after ``make check-release-2p0`` has found its
final DEF equal to 119b6c59.

- ``ID`` reads 0xD1F0_0201. Two spare cells of cluster 05, a NOR2 and an
  inverter, OR the decoded ID read (``u_regs/_0386_``: a register read of
  address 0x000, no write) into the next value of ``reg_rdata[0]``, ahead
  of the hold buffer that drives its flop (eco/changes.txt). The changed
  nets are routed on Metal2 to Metal4, and the fill of Metal1 to Metal4 is
  redone by the metal-fix method.
- The fill is taken off ``scan_clock_west11461`` (eco/fill_keepout.txt,
  flow/fill_keepout.py). Whole fill shapes that reach into the keep-out go,
  and no shape is added or moved.
- The RTL, benches, model and the register bench take the new ``ID`` as
  patches in eco/, applied to copies under build/eco/src.

The patch set changes the files listed below. The simulation checks take
the expected ``ID`` as a setting (``BLOCK_ID_HEX``), whose default stays
0xd1f00200 for 2.0.

.. table::

   ====================================  =====================================
   File                                  Change
   ====================================  =====================================
   rtl/difrx_regs.sv                     ``BLOCK_ID`` 32'hD1F0_0201
   tb/difrx_tb.sv, tb/four_state_tb.sv   expected ``ID`` 32'hD1F0_0201
   tests/bench/difrx_registers_tb.sv     expected ``ID`` 32'hD1F0_0201
   model/difrx_model.py                  ``BLOCK_ID`` 0xD1F0_0201
   model/test_model.py                   metal revision 1 in the ID test
   ====================================  =====================================

The bad input of the ``ID`` checks is 0xD1F0_0200: the released RTL against
the patched benches (``make eco-bench-cases eco-four-state-cases``) and a
copy of the changed netlist with the hold buffer's input put back on its
2.0 net (``make eco-four-state-netlist-cases``), each stopped on the ``ID``.

The changed layout is compared with the rebuilt 2.0 GDS layer by layer
(``make eco-compare``): every cell in its place and every layer below
Metal1 equal, wires and vias changed only on Metal1 to Metal4 and Via1 to
Via3, and fill changed only on Metal1 to TopMetal1. Its netlist is proved
equal to the patched RTL, and the 2.0 layout unequal to it at
``reg_rdata`` (``make eco-equiv eco-equiv-cases``). The ECO has its own
sign-off configuration, signoff/difrx_eco.toml, with the same limits and a
``[frozen]`` table against the 2.0 final DEF.

12.4 Measured result
--------------------

Release 2.1 meets the targets of the work order as listed below.

.. table::

   ==========================  ==================================================
   Target                      Result
   ==========================  ==================================================
   hold with the fill, fast,   0.114 ns with the fill floating and grounded in
   func, shift and capture     shift and capture, 0.093 ns in func (run fill-9)
   setup with the fill         0.508 ns in func at the slow corner, 13.49 ns in
                               shift and capture (run fill-9)
   clock windows with the      every sink 0.105 ns or more inside its window
   fill
   latency difference with     0.451 ns
   the fill
   density                     every rule but TM2.c, Metal5 at 35.23%
                               (run signoff-14)
   power                       21.996 mW against the goal of 35.0 mW
   footprint                   outline and pins equal to release 1.2's
   other figures of 2.0        unchanged: slacks, insertion delays, skew,
                               latency difference and drop of signoff-13
   ==========================  ==================================================


13 Derivative difrx_m4 (Release 3.0)
====================================

The derivative ``difrx_m4`` serves a chip that needs a smaller receiver. It
has the block's function, ports, clocks, modes and targets, with the
reorder buffer in four 1024x32 two-port macros and an outline of its own. Its
top module keeps the name ``difrx``, so that the testbench runs on it and a
chip takes one or the other. In release 3.0 ``ID`` reads 0xD1F0_0300
(full-layer revision 0x03, metal revision 0x00), and in release 5.0, laid
out again with the slot link reset of section 14, 0xD1F0_0500. The
derivative is built beside the block under build/m4 (``make m4-TARGET``
runs a target of the Makefile with the derivative's settings, m4/config.mk,
and its design file, m4/design.json).

13.1 Memories
-------------

The derivative's macros are listed below. Every other unit, the spare
cells, the scan chains and the register clock gates of release 2.0 are the
block's.

.. table::

   ==========================  ================================  =========================
   Instances                   Macro                             Use
   ==========================  ================================  =========================
   u_rob/u_ram0 to u_ram3      RM_IHPSG13_2P_1024x32_c2_bm_bist  slots 4k to 4k+3 (port A
                               (685.49 x 385.37 um)              write on clk_mac, port B
                                                                 read on clk_core)
   u_resampler/u_coef_ram      RM_IHPSG13_1P_256x32_c2_bm_bist   coefficients on clk_div2
   ==========================  ================================  =========================

Slot s lies in macro s / 4 at word (s mod 4) x 256 + sample index, so the
word address is the slot's two low bits above the 8-bit sample index. Each
macro has its own write-address and write-data registers, loaded only with
its own words, and the slot ownership of section 6 is unchanged, so a word
is never written and read at once. The macro area falls from 1,254,693 to
1,106,161 um2. The buffer's RTL is rtl/m4/difrx_rob.sv with the SRAM
wrapper rtl/m4/difrx_ram_2p.sv. The ``ID`` value is a patch
(m4/rtl.patch) applied to a copy of the register file, and the benches and
model that expect it are patched the same way (m4/tb.patch,
m4/bench.patch, m4/model.patch).

13.2 Two-cycle read
-------------------

The read access of the 1024x32 macro at the slow corner is 7.41 to 7.55 ns
from ``B_CLK`` (6.56 to 6.70 ns for the 512x32), which leaves about 0.1 ns
of the 8.333 ns period for wire and setup after 5% OCV and the 0.25 ns
uncertainty. Each read therefore takes two ``clk_core`` cycles, as listed
below for a read whose ``rd_en`` is registered in the playout at edge k.

.. table::

   ======  ====================================================================
   Edge    Action
   ======  ====================================================================
   k+1     ``B_MEN`` and ``B_REN`` high on the addressed macro: the read
   k+2     no-operation on that macro (``B_MEN`` low), ``B_DOUT`` holds
   k+3     the capture register at the macro's ``B_DOUT`` pins loads
   k+4     4:1 stage: ``rd_data`` loads and ``rd_valid`` rises
   ======  ====================================================================

``B_MEN`` and ``B_REN`` are decoded from the playout's one-cycle ``rd_en``,
so they are high at the read's first edge only. The macro's datasheet lists
a port-B edge with ``B_MEN`` low as a no-operation, and the kit's simulation
model loads its port-B output register only at an edge with ``B_MEN`` and
``B_REN`` high, so ``B_DOUT`` holds the word through edge k+2 until the
next read. Holding the enables for both edges would make k+2 a second read
whose access, 7.78 to 7.95 ns with OCV, ends after the capture edge less
its setup (design review, I1). The capture register loads only at k+3,
from a two-stage pipeline of the read's macro index, and the path from
``B_CLK`` to it is a multicycle path of two ``clk_core`` cycles (setup 2,
hold 1) in constraints/m4/func.sdc. Between the capture and the playout one
4:1 stage remains, in place of the block's 2:1 and 4:1 stages, so
``rd_valid`` follows ``rd_en`` by four cycles as in the block.

A read check (tests/bench/difrx_m4_read_check.sv) is bound into the buffer
in every bench run of the derivative's make. On the macro pins it stops the
run when ``B_MEN`` and ``B_REN`` of one macro are high at two consecutive
``B_CLK`` edges, when a capture register loads at any edge other than the
second after its macro's read, or when a read is not captured there, and it
reports the number of reads checked. Two bad copies of the buffer show it
failing: the enables held through the second edge, and a capture at the
first edge after the read. The second passes every bench run, gate
simulation and equivalence without the check, because the model's word is
ready about 1 ns after the read edge and the multicycle path times both
captures alike (design review, I4). The sign-off command's own bench run
does not carry the check, since its design check refuses a bench that
reaches inside the design, and its gate-level runs have no target for the
bind.

The playout keeps one read in flight. Its round trip from one read request
to the next is the four cycles to ``rd_valid`` plus the two cycles of its
own registers, six cycles in the block and in the derivative, so the
playout supplies up to 20 Msps against the 15 Msps draw. The plan's
estimate of a seven-cycle round trip and about 17.1 Msps assumed a read
multiplexer one stage longer than built. A second read in flight is not
kept. The supply with one read already lies a third above the draw and the
sender's 100 ppm, and the concealment unit takes a sample at most every
six cycles in any case (section 6.6), since it adapts on every received
sample, so a faster read would not raise the rate into the sample FIFO.

13.3 Outline
------------

The outline follows from the derivative's first synthesis (run
m4-synth-1) at the block's rules: 52% utilization of cells and macros and
an aspect ratio of at most 1.3. The width is set, as in the block, by two
reorder-buffer macros, the coefficient macro between them in the south gap
and 120 um of pin room on each side of it. The derivation is listed below.

.. table::

   ==================================  ===============  =========================
   Quantity                            Value            Source
   ==================================  ===============  =========================
   macro area (4 + 1 SRAMs)            1,106,161 um2    LEF sizes
   standard-cell area                  559,701 um2      synthesis, 34,846 cells
   cells and macros                    1,665,862 um2
   core at 52%                         3,203,581 um2    1,665,862 / 0.52
   least core width                    2,027.6 um       2 x 685.49 + 416.6
                                                        + 2 x 120
   core chosen                         2028.00 x        418 rows of 3.78 um,
                                       1580.04 um       aspect ratio 1.28
   die                                 2058.72 x        margin of 15.36 um at the
                                       1610.28 um       sides, 15.12 um at top
                                                        and bottom
   die area                            3,315,116 um2    limit 3,450,000 um2
   ==================================  ===============  =========================

At that width the aspect limit and the die limit hold for a cell area
between about 539,000 and 629,000 um2, so the synthesized 559,701 um2 needs
no other width (design review, I2). The outline is fixed in m4/outline.txt
from the derivative's RTL freeze, commit 1ab88f7, and its footprint record
(doc/footprint/difrx_m4.txt) is written from the first layout's LEF.

13.4 Floorplan
--------------

One reorder-buffer macro sits at each corner of the core: ``u_ram0`` (slots
0 to 3) south-west, ``u_ram1`` north-west, ``u_ram2`` south-east and
``u_ram3`` north-east. The macros' pins lie on their south edge, so the
north macros are unrotated and the south ones mirrored about x, and every
pin edge faces the middle band of 810 um between them. Each macro's capture
registers, write registers, hold delay cells and tie cells are placed in a
strip along its pin edge. The north gap of 657 um between the north macros
holds the clock root, the divider and its gates under the ``clk_core`` pin.
The south gap holds the coefficient macro, centred with its pins facing
north, and the register port. The middle band holds the ingress in the west,
the playout and the read multiplexer in the centre, recovery south of
centre, concealment east of centre and the resampler in the east.

The pins are on the block's edges, in bit order, on the routing tracks of
their layer (flow/m4/pins.tcl), as listed below.

.. table::

   ======  ======  ===============================================  ==========
   Edge    Layer   Pins                                             Pitch (um)
   ======  ======  ===============================================  ==========
   west    Metal3  ``s_axis_tdata[15:0]``, ``s_axis_tready``,       4.2
                   ``rst_mac_n``, ``clk_mac``, ``s_axis_tlast``,
                   ``s_axis_tvalid``, ``s_axis_tdata[31:16]``,
                   upward, centred on the middle band
   east    Metal3  ``smp_valid``, ``smp_fill``,                      4.2
                   ``smp_data[31:0]``, upward, centred on the
                   middle band
   south   Metal2  ``reg_req``, ``reg_we``, ``reg_addr``,           1.92
                   ``reg_wdata`` west of the coefficient macro;
                   ``reg_ack``, ``reg_rdata``, ``scan_en``,
                   ``scan_in``, ``scan_out`` east of it
   north   Metal2  ``clk_core`` at mid north; ``div_sync``,           24.0
                   ``test_mode``, ``rst_core_n``, ``scan_clk`` to
                   its west
   ======  ======  ===============================================  ==========

The power grid, the supply pins on TopMetal1, the Metal5 straps over each
SRAM, the spare-cell grid of 180 um and the routing layers Metal2 to Metal5
follow the block's rules (section 7).

13.5 Clocks and fill
--------------------

The clocks, modes, windows and budgets of sections 4 and 8 hold unchanged,
and the derivative uses the block's clock-tree settings and delay-line aims.
The smaller die shortens the trees, and the delay lines make up the rest.
The fill keeps clear of every net of the clock networks: a stage of the
flow (flow/clock_nets.tcl) marks each net that feeds a
clock net through a buffer, a delay cell, a multiplexer's data input or a
clock gate as a clock net, in the DEF that the fill reads. That adds the
scan clock's branches to both clock multiplexers, which the block's fill
took for signal nets (section 12.1), and the ``scan_clk`` port's own net.
The block's fill uses the same stage from release 4.0 (section 14).

13.6 Constraints and checks
---------------------------

The derivative's functional constraints (constraints/m4/func.sdc) are the
block's with the read multicycle path added, and its shift and capture
constraints are the block's files. The multicycle path is the derivative's
only timing exception beyond the block's, and the read check of section
13.2 is its assertion. In shift and capture every flop is on ``scan_clk``
and the macros' enables are low, so the path from ``B_CLK`` is a path of
one 40 ns period there.

The derivative has its own sign-off configuration (signoff/difrx_m4.toml)
with the locked limits signoff/difrx_m4.limits.toml, which hold the die
at 3,450,000 um2 or less and keep every other limit of the block, and the
goal of 35.0 mW on the workload. ``make signoff`` runs the block's part
(``signoff-block``) and the derivative's (``signoff-m4``) as targets of
their own. The derivative's own checks are the layout checks (clock
report, utilization, TopMetal2 and its footprint record), the bad layout
inputs, scan shift, four-state on its routed netlist, its simulation
checks with the read check (``make m4-sim-checks``), the reset sweeps and
random-start runs, the capture report and the metal-fix method's cases on
its layout. CI runs its lock, design, bench, coverage and mutant checks
and its simulation checks (``make m4-ci``), and its flow through placement
with the floorplan check and the early sign-off run (``make
m4-ci-place``).

13.7 Measured result
--------------------

The derivative's layout of release 3.0 (final DEF e38c57d2) was rebuilt
from a clean clone in run signoff-15 and its fill measured in run
m4-fill-2. Its main figures against the block's release 2.1 are listed
below.

.. table::

   ==============================  ==================  ==================
   Figure                          difrx (2.1)         difrx_m4 (3.0)
   ==============================  ==================  ==================
   die                             3,789,815 um2       3,315,116 um2
   synthesized cells               35,105              34,841
   utilization after routing       about 56%           57.5%
   setup, func, slow               0.631 ns            0.676 ns
   hold, func, fast                0.078 ns            0.063 ns
   hold, shift and capture, fast   0.101 ns            0.103 ns
   clk_core insertion              2.335 to 2.504 ns   2.325 to 2.492 ns
   clk_div2 insertion              2.660 to 2.786 ns   2.628 to 2.794 ns
   latency difference              0.416 ns            0.381 ns
   with the fill                   0.451 ns            0.368 ns
   hold with the fill, shift       0.114 ns            0.101 ns
   power on the workload           21.996 mW           20.65 mW
   ==============================  ==================  ==================

The derivative meets every target of the work order, with TM2.c open
under its 'tool:' row as for the block.

14 Releases 4.0 and 5.0
=======================

Releases 4.0 (the block) and 5.0 (the derivative) lay out the same RTL
again with one fix, in the reset of the slot link's ``clk_core`` side. The
function, ports, registers, targets, outlines, floorplans, pins and
footprints of releases 2.0 and 3.0 stay. ``ID`` reads 0xD1F0_0400 and
0xD1F0_0500.

14.1 Cause
----------

In releases 2.1 and 3.0 ``rst_mac_n`` cleared the ``clk_core`` side of the
slot link asynchronously, through the reset pins of its synchronizer. The
registers that ``rst_mac_n`` keeps (``owed_count``, the predictor's stage,
the sample FIFO's write side, ``count_event`` and the recovery pair) read
logic behind the link's registers, such as ``issue_taken``, and could take
it inside their setup or hold window at the next ``clk_core`` edge. A
split of one between ``owed_count`` and the predictor's answers stopped the
stream until ``rst_core_n`` (design review, L1). The crossing entry of the
sign-off configurations covered both resets with a reason that spoke of
their release alone, so the crossing check did not list the assertion
(run reset-1).

14.2 Change
-----------

The changes are listed below.

.. table::

   ==============================  ============================================
   Where                           Change
   ==============================  ============================================
   rtl/difrx_clkrst.sv             ``u_link_core_rst_sync`` samples
                                   ``rst_mac_n`` and is cleared by
                                   ``rst_core_n`` alone (section 4.3)
   rtl/difrx_playout.sv            the ingress's event toggles are taken one
                                   cycle late (section 4.3)
   rtl/difrx_regs.sv, m4/          ``ID`` 0xD1F0_0400, and 0xD1F0_0500 for the
                                   derivative
   signoff/difrx.toml,             ``rst_core_n`` a reset, ``rst_mac_n`` a reset
   signoff/difrx_m4.toml           into the ``clk_mac`` chain and a
                                   synchronized input into the ``clk_core``
                                   chain
   flow/link_clear_arcs.tcl        the link registers' clear arcs timed in the
                                   repairs after the tree, at global route and
                                   in the functional ECO
   flow/clock_nets.tcl             the block's fill keeps clear of the whole
                                   clock networks, as the derivative's does
   tests/bench/                    the link reset check in every bench run of
   difrx_link_reset_check.sv       the make, with two bad copies
   scripts/link_reset_timing.tcl   the clear-arc paths at both corners and the
                                   order of arrivals from ``rst_mac_n``, on the
                                   final layout, with the previous RTL as its
                                   bad input
   ==============================  ============================================

The functional constraints keep their bound of one ``clk_mac`` period on
both reset inputs, which now also bounds ``rst_mac_n`` into the ``clk_core``
synchronizer. The timer leaves paths through a register's reset pin out by
default. With the link's side cleared at an edge, the cleared state passes
about 2 ns of reset tree and up to 4 ns of logic before the next edge, and
on the first layout of the fix such paths missed by up to 0.321 ns at the
slow corner (run flow-3). The flow times those arcs, and no others, since
every other reset either clears all that it reaches or is only released.

14.3 Measured result
--------------------

Both layouts were rebuilt from a clean clone in run signoff-17 and their
fill measured in runs fill-10 and m4-fill-3. Their main figures against
releases 2.1 and 3.0 are listed below.

.. table::

   ==============================  ============  ============  ============  ============
   Figure                          difrx 2.1     difrx 4.0     difrx_m4 3.0  difrx_m4 5.0
   ==============================  ============  ============  ============  ============
   synthesized cells               35,105        35,008        34,841        34,771
   setup, func, slow               0.631 ns      0.644 ns      0.676 ns      0.706 ns
   hold, func, fast                0.078 ns      0.071 ns      0.063 ns      0.073 ns
   hold, shift and capture, fast   0.101 ns      0.098 ns      0.103 ns      0.047 ns
   link clear arcs, setup, slow    not timed     0.765 ns      not timed     0.814 ns
   toggle order margin, fast       none needed   0.811 ns      none needed   0.694 ns
   latency difference              0.416 ns      0.457 ns      0.381 ns      0.400 ns
   with the fill                   0.451 ns      0.431 ns      0.368 ns      0.408 ns
   hold with the fill, shift       0.114 ns      0.129 ns      0.101 ns      0.057 ns
   power on the workload           21.996 mW     22.18 mW      20.65 mW      20.85 mW
   ==============================  ============  ============  ============  ============

Both layouts meet every target, with TM2.c open under its 'tool:' row as
before. The block's latency difference keeps 0.043 ns of its limit, on a
pair from a gated sample FIFO entry to the resampler, and the derivative's
hold in shift and capture fell to 0.047 ns with the new placement's scan
chains and repairs. With the fill, every clock sink of both levels stays
inside its window, but the block's latest ``clk_mac`` sink, behind a
delay cell of the ECO's window repair, keeps 0.027 ns, under the aim of
0.1 ns (run fill-10).
