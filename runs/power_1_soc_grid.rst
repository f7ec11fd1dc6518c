..
   ---------------------------------------------------------------------------
   power_1_soc_grid.rst : IR drop at the SoC grid's feed points
   ---------------------------------------------------------------------------

Power 1: IR drop at the SoC grid's feed points
==============================================

The whole sign-off runs so far fed VDD and VSS over the whole length of every
M7 strap, since no SoC grid was stated, and read 1.09% (``signoff_3.rst``).
That is the drop under an infinitely fine M8 grid. The SoC grid lies on M8
and M9 and reaches the block only through V7 arrays where its M8 straps cross
the block's M7 straps of the same net. These runs give sign-off those
crossings as feed points (``make soc-feed-points``, then ``signoff run
signoff/islander_eis.toml --only ir --out build/signoff/NAME -j 4``, about 15
minutes and 2 GB each) and judge 3% per rail there.

1. Cause
--------

The generator puts one feed point at the centre of each crossing of an
assumed M8 strap with an M7 strap of the same net, and none where an M8 strap
only clips the end of an M7 strap. On the grid of ``signoff_3`` (M7 straps
10.8 um apart for each net) the worst point was at a tag SRAM in every run:

.. code-block:: text

   drop/VDD  5.2673 % (at most 3), 36.9 mV at u_tile_cache.u_tag_q2.u_macro (100.957, 163.488)
   drop/VSS  2.505 % (at most 3), 17.5 mV at u_tile_cache.u_tag_q1.u_macro (87.447, 163.488)
   static, with ideal supplies: VDD at the 92 points of power.sources; VSS at the 96 points

The four tag SRAMs stand at the north edge and draw about 2.1 mW each in
sign-off's power (the 0.8 mW estimate on top of their view's own) on 5.5 by
11.2 um, about five times a bank's density. They sit at the end of straps fed
from one side only, and no VDD M7 strap crossed ``u_tag_q2``, so its current
also ran sideways through M6. The drop there grows about linearly with the
distance from the north end of the M7 straps (169.3 um) to the last crossing
of the net, 0.75 to 0.87 mV per um for VDD. The rows under the bank pairs
dropped 2 to 5.5 mV and never set the limit. The phase of the SoC grid is not
known to the block, so the worst phase counts: at a 20 um grid with the last
VDD crossing 20.8 um below the strap ends, VDD dropped 3.41%. The drop does
meet 3% at 20 um with a favourable offset (1.38% and 1.73%), but that would
bind the SoC grid's phase to the block.

2. Fix
------

The M7 straps now stand 5.4 um apart for each net (``strap_m7_pitch``), at
0.544 um, the widest width that M7 allows. That doubles the metal that carries
current along the straps and puts VDD and VSS straps over every tag SRAM.
M7 use by the grid rose from 10% to 20% of the layer, and global routing
then used 13.6% of the layer's remaining capacity. The sign-off configuration
includes the generated feed points of a 20 um grid at the worst phase for VDD
(first VDD strap at 8.51 um), and ``soc-feed-points-check`` fails when the
committed file no longer matches the routed DEF.

3. Results
----------

The drop per rail on each grid is below. Runs on the old grid are on the
routed block of commit ``181b395`` (the layout of ``signoff_3``), those on the
new grid on the routed block of commit ``1846be9``. Phase "VDD worst" puts
the last VDD crossing one pitch (plus 0.8 um) below the strap ends, and
"VSS worst" does the same for VSS.

=============  =====  ==========  =================  =================  ===============
Grid           Pitch  Offset      Phase              VDD                VSS
=============  =====  ==========  =================  =================  ===============
M7 at 10.8 um  full   none        fed along M7       1.09% (7.6 mV)     under 1.09%
M7 at 10.8 um  40 um  10 um       VDD near worst     5.27% (36.9 mV)    2.51% (17.5 mV)
M7 at 10.8 um  22 um  14.51 um    VDD worst          3.63% (25.4 mV)    1.31% (9.1 mV)
M7 at 10.8 um  20 um  8.51 um     VDD worst          3.41% (23.9 mV)    1.14% (8.0 mV)
M7 at 10.8 um  20 um  5 um        favourable         1.38% (9.6 mV)     1.73% (12.1 mV)
M7 at 5.4 um   20 um  8.51 um     VDD worst          2.22% (15.5 mV)    0.70% (4.9 mV)
M7 at 5.4 um   26 um  12.51 um    VDD worst          2.70% (18.9 mV)    1.06% (7.4 mV)
M7 at 5.4 um   30 um  18.51 um    VDD worst          2.99% (20.9 mV)    1.27% (8.9 mV)
M7 at 5.4 um   30 um  3.51 um     VSS worst          1.75% (12.3 mV)    2.56% (17.9 mV)
M7 at 5.4 um   40 um  10 um       VDD near worst     3.53% (24.7 mV)    1.62% (11.3 mV)
=============  =====  ==========  =================  =================  ===============

The widest same-net pitch that keeps both rails within 3% at any phase is
30 um on the new grid: 2.99% on VDD at its worst phase and 2.56% on VSS at
its worst phase. At 40 um VDD drops 3.53% even with its last crossing 1.5 um
short of the worst phase, so 30 um is the figure given to integration.

The grid change moved the routed block's figures as below (stage reports of
``bb7222d`` and ``1846be9``).

==============================  ==============  ==============
Figure                          M7 at 10.8 um   M7 at 5.4 um
==============================  ==============  ==============
Setup WNS at SS (ps)            29.2            24.4
Hold WNS at FF (ps)             10.1            11.8
Hold buffers                    4,604           4,543
SLVT share of cells             9.5%            8.5%
Cell area (um2)                 10,541          10,543
Detailed route violations       0               0
==============================  ==============  ==============

4. Not checked
--------------

Each feed point is an ideal source on M7. The resistance of the V7 arrays and
of the SoC's M8 and M9 straps, and the SoC grid's own drop, are not modelled
and add to these figures. Only the worst phases at 20, 26 and 30 um were run
on the new grid, with the 40 um case at one phase, and the old grid was not
run at full-length feed again.
