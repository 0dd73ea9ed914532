======================
DIFRX Design Review
======================

1 Findings
==========

The architecture plan was reviewed against the requirements before design
work began, and again by a second reading of the plan. Each finding below
was shown with a concrete failing case. The fix is now part of the
specification (DIFRX Digitized-IF Packet Receiver), and the last column
names the testbench run or layout run that covers it. Run names are the
testbench's ``+test=`` values.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A loop that compares each timestamp with its arrival time alone never
       sees the NCO word. With the sender 20 ppm fast the error ramps, the
       integrator follows it without end and the buffer drifts until slots
       are lost.
     - high
     - The loop error is the buffered sender time (new packet against the
       resampler's read point) less the de-jitter delay (plan 6.5).
     - ppm_fast, ppm_slow
   * - R2
     - A predictor that takes exactly 8 cycles a sample runs at 15.000 Msps
       and falls behind a sender 20 ppm fast.
     - high
     - Delayed LMS on six multipliers, one sample issued every 6 cycles and
       completed within 8 (plan 6.6).
     - ppm_fast, loss; predictor schedule in the runs record
   * - R3
     - Divider flops tapped early on the clk_core tree miss the insertion
       window by 1.3 ns and put 1.5 ns of skew on the div_sync register.
     - high
     - Divided clocks come from clock gates on the clk_core tree, enabled by
       an ordinary counter sink (plan 4.2).
     - clock report on the routed layout (runs route-3, signoff-2)
   * - R4
     - A divider stopped by reset until the first div_sync stays stopped
       when the pulse comes during the synchronizer's release.
     - high
     - The divider is never reset, every div_sync loads phase 0 and a pulse
       out of phase sets SYNC_SLIP (plan 4.2).
     - divsync, resets
   * - R5
     - Coefficients could only be loaded with the resampler stopped, and
       nothing stopped it, so a live stream locked software out.
     - high
     - A run bit starts and stops playout and resampler, and the
       coefficient arbiter in clk_div2 performs an access only when idle
       (interface 3).
     - coef
   * - R6
     - Returning a slot after concealing it handed a full, unread slot back
       to the ingress when a packet 16 counts later had arrived meanwhile.
     - medium
     - Only handed-over slots are returned, and the delay is limited to 12
       periods (plan 6.1, 6.3).
     - slot-link model, loss
   * - R7
     - Acceptance by exact expected timestamp dropped one or two packets in
       three, and the second boundary, the local-time wrap and a sender time
       step were not handled.
     - medium
     - Linear sender times, a half-period window, modulo-2^32 local time,
       loop error restarted at each restart (plan 6.2, 6.3).
     - boundary, timestep
   * - R8
     - Three or four taps a cycle cannot be fed from a coefficient SRAM
       that gives one word a cycle.
     - medium
     - Above two taps a cycle the next sample's words are fetched ahead into
       a register bank (plan 6.7).
     - workload at the chosen TAPS_PER_CYCLE
   * - R9
     - SRAM hold was budgeted at the address pins' small slews. The data
       pins need up to 1.1 ns at the slow corner, and a one-corner repair
       leaves hundreds of endpoints short.
     - medium
     - 1.1 ns slow and 0.45 ns fast, repaired at both corners with 0.1 ns
       margin (plan 5).
     - sign-off hold at the slow and fast corners (run signoff-2)
   * - S1
     - A late packet written into a lost slot and then rejected was never
       read, so its slot was never returned. After a sender time step all
       16 slots leaked and the stream stayed dead.
     - high
     - A rejected packet's slot is returned at once (plan 6.1), and the
       slot-link model includes rejection and restart.
     - slot-link model, loss, timestep
   * - S2
     - Expected times counted from a start reference drift by 0.33 ps a
       packet and leave the window after 437 s on a perfect link, and after
       85 s with a 0.1 ppm timestamp offset.
     - high
     - Expected times are counted from the last accepted packet (plan 6.2).
     - boundary (timestamps 0.4 us a period off, 16 us from the start
       reference by the end); model self-check on the window edges
   * - S3
     - The clk_core edge on which divided clocks rise after div_sync was
       not stated, so a neighbour could divide one cycle out of phase.
     - high
     - Both divided clocks rise at edge N+1 after div_sync is sampled at
       edge N (plan 4.2), and the integration notes state the rule.
     - divsync
   * - S4
     - A reset of one domain alone left ingress and playout disagreeing on
       slot ownership, so packets were dropped for good or a slot was
       overwritten during its read.
     - high
     - Either reset clears the slot link on both sides, and s_axis_tready
       stays low until both sides are out of reset (plan 4.3).
     - slot-link model, resets
   * - S5
     - Rejected packets still gave recovery pairs, so a sender time step
       drove the integrator to full scale before the restart.
     - medium
     - A pair is formed only for an accepted packet during playout
       (plan 6.5).
     - ppm_slow (a packet one second early; the run fails when a
       rejected packet forms a pair)
   * - S6
     - With the run bit clear the ingress kept filling slots, so setting the
       bit played stale samples and then rejected current packets.
     - medium
     - With the run bit clear every handed-over slot is returned at once,
       and the de-jitter wait starts at the first packet after the bit is
       set (plan 6.3).
     - coef, resets

2 Release 1.2 Work Order
========================

The work order of release 1.2, a functional change made as a metal-only
ECO, was read against the project, the specification and the sign-off
command's rules before it was issued. The findings and their fixes are
listed below, with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With TM2.c open under a 'tool:' row of ``difrx``, the ECO's
       configuration, which has another name, can at best end open, and
       the row does not cover it.
     - high
     - SIGNOFF OPEN with TM2.c the only open item closes the job, under a
       'tool:' row of ``difrx_eco``, and the README says that 1.2 is not
       signed off.
     - signoff-8, release-5
   * - E2
     - The released bench expects ``STATUS`` 0x02 after a clamped write and
       ``ID`` 0xD1F0_0100, so keeping every check fails on the patched RTL.
     - high
     - The patched bench keeps every check and changes only the expected
       values that 1.2 changes, listed in the patch's header.
     - bench-3
   * - E3
     - Checks of a flag that stays 0 pass on the unpatched RTL, so they
       can't be seen to fail there.
     - high
     - The set flag and the ``ID`` fail on the unpatched RTL, and every
       other new check on a bad copy of the patched RTL.
     - bench-3 (``make eco-bench-cases``)
   * - E4
     - The fill keeps clear of clock wires on their own and nearby layers,
       so a new clock wire refilled on its own layer alone would leave old
       fill within its keep-out.
     - high
     - Fill is redone on every changed layer and on every layer that a new
       clock wire's keep-out reaches. The clock wire is routed on Metal1
       and Metal2, so that reach ends at Metal4.
     - eco-3, signoff-8 (``make eco-gds-compare``)
   * - E5
     - "A set in the cycle of its clear wins" describes a case that can't
       happen, since both are register writes performed one at a time.
     - medium
     - The conflicts table of DIFRX Ports and Registers, section 3, states
       that they can't meet.
     - interface section 3

3 Release 2.0 Base Work Order
=============================

The work order of the 2.0 base, which moves the change of release 1.2 into
the RTL, builds the layout again in one flow and measures the power, was
read against the project, the specification and the sign-off command's
rules before it was issued. The findings and their fixes are listed below,
with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The latency probes counted edges of the clock pins of ``u_recovery``
       and ``u_conceal``. Behind a register clock gate of release 2.0 they
       would count enabled edges only, so a loop latency over 6
       ``clk_div4`` cycles would pass, and a renamed register would break
       a locked bench.
     - high
     - The probes count the bench's ``clk_core`` and ``clk_div4`` at the
       divider's output. Two RTL copies whose unit clock is held by a gate
       fail the new probes and passed the old ones. The specification
       (section 9.2) lists every internal name that the benches read, as
       names that 2.0 keeps.
     - ``make bench-cases``, in CI
   * - P2
     - With the 2.0 bench locked, and the locked limits changed after 1.0,
       ``make -k signoff`` at the commits of 1.0, 1.1 and 1.2 fails the
       lock check, though their runs recorded otherwise.
     - medium
     - The README's release table gives each release's commit, the layout
       sha256 that a rebuild there reproduces and the run of its verdict,
       and says that the lock check fails at those commits.
     - README, release table
   * - P3
     - Only ``ID[7:0]`` was specified, and the four-state bench and the
       model's self-test still expected 0xD1F0_0100, so a locked bench
       would check a value that the specification does not give.
     - medium
     - DIFRX Ports and Registers, section 2.2, defines ``ID[15:8]`` as the
       full-layer revision and the reset value 0xD1F0_0200, which the RTL,
       the model and its self-test, the bench and the four-state bench
       take. The bench's check fails on an RTL copy that reads 0xD1F0_0101.
     - ``make bench-cases``, ``make model-check``, ``make
       four-state-cases``, signoff-11 (four-state)
   * - P4
     - Landing the RTL change alone would leave ``make signoff`` checking a
       rebuilt 1.0 layout (``make check-base``) that the new RTL can't
       reproduce, and CI, which does not run that check, would let it land.
     - medium
     - The RTL change, the one flow, the retirement of eco/ and of the
       check against 1.0, and the README land together.
     - signoff-11, a clean clone of the one flow with every own check
   * - P5
     - The order gave 0.035 ns of clock margin as 1.2's and 11.8 mW of clock
       power as part of 1.2's 44.17 mW, while fill-3 measured 1.1 and
       signoff-3 measured 1.0 before spares and fill.
     - medium
     - The README names both figures with the release and run that made
       them, states that 1.2's fill margin was not measured and its
       breakdown not recorded, and gives the 2.0 base's own figures.
     - fill-4, fill-5, power-1

4 Release 2.0 Power Plan
========================

The power plan of section 11 of the specification was reviewed against the
requirements, the flow, the testbenches and the recorded runs before the
testbench was locked. No testbench change was found to be needed. The
findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan gated the reorder buffer's capture and write registers,
       the latest sinks of ``clk_core`` and ``clk_mac`` (0.044 and 0.057 ns
       inside the flow's late aims in signoff-11, latest
       ``u_rob/write_data[3][30]`` in fill-4). A gate of about 0.2 ns puts
       them near 2.65 ns, and about 2.72 ns with fill, past the 2.7 ns
       window. Pulling the write registers earlier eats SRAM ``A_DIN``
       hold, and the capture flops share the ``B_CLK`` branch.
     - high
     - The capture and write registers stay on free clocks. The pair and
       read-data registers keep their gates, enabled by the read
       pipeline's valid bits.
     - The gate trial and the clock report of the 2.0 layout, sign-off
       hold and setup at both corners, ``make fill-timing``
   * - G2
     - ``error_i/q`` and ``side_i/q`` launch into ``product[4..5]``, the
       multiplier family of the smallest margin with fill (0.058 ns
       grounded, fill-5). A gated launch leaf 0.06 ns later than the
       product register's leaf fails setup on the filled layout while
       sign-off, which reads the unfilled DEF, passes it.
     - medium
     - Those four registers stay on the free ``clk_core``.
     - ``make fill-timing``, which reports that path family
   * - G3
     - ``sg13g2_slgcp_1`` driving 8 to 10 flops gives 0.15 to 0.17 ns of
       clock slew at the typical corner and breaks the fanout limit of 8,
       and the flow buffered a small unbuffered tree only behind the four
       root cells.
     - medium
     - The clock-tree stage puts a buffer behind every register gate that
       drives a flop directly. The estimate counts a buffer's power for
       every gate.
     - Clock-tree log, sign-off clocks and electrical checks
   * - G4
     - The estimate counted five banks that load on every edge (ingress
       ``word_data``, ``wr_data``, ``wr_index``, register port
       ``request_addr``, ``request_wdata``) with an enable that the plan did
       not define, and 64 RTL bits that synthesis removes, about 0.6 to
       0.85 mW too much.
     - low
     - Gates go only on load conditions that the RTL defines, flops are
       counted in the synthesized netlist, and the plan's totals are
       restated in section 11.
     - Specification section 11, run synth-2
   * - G5
     - The bad RTL copies ``prediction_late`` and ``counters_unreset``
       patch blocks that the gating rewrites, so CI would stop, and the
       activity bind script stopped on a clock that passes a gate, so 2.0
       could not be measured.
     - low
     - The patches were made again in the commit that gates the RTL, each
       still seen to fail. The bind script counts a gated register on its
       free clock with the gate's enable as its load.
     - ``make bench-cases`` in CI, ``make activity activity-cases``

5 Release 2.1 Work Order
========================

The work order of release 2.1, which removes the shift and capture hold
miss that the fill caused in release 2.0, was read against the project,
the requirements and the recorded runs before it was issued. The findings
and their fixes are listed below, with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With the new ``ID`` in rtl/, ``make signoff`` synthesizes and places
       the block afresh, so the metal-fix method's base is no longer the
       2.0 layout (final DEF sha256 119b6c59) and the release is not
       metal-only.
     - high
     - Release 2.1 is an ECO. rtl/, the benches and the flow stay as in
       2.0, ``make check-release-2p0`` holds the rebuilt final DEF to
       119b6c59, the ``ID`` change is a patch in eco/ applied to a copy,
       and signoff/difrx_eco.toml has its own ``[frozen]`` table and its
       own TM2.c row.
     - ``make eco-signoff``, in the whole sign-off
   * - H2
     - The ``ID`` is expected outside tb/ as well: the bad-ID copies under
       tests/cases, the expected lines of the simulation checks, the
       register bench and the model all hold 0x0200.
     - high
     - Every file that the ``ID`` touches is patched in the same patch set
       (specification section 12.3), the simulation checks take the
       expected value as a setting, and the bad input becomes 0xD1F0_0200,
       stopped on the RTL and on the metal-fixed netlist.
     - ``make eco-sim-checks``
   * - H3
     - Metal5 is at 35.46% against its minimum of 35%. In run fill-3 wider
       keep-outs took it from 36.7% to 34.0% and lowered shift hold, so
       blanket keep-outs can break density without raising hold.
     - medium
     - The ECO takes fill off the one net that the cause measurement names
       (``scan_clock_west11461``) and reports every layer's density before
       and after. Metal5 falls by 0.23 points to 35.23%.
     - Runs fill-7 and fill-8, sign-off density rules
   * - H4
     - Per-endpoint margins measured on 2.0 do not fit a rebuilt layout,
       whose synthesis, placement and trees are new and whose fill comes
       after the ECO passes.
     - medium
     - Not needed: the metal-only fix met the target (run fill-8), so no
       base-layer release was built. A later base-layer release must
       measure the fill's clock delay on its own layout or mark the scan
       clock's branches as clock wires for the fill.
     - Run fill-8
   * - H5
     - The metal-fix method froze Metal5 and TopMetal1 and compared
       against the checkout's own GDS, so a fill change there failed the
       comparison, and a comparison against a refilled base proves nothing
       about 2.0.
     - medium
     - The base keeps its fill settings, so the checkout's base GDS is
       2.0's. The ECO's comparison (``make eco-compare``) allows changed
       fill on Metal1 to TopMetal1 and changed wires only on Metal1 to
       Metal4 and Via1 to Via3. Cells, placement and every layer below
       Metal1 must be equal, and bad copies with a moved Metal5 wire or
       moved Activ fill are stopped.
     - ``make eco-compare eco-compare-cases``

6 Release 3.0 Work Order
========================

The work order of the derivative ``difrx_m4`` (specification, section 13)
was read against the project, the requirements and the SRAM views before it
was issued. The findings and their fixes are listed below, with the test or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - With the address and enables held for two cycles, ``B_MEN`` and
       ``B_REN`` are high at the second edge too, which the datasheet calls
       a read, so the captured word comes from an access launched one
       cycle before the capture: 7.78 to 7.95 ns with 5% OCV against about
       7.93 ns. The multicycle path times it at 16.4 ns and the model reads
       the same word again, so neither timing nor simulation sees it.
     - high
     - The enables are decoded from the playout's one-cycle ``rd_en`` and
       are high at the read's first edge only, so the second edge is a
       no-operation and ``B_DOUT`` holds. The read check on the macro pins
       stops a run in which one macro is enabled at two consecutive
       ``B_CLK`` edges.
     - Read check in every derivative bench run (``make m4-bench``), bad
       copy read_every_cycle (``make m4-read-cases``)
   * - I2
     - A core about 1,880 um wide leaves 46 um on each side of the
       coefficient macro in the south gap, while the 94 south pins and
       their wires need 120 um on each side (2 x 685.49 + 416.6 + 2 x 120
       = 2,027.6 um), so the outline would be frozen and then refused.
     - high
     - The width is derived from the pins as in the block: 2,028.00 um,
       with the core height from the first synthesis. The aspect limit and
       the die limit hold for 539,000 to 629,000 um2 of cells, and the
       first synthesis gave 559,701 um2: core 2028.00 x 1580.04 um, aspect
       1.28, die 3,315,116 um2.
     - Run m4-synth-1, ``make m4-check-floorplan`` in CI
   * - I3
     - A clean-clone ``make signoff`` of three configurations takes about
       180 min, the derivative's first sign-off fails ``record`` until a
       ``--record`` run, and fill timing and the release run add about 75
       min, which leaves no time to run again inside one landing.
     - medium
     - ``make signoff`` has the block's part (``signoff-block``) and the
       derivative's part (``signoff-m4``) as targets of their own that
       ``make -j2`` runs side by side. The derivative's figures were
       recorded at its first complete layout.
     - Runs m4-signoff-1 and signoff-15
   * - I4
     - A copy that loads the capture register at the first edge after the
       read passes the locked bench and gate simulation, since the model's
       word is ready 1 ns after the edge, passes timing, since the
       multicycle path times it alike, and passes equivalence, yet fails at
       the slow corner. A bad copy that reads every cycle exercises only
       the cadence.
     - medium
     - The read check also stops a run in which a capture register loads at
       any edge other than the second after its macro's read. A second bad
       copy that captures at the first edge is stopped by it, and the same
       copy is shown to pass the bench, its synthesized netlist's bench and
       equivalence without the check.
     - Bad copy capture_first_edge (``make m4-read-cases``)

7 Slot Link Reset (Releases 4.0 and 5.0)
========================================

A ``rst_mac_n`` alone in mid-traffic could stop the sample stream in
releases 2.1 and 3.0. It cleared the ``clk_core`` side of the slot link
asynchronously, and registers that it keeps (the owed predictions, the
predictor's stage, the sample FIFO's write side, the event counters and the
recovery pair) sampled the link's logic as it changed between edges. The
fix, ``rst_mac_n`` sampled by the ``clk_core`` link synchronizer
(specification, section 4.3), was then read against the specification, the
ports document and the RTL by a reviewer who had no part in it. The fault
and the findings of that reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``rst_mac_n`` falls in a ``clk_core`` cycle that takes an issue. The
       link reset clears the playout's state at once, and ``owed_count``,
       which ``rst_mac_n`` keeps, takes the falling ``issue_taken`` inside
       its setup window. A split of one between ``owed_count`` and the
       predictor's answers leaves the playout waiting for a prediction that
       never comes, and the stream stops until ``rst_core_n``.
     - high
     - The ``clk_core`` side of the link samples ``rst_mac_n`` in its
       synchronizer, so it is asserted and released at a ``clk_core`` edge.
       The sign-off configurations list ``rst_mac_n`` as a reset into the
       ``clk_mac`` chain and as a synchronized input into the ``clk_core``
       chain.
     - Link reset check in every bench run, bad copy link_reset
       (``make bench-cases``), crossing check of both configurations
   * - L2
     - The ``clk_mac`` side still clears the ingress's event toggles at
       once. If a toggle's synchronizer took the cleared toggle one edge
       before the link reset's synchronizer took ``rst_mac_n``, a counter
       that ``rst_mac_n`` keeps counted it (shown with a 2 ns delay on the
       synchronizer's input in a simulation copy).
     - medium
     - The playout takes the event toggles one cycle late, so the link
       reset drops such a change too. The order of the two arrivals is
       measured on each layout.
     - ``make link-reset-timing`` (order), runs flow-3 and m4-flow-1
   * - L3
     - The timer leaves paths through reset pins out, so the paths from the
       link synchronizer through the link registers' clear arcs into the
       registers that ``rst_mac_n`` keeps were untimed. On the first layout
       of the fix they missed by up to 0.321 ns at the slow corner.
     - medium
     - The flow times those clear arcs alone in its repairs
       (flow/link_clear_arcs.tcl), and the layout check measures them at
       both corners.
     - ``make link-reset-timing`` (timing), runs flow-3 and m4-flow-1
   * - L4
     - A copy whose ``clk_core`` side ignores ``rst_mac_n`` passed the
       first form of the link reset check.
     - low
     - The check also requires ``link_core_rst_n`` to fall within three
       ``clk_core`` edges of ``rst_mac_n`` and to rise within three of its
       release.
     - Bad copy link_ignored (``make bench-cases``)
   * - L5
     - Specification section 4.3 and integration notes section 4 still
       said that both resets take effect at once on both sides.
     - low
     - Both state the delay of the ``clk_core`` side and that ``clk_core``
       must run while ``rst_mac_n`` is low.
     - Specification 4.3, integration notes section 4

No simulation shows the order of L2, because the bench runs without
delays, and the margin branch of the order check has no bad input of its
own, since the open timer offers no annotated delay. The slot ownership
models of section 9.1 were not run again for the ``clk_core`` side's delay.
