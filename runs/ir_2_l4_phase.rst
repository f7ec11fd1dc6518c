..
   ---------------------------------------------------------------------------
   ir_2_l4_phase.rst : IR drop of the derivative at each rail's worst phase
   ---------------------------------------------------------------------------

IR 2: IR drop of the derivative at each rail's worst phase
==========================================================

The four-lane derivative was signed off with the feed points of the base's
SoC grid phase, whose first VDD strap lies 8.51 um above the south edge with
the VSS straps midway (``l4_2_signoff.rst``). The phase of the SoC grid is not
known to the block, so the worst phase counts (``power_1_soc_grid.rst``). On
the derivative's taller die the base's phase is not the worst for either
rail. These runs find each rail's worst phase of the 20 um grid on the
released derivative's layout (build of commit ``2592902``, release 1.2) and
give the ECO level ``islander_eis_l4_capability`` its own feed-point file
at those phases.

1. Cause
--------

The four tag SRAMs at the north end of the M7 straps set the worst point of
both rails, so the drop grows with the distance from the north end of the
straps to the last crossing of the net. On the derivative every M7 strap of
both nets runs from 2.151 um to 172.269 um above the south edge, against
169.299 um on the base. The base's phase therefore leaves the last VDD
crossing only 3.76 um below the north end (168.51 um) and the last VSS
crossing 13.76 um below it (158.51 um). The release run read 0.79% on VDD
and 1.20% on VSS there.

2. Method
---------

An M8 strap 1.6 um wide feeds an M7 strap only when its centre lies at most
171.469 um above the south edge. A rail's worst phase puts the strap after its
last crossing just past that height, where it clips the strap ends and feeds
nothing, and the last crossing then lies 20.799 um (one pitch and half a
strap width, less 1 nm) below the north end. Both nets have the same strap
ends, so the worst phase of each puts the centre of its first M8 strap
11.47 um above the south edge. The base's 8.51 um follows the same rule on
its own strap ends (169.299 um), with the clipping strap 11 nm past them
instead of 1 nm.

The static drop of one net depends only on that net's feed points. Each run
below therefore gives one point per net, and one file can hold VDD at its
worst phase and VSS at its worst phase even though no single physical grid
places both nets there. Each run was ``signoff run <config> --only ir --out
<folder> -j 4`` from the repository, with a copy of
``signoff/islander_eis_l4.toml`` that includes a scratch feed-point file made
by ``scripts/soc_feed_points.py --width 1.6 --pitch 20 --offset X
--vss-offset Y``. The ``ir`` check took 9 to 13 minutes in each run.

3. Results
----------

The drop per rail is given below against the centre of the rail's first M8
strap and the depth of its last crossing below the north end of the M7
straps. The first two runs are those of ``l4_2_signoff.rst``, the others are
new. Every run read the same DEF (SHA-256 ``d35132b2...``).

=====================================  ==========  ==========  ================  ================
Run (``--out``)                        VDD offset  VSS offset  VDD drop          VSS drop
=====================================  ==========  ==========  ================  ================
``build/signoff/islander_eis_l4``      8.51 um     18.51 um    0.788% (5.51 mV)  1.199% (8.39 mV)
``irprobe/out``                        11.56 um    1.56 um     1.809% (12.7 mV)  0.887% (6.21 mV)
``ir13/p1146``                         11.46 um    11.46 um    0.992% (6.94 mV)  0.653% (4.57 mV)
``ir13/p1147``                         11.47 um    11.47 um    1.816% (12.7 mV)  1.825% (12.8 mV)
``ir13/p1347``                         13.47 um    13.47 um    1.654% (11.6 mV)  1.647% (11.5 mV)
=====================================  ==========  ==========  ================  ================

The release run's folder is under ``build/``, the others under
``/var/cache/islander_eis/``. Sorted by the depth of the last crossing, the
same runs give each rail's curve.

=============  ==========  ================  ================
Depth          Run         VDD drop          VSS drop
=============  ==========  ================  ================
0.809 um       p1146       0.992%            0.653%
3.759 um       release     0.788%
10.709 um      irprobe                       0.887%
13.759 um      release                       1.199%
18.799 um      p1347       1.654%            1.647%
20.709 um      irprobe     1.809%
20.799 um      p1147       1.816%            1.825%
=============  ==========  ================  ================

The worst point was the same tag SRAM (``u_tag_q2``, 166.464 um) in every
run. Beyond a few um of depth the drop rises steadily, by about 0.57 mV per um
on VDD and 0.62 mV per um on VSS between 18.8 and 20.8 um. It falls at once
when the phase moves 10 nm south and the strap at 171.46 um gains a whole
crossing. A crossing that close to the strap end lies 5 um above the SRAM's
worst point, so VDD drops more there (0.99%) than at the base's phase (0.79%),
whose last crossing lies 2 um above it. The chosen phase printed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 562 s
   drop/VDD 1.8159 % (at most 3), 12.7 mV at u_core.u_tile_cache.u_tag_q2.u_macro (105.385, 166.464)
   drop/VSS 1.8246 % (at most 3), 12.8 mV at u_core.u_tile_cache.u_tag_q2.u_macro (105.385, 166.464)
   note: static, with ideal supplies: VDD at the 376 points of power.sources; VSS at the 376 points of power.sources

``signoff/islander_eis_l4_capability.soc_grid.toml`` holds the feed points of
``ir13/p1147`` (376 per net) and is generated with width 1.6 um, pitch 20 um,
VDD offset 11.47 um and VSS offset 11.47 um from
``build/islander_eis_l4/flow/11_eco.def``. Its banner states both offsets
and the depth of each net's last crossing. Both rails stay within 3% at
their worst phase, with 1.18% of margin on VSS, the tighter rail.

4. Not checked
--------------

The ECO level's own routed DEF was not read. Its feed points are taken from
the derivative's released DEF, which is valid only while the ECO keeps the
routed layout and the M7 straps. The worst phase was found on a 10 nm step
of the offset, and the drop varies less than 0.01 mV within that step. Only
the 20 um pitch was run, and the south end of the straps was not examined,
since the rows there never set the worst point. The ideal feed points leave
out the V7 arrays and the SoC's own M8 and M9 drop, as on the base.
