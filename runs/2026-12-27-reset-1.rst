==================================================================
Run reset-1: the slot link reset seen by the checks before the fix
==================================================================

``rst_mac_n`` cleared the ``clk_core`` side of the slot link
asynchronously, through ``link_port_rst_n`` and the reset pins of
``u_clkrst.u_link_core_rst_sync``. The sign-off configurations listed both
resets under one crossing entry of scheme reset, whose reason covered the
synchronized release alone, so the crossing check never showed the
assertion. Before the RTL changed, the checks that now stand for the fix
were run on the released layout of the block (final DEF 119b6c59, rebuilt
in this session's build folder) and on its RTL.

The crossing check alone (``signoff run --only crossings``) was run with
the entry narrowed in a scratch copy of signoff/difrx.toml: ``rst_core_n``
as a reset, and ``rst_mac_n`` as a reset into the ``clk_mac`` chain only.
It failed on the ``clk_core`` chain::

    FAIL  crossings    9 of 10 items passed, 24 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_mac_n
            (asynchronous) to u_clkrst.u_link_core_rst_sync.q (clk_core).

The same configuration with the old entry passed 9 of 9 items. The check
lists the synchronizer's two flops and not the registers behind them,
since it judges structure at the reset pins and leaves reset-domain
crossings to the bench (``signoff help logic``).

The bench's link reset check (tests/bench/difrx_link_reset_check.sv), run
with ``+test=resets`` on a copy of the RTL with the previous
``u_link_core_rst_sync`` (tests/cases/bench/link_reset_at_once.patch),
stopped it at the first ``rst_mac_n`` alone::

    link reset check: link_core_rst_n went to 0 at 105136.233 ns, between
    clk_core edges (last edge 105133.295 ns)

With the fix the narrowed entries of both configurations pass (run
signoff-17), and the bench's ``+test=resets`` and reset-sweep runs show
every change of ``link_core_rst_n`` at a ``clk_core`` edge (32 changes
over 11 assertions of ``rst_mac_n`` in ``+test=resets``).

Not run here: the stream stop itself, which needs ``owed_count`` to move
by one inside its setup window. A simulation without delays cannot show
it, and the loss run in which ``owed_count`` was moved by hand, with the
stream stopping at 2,032 of 9,653 outputs, was not repeated.
