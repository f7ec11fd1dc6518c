..
   ---------------------------------------------------------------------------
   eco_2_metal_1.rst : metal revision 1 on both released blocks
   ---------------------------------------------------------------------------

ECO 2: metal revision 1 of both levels
======================================

Release 2.0 takes an AXI transfer in the cycle after its clk domain enters
reset (``doc/design_review.rst`` MR-2). ``rst`` rises at the second clk edge
E2 after ``rst_n`` falls, while ``rd_axi_rready``, ``rd_axi_arvalid``,
``wr_axi_awvalid`` and ``wr_axi_wvalid`` come from registers that take the
reset only at E3. Release 2.1 gates these four ports with ``rst`` in metal
alone on both released databases, using spare cells, and moves bit 0 of the
metal revision to its high tie cell (specification section 15). The RTL and
bench change is ``eco/metal_1/1_rtl.patch`` and ``2_bench.patch``. The
layout change is the metal-only stage (``flow/metal_eco.tcl``) on each
level's routed DEF, with the lists ``eco/metal_1/islander_eis.tcl`` and
``islander_eis_l4.tcl``, built by ``make route views ECO=metal1`` (and
``DESIGN=islander_eis_l4``) into the ECO levels ``islander_eis_metal1`` and
``islander_eis_l4_metal1``.

The layout figures below come from the stage's logs and from the flow's
extraction and timing of the rewired databases, the sign-off figures from
the recorded runs of section 5.

1. Gates
--------

The first lists put every port behind a spare inverter and NOR2 in front of
its output buffer. Both levels routed with no violation, but at four lanes
``rd_axi_rready`` missed its output budget by 18.9 ps at SS. The gate pair
cost about 93 ps (INVx2 21 ps, NOR2x1 50 ps into the wire to the buffer)
against 73.9 ps of slack in release 2.0, and no choice of group, pin or
inverter closed it. The port's driver is an OA21 of two late terms and the
early flag of outstanding reads, whose complement is an existing net, so the
gate was built again beside the released OA21 from the same inputs: a NOR2
of the flag's complement and ``rst``, an OAI21 of the late terms and that
product, and an INVx2. That brought the path to -4.2 ps with the output
buffer kept. The path then showed the inverter and the buffer at 36 and
30 ps:

.. code-block:: text

   remap7802/Y (AOI21x1_ASAP7_75t_SL)          42.0  577.1 ^
   u_core.u_tile_cache._08118_/Y (NAND2x1)     45.2  625.7 v
   spare_g30_oai21x1/Y (OAI21x1_ASAP7_75t_R)   41.1  673.9 ^
   spare_g30_invx2/Y (INVx2_ASAP7_75t_R)       36.1  710.1 v
   output5077/Y (BUFx3_ASAP7_75t_SL)           29.8  742.8 v
   data required time                                739.5
   slack (VIOLATED)                                   -4.2

At four lanes the INVx2 now drives the port itself, and the released buffer
keeps its input on the ungated net with its output open. The late term takes
the OAI21's faster pin A2. The base keeps its buffer, with 57.9 ps.

The spares of each port and their distance from the port's released output
buffer are given below.

===============  ======================  ===============  ======================  ===============
port             base spares             base distance    four-lane spares        four-lane
===============  ======================  ===============  ======================  ===============
rd_axi_rready    g30 NOR2, OAI21, INVx2  44 um            g30 NOR2, OAI21, INVx2  33 um
rd_axi_arvalid   g29 INVx1, NOR2         39 um            g29 INVx1, NOR2         43 um
wr_axi_awvalid   g31 INVx1, NOR2         19 um            g32 INVx1, NOR2         22 um
wr_axi_wvalid    g33 INVx1, NOR2         26 um            g33 INVx1, NOR2         28 um
===============  ======================  ===============  ======================  ===============

``rst`` is taken from ``net3293`` at the base and from the reset flop's own
QN net ``net3401`` at four lanes. The branches of the reset tree nearest the
ports arrive too late (``net5837`` cost 12 ps at the base, the four-lane
branches arrive at 524 to 632 ps). ``wr_axi_bready`` is the inverse of that
QN at both levels, which shows that it carries ``rst`` itself.

The first recorded run of the four-lane level failed ``electrical``, because
``net3401`` then ran from the reset flop at x = 24 um to the write ports'
gates at x = 167 and 203 um:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 496 s
           fail slew/func/SS: 2 pins over; worst spare_g33_nor2x1/A 0.3369 ns (at most 0.32),
                spare_g32_nor2x1/A 0.3304 ns (at most 0.32)

Group 30's spare BUFx2 (x = 94 um) now repeats ``rst`` for those two gates,
which brought their slew to 0.21 ns in the flow's timing at a cost of 54 and
50 ps of setup on ``wr_axi_awvalid`` and ``wr_axi_wvalid``, and the run was
made again. The base's reset net passed at its first run.

2. Wiring
---------

Each stage rewired the spares (nine at the base, ten at four lanes), the
four ports' output buffers and the two tie cells of bit 0 (15 and 16 cells),
cleared dont_touch on those alone, held every other net as special wires and
routed 23 and 24 nets with no violation, in about 20 s. ``scripts/def_splice.py``
then found every other line of the spliced DEF equal to the start.

.. code-block:: text

   metal: 62535 nets held with 1427224 shapes, 23 nets to route
   metal: 315 clock keep-outs from 553 shapes of ruled clock nets
   metal: layers   M1,M2,M3,M4,M5,V1,V2,V3,V4
   metal: 15 cells rewired, 417 cells keep dont_touch

The new wires use M1 to M5 and V1 to V4 at both levels. A net whose pins
change is routed again whole, and seven of them crossed M6 or M7 in release
2.0 (base ``net2657``, ``net3293``, ``net4659`` and ``_05912_``; four lanes
``net3401``, ``net5076`` and ``net5121``), so they lost those wires. The
``frozen`` table's ``layers`` therefore keeps V0 and every layer from V7 up,
not M6 and M7. Keeping M6 and M7 would need taps on nets with no wire there,
which neither the port nets nor the reset tree near the ports offer, and was
not tried further. The sign-off counts 22 nets rerouted at each level; the
low tie cell's former net, and at four lanes the buffer's open output, have
no wire.

3. Clock spacing
----------------

The stage now puts routing blockages bloated by the rule around every held
shape of a clock net with a non-default rule while it routes, routes once
more without them, and measures the least spacing of every new wire to every
clock wire (MR-7). No new wire comes within 5 um of a ruled clock wire at
either level, and the least spacing to an unruled clock net is the LEF's.

.. code-block:: text

   metal: clock    M4   LEF          least  0.024 um, rule 0.024 um, _2834_ to clknet_4_11__f__1018_
   metal: clock    M4   clock_trunk  none within 5.0 um
   metal: clock    M5   LEF          least  0.024 um, rule 0.024 um, net3293 to clknet_5_11__f__1018_
   metal: clock    M5   clock_trunk  none within 5.0 um
   metal: clock spacing PASS, every new wire keeps its rule from 1697 clock nets

``make metal-clock-spacing-fault`` routes five base nets beside the trunk
near y = 74 um again, and the stage stopped without the keep-outs (9 new
shapes under the rule, for example M4 at 0.024 um from ``clknet_0_clk``
against 0.048 um) and passed with them (least 0.054 to 0.216 um on M1 to M5
against rules of 0.036 and 0.048 um).

4. Timing of the changed paths
------------------------------

Slack of the four ports in ``func`` at SS and FF, in ps, from the flow's
extraction and timing before (release 2.0's routed block) and after the
change, is given below. The flow's figures run a few ps below the sign-off's
(section 5).

===============  =====  ==================  ==================  ==================  ==================
port             level  setup SS            setup FF            hold SS             hold FF
===============  =====  ==================  ==================  ==================  ==================
rd_axi_rready    base   118.5 to 57.9       282.4 to 251.1      148.3 to 191.5      68.4 to 84.3
rd_axi_arvalid   base   232.3 to 76.4       371.2 to 284.0      149.7 to 212.6      59.2 to 89.4
wr_axi_awvalid   base   201.6 to 32.1       361.1 to 234.9      200.4 to 265.1      84.5 to 114.6
wr_axi_wvalid    base   253.4 to 27.7       379.2 to 228.0      167.6 to 214.7      74.0 to 96.0
rd_axi_rready    four   73.9 to 19.3        260.5 to 238.6      146.6 to 127.5      72.3 to 70.2
rd_axi_arvalid   four   250.1 to 135.4      379.4 to 326.0      136.4 to 171.2      56.8 to 86.0
wr_axi_awvalid   four   245.9 to 49.4       377.6 to 257.5      129.9 to 164.9      50.1 to 66.0
wr_axi_wvalid    four   243.0 to 36.7       374.2 to 248.9      135.4 to 181.7      52.4 to 74.2
===============  =====  ==================  ==================  ==================  ==================

Every other load of a rerouted net still meets setup and hold, the least
being a reset branch at four lanes (``rebuffer3383/A``, setup 104.3 to
71.7 ps). The hold slack of the changed paths stays above 65 ps at FF. The worst setup of the whole
block moved from 34.3 to 27.7 ps at the base and from 25.4 to 19.3 ps at
four lanes (both now a gated port), and its worst hold stayed at 6.2 and
5.6 ps.

5. Sign-off
-----------

Each ECO level was signed off once with ``--record`` in the working tree at
commit ``3a06bfc`` and its successors up to the release commit (the base at
``3a06bfc``, four lanes after the slew fix above), and the figures were
committed to ``runs/signoff.csv``. The base's recorded run read the feed
points from release 2.0's file, whose points the ECO level's own file
repeats exactly (``make soc-feed-points-check``). Both passed every check.

.. code-block:: text

   signoff 1.6d: islander_eis_metal1 (block, asap7)
   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  frozen       14 of 14 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 489 s
   PASS  bench        16 of 16 items passed, 582 s
   PASS  gatesim      24 of 24 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 1537 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS islander_eis_metal1: 30 passed; not applicable: antenna, levels, faults, record

The four-lane level, after the slew fix:

.. code-block:: text

   signoff 1.6d: islander_eis_l4_metal1 (block, asap7)
   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  frozen       14 of 14 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  electrical   13 of 13 items passed, 445 s
   PASS  slack        36 of 36 items passed, 449 s
   PASS  bench        16 of 16 items passed, 984 s
   PASS  gatesim      24 of 24 items passed, 1557 s
   PASS  drc          3 of 3 items passed, 1855 s
   PASS  mutants      2 of 2 items passed, 1880 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS islander_eis_l4_metal1: 30 passed; not applicable: antenna, levels, faults, record

The ``rebuilt`` check compares both the ECO level's committed views and
release 2.0's with those just built, so each run also shows that make
rebuilt the released block unchanged. ``frozen`` found ports, pins, pin
order, outline, placement, clock tree, base layers and the layers from V7
up as at the start, and the goals found no cell added, removed, resized or
moved and 22 nets rerouted at each level. ``equiv`` proved each rewired
netlist equal to the patched RTL's synthesis.

The sign-off's slack of the four ports in ``func``, in ps, is given below,
against release 2.0's release run at the base and a run of the ``slack``
check alone on the rebuilt release 2.0 block at four lanes. The sign-off reads the ports a little
more optimistically than the flow's timing of section 4.

===============  =====  ==================  ==================  ==================  ==================
port             level  setup SS            setup FF            hold SS             hold FF
===============  =====  ==================  ==================  ==================  ==================
rd_axi_rready    base   148.7 to 92.2       299.5 to 269.8      179.9 to 221.2      88.2 to 103.1
rd_axi_arvalid   base   264.1 to 105.2      389.6 to 298.8      181.2 to 244.7      79.1 to 109.6
wr_axi_awvalid   base   216.8 to 63.8       369.6 to 251.9      218.4 to 284.1      96.2 to 126.6
wr_axi_wvalid    base   260.4 to 59.7       381.9 to 245.1      183.5 to 229.0      84.5 to 105.8
rd_axi_rready    four   94.2 to 39.0        270.3 to 249.5      185.5 to 164.2      98.6 to 95.3
rd_axi_arvalid   four   271.4 to 160.4      390.9 to 342.7      161.9 to 203.7      76.1 to 108.9
wr_axi_awvalid   four   277.4 to 90.1       396.2 to 280.4      165.0 to 198.6      74.7 to 90.1
wr_axi_wvalid    four   273.6 to 76.1       392.3 to 271.3      171.3 to 215.7      77.5 to 98.5
===============  =====  ==================  ==================  ==================  ==================

Neither level's worst path is a gated port. The block's worst setup slack
was 39.95 ps at the base and 32.12 ps at four lanes, against 40.0 and
32.1 ps in release 2.0, and its worst hold slack 1.94 and 2.27 ps, against
1.9 and 2.2 ps. The patched bench covered 99.17% of lines and 98.52% of
branches at the base and 99.16% and 98.49% at four lanes, and caught 27 of
30 mutants (survivors 17, 21 and 25, as in release 2.0) and 30 of 30 in the
general draw, and 20 of 20 in control logic at each. Static IR drop was
VDD 2.22% and VSS 1.75% at the base, and 1.81% and 1.82% at four lanes.


6. Reset entry
--------------

The patched bench's clk_reset run resets clk with 32 reads outstanding and a
write burst under way, with the memory and IMU models out of reset, and
counts handshakes from E3 to two edges after ``rst_n`` rises
(``doc/verification.rst`` section 6.1).

==============================  ====================================  ====================================
RTL or netlist                  ``islander_eis``                      ``islander_eis_l4``
==============================  ====================================  ====================================
release 2.0 RTL                 AW and W transfers at edge 3, fails   R, AW and W transfers at edge 3,
                                                                      fails
patched RTL                     100 edges, no transfer                100 edges, no transfer
rewired routed netlist          100 edges, no transfer (gatesim)      100 edges, no transfer (gatesim)
==============================  ====================================  ====================================

7. Not checked
--------------

The lane-range fix is in no layout, so five and six lanes were run only on
the RTL in two states. The reset entry of ``ring_clk`` is checked only as the
interface states it (the clk ports go on working, ``ring_out_valid`` as
released). Seven rerouted nets lost their M6 and M7 wires, so the change
needs new masks for M1 to M7 and V1 to V6, not for M1 to M5 alone.
