=====================================================
Run views-1: hand-off views of the signed-off layout
=====================================================

The hand-off views were built with ``make views`` and checked with
``make views-check`` and ``make views-cases`` on commit 2f534e9, in the
working build, from the layout that run signoff-4 rebuilt and signed off
(final DEF sha256 8511b76d in both builds). The clean clone of signoff-4
built the same views as part of ``make signoff``.

Parasitics and Models
=====================

Every corner's parasitics come from one OpenROAD extraction of the final
layout with the kit's rules, with the capacitance scaled by 1.12 (slow,
maximum RC), 1 (typical) and 0.88 (fast, minimum RC). On the layout of an
earlier sign-off run the three files equal the sign-off command's own,
apart from the date line. Each Liberty model is written in a session of
its own from its corner's parasitics, with the constraints' drivers and
derates left out.

The models written before this change, from the router's nominal
extraction and with the derates counted into the check arcs, were compared
in a scratch build with the same check. They missed it nearly everywhere,
as listed below in ns (model minus netlist).

.. table::

   ======  =====================  ==============  ==============
   Corner  Clock to output        Setup           Hold
   ======  =====================  ==============  ==============
   slow    -0.10 to -0.14         +0.22 to +0.28  +0.05 to +0.12
   fast    -0.01 to -0.025        +0.09 to +0.11  +0.03 to +0.06
   ======  =====================  ==============  ==============

``make model-arcs`` now compares nine ports' clock-to-output, setup and hold
arcs of each model with a timing session of the routed netlist and the
same corner's parasitics. Every figure agrees within 10 ps at every corner.
The slow corner's figures are listed below, in ns.

.. table::

   ===============  ======  =======  =======  ==========
   Port             Figure  Netlist  Model    Difference
   ===============  ======  =======  =======  ==========
   smp_data[0]      late    3.3476   3.3436   -0.0040
   smp_valid        late    3.3313   3.3274   -0.0039
   reg_rdata[0]     late    3.4520   3.4485   -0.0035
   reg_ack          late    3.5329   3.5297   -0.0033
   s_axis_tready    late    3.9077   3.9037   -0.0040
   s_axis_tdata[0]  setup   -1.4626  -1.4629  -0.0003
   s_axis_tdata[0]  hold    1.5930   1.5890   -0.0040
   reg_req          setup   -1.1948  -1.1906  0.0041
   reg_wdata[0]     setup   -1.0976  -1.0935  0.0041
   div_sync         setup   -1.5948  -1.5951  -0.0003
   div_sync         hold    1.7181   1.7143   -0.0038
   ===============  ======  =======  =======  ==========

The differences lie within 2.8 ps at the typical corner and 0.7 ps at the
fast corner. The slow netlist compared with the typical model fails, with
18 figures off by 0.40 to 1.43 ns.

Divided-Clock Ports
===================

``make chip-ports`` times a small chip (tests/cases/chip) in which each
model meets registers on a chip divider of ``clk_core``, with
``difrx_chip.sdc`` read. Every port path is timed at its edge relation. The
slow corner's setup relations and slacks are listed below, in ns, with the
same session run without ``difrx_chip.sdc``, which fails on the six paths.

.. table::

   ============  ===============  ===========  ==============  ===========
   Pin           Relation with    Slack with   Relation        Slack
                 the chip SDC                  without         without
   ============  ===============  ===========  ==============  ===========
   smp_data[0]   16.666           15.212       8.333           6.879
   smp_valid     16.666           15.230       8.333           6.897
   reg_ack       33.332           32.083       8.333           7.084
   reg_rdata[0]  33.332           32.103       8.333           7.104
   reg_req       33.332           31.841       8.333           6.842
   reg_wdata[0]  33.332           30.166       8.333           5.167
   ============  ===============  ===========  ==============  ===========

Hold is checked at the launch edge in both sessions (relation 0). The
slack stays positive without the chip SDC, so the check fails on the edge
relation and not on slack. The test chip has no chip wires, derates or
uncertainty.

Stand-alone Constraints
=======================

``func_<corner>.sdc`` and ``shift_<corner>.sdc`` were each read with the
routed netlist and the corner's parasitics. Each reads no other file,
leaves no port unconstrained, and gives every port's setup and hold slack
within 2 ps of the source constraints (336 port slacks in func at the slow
corner). The source constraints themselves fail the check, since they
source the sign-off command's procedures, and a copy without the budget of
``s_axis_tready`` fails with "missing set_output_delay". The reference
registers are chosen on unloaded wires as sign-off orders them, and sign-off's
own session picked other registers, whose arrivals differ by up to 43 ps
(clk_core) at the slow corner, so the stand-alone budgets differ from
sign-off's by that much.
