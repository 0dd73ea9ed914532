==================================================
Run signoff-be-1: scan input buffer and shift hold
==================================================

The sign-off groups slack and electrical were run on the layout of route-2.
They failed on the scan input of the chain in the clk_mac tree and then on
crossings in the shift mode.

The failures and their fixes are listed below.

.. table::

   ======================  ===================================  =============
   Run                     Failure                              Result
   ======================  ===================================  =============
   1                       port_buffers: scan_in[2] meets       FAIL
                           logic without a buffer; hold/shift
                           fast -0.0187 ns, scan_in[2] to
                           u_rob/write_data[0][5] SCD
   2                       hold/shift fast -0.0437 ns,          FAIL
                           u_ingress/seq_gap_toggle to
                           u_playout/u_sync_link/meta[3] D,
                           10 endpoints, -0.153 ns in all
   3                       setup 0.312 ns, hold 0.057 ns        PASS
   ======================  ===================================  =============

In the functional mode scan_in[2] reaches a clk_mac register, so its path
is bounded by the 8.0 ns maximum delay on crossings into clk_mac, counted
from the port's budget of 4.167 ns after the mean clk_core arrival. The
shift-mode hold repair had made the port buffer a delay cell of 0.93 ns,
and setup repair on the global routes then took it out. In shift, scan_clk
also reached the MAC multiplexer on the west edge about 0.45 ns after the
core multiplexer, so the clk_mac chain needed that much hold at its input.
The scan port buffers are now kept under dont_touch, a buffer drives
scan_clk to the west edge and delay cells ahead of the core multiplexer
balance the two branches to within 0.05 ns.

The second failure is a crossing that the functional mode leaves without a
hold check, while in shift both ends are clocked by scan_clk. The
functional repair on global routes had taken out 9 buffers from such paths
after the shift-mode repair had put them in. The shift-mode hold repair now
comes after the functional repair on global routes, on the routed
estimates, with a margin of 0.10 ns.
