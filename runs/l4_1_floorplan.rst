..
   ---------------------------------------------------------------------------
   l4_1_floorplan.rst : select band, channels and lanes at four lanes
   ---------------------------------------------------------------------------

L4 1: select band, channels and lanes of the four-lane derivative
=================================================================

The derivative ``islander_eis_l4`` wraps the frozen RTL with ``LANES`` at 4.
Its first synthesis counted 59,548 cells (15,098 registers), against 53,924
for the base's netlist of the same RTL. The outline is fixed at 630 rows of
4,727 sites, a die of 259.578 by 174.42 um (specification section 13.3), so
the floorplan could set only the select band's height, the channels between
the bank pairs and the place of the lanes. The fourth lane adds a third to
the fan-out of every bank output (12 to 16 loads) and to the select logic in
the band. This record judges each choice at global route, from the
derivative's own placed timing, congestion map and layout picture. Every run
is ``make route DESIGN=islander_eis_l4 THREADS=8`` (or through global route
only, in a scratch build with one setting changed), 4 to 5 minutes each.

1. First layout
---------------

The first layout took the base's floorplan rules as they stand: bank rows
against the east edge, 12 um channels, an 8 um gap north of the bank rows,
which leaves a band of 36.05 um in the taller outline, and no constraint on
the lanes. It routed with no router or DRC violation, and met setup and hold
in both modes after the ECO. The stage reports read:

.. code-block:: text

   stage 9_global_route, global routes
   slow                         11.6        0.0     27.4        0.0
   fast                        226.2        0.0      0.6        0.0
   [INFO GRT-9038] Overflow: 67 tracks on 67 gcell edges, 0 edges short of tracks.
   stage 11_eco, extracted
   slow                         14.8        0.0     27.0        0.0
   fast                        231.1        0.0      5.6        0.0
   hold buffers             1302
   hold buffer area (%)     0.9

All 64 congested gcells of the global route lie in the select band between
x = 161 and 196 um, from the pin edge of bank pair 2 eastward, and every one
is horizontal with one or two tracks over. Their nets are select nets of the
lanes and the tile cache. The worst setup paths at global route are the
coordinate generator's multiplier (``operand_b`` to ``product``), not select
paths. The select paths keep 144 ps at SS after routing (section 3).

The placed lanes stand in the east half of the band (x from 125 to 235 um
for 80% of their cells), with 406 of the tile cache's 416 ``lane_select``
registers in the band beside them. Lane 2 spreads north over the north bank
row (40% of its cells above y = 122 um), so part of its select nets cross a
channel. Its select paths still keep 162 ps.

2. Trials
---------

Each trial changed one setting of the first layout and ran through global
route. The table gives the global route's figures. Overflow is the router's
count of tracks over capacity after its last pass.

=====================  ==========  =========  ==========  =========  ===========  ==========
trial                  band (um)   channel    lanes       setup SS   hold FF      overflow
                                   (um)                   (ps)       (ps)         (tracks)
=====================  ==========  =========  ==========  =========  ===========  ==========
first layout           36.05       12         free        11.6       0.6          67
taller band            40.05       12         free        23.7       0.7          82
lower band             32.05       12         free        5.0        0.5          94
lanes held in band     36.05       12         region      -19.4      1.8          124
taller, lanes held     40.05       12         region      -269.5     -0.9         33
wider channels         36.05       14         free        15.0       0.6          76
narrower channels      36.05       10         free        18.5       1.4          109
=====================  ==========  =========  ==========  =========  ===========  ==========

The band's height moved the overflow both ways (94 at 32 um, 67 at 36 um, 82
at 40 um), and the congestion stayed in the same place in every trial. Its
setup figures moved with the coordinate generator's multiplier in the west
region, which the band does not reach, so they are placement noise of about
10 ps. The band is kept at 36.05 um, which the fixed outline gives with the
base's 8 um north gap.

The lanes were held in the band by an inclusive region over the whole band
(``odb::dbRegion_create``, 14,344 lane cells). The region also kept every
other cell out of the band, so none of the 416 ``lane_select`` registers of
the tile cache stayed beside the lanes, and repair drove the select nets to
the lanes through chains of up to sixteen buffers and inverters. With the taller band the
worst path (``u_tile_cache.lane_select[162]`` to
``g_lane[1].u_lane.operand[11]``) missed by 269.5 ps. The lanes must stand
with the select registers that drive them, so they are left to the
timing-driven placer, and the region was removed from the scripts.

Narrower channels raised the overflow to 109 tracks, and the congested
gcells spread from x = 137 to 204 um and up to the north bank row. Wider
ones gave 76 tracks and took 8 um from the west region. The channels stay at 12 um.

3. Select path at four lanes
----------------------------

``make select-paths`` reports, for each lane, the worst path from any bank's
clock pin to the lane's operand registers at SS on the routed design
(``flow/select_paths.tcl``). The worst of the four lanes has 143.9 ps of
slack (lane 3, base release 1.1: 150.5 ps over three lanes). Its bank output
drives 16 loads (12 at three lanes), and the select is six gates deep. The
budget that specification section 13.5 derives from it is measured on this
path.

4. Result
---------

The first layout's settings stand, with the outline fixed, in
``flow/islander_eis_l4/config.tcl``. The picture shows that layout routed,
each cell coloured by its unit: the lanes (orange) fill the east part of the
band and spill over the north bank row above pairs 1 and 2, and the tile
cache's select logic (red) the west part of the band.

.. image:: islander_eis_l4/layout.png
   :width: 480

 The table below compares the routed
derivative with the base's release 1.1 block.

==========================  ============  ============
figure                      base 1.1      derivative
==========================  ============  ============
placed cells                58,829        64,770
cell area (um2)             10,300.1      11,098.1
utilization (%)             55.7          55.7
setup SS, flow (ps)         17.1          14.8
hold FF, flow (ps)          5.6           5.6
hold buffers                1,328         1,302
global route overflow       73            67
router and DRC violations   0             0
select path slack (ps)      150.5         143.9
==========================  ============  ============

Not checked here: the trials were judged at global route only, and no trial
was repeated with another placement seed, so the differences of 10 to 20
tracks and 10 ps between trials are within the noise that one seed shows.
