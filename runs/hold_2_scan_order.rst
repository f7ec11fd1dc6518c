..
   ---------------------------------------------------------------------------
   hold_2_scan_order.rst : scan chains ordered by the clock tree
   ---------------------------------------------------------------------------

Hold 2: scan chains ordered by the clock tree
=============================================

The census of release 1.0 (``hold_1_diagnosis.rst``) put 2,673 of the 4,543
hold buffers on scan hops, nearly all on hops between flops under different
leaf nets of the clock tree. The chains are stitched by location before the
tree exists. This run orders them again once the tree stands, and changes
nothing else: the hold margins stayed at 15 ps after the tree and at global
route, and at 5 ps in the ECO. It ran ``make route gds THREADS=8`` (4
minutes) and ``make hold-census`` on the result.

1. Fix
------

The clock tree stage (``flow/cts.tcl``) now sources ``flow/scan_order.tcl``
after the SRAM clock buffers and the ring_clk delay stages are in place and
before any repair. The script does the following:

* It traces the eight chains from ``scan_in`` to ``scan_out`` through the
  buffers and inverters that placement repair added.
* It keeps each chain's head up to its lockup latch as it is, so the ring_clk
  segment and its latch stay first on their chain. It takes every other flop
  into one pool.
* It walks the clk tree from the clock pin and visits the subtrees of each
  tree cell latest first, by the mean early arrival of their flops. This gives
  a list of leaf nets in which neighbours share the deepest possible common
  tree cell, and a hop between subtrees mostly runs from a later clock to an
  earlier one.
* It takes the flops of each leaf net nearest first from where the chain
  stands. The units of the stitch (a synchronizer's first stage and the flop
  that must follow it) are kept whole: their leader brings its followers
  along. The stitch records them as a property of each flop.
* It cuts the list into eight segments, balanced within one flop over the
  whole chain length and with the ring chain's segment shorter by its ring
  flops. It tries every assignment of segments to chains, with the ring
  chain's segment in each place, and keeps the one with the shortest wires
  from the scan ports to the segment ends.
* It joins each scan input directly to its new predecessor's output, gives
  each ``scan_out`` a buffer of its own, removes the buffers and inverters
  left without a load, and writes the new order to
  ``reports/scan_chains_cts.txt``, which the scan shift check reads.

``scan_out`` needs a buffer of its own. The first version moved the pin that
read the old last flop's net. On two chains that pin belonged to a functional
inverter whose net the scan output shared, one of them on the core reset's
distribution. The gate-level workload run then failed (``imu_ready`` not low
in reset, ring answers lost), while the scan shift and the reset runs passed.

The stage log of the corrected script reads:

.. code-block:: text

   scan order: 1177 leaf nets, 13488 pieces, 115 buffers and inverters dropped
   scan order: 11731 of 14522 clk hops share a leaf net (before 4557), 1155 of the rest capture later than they launch
   scan order: chains of 1825 1824 1825 1825 1824 1824 1824 1824 flops, ring_clk segment in chain 2, ends 2254344 dbu apart

2. Results
----------

The table compares release 1.0 with this run. Hold buffers are counted by the
census, hold and setup slack are the flow's own figures on extracted wires.

=============================  ===========  ========
figure                         release 1.0  this run
=============================  ===========  ========
hold buffers                   4,543        3,129
on scan inputs                 2,673        1,014
on D pins                      585          780
on SRAM inputs                 411          388
before other logic             874          947
put in at the clock tree       3,809        2,394
put in at global route         734          735
hops within one leaf net       4,596        11,770
hops across leaf nets, padded  2,308        691
setup slack at SS (ps)         27.7         27.9
hold slack at FF (ps)          11.8         13.2
=============================  ===========  ========

The chain order took 1,659 buffers off the scan inputs. The other classes
moved by up to 200 buffers either way. The repair puts buffers where it finds
the largest gain, and the input port paths took more of them at their
endpoints and fewer at their port buffers than in release 1.0. The global
route stage still added 735 buffers, the same as before. Why it does is the
subject of ``hold_3_margins.rst``.

3. Not checked
--------------

The figures of section 2 come from the first version of the script, which
still moved the functional pin at the chain ends. The corrected version
differs only at the eight chain ends (99 cells dropped then, 115 now), and its
figures are part of ``hold_3_margins.rst``. This intermediate layout was not
signed off. The scan shift and the gate-level runs were checked on the final
layout of ``hold_3_margins.rst``.
