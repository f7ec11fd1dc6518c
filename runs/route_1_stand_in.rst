..
   ---------------------------------------------------------------------------
   route_1_stand_in.rst : first route of the stand-in RTL
   ---------------------------------------------------------------------------

Route 1: the stand-in RTL routed
================================

This run took the stand-in RTL from the clock tree through global routing,
detailed routing on M2 to M7, fill and the ECO stage, with 8 threads, in about
four minutes from synthesis. Every figure rests on the fakeram's typical-only
views and is an estimate.

1. Global route
---------------

With a 25% reserve on every layer, the global route ended without overflow on
real tracks. The congestion report (``reports/9_congestion.rpt``) lists 44
gcell edges that use part of the reserve, each by one track. The tightest spot,
at (201.8, 52.4) um, lies in the select band at the east, where the lanes meet
the read data of the south banks. It is 109% full against what detailed
routing can fill, and 0.5% of the die is above 100%.

Detailed routing ended with no violation after seven passes, and the antenna
check found nothing, as expected on this kit.

2. What the first reports got wrong
-----------------------------------

The first report of the routed design read 12.3 ps of setup slack and a hold
miss of 16.4 ps on 60 endpoints, mostly SRAM address inputs. The timer had
seen no wires at all: this layout tool hands an extraction to the timer only
through ``write_spef`` and ``read_spef``. Every report, the clock report and
the ECO stage now read the extraction back as SPEF. The route stage also
writes its database and DEF before it extracts, since extraction drops the
router's patches, and the ECO stage reads that SPEF rather than extracting
again.

The corrected figures are below.

==========================  ===============  ============
Figure                      Without wires    Extracted
==========================  ===============  ============
Setup WNS at SS (ps)        12.3             1.1
Hold WNS at FF (ps)         -15.4            -18.8
Hold TNS at FF (ps)         -768.6           -74.5
Failing hold endpoints      over 40          4
==========================  ===============  ============

The four failing endpoints are the outputs ``wr_axi_wstrb[0..3]``, which the
stand-in RTL drives from ``wr_axi_bid`` through one gate. Both ends of that
path count from the same register clock at 0 ps of minimum delay, so no repair
can meet hold there without breaking setup. The whole RTL has no such path.

3. Not checked
--------------

Sign-off was not run on the stand-in, which has no bench or design file. The
routed clock report passed at 274 ps of insertion and 55 ps of skew at SS.
