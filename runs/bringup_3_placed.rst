..
   ---------------------------------------------------------------------------
   bringup_3_placed.rst : the stand-in RTL placed at 943 ps
   ---------------------------------------------------------------------------

Bring-up 3: placement at 943 ps
===============================

This run took the stand-in RTL of the bring-up through synthesis, floorplan,
power grid, scan and timing-driven placement with 4 threads, in under a minute.
Every figure rests on the fakeram's typical-only views with a 10% derate, and is
an estimate.

1. Results
----------

The placed design is summarized below (``build/flow/reports/7_place_summary.txt``).

==========================  ===================
Figure                      Value
==========================  ===================
Standard cells              53,790
Scan flops                  9,812 in 8 chains
Chain lengths               1,226 to 1,227
Cell area                   8,453 um2
Core                        243.76 x 162.54 um
Utilization                 54.3% (51.9% start)
SLVT share of cells         5.8%
Setup WNS at SS             -36.7 ps
Setup TNS at SS             -328.6 ps
Failing endpoints           42
==========================  ===================

The worst setup slack meets the placement target of -47 ps. The failing
endpoints sit in four units of the stand-in, and are listed below.

====================  =========  =====================================================
Unit                  Endpoints  Worst path
====================  =========  =====================================================
roll_estimator        23         16 x 16 gyro product into ``gyro_term`` (-36.7 ps)
tile_prefetcher       11         row offset product ``ty * 8 * pitch`` (-15.4 ps)
tile_cache            4          ``x div 12`` into ``bank_addr`` in one cycle (-26.5 ps)
coordinate_generator  4          CORDIC stage ``rx`` and step scaling (-16.2 ps)
====================  =========  =====================================================

2. Checks
---------

The flow checks found no unconstrained endpoint and no constraint that matches
nothing in either mode, every macro legal and every supply pin on its net. The
floorplan check passed 94 of 94 items, and rejected the turned bank of
``tests/cases/bank_turned.sed``. The placed netlist was proved equal to the RTL
in three minutes:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...,
   assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 22

The early sign-off run on the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions, with a configuration that gives the scan ports, the
clock and reset drivers and the shift mode their port entries.

3. Not checked
--------------

Hold, clock tree, routing, overflow, DRC and IR drop are not reached at this
stage. The shift mode is checked for constraints but not timed here. The picture
``placement_bringup.png`` shows the placement density of this run over the
macro outlines.
