..
   ---------------------------------------------------------------------------
   hold_1_diagnosis.rst : hold buffers of release 1.0 by cause
   ---------------------------------------------------------------------------

Hold 1: hold buffers of release 1.0 by what they feed
=====================================================

Release 1.0 (``release_1_0.rst``) carries 4,543 hold buffers, 3.49% of the
standard-cell area and 7% of the instances. This run counted them on the
released database, to find what they pad and which repair put them in. The
database was rebuilt from commit ``3130030`` (``make route gds THREADS=8``,
2 minutes); its DEF and extraction have the same checksums as those of the
release run. Then ``make hold-census`` (``flow/hold_census.tcl``, 14 seconds,
then ``scripts/hold_census.py``) followed every hold buffer through further
hold buffers to the first cells past them, took the worst hold path through it
for its launch and capture branch, and traced every scan input back to the
flop that launches its bit. The stage of each buffer comes from the DEFs of
the stages: a buffer first seen in ``8_cts.def`` was put in by the clock tree
stage's repair, one first seen in ``9_global_route.def`` by the global route's.

1. What the buffers feed
------------------------

The table below gives the hold buffers by the first cell past them and by the
repair that inserted them. The ECO stage inserted none, since the routed
design met hold on the flow's extracted wires.

===========================  ==========  ============  ===  ====
first cell past the buffers  clock tree  global route  ECO  all
===========================  ==========  ============  ===  ====
SI pin of a scan flop        2163        510           0    2673
D pin of a flop              419         166           0    585
SRAM input pin               392         19            0    411
other logic                  835         39            0    874
all                          3809        734           0    4543
===========================  ==========  ============  ===  ====

So 59% of the hold buffers pad scan hops, which carry no logic and shift at
100 MHz. The other logic in the last row is mostly the input port buffers of
``imu_data`` (376) and ``rd_axi_rdata`` (342). Those inputs are timed from
the mean clock arrival with a minimum input delay of 0, so every bit needs
about 40 ps of data delay at FF, most of it the 5% derate on the part of the
clock path that the reference register and the capture register do not share.

By launch and capture branch (worst hold path through each buffer), the
largest groups are front gate to front gate (1,111), front gate to cache gate
(790) and cache gate to cache gate (665). Input ports account for 756.

2. Scan hops
------------

The chains were stitched by location after global placement (stage
``6_scan_stitch``), before the clock tree existed. Only 4,596 of the 14,588
flop-to-flop hops joined two flops under one leaf net of the tree. The table
below compares the padded hops with those left bare. Skew is the capture
clock arrival less the launch arrival at FF, distance the Manhattan distance
between the two flops.

===========================  =====  ==============  ===============  =============  ==================  ============
scan hops                    count  median skew ps  largest skew ps  capture later  median distance um  hold buffers
===========================  =====  ==============  ===============  =============  ==================  ============
same leaf net, bare          4574   0.0             2.4              1139           1.2                 0
same leaf net, padded        22     0.0             0.7              8              1.4                 22
different leaf nets, bare    7684   -0.1            14.1             3177           1.5                 0
different leaf nets, padded  2308   1.4             18.8             1606           1.5                 2638
from a scan input port       8      -               -                0              -                   17
===========================  =====  ==============  ===============  =============  ==================  ============

The padded hops are no longer than the bare ones, and their median skew is
only 1.4 ps. What separates them is whether the two flops share a leaf net.
The next table gives the share of hops padded by skew.

==================  ========================  ============================
skew at FF (ps)     same leaf net, padded     different leaf nets, padded
==================  ========================  ============================
below -5            none                      89 of 554 (16%)
-5 to 0             7 of 1,224 (0.6%)         582 of 4,287 (14%)
0 to 5              15 of 3,372 (0.4%)        1,194 of 4,576 (26%)
5 and more          none                      443 of 575 (77%)
==================  ========================  ============================

At equal skew, a hop between two leaf nets is padded 30 to 60 times as often
as one within a leaf. The sign-off applies 5% early and late derates, and
clock reconvergence pessimism removal gives back only the part of the clock
path that the two flops share. For two flops under different leaf buffers,
the unshared part is one or more tree stages of 15 to 30 ps each, and the
derate on it takes a few ps of the hop's 10 to 20 ps of natural slack. With
the repair's 15 ps margin on top, a hop whose capture leaf is even slightly
later gets a buffer.

3. Conclusions
--------------

* The scan padding comes from the chain order, not from the tree: ordering
  the chains after the tree so that consecutive flops share a leaf net removes
  most of it (``hold_2_scan_order.rst``).
* The buffers on D pins and SRAM inputs come mostly from the front gate to
  cache gate pair, the prefetcher's and coordinate generator's registers
  feeding the tile cache and its SRAMs across two root-gate branches. The
  skew between the branches is in the clock report. The clock plan is left as
  it is, since no run showed a cleaner fix.
* Input port paths need their delay whatever the order, because the port
  budget is measured from the mean clock arrival.

4. Not checked
--------------

The census takes the worst path through each buffer for its branch pair, so a
buffer shared by several endpoints is counted once, under the worst. It does
not follow the other logic further back.
