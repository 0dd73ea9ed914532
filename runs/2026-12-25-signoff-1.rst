===========================================
Run signoff-1: first whole sign-off run
===========================================

The first whole run of ``signoff run signoff/difrx.toml`` was made on a
copy of the layout of run route-2b (build/snap1), in 43 min on 8 cores. It
ended in SIGNOFF FAIL with 25 checks passed and five failed. DRC (main and
extra rules), LVS, routing, antenna, grid, IR drop, power, clocks, gate
simulation, equivalence and every timing check but slack passed.

The failing lines of the report were the following::

   FAIL  rtl          5 of 6 items passed
         fail registers: 1 of 5924 registers' next states differ from the RTL: u_playout.rd_en
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 148 crossings with no [[crossing]] entry
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
   FAIL  slack        37 of 39 items passed
         fail hold/shift/fast_1p32V_m40C: -0.018704 ns, scan_in[2] to u_rob/write_data[0][5]$_DFFE_PP_/SCD
   ERROR record       runs/signoff.csv has no row for difrx

The causes and fixes are listed below.

.. table::

   ===========  ==========================================  ====================================
   Check        Cause                                       Fix
   ===========  ==========================================  ====================================
   rtl          the layout's netlist predates the stop-     the layout is rebuilt from the
                cycle read fix of the playout               present RTL (route-3)
   crossings    no entry listed the resets, toggles and     [[crossing]] entries with reasons;
                held handover data; the mac chain ended     each scan port is timed against its
                on scan_out[2], timed against clk_core      chain's tree
   electrical   functional repair removed the scan_in[2]    the stitcher's port buffers are kept
                port buffer
   slack        the same port, hold at the clk_mac chain    shift repair after global-route
                input in shift                              repair (route-3)
   record       no recorded figures yet                     a run with --record
   ===========  ==========================================  ====================================

Main figures of this run: setup slack 0.453 ns (func, slow), hold slack
-0.019 ns (shift, fast), power 43.5 mW on the workload, static drop
0.063%, 53,761 placed cells, utilization 56.3%, no DRC marker.
