..
   ---------------------------------------------------------------------------
   place_1_real_rtl.rst : first placement of the whole RTL
   ---------------------------------------------------------------------------

Placement 1: the whole RTL at 943 ps
====================================

This run took the whole RTL, at three lanes, through synthesis, floorplan,
power grid, scan swap, global placement, scan stitching and timing-driven
detailed placement (``make place``, 8 threads). Every figure rests on the
fakeram's typical-only views with a 10% derate, and is an estimate. Clocks are
ideal at this stage.

1. What failed first
--------------------

The first attempt stopped at scan stitching:

.. code-block:: text

   Error: scan_stitch.tcl, 166 scan: the units hold 14539 of 14556 flops

The stitcher keeps each synchronizer's first stage in front of its second
stage as one unit, and starts a unit only at a flop that no other flop leads.
Seventeen flops formed rings in which every flop was taken as the first stage
of the next, so no unit started in them. The stitcher now starts a unit at
each flop that is still outside every unit, and reports how many there were
(``scan: 17 flops in rings of first stages``). The chains then came out at
1,819 to 1,820 flops, with the ring_clk segment of 65 flops in chain 2.

2. Results
----------

The placed design is summarized below (``build/flow/reports/7_place_summary.txt``).

==========================  =====================
Figure                      Value
==========================  =====================
Standard cells              57,360
Scan flops                  14,556 in 8 chains
Cell area                   10,063 um2
Macro area                  12,887 um2
Core                        250.94 x 167.40 um
Utilization                 55.1% placed
SLVT share of cells         6.2%
Setup WNS at SS             -25.7 ps
Setup TNS at SS             -70.9 ps
Failing endpoints           4
==========================  =====================

The worst setup slack is within the placement target of -47 ps (5% of the
period). All four failing endpoints are bits 14 to 17 of ``top`` in lane 2's
first interpolation stage. The path starts at ``operand_fx[4]``, which drives
16 loads through three repair buffers (125 ps) before the full-adder chain of
the horizontal product:

.. code-block:: text

   g_lane[2].u_lane.operand_fx[4]$_DFFE_PP_/QN   55.02
   rebuffer1612..1614                           195.92
   g_lane[2].u_lane._4478_/SN (FAx1)            396.35
   ...
   g_lane[2].u_lane.top[16]$_DFFE_PP_/D         917.94
   slack (VIOLATED)                             -25.69

The other lanes meet, so the margin is thin rather than short. Duplicating the
weight register or letting the tree's useful skew absorb 26 ps are the
candidates once clocks are propagated.

3. Checks
---------

The flow checks found no unconstrained endpoint and no constraint that
matches nothing in either mode, every macro legal and every supply pin on its
net. The floorplan check passed all 94 items and caught the turned bank of
its fault case. The placed netlist was proved equivalent to the RTL (exit 0,
22 macros compared at their pins, scan_en held at 0). ``signoff run --early``
on the placed DEF passed lock, placement, constrained, exceptions and sdc.

Hold, the clock tree, routing, DRC and IR drop are not reached at this stage.
