=====================================================
Run bench-3: release 1.2 bench and a second draw
=====================================================

The bench of release 1.2 is the released one with the patches of eco/
(``make eco-sources``). eco/tb.patch adds the checks of ``DELAY_CLAMPED``
and the new ``ID`` and changes the five expected values that 1.2 changes,
listed in its header. The sign-off command's standard draw of mutants
passed on the patched design, with the three survivors of release 1.1 and
their reasons (run record bench-2). A probe with a second draw (``--seed
2``) caught only 23 of 30, so eco/tb_probe.patch adds six checks. Every
figure below comes from the scripts of commit 688244f in the build folder
of run eco-3.

New checks and their bad inputs
===============================

The new checks of eco/tb.patch were each seen to fail, the set flag and the
``ID`` on the released RTL and the rest on bad copies of the patched RTL
(``make eco-bench-cases``, 1.5 s). The first failing line of each is listed
below.

.. table::

   ============================  ==============================================================
   Input                         First failing line
   ============================  ==============================================================
   released RTL, clamp run       STATUS reads 0x00000001, expected 0x00000011 after writing
                                 0x00000000 to DELAY
   released RTL, clamp run       ID reads 0xd1f00100, expected 0xd1f00101 after power-up
   released RTL, coef run        STATUS reads 0x00000002, expected 0x00000012 after the register
                                 checks
   clamp_every_write             STATUS reads 0x00000011, expected 0x00000001 after writing
                                 0x00000001 to DELAY
   clamp_not_sticky              expected 0x00000011 after an in-range DELAY write that follows a
                                 clamped one
   clamp_low_byte                expected 0x00000011 after writing 0x00000128 to DELAY
   clamp_clear_any_bit           STATUS reads 0x00000001, expected 0x00000011 after writing
                                 0xffffffef to STATUS
   clamp_clear_ignored           STATUS reads 0x00000011, expected 0x00000001 after writing
                                 0x00000010 to STATUS
   clamp_core_reset_kept         STATUS reads 0x00000011, expected 0x00000001 after rst_core_n
                                 alone
   clamp_mac_reset_clears        STATUS reads 0x00000001, expected 0x00000011 after rst_mac_n
                                 alone
   ============================  ==============================================================

``rst_mac_n`` does not reach the register port in the RTL, so the last bad
copy adds a port that takes the link reset and ANDs it into the flag's
reset. The patched model (eco/model.patch) gains the register behaviour and
writes the committed vectors unchanged (``make eco-model-check``).

Second draw
===========

The survivors of the second draw and the verdict on each are listed below.
Each killed one was applied by hand to a copy of the patched RTL and run on
its one test, which passed with the bench of eco/tb.patch and failed with
eco/tb_probe.patch.

.. table::

   ===  ===========================  ========================================  ==========================================
   No.  Place and mutation           Verdict                                   Failing line with the new check
   ===  ===========================  ========================================  ==========================================
   31   regs.sv:132,                 killed, coef run: a refused COEF write    COEF[5] reads 0x156de9be, expected
        coef_req_toggle not reset    stays unperformed across rst_core_n       0xea921641 after rst_core_n
   6    clkrst.sv:169, rst_core_n    killed, resets run: the sample port       the sample port changes ... as test_mode
        inverted in test mode        keeps its value as test_mode rises        rises
   7    recovery.sv:92, integral     killed, divsync run: NCO_WORD at          NCO_WORD reads 0x41100000, expected
        sign bit stuck at 0          NCO_NOMINAL - 2^20 at the negative limit  0x40f00000
   14   playout.sv:282, TSF bit 32   killed, divsync run: timestamps carry     CNT_LATE is 2 after TSF carried into
        stuck at 0                   into bit 32 between packets               bit 32
   30   playout.sv:361, early        killed, divsync run: a packet 1 ps        CNT_EARLY is 3 after a packet 1 ps inside
        compare bit 16 stuck         inside the window is accepted             the window
   91   playout.sv:710, push_linear  killed, ingress run: LOOP_ERROR steps     LOOP_ERROR steps from -4854344 to
        loaded on the wrong sample   by less than half a packet period         12154074 ps between two pairs
   2    ingress.sv:361, hold-off     kept: only delays CNT_MALFORMED by up     none
        stuck at 1                   to three clk_mac cycles, which the
                                     specification leaves open
   25   resampler.sv:244, read       kept, equivalent: a write also reads,     none
        enable on writes             and nothing takes that read data
   107  playout.sv:305, packet_seq   kept, equivalent: packet_seq is read      none
        loaded late                  only in stage 4, and its inputs can't
                                     change from the capture to it
   ===  ===========================  ========================================  ==========================================

With the patch the second draw catches 28 of 30 (control 19 of 20), and the
standard draw is unchanged at 29 of 30 and 18 of 20, with coverage 3 of 3
items and the bench 17 of 17 items (7 min 13 s at two jobs). ``make
eco-bench`` runs the 13 runs in 10.8 s.

Weak points
===========

The check for mutant 91 needs the long stream's pair to pass the start of a
slot, which it does about 80 packets into 140, and a change of the
de-jitter delay or of the pipeline's latency could move that out of the
run. The check for mutant 31 takes the coefficients as kept through
``rst_core_n``, since the specification gives them no reset value. The
divsync run now plays the workload with its timestamps shifted, so it no
longer plays the model's vectors exactly, and its outputs are unchanged.
