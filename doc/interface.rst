=========================
DIFRX Ports and Registers
=========================

1 Ports
=======

The ports are listed below by interface. Times are the outside budget from
the mean clock arrival at the block's registers.

.. table::

   ==================  =====  ===  ========  ========  ==============================
   Port                Width  Dir  Edge      Clock     Budget and function
   ==================  =====  ===  ========  ========  ==============================
   clk_core            1      in   north     clk_core  120 MHz core clock
   div_sync            1      in   north     clk_core  divider sync, 50% of period
   rst_core_n          1      in   north     async     core reset, active low
   test_mode           1      in   north     static    1 in scan shift
   clk_mac             1      in   west      clk_mac   125 MHz MAC clock
   rst_mac_n           1      in   west      async     MAC reset, active low
   s_axis_tdata        32     in   west      clk_mac   input 3.6 ns
   s_axis_tvalid       1      in   west      clk_mac   input 3.6 ns
   s_axis_tlast        1      in   west      clk_mac   input 3.6 ns
   s_axis_tready       1      out  west      clk_mac   output 3.6 ns
   smp_data            32     out  east      clk_div2  output 7.5 ns, I [31:16], Q [15:0]
   smp_valid           1      out  east      clk_div2  output 7.5 ns
   smp_fill            1      out  east      clk_div2  output 7.5 ns, 1 for a prediction
   reg_req             1      in   south     clk_div4  input 11.7 ns
   reg_we              1      in   south     clk_div4  input 11.7 ns
   reg_addr            10     in   south     clk_div4  input 11.7 ns, word address
   reg_wdata           32     in   south     clk_div4  input 11.7 ns
   reg_ack             1      out  south     clk_div4  output 11.7 ns
   reg_rdata           32     out  south     clk_div4  output 11.7 ns
   scan_clk            1      in   north     scan_clk  25 MHz, shift only
   scan_en             1      in   south     scan_clk  40% of period
   scan_in             8      in   south     scan_clk  40% of period
   scan_out            8      out  south     scan_clk  40% of period
   ==================  =====  ===  ========  ========  ==============================

Every output is driven by a register. ``s_axis_`` follows AXI4-Stream: a word
is taken in a ``clk_mac`` cycle where ``s_axis_tvalid`` and ``s_axis_tready``
are both high.

2 Register Port
===============

2.1 Transfer
------------

A transfer is requested by holding ``reg_req`` high, with ``reg_we``,
``reg_addr`` and ``reg_wdata``, until ``reg_ack`` is seen high. ``reg_ack`` is
high for exactly one ``clk_div4`` cycle for each transfer, two to four cycles
after the request is first sampled (two for a register, up to four for
``COEF``), and ``reg_rdata`` is valid in that cycle for a read (0 for a
write). A write takes effect in the cycle of its ``reg_ack`` and reaches the
units that use it within 16 ``clk_div4`` cycles. The master may present the
next request in the cycle after ``reg_ack``, and the port never acknowledges
two cycles in a row. A request that is withdrawn before its acknowledge is
undefined. Transfers are performed one at a time in the order of their
acknowledges, so a read that follows a write to the same address returns
the written value.

2.2 Register map
----------------

The registers are listed below. Addresses are word addresses. Reserved
addresses read 0 and ignore writes, and every access is acknowledged.

.. table::

   =============  =============  ===  ===========  ======================================
   Address        Name           Acc  Reset        Function
   =============  =============  ===  ===========  ======================================
   0x000          ID             RO   0xD1F0_0400  block identifier, [15:8] full-layer
                                                   revision, [7:0] metal revision
   0x001          CTRL           RW   0            [0] RUN: starts playout and resampler
   0x002          STATUS         RW   0x1          [0] IDLE (RO), [1] PLAYING (RO),
                                                   [2] COEF_REFUSED (W1C),
                                                   [3] SYNC_SLIP (W1C),
                                                   [4] DELAY_CLAMPED (W1C)
   0x003          STREAM_ID      RW   0            expected stream ID
   0x004          DELAY          RW   40           [7:0] de-jitter delay in us, 1 to 204
   0x005          GAIN           RW   0x1000       [15:0] output gain, 4.12 unsigned
   0x006          LOOP_KP        RW   0            [15:0] proportional gain
   0x007          LOOP_KI        RW   0            [15:0] integral gain
   0x008          MU_SHIFT       RW   4            [3:0] predictor step 2^-MU_SHIFT
   0x009          NCO_NOMINAL    RW   0x4000_0000  nominal NCO word, 2.30 unsigned,
                                                   0x0010_0000 to 0xBFF0_0000
   0x00A          NCO_WORD       RO   0x4000_0000  current NCO word
   0x00B          LOOP_ERROR     RO   0            last loop error e, ps, signed
   0x010          CNT_ACCEPT     RO   0            packets accepted by the playout
   0x011          CNT_LOST       RO   0            slots declared lost
   0x012          CNT_LATE       RO   0            packets rejected as late
   0x013          CNT_EARLY      RO   0            packets rejected as early
   0x014          CNT_BUSY       RO   0            packets for a slot not owned
   0x015          CNT_MALFORMED  RO   0            header, size or TSF faults
   0x016          CNT_STREAM     RO   0            stream ID mismatches
   0x017          CNT_SEQ_GAP    RO   0            counts out of sequence
   0x018          CNT_RESTART    RO   0            playout restarts
   0x100-0x1FF    COEF           RW   none         coefficient word (address - 0x100)
   =============  =============  ===  ===========  ======================================

Counters are 16 bits wide, saturate at 0xFFFF and are cleared by
``rst_core_n`` only. The data of a ``DELAY`` write is read as a 32-bit
unsigned number, and a value below 1 stores 1 and one above 204 stores 204.
Unused bits read 0. ``NCO_WORD`` reads ``NCO_NOMINAL`` whenever the loop
holds no integral term and both gains are 0.

From release 1.2, every write of ``DELAY`` whose 32-bit data lies outside
1 to 204, the writes that are clamped, sets ``DELAY_CLAMPED``. A write of
``STATUS`` with bit 4 set clears it. Like the other sticky bits, it is
cleared by ``rst_core_n`` and kept through ``rst_mac_n`` alone. In the earlier
releases ``STATUS[4]`` reads 0.

``ID[31:16]`` reads 0xD1F0 in every release. ``ID[15:8]`` is the full-layer
revision, which counts releases with a new set of masks, and ``ID[7:0]`` the
metal revision, which counts metal-only releases on one full-layer release
and starts at 0x00 with each of them. The revisions of each release are
listed below.

.. table::

   =======  ===================  ==============  ===========
   Release  Full-layer revision  Metal revision  ``ID``
   =======  ===================  ==============  ===========
   1.0      0x01                 0x00            0xD1F0_0100
   1.1      0x01                 0x00            0xD1F0_0100
   1.2      0x01                 0x01            0xD1F0_0101
   2.0      0x02                 0x00            0xD1F0_0200
   2.1      0x02                 0x01            0xD1F0_0201
   3.0      0x03                 0x00            0xD1F0_0300
   4.0      0x04                 0x00            0xD1F0_0400
   5.0      0x05                 0x00            0xD1F0_0500
   =======  ===================  ==============  ===========

The reset value in the register table is that of release 4.0, the block
laid out again with the slot link reset of specification section 4.3.
Release 5.0 is the derivative ``difrx_m4`` laid out again with the same
change, and reads 0xD1F0_0500 through a patch of the register file
(specification, section 13.1). Every port, register and ordering rule of
this document holds for it unchanged.

3 Ordering and Conflicts
========================

Where two requests meet on one address or resource, the outcome is listed
below.

.. table::

   ==================================================  ================================================
   Case                                                Outcome
   ==================================================  ================================================
   coefficient access while the resampler runs         acknowledged, not performed; a read returns 0;
   (``IDLE`` = 0)                                      ``COEF_REFUSED`` is set
   coefficient access after RUN is cleared, before     refused as above; software polls ``IDLE`` first.
   ``IDLE`` rises (at most 4 ``clk_div2`` cycles)      No further output is attempted. Up to two
                                                       outputs already attempted still appear, the
                                                       last within 10 ``clk_div2`` cycles of the
                                                       write's ``reg_ack``, and ``IDLE`` can rise
                                                       before them
   coefficient access after RUN is set                 refused: ``IDLE`` falls in the first
                                                       ``clk_div2`` cycle that sees RUN
   W1C of a sticky bit in the cycle it is set again    the bit stays set
   set and W1C of ``DELAY_CLAMPED``                    cannot meet: both are register writes, and
                                                       transfers are performed one at a time
   counter increment in the cycle of its read          the read returns either value (order free)
   packet for a slot held or played by the playout     dropped, ``CNT_BUSY``
   packet for the slot being concealed                 written and handed over; accepted as 16 slots
                                                       ahead if its timestamp says so, else rejected
                                                       as late and the slot returned at once
   handover and return of one slot                     cannot meet: the slot is on one side only
   packet handed over while RUN is clear               returned at once, not counted
   packet handed over in the cycles of a RUN write     order free (taken as before or after the
                                                       change)
   ``div_sync`` in phase                               no change
   ``div_sync`` out of phase                           divided clocks realigned at edge N+1,
                                                       ``SYNC_SLIP`` set
   ``div_sync`` during ``rst_core_n``                  acts as in normal operation; the divider is
                                                       not reset
   ``rst_core_n`` alone                                every register of section 2.2 returns to its
                                                       reset value, slot link cleared on both sides,
                                                       ``s_axis_tready`` low until release
   ``rst_mac_n`` alone                                 slot link cleared on both sides, the playout's
                                                       side from the second or third ``clk_core`` edge,
                                                       playout to WAITING (STOPPED if RUN is clear),
                                                       registers, counters and coefficients kept
   both resets together                                as ``rst_core_n``
   ==================================================  ================================================

The minimum length of either reset is 16 ``clk_core`` cycles (133 ns). A
packet's words sent while ``s_axis_tready`` is low are not taken, and the
first packet after a reset must start at its header word.

The first accesses after a reset ends are listed below. Edges are counted
from the release of the reset input, the first edge after it being edge 1.

.. table::

   ====================================  ==============================================
   Access from the first cycle           Outcome
   after release
   ====================================  ==============================================
   ``s_axis`` word after either reset    not taken until ``s_axis_tready`` rises on
                                         ``clk_mac`` edge 3 (edge 4 at the latest, once
                                         both resets are released); the packet is then
                                         taken from its header word
   ``s_axis`` packet after               checked against ``STREAM_ID`` = 0, so a packet
   ``rst_core_n``                        of another stream is counted in ``CNT_STREAM``
                                         until ``STREAM_ID`` is written
   register request after                sampled from ``clk_div4`` edge 3 and
   ``rst_core_n``                        acknowledged on edge 5 at the earliest
   register request after                served as in normal operation, since the
   ``rst_mac_n`` alone                   register port is not reset
   ====================================  ==============================================
