..
   ---------------------------------------------------------------------------
   hold_3_margins.rst : hold margins from measured estimate errors
   ---------------------------------------------------------------------------

Hold 3: hold margins from measured estimate errors
==================================================

After the scan chains were ordered by the clock tree (``hold_2_scan_order.rst``),
the block still carried 3,129 hold buffers, against the release target of at
most 2,270. The hold margins were round figures: 15 ps after the tree and at
global route, and 5 ps in the ECO, which ran only when the routed design
missed hold outright. This record measures how far each stage's estimate of
hold slack lies from the routed, extracted figure, sets each margin from that,
and follows the buffers through nine layouts (``make route gds THREADS=8``,
3 minutes each). The final layout is the one that the release run builds.

1. Estimate against routing
---------------------------

``make hold-estimates`` times every register and SRAM data pin with a hold
check, over both modes at both corners, under the placement estimate that the
tree stage repairs on, under the global route's estimate, and under the routed
extraction (``flow/hold_estimate.tcl``, one session each). The optimism of an
estimate is its slack less the routed slack at the same pin. The table below
gives it for the pins that end within 30 ps of the bar after routing. Layout A
is the one of ``hold_2_scan_order.rst``, layout H the final one.

==================================  ========  ========  ========  =========  =======
estimate against routed extraction  p50 (ps)  p90 (ps)  p99 (ps)  p99.9 (ps) max (ps)
==================================  ========  ========  ========  =========  =======
placement, layout A                 -0.1      0.8       4.0       18.0       41.7
global route, layout A              -0.1      0.7       3.0       9.9        19.8
placement, layout H                 -0.1      1.1       8.4       44.2       73.9
global route, layout H              -0.1      0.8       3.5       12.7       25.6
==================================  ========  ========  ========  =========  =======

The flow's per-pin figures on its own final extraction were then compared
with the per-pin hold slack in the timing tables of the sign-off run of
release 1.0 (``timing/MODE/CORNER/sta.tsv``, both modes at SS and FF), with
``scripts/hold_estimate.py --signoff``, the last step of
``make hold-estimates``. Over the 13,765 pins whose sign-off hold slack is
under 30 ps, the flow's figure is higher by 0.4 ps at the median, 3.0 ps at
p99, 4.5 ps at p99.9 and 5.4 ps at most. The worst pin agrees, at 11.8 ps in
both.

2. Margins
----------

The margins follow from these figures. The settings are in
``flow/config.tcl``.

* ECO, 5.4 ps: the largest optimism of the flow's extraction against the
  sign-off command's near the bar. A routed design that meets this margin on
  the flow's extraction meets hold at sign-off at every pin measured. The ECO
  now runs whenever the routed design is within this margin, and not only
  when it misses.
* After the tree, 10.3 ps: the ECO margin plus 4.9 ps, the 99th percentile of
  the placement estimate's optimism over the pins whose estimate lies within
  20 ps above the margin (measured on layout F, with 9.4 ps). About one pin in
  a hundred then falls under the ECO margin after routing and is repaired by
  the ECO on extracted wires. On layout H the same figure came out at 4.6 ps,
  and 30 pins fell under the ECO margin (3 of them under zero), which the ECO
  mended with 30 buffers.
* Global route, just under zero: the stage repairs only what its estimate
  sees failing. Its estimate is no better than 3.5 ps at p99, and the pins
  that it would pad between zero and a margin are those that the ECO sees
  exactly on extracted wires.

3. What else moved the count
----------------------------

Setting the margins alone did not lower the count. Two causes showed in the
logs and in the census.

The layout tool's hold repair pads every end that meets hold narrowly, beyond
the margin, whenever the margin is zero or more. At global route with a
margin of 0 the log reads:

.. code-block:: text

   [INFO RSZ-9495] 1244 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area (3 % under skew on purpose); a -hold_margin just under 0 (HOLD_SLACK_MARGIN) leaves that out, and lets hold fail by that much.
   [INFO RSZ-0032] Inserted 1055 hold buffers.

In the ECO it padded 907 pins whose routed slack was already above the margin
(``u_imu_ingress.tail_data[114]$_DFFE_PP_/D`` at 8.03 ps, for one). The
layout tool's hook ``tools/hooks/hold_repair.tcl`` now limits every hold
repair to the pins under the stage's margin.

Every hold buffer was a BUFx2 or BUFx4, about 12 ps at FF for its area. Hold
repair alone may now use the kit's delay cells HB1xp67 to HB4xp67, whose delay
is two to three times that of a buffer of the same area. Placement and timing
repair keep them barred with the other fractional drives. The router met them
with no violation, and the sign-off's DRC runs on them in the release run.

Two faults were found on the way and mended before layout H. Each
``scan_out`` now gets a buffer of its own (see ``hold_2_scan_order.rst``).
Timing repair after the tree also shrank cells of the scan_en tree, which the
timer gives no slew because case analysis holds ``scan_en`` in both modes. It
took an INVx4 down to an INVx1, and ``signoff run --only
slack,electrical,clocks`` then read 0.40 ns of slew at SS on 37 pins behind
it, over the 0.32 ns limit. Keeping the tree's cells from resizing still left
25 SE pins at 0.36 ns, because the tree then could not follow the placement.
Every repair stage now repairs the tree with the functional mode's case
analysis lifted (``repair_scan_enable`` in ``flow/setup.tcl``), and the ECO
also runs on any slew miss so found. The same check then passed (13 of 13
electrical items, 36 of 36 slack items, 16 of 16 clock items), with 36.3 ps
of setup and 3.0 ps of hold slack at sign-off against the flow's 28.2 ps and
5.7 ps.

4. Results
----------

The table follows the hold buffers through the layouts by the stage that put
them in. The margins are in ps, "missed only" is the hook, and "delay cells"
frees HB1xp67 to HB4xp67 for hold repair.

======  =====  =====  ===  ============  ===========  =====  ======  ===  =====
layout  tree   route  ECO  delay cells   missed only  tree   route   ECO  all
======  =====  =====  ===  ============  ===========  =====  ======  ===  =====
A       15     15     5    no            no           2,394  735     0    3,129
B       9.4    8.4    5.4  no            no           2,092  977     0    3,069
C       9.4    0      5.4  no            no           2,092  1,066   0    3,158
D       9.4    -0.01  5.4  no            no           2,092  11      917  3,020
E       9.4    -0.01  5.4  yes           no           1,190  6       937  2,133
F       9.4    -0.01  5.4  yes           yes          1,108  4       46   1,158
G       13.9   -0.01  5.4  yes           yes          1,263  6       37   1,306
H       10.3   -0.01  5.4  yes           yes          1,157  39      30   1,226
I       10.3   -0.01  5.4  yes           yes          1,262  34      32   1,328
======  =====  =====  ===  ============  ===========  =====  ======  ===  =====

Layouts B to G were judged on hold buffers and the flow's slack only. Layouts
F and G still carried the first chain-order script, and G was a side run with a
wider tree margin. Three more layouts between G and H mended the two faults
above (1,208, 1,229 and 1,207 hold buffers). Layout H is the one that the
whole sign-off with ``--record`` passed (``signoff_5.rst``). Its view check
then failed, because the smallest port slack fell to 5.5 ps at FF and the
check allows a view a tenth of it in pessimism. Layout I adds the input hold
margin of ``constraints/repair.sdc`` (10 ps more at the functional inputs
than at internal pins, read by the repair stages only), which costs 102 hold
buffers on the input paths. Layout I is the one released.

The census of layout I is below (``make hold-census``).

===========================  ==========  ============  ===  ====
first cell past the buffers  clock tree  global route  ECO  all
===========================  ==========  ============  ===  ====
SI pin of a scan flop        387         6             2    395
D pin of a flop              473         5             0    478
SRAM input pin               325         10            29   364
other logic                  77          13            1    91
all                          1262        34            32   1328
===========================  ==========  ============  ===  ====

Of the scan hops, 11,770 share a leaf net and 10 of those are padded, and 361
of the 2,818 hops across leaf nets are padded, with 382 buffers. The rest of
the buffers are on data pins and SRAM inputs, 368 of them from the front gate
to the cache gate (the prefetcher's and coordinate generator's registers into
the tile cache and its SRAMs, across two root-gate branches), and 411 on the
input port paths. The clock plan was left as it is.

The final figures against release 1.0 are in ``release_1_1.rst``.
