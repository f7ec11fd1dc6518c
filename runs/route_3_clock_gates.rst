..
   ---------------------------------------------------------------------------
   route_3_clock_gates.rst : SLVT clock gates and a wider hold margin
   ---------------------------------------------------------------------------

Route 3: SLVT clock gates and a wider hold margin
================================================

The first whole sign-off passed hold by only 5.7 ps at FF, where flat timing
at the top may read a few picoseconds worse. Its worst hold path runs from a
register of the cache gate's branch to the scan input of one on the ungated
root, the branch crossing that the architecture names as the hold risk:

.. code-block:: text

   u_cache_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)                 0.0587
   u_tile_cache.clockgate$_18/GCLK (ICGx3_ASAP7_75t_SL)         0.1317
   u_tile_cache.fill_word[13]$_DFFE_PP_/QN                      0.1697
   u_tile_prefetcher.clockgate$_89/GCLK (ICGx3_ASAP7_75t_L)     0.1539
   u_tile_prefetcher.g_lock[0].u_lock_table.number[621]$_DFFE_PP_/SI
                                                   slack (MET)  0.0057

1. Cause
--------

The capture side passes an LVT clock gate. Synthesis leaves every clock gate
ICGx2 SLVT, but the tree and the repairs after it may resize and swap cells,
and they had turned 805 of the 1,015 gates into LVT or RVT gates and 46 into
ICGx1. The clock plan asks for SLVT gates of ICGx2 or larger, and gates of
mixed flavours spread the branches apart at FF.

2. Fix
------

Stages behind the tree now mark the LVT, RVT and ICGx1 gates as not to be
used, so the tree and the repairs choose only among SLVT gates of ICGx2 to
ICGx5. Hold repair before routing now aims at 15 ps instead of 10 ps, which
leaves room for what extraction takes from the estimates.

The figures before and after each change are below (``reports/11_eco_summary.txt``
and ``reports/clock_11_eco.txt``, extracted wires).

==============================  ==============  ==============  ==============
Figure                          Before          SLVT gates      Margin 15 ps
==============================  ==============  ==============  ==============
Clock gates SLVT, x2 and up     164 of 1,015    1,015           1,015
Setup WNS at SS (ps)            49.9            25.4            22.6
Hold WNS at FF (ps)             6.1             5.4             8.2
Hold buffers (area share)       3,838 (3.0%)    3,340 (2.6%)    4,467 (3.4%)
SLVT share of cells             10.2%           10.5%           9.8%
Cell area (um2)                 10,524          10,459          10,526
Insertion at SS (ps)            274.6           269.5           280.5
Skew at SS (ps)                 55.6            58.2            63.9
Global route overflow           0               0               0
Router violations               0               0               0
==============================  ==============  ==============  ==============

Setup fell from 49.9 to 22.6 ps, still 12 ps above the repair's own aim. The
worst path is now a product of the coordinate generator, whose capture register
is clocked 35 ps before its launch register (``reports/11_eco_paths.txt``):

.. code-block:: text

   u_coordinate_generator.operand_b[1]$_DFF_P_/CLK      226.55
   u_coordinate_generator.product[39]$_DFF_P_/D        1067.36
   clock network delay at the capture register          191.40 (+943)
   slack (MET)                                            22.56

The latest sink is now the tag SRAM q3 at 280.5 ps, and skew stays 16 ps inside
the 80 ps budget. The routed clock tree is drawn in ``route_clock_tree.png``.

3. Own checks
-------------

The project's own checks ran on this routed DEF, its netlist (``11_eco.v``)
and its extracted wires (``11_eco.spef``), as ``make signoff`` now passes
them. The SLVT share (9.8%), the hold buffers (3.44% of cell area), both
four-state reset runs and the scan shift through all eight chains passed.
Idle standard-cell power failed at 32.2% of full load against 15%. The clock
network draws most of it, and the registers of the ungated root the rest:

=============  ==========  ==========
Group (mW)     Load        Idle
=============  ==========  ==========
Sequential     6.57        2.26
Combinational  5.91        0.48
Clock          5.91        3.18
Total cells    18.39       5.92
=============  ==========  ==========

The limit allows 2.76 mW at idle. Even a clock network that drew nothing at
idle would leave 2.74 mW, so the miss cannot be closed in the tree alone, and
needs the ungated units' registers gated while no frame is in flight.

4. Not checked
--------------

The new layout went through sign-off's slack, electrical and clocks checks
alone, which passed at 28.4 ps of setup slack and 8.0 ps of hold slack. The
whole sign-off was not run again on it.
