run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
synth-1,synthesis,,,,,,1908222,"44,692 cells at TAPS_PER_CYCLE 2, above the planned 32,000, so the parameter stays at 2"
place-1,placement,0.814,0.000,-0.570,,,2035255,"ideal clocks, hold not repaired; ROB read path +0.832 ns with 6.91 ns of access"
cts-1,cts,-0.880,-4.241,,,,2056836,"roots moved to the die centre and the core multiplexer copied; clk_core arrivals in two groups, skew 1.07 ns"
route-1,final,0.700,0.000,0.053,0,0,2063633,"first pass to GDS; clock report failed, insertion 0.16 to 0.22 ns under the estimates"
route-2,final,0.685,0.000,0.047,0,0,2064505,"clock targets met after new aims and offset; 16 SRAM pins under 0.1 ns hold at fast"
route-2b,final,0.685,0.000,0.101,0,0,2065841,"hold margin 0.15 ns"
signoff-be-1,signoff,0.453,0.000,-0.019,,,,"scan_in[2] port buffer removed by functional repair; shift hold at the clk_mac chain input"
signoff-be-2,signoff,0.433,0.000,-0.044,,,,"shift-mode crossings without hold check in func; shift repair moved after the global-route repair"
signoff-be-3,signoff,0.312,0.000,0.057,,,,"slack and electrical pass"
route-3,final,0.708,0.000,0.075,0,0,2066019,"whole flow on the current RTL; clock targets met; slack and electrical pass at sign-off (0.246, 0.070)"
signoff-1,signoff,0.453,0.000,-0.019,0,0,2065841,"whole run on route-2b: rtl (stale netlist), crossings (unlisted), electrical and shift hold at scan_in[2], record missing"
route-4,final,0.314,0.000,0.043,0,0,2070536,"scan ports timed against their chain's tree; rebuilt from a clean checkout in signoff-3"
signoff-2,signoff,,,,,,,"transitional: mutants and gatesim failed on ppm_slow, whose vectors changed during the run; stopped in DRC"
signoff-3,signoff,0.314,0.000,0.043,0,0,2070536,"SIGNOFF PASS from a clean checkout of 705a73e; 29 checks passed"
bench-1,bench,,,,,,,"12 runs pass; mutants 93.3% and 90.0% in control logic; coverage 98.2% lines, 97.3% branches"
eco-1,eco,0.439,0.000,0.091,0,0,,"ECO on sign-off's parasitics: clk_div2 SRAM pin delayed, clk_core and clk_mac lines shortened; every clock sink 0.115 ns or more inside its window"
bench-2,bench,,,,,,,"reset sweeps (450 points), CNT_LATE saturation and random starts outside CI; mutants 96.7% and 90.0%; coverage 98.5%, 97.5%"
loop-1,loop,,,,,,,"LOOP_KP 64, LOOP_KI 16: model and RTL settle within 10 ppm of +-100 ppm senders by packet 2,790 and hold through 16 lost packets"
signoff-4,signoff,0.422,0.000,0.094,0,0,2070623,"SIGNOFF PASS from a clean clone of c3fc583 with the outline goal; 29 checks and every own check passed"
views-1,views,,,,,,,"Liberty, SPEF and stand-alone SDC per corner from the signoff-4 layout; model arcs within 4.1 ps of the netlist; chip session at true edges, fails on six paths without the chip SDC"
release-1,release,0.422,0.000,0.094,0,0,2070623,"signoff --release on 5de094f with the signoff-4 layout: SIGNOFF PASS, 30 checks, record compared; release 1.0"
eco-2,eco,0.422,0.000,0.094,0,0,2084504,"release 1.1 ECO on the rebuilt 1.0 layout: capture pass with nothing to repair (hold 0.109 ns fast), 825 spare cells and 300 tie cells in 75 clusters, frozen check passes"
fill-1,fill,,,,,1,,"fill of Activ, Metal1 to Metal5 and TopMetal1 on the 1.0 layout: every density rule met but TM2.c (TopMetal2 0%, the chip's layer); lvs passes"
signoff-5a,signoff,0.422,0.000,0.094,0,1,2084504,"whole run on 3eec533 before the pending row: SIGNOFF FAIL on drc rule TM2.c alone, 29 checks passed"
signoff-5,signoff,0.422,0.000,0.094,0,1,2084504,"SIGNOFF OPEN from a clean clone of 5dad5de: 29 checks passed, drc open on TM2.c alone (listed, tool:); capture met at every corner, frozen check against 1.0 passes, every own check passed"
release-2,release,0.422,0.000,0.094,0,1,2084504,"signoff --release on 5e652c8 with the signoff-5 layout: SIGNOFF FAIL on the open TM2.c item alone, 30 checks passed, record compared; release 1.1 not declared"
fill-2,fill,-0.319,-1.640,0.090,,1,2084504,"fill's capacitance from a Magic extraction of the delivered GDS, fill floating, added to the sign-off SPEF: +28.4% capacitance, clk_core insertion 3.159 to 3.423 ns (window 2.2 to 2.7); drc --only on signoff 1.6d: TM2.c still the only item"
fill-2-keep1,fill trial,-0.063,-0.181,0.096,,,2084504,"trial fill 1.0 um from every wire: +17.2% capacitance, clk_core insertion 2.948 to 3.135 ns; not delivered"
fill-2-clock,fill trial,0.177,0.000,0.091,,3,2084504,"trial fill 1.0 um from wires, 2.0 um from clock wires and 0.5 um beside them on the next layers: +16.0%, setup and hold met, clk_core insertion 2.691 to 2.838 ns; density windows M2Fil.h and M3Fil.h missed at the centre, lvs passes; not delivered"
fill-3,fill,0.199,0.000,0.066,,,2084504,"fill 1.0 um from wires, near tiles at 0.42 um only where density needs them, clock trunk kept 4.0/3.0/2.0 um and leaves 2.0/1.0/0.5 um on their layer, next and second layers: +17.95% capacitance floating, clk_core insertion 2.514 to 2.665 ns, every window met; delivered"
fill-3-narrow,fill trial,0.218,0.000,0.083,,,2084504,"trunk 3.0/2.0/1.0 um, leaves 1.5/0.75/0 um: +18.47%, clk_core insertion 2.570 to 2.712 ns (over the window); not delivered"
fill-3-wide,fill trial,0.227,0.000,0.061,,,2084504,"trunk 6.0/4.0/3.0 um, leaves 3.0/1.5/1.0 um: +15.89%, clk_core insertion 2.489 to 2.643 ns, Metal2 window 24.0% and Metal5 global 34.0% under the rules; not delivered"
signoff-6a,signoff,0.422,0.000,0.094,0,1,2084504,"whole run from a clean clone of 8b5b933 with the fill of fill-3: SIGNOFF OPEN, 28 passed, drc open on TM2.c alone; lock not applicable, the clone stood outside the project folder"
signoff-6,signoff,0.422,0.000,0.094,0,1,2084504,"same build, clone moved beside the checkout, make -k signoff again: SIGNOFF OPEN, 29 passed, drc open on TM2.c alone (listed, tool:); every other density rule met with the new fill; every own check passed"
release-3,release,0.422,0.000,0.094,0,1,2084504,"signoff --release on ffa0511 with the signoff-6 layout and the fill of fill-3: SIGNOFF FAIL on the open TM2.c item alone, 30 passed, lock passed, record compared; release 1.1 not declared"
signoff-7,signoff,0.422,0.000,0.094,0,1,2084504,"whole run from a clean clone of 5e210d3, retrying the tool item with signoff 1.6d: SIGNOFF OPEN, 29 passed, drc open on TM2.c alone; DEFs and every figure equal to signoff-6; every own check passed"
release-4,release,0.422,0.000,0.094,0,1,2084504,"signoff --release on 5e210d3 with the signoff-7 layout: SIGNOFF FAIL on the open TM2.c item alone, 30 passed, lock passed, record compared; release 1.1 handed off from 5e210d3 without sign-off"
eco-3,eco,0.422,0.000,0.094,0,0,2084504,"release 1.2 metal-only change on the 1.1 layout (75b48ed): 10 spares, 31 nets rerouted (signal M2-M4, clock M1-M2), router DRC 0, antenna 0; new clk_div4 sink 2.827 ns; masks changed Metal1-Metal4 and Via1-Via3; own equivalence against the patched RTL passed and the 1.1 layout failed at reg_rdata[0]; timing from the sign-off trial on the same layout"
bench-3,bench,,,,,,,"release 1.2 bench (688244f): flag and ID checks fail on the released RTL, seven bad copies each stopped; standard draw 29/30 and 18/20; second draw 23/30 before and 28/30 after eco/tb_probe.patch; coverage 98.7% lines, 97.9% branches"
signoff-8,signoff,0.422,0.000,0.094,0,1,2084504,"whole run from a clean clone of 490c551, 93 min 45 s: difrx (1.1) and difrx_eco (1.2) each SIGNOFF OPEN, 29 passed, drc open on TM2.c alone; 1.2 frozen against the 1.1 DEF: 0 cells added, removed, moved or resized, 31 nets rerouted, Via4 and up unchanged; masks changed Metal1-Metal4 and Via1-Via3; new clk_div4 sink 2.827 ns; every own check passed; difrx_eco figures recorded"
release-5,release,0.422,0.000,0.094,0,1,2084504,"signoff --release of difrx_eco on 490c551 with the signoff-8 layout: SIGNOFF FAIL on the open TM2.c item alone, 30 passed, lock, frozen and record (18 figures) passed; release 1.2 handed off from 490c551 without sign-off"
flow-1,final,0.413,0.000,0.073,0,0,2076613,"2.0 base in one flow from the RTL (da7fe3a): outline and pins from the 1.2 footprint record, 75 spare clusters fixed ahead of placement, scan ports by tree, late clock aims less the fill's delay, early sinks padded where a clock's spread does not fit; final DEF b669edef; clk_core to clk_div2 latency difference 0.437 ns"
signoff-9,signoff,0.413,0.000,0.069,0,1,2076613,"whole run from a clean clone of 963ca88, 46 min 20 s: SIGNOFF OPEN, 28 passed, drc open on TM2.c alone; final DEF b669edef as in flow-1; own checks passed but check-footprint and layout-cases, which failed on a make ordering fault and passed in the same clone at b5ccc35; power 43.72 mW"
power-1,power,,,,,,2077415,"breakdown of signoff-11's 43.79 mW (6fa2817): flops 25.33 (clock pins 23.13), clock tree buffers 11.47 (leaf 7.56), logic 4.30, repair 1.35, SRAMs 1.33; clk_core 32.22 mW; 2,712 of 4,204 clk_core flops change on under 1% of edges; gate estimate 154 gates on 4,842 flops, 17.8 to 23.8 mW; the same tables on signoff-9 gave 43.72 mW"
fill-4,fill,0.185,0.000,0.001,,,2076613,"fill of the signoff-9 layout (b669edef) with make fill-timing, 96 min: +17.9% wire capacitance floating, +20.1% grounded; setup and hold met (func setup 0.185 ns floating, shift hold 0.0014 ns grounded); clk_mac latest sink 2.620 ns, 0.080 ns inside its window, under the 0.1 ns aim; fixed in 3716b2a"
fill-5,fill,0.058,0.000,0.029,,,2077415,"fill of the 2.0 base (3716b2a, final DEF 097ac877) with make -j4 fill-timing, 53 min: +17.7% wire capacitance floating, +19.9% grounded; every sink at least 0.176 ns inside its window with the fill (clk_mac 0.187, was 0.080 in fill-4); func setup 0.117 ns floating, 0.058 grounded; shift hold 0.029 ns grounded"
signoff-11,signoff,0.381,0.000,0.073,0,1,2077415,"whole run from a clean clone of 3716b2a, 56 min 9 s: SIGNOFF OPEN, 28 passed, drc open on TM2.c alone; every own check passed, the footprint check and the metal-fix test change among them; final DEF 097ac877; clk_core to clk_div2 latency difference 0.392 ns; power 43.79 mW"
synth-2,synthesis,,,,,,1827368,"release 2.0 RTL (11b167e, then 3190b51): 98 and then 95 register clock gates, 35,155 and then 35,113 cells and 5,924 registers against 44,631 and 5,924 at the 2.0 base; hold multiplexers of the gated banks dropped; equivalence with the RTL proved"
flow-2,final,0.658,0.000,0.078,0,0,2010406,"release 2.0 in one flow from the RTL of 11b167e with 98 register gates, built 11 times: gate trial on the built trees (enable slack 0.557 ns, gated hold 0.150 ns), clock aims lowered for the wider gated spread, delay lines trimmed cell by cell, stronger early pads, divided lines put back at their offset by the ECO; build 11 (95 gates) every sink 0.135 ns inside its window, latency difference 0.416 ns; build 1 read 22.178 mW at sign-off's power check"
signoff-12,signoff,0.667,0.000,0.052,0,1,,"whole run from a clean clone of 7bbb169 (98 register gates), 57 min 31 s: SIGNOFF FAIL, 27 passed, rtl stopped on the pair registers read as a memory with four write clocks (fixed in 3190b51), drc open on TM2.c alone; metal-eco-cases failed on the old test change (fixed in 93bb18c); power 22.247 mW"
signoff-13,signoff,0.631,0.000,0.078,0,1,2010406,"whole run from a clean clone of 28cd2bc (95 register gates, build 11), 60 min 13 s: SIGNOFF OPEN, 28 passed, drc open on TM2.c alone; final DEF 119b6c59; metal-eco-cases failed on a test change made for build 7 (made again for build 11); power 21.996 mW against 43.79 mW at the 2.0 base; latency difference 0.416 ns"
power-2,power,,,,,,2010406,"breakdown of signoff-13's 21.996 mW (28cd2bc): flops 9.52 (clock pins 6.69), tree buffers 5.66 (1,020 behind register gates at 0.48), register gates 0.19, logic 4.19, repair 1.09, SRAMs 1.32; measured saving of the 95 gates 21.18 mW against an estimate of 15.10 to 20.29, no change off by a quarter"
fill-6,fill,0.506,0.000,-0.015,,,2010406,"fill of release 2.0 (final DEF 119b6c59): +17.9% floating, +20.2% grounded; every sink at least 0.105 ns inside its window with the fill; latency difference 0.451 ns; func setup 0.506 ns grounded, prod45 0.745 ns; shift and capture hold at the fast corner 0.005 ns floating and -0.015 ns grounded into the ingress (listed miss)"
release-6,release,0.631,0.000,0.078,0,1,2010406,"signoff run --release on 28cd2bc in the clone of signoff-13, 14 min 58 s: SIGNOFF FAIL on drc (TM2.c) alone, 29 passed, record 18 of 18; release 2.0 handed off without sign-off"
fill-7,fill,0.506,0.000,-0.015,,,2010406,"cause of the scan hold miss on the 2.0 layout (119b6c59), from fill-6's extractions: scan_clock_west11461, scan_clk's branch to the MAC clock multiplexer, is a signal net in the DEF, filled beside at 0.42 um, 0.109 to 0.374 pF grounded; the MAC branch 0.17 ns later than the clk_core branch; with that net unfilled, shift hold 0.114 ns"
fill-8,fill,0.508,0.000,0.114,,,2010406,"fill kept off scan_clock_west11461 on the 2.0 layout (4.0, 3.0, 2.0 um): shift and capture hold at the fast corner 0.114 ns floating and grounded, func hold 0.093 ns, every sink 0.105 ns inside its window, latency difference 0.451 ns; Metal5 35.46 to 35.23%; metal-only fix chosen"
fill-9,fill,0.508,0.000,0.114,,,2010406,"fill of the release 2.1 layout (ECO DEF d42c37ea): +17.82% floating, +20.07% grounded; shift and capture hold 0.114 ns, func hold 0.093 ns, func setup 0.508 ns grounded; latency difference 0.451 ns"
eco-4,signoff,0.631,0.000,0.078,0,1,2010406,"first whole sign-off of the 2.1 ECO configuration in the working build, 34 min 5 s: SIGNOFF FAIL, 29 passed, drc open on TM2.c alone, record failed with no rows for difrx_eco (recorded in 66c20b7)"
signoff-14,signoff,0.631,0.000,0.078,0,1,2010406,"whole run from a clean clone of b48aabd, 119 min 12 s, status 0: the 2.0 layout rebuilt (final DEF 119b6c59, SIGNOFF OPEN, 28 passed) and the release 2.1 ECO made on it (ECO DEF d42c37ea, SIGNOFF OPEN, 29 passed), each with drc open on TM2.c alone; every own check passed, the metal-fix method's cases on both layouts among them"
release-7,release,0.631,0.000,0.078,0,1,2010406,"signoff run signoff/difrx_eco.toml --release on b48aabd in the clone of signoff-14, 14 min 3 s: SIGNOFF FAIL on drc (TM2.c) alone, 29 passed, record 18 of 18; release 2.1 handed off without sign-off"
m4-synth-1,synthesis,-1.654,-82.209,,,,1665862,"difrx_m4 first synthesis at commit 1ab88f7: 34,846 cells, 5,666 registers, 559,701 um2 of cells; outline 2058.72 x 1610.28 um (core 2028.00 x 1580.04, aspect 1.28) fixed from it"
m4-place-1,placement,1.326,0.000,,,,1799857,"difrx_m4 first placement: one ROB macro at each corner, 56 spare clusters, 56.2% after detailed placement, 25 floorplan checks passed"
m4-cts-1,cts,0.638,0.000,,,,1831751,"difrx_m4 clock trees: two stops on a divider gate under dont_touch on the core root's net, fixed in flow/cts.tcl (block's final DEF unchanged); lines at 2.537/2.555/2.930/2.897 ns"
m4-route-1,route,0.510,0.000,0.081,15,0,1842350,"difrx_m4 routing, ECO, final and fill in 5 min 35 s; fill keeps clear of 414 trunk and 883 leaf clock nets, the scan clock's branches among them"
m4-signoff-1,signoff,0.534,0.000,0.080,15,1,1842350,"difrx_m4 first sign-off with --record, 26 min 31 s: 28 passed, drc on TM2.c alone; clk_div2 to clk_core latency difference 0.486 ns"
m4-cts-2,cts,0.675,0.000,0.063,,,,"difrx_m4 divided clocks aimed 0.30 ns after clk_core: latency difference 0.381 ns, divided sinks 2.628 to 2.794 and 2.662 to 2.765 ns; final DEF e38c57d2"
m4-fill-1,fill,0.278,0.000,0.062,,,,"difrx_m4 fill of the first layout: hold with fill >= 0.062 ns in every mode; clk_div2 and clk_div4 within 0.056 and 0.052 ns of the late window edge with the fill"
m4-signoff-2,signoff,0.545,0.000,0.063,15,1,1842183,"difrx_m4 second layout signed off with --record, 25 min 47 s: SIGNOFF OPEN, 28 passed, drc on TM2.c alone"
m4-fill-2,fill,0.293,0.000,0.067,,,,"difrx_m4 fill of the released layout: hold 0.067 func and 0.101 shift and capture floating and grounded, every sink >= 0.106 ns inside its window, latency difference 0.368 ns"
m4-views-1,views,,,,,,,"difrx_m4 views and views-check: model arcs within 0.010 ns at every corner, stand-alone constraints of every mode and corner, chip ports, footprint equal to its record"
signoff-15,signoff,0.545,0.000,0.063,15,1,1842183,"whole run from a clean clone of b49e329, make -k -j2 signoff, 103 min 14 s, status 2: difrx (final DEF 119b6c59) SIGNOFF OPEN 29 passed, difrx_eco (d42c37ea) SIGNOFF OPEN 30 passed, difrx_m4 (e38c57d2) SIGNOFF OPEN 29 passed, each on TM2.c alone; every own check passed but the derivative's four-state run on its routed netlist, which had no rule to wait for the layout (fixed in 2abab5b and passed on the clone's netlist)"
m4-release-1,release,0.545,0.000,0.063,15,1,1842183,"signoff run signoff/difrx_m4.toml --release in the clone of signoff-15, 14 min 45 s: SIGNOFF FAIL on drc (TM2.c) alone, 29 passed, record 19 of 19; release 3.0 handed off without sign-off"
signoff-16,signoff,0.545,0.000,0.063,15,1,1842183,"the derivative's part alone from a clean clone of 39b8370 (make -k signoff-m4), 56 min 7 s, status 0: final DEF e38c57d2, every own check passed, SIGNOFF OPEN 29 passed, drc on TM2.c alone, record 19 of 19"
loop-2,loop,,,,,,,"LOOP_KP 64, LOOP_KI 16 on the model over 72 start phases (25 distinct), DELAY 60 us, packets 3,100 to 3,115 lost: with the RTL's start offset settled within 10 ppm by packet 2,525 (+100 ppm) and 2,867 (-100 ppm), as released by 2,603 and 2,792; within 9.77 ppm after the burst"
reset-1,crossings,,,,,,,"before the fix, on the released block layout (final DEF 119b6c59): the crossing check with the entry narrowed to what its reason covers failed on rst_mac_n into u_clkrst.u_link_core_rst_sync (2 crossings unlisted); the bench's link reset check stopped the previous RTL at the first rst_mac_n alone"
flow-3,final,0.765,0.000,0.071,0,0,2017647,"release 4.0 of the block: first layout cabd94e8 missed by 0.321 ns through the link registers' clear arcs (slow); with those arcs timed in the flow's repairs, final DEF fd84f382 meets them (0.765 ns setup, 0.071 ns hold on the worst kept endpoints), toggle order margin 0.811 ns; latency difference 0.457 ns"
m4-flow-1,final,0.813,0.000,0.073,0,0,1841735,"release 5.0 of the derivative, final DEF e0e6673f: link clear arcs met (0.814 ns setup, 0.073 ns hold on the worst kept endpoints), toggle order margin 0.694 ns; latency difference 0.400 ns"
signoff-17,signoff,0.563,0.000,0.047,0,1,2017647,"whole run from a clean clone of a6d06c4 with --record, make -k -j2 signoff, 74 min 55 s, status 0: difrx (fd84f382) and difrx_m4 (e0e6673f) each SIGNOFF OPEN, 28 passed, drc open on TM2.c alone; every own check passed; figures of the block: setup 0.644 ns (recovery 0.563), hold 0.071 func and 0.098 shift and capture, 22.18 mW; of the derivative: setup 0.706 ns (recovery 0.558), hold 0.073 func and 0.047 shift and capture, 20.85 mW; CI passed on a5d8957 in 11 min 28 s"
fill-10,fill,0.435,0.000,0.076,,,2017647,"fill of release 4.0 (final DEF fd84f382), clock-net stage for the first time on the block: +16.40% floating, +18.39% grounded; hold 0.076 func and 0.129 shift and capture; setup 0.435 grounded; latency difference 0.431 ns; latest clk_mac sink 0.027 ns inside its window, under the 0.1 ns aim, cause not found"
m4-fill-3,fill,0.366,0.000,0.057,,,1841735,"fill of release 5.0 (final DEF e0e6673f): +18.12% floating, +20.43% grounded; hold 0.085 func and 0.057 shift and capture; setup 0.366 grounded; every sink >= 0.101 ns inside its window; latency difference 0.408 ns"
