..
   ---------------------------------------------------------------------------
   release_1_1.rst : release run of Islander-EIS 1.1
   ---------------------------------------------------------------------------

Release 1.1: hold recovery at its cause
=======================================

Release 1.1 keeps the RTL of release 1.0 (commit ``c58d378``) and changes the
layout flow, the hand-off and the documents (``doc/releases.rst``). A clean
checkout of commit ``6978294`` ran ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` in 50 minutes: the layout flow to GDS, the hand-off
views, the sign-off command with the release bars (nothing may be open, the
figures are compared with ``runs/signoff.csv`` and the committed views with
the ones just built), then every project script on the same routed database.
Figures that touch the fakerams rest on their typical-only views and are
estimates.

1. Verdict
----------

The command passed every check with the release bars:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1143 s
   PASS  drc          3 of 3 items passed, 1376 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis: 30 passed; not applicable: frozen, antenna, levels, faults

   ir drop/VDD | 2.2207 % (at most 3), 15.5 mV at u_tile_cache.u_tag_q2.u_macro (100.957, 163.488)
   ir drop/VSS | 0.70286 % (at most 3), 4.92 mV at u_tile_cache.u_tag_q1.u_macro (87.447, 163.488)
   goals die_area_um2 | 43745 (at most 43750)
   record setup_slack_ns | 0.017701, recorded as 0.036329 (within 0.0189)
   record hold_slack_ns | 0.00313, recorded as 0.003032 (within 0.0189)

Every project script passed on the same database, and each fault case failed
as it must: clock report, floorplan check (94 of 94), SLVT share (9.7%), hold
buffers (0.98%), idle power (10.7%), four-state reset, scan shift through
eight chains, SoC feed points, hold across branches, the clock report
document, the view check at both corners, the hold census and the power by
class.

The recorded figures come from ``signoff_5.rst``, whose layout had no input
hold margin yet. The release layout adds it, and its setup slack moved by
18.6 ps of the 18.9 ps that the record allows. The next whole run records
again.

2. Figures against release 1.0
------------------------------

The table compares the two releases. Release 1.0's figures are those of
``release_1_0.rst`` and of its rebuilt database (``hold_1_diagnosis.rst``).
Slack, area, IR and skew come from the command's ``report.json``, insertion
from the clock report, hold buffers from ``make hold-census`` and
``make check-hold-buffers``, power by class from ``make power-classes`` on the
command's power at the sign-off workload (TT).

=========================================  ===================  ===================
figure                                     release 1.0          release 1.1
=========================================  ===================  ===================
hold buffers                               4,543                1,328
hold buffer area, share of cell area       3.49%                0.98%
on scan inputs                             2,673                395
on D pins of flops                         585                  478
on SRAM inputs                             411                  364
before other logic                         874                  91
put in after the tree / global route / ECO 3,809 / 734 / 0      1,262 / 34 / 32
standard-cell area                         10,542.8 um2         10,300.1 um2
placed cells                               61,941               58,829
setup slack, func SS / FF                  27.7 / 227.7 ps      17.7 / 222.9 ps
setup slack, shift SS / FF                 614.4 / 738.0 ps     603.5 / 735.3 ps
hold slack, func SS / FF                   34.7 / 11.8 ps      23.6 / 3.1 ps
hold slack, shift SS / FF                  34.7 / 11.8 ps      23.6 / 3.1 ps
clk insertion at SS / FF, max              289.1 / 196.4 ps     290.2 / 197.0 ps
ring_clk insertion at SS / FF, max         260.6 / 166.7 ps     260.2 / 166.6 ps
clk skew at SS / FF                        54.7 / 44.4 ps       58.1 / 46.9 ps
clock skew, command                        36.1 ps              39.6 ps
port skew, command                         18.5 ps              20.0 ps
IR drop, VDD / VSS                         2.22% / 0.70%        2.22% / 0.70%
die area (goal at most 43,750 um2)         43,745 um2           43,745 um2
utilization, routed                        56.3%                55.7%
SLVT share of cells                        8.5%                 9.7%
idle standard-cell power                   10.7%                10.7%
wire length                                509.1 mm             532.8 mm
router / DRC violations                    0 / 0                0 / 0
scan chain lengths                         1,824 x 5, 1,825 x 3  1,824 x 5, 1,825 x 3
=========================================  ===================  ===================

The chain lengths are the same counts in another order: chains 0, 2 and 3 now
hold 1,825 flops, and chain 2 still starts with the 65 ring_clk flops and its
lockup latch (``doc/integration.rst`` section 7).

Standard-cell power at the sign-off workload by class follows, in mW at TT.
The SRAMs draw 29.3 mW in both releases by their typical views.

=================  ===========  ===========
class              release 1.0  release 1.1
=================  ===========  ===========
clock buffers      2.664        2.670
clock gates        0.787        0.789
flops              2.782        2.845
hold buffers       0.127        0.050
other logic        2.455        2.468
leakage, included  0.117        0.123
standard cells     8.815        8.823
=================  ===========  ===========

The hold buffers drew little power in release 1.0, so the recovery shows in
area, instances and wire rather than in power. Their power fell by 0.08 mW.
The flops draw 0.06 mW more, since the scan order changed the scan wires that
their outputs drive. The total of the standard cells is the same within 0.1%.

3. Targets of the release
-------------------------

The release's own targets and the figures are below.

=========================================  ====================  ====================
target                                     limit                 release 1.1
=========================================  ====================  ====================
hold buffers                               at most 2,270         1,328
hold buffer area                           at most 1.75%         0.98%
setup and hold slack, both modes, SS, FF   at least 0            17.7 ps, 3.1 ps
die area                                   within the goal       43,745 um2
IR drop per rail at the SoC feed points    at most 3%            2.22%
insertion, skew with the macro pins        350 ps, 80 ps         290.2 ps, 58.1 ps
SLVT share                                 at most 32%           9.7%
idle share                                 at most 15%           10.7%
router and DRC violations                  0                     0
equivalence and gate-level runs            pass                  pass
=========================================  ====================  ====================

4. Hand-off
-----------

The views were written from the released database before the command ran, and
the command found each committed view under ``views/`` equal to the one just
built. The GDS is written without time stamps, so its checksum repeats. Its
``views.txt`` follows (size in bytes and the start of each file's SHA-256).

.. code-block:: text

   islander_eis.gds            128537352  78a06de978e1ba5e
   islander_eis.lef                98094  6c1b741329539786
   islander_eis_slow.lib         1421233  d7820f83511d1dea
   islander_eis_fast.lib         1399114  d19e805ec81d7bbd
   islander_eis.v               31697679  401b50ad30777281
   11_eco.spef                  87388070  dd7fdc2e8d6db83c
   func.sdc                         4510  820547b830d77be5
   shift.sdc                        4119  d355314a1fd96448
   func_views.sdc                   5533  9d90a43b393f35c0

The clock report of the released database, with its section on hold across
the clock branches, is ``runs/clock_report.rst`` with ``runs/clock_tree.png``,
and the README's picture is ``runs/layout.png``, all written by this run. The
least hold slack across branches is 7.4 ps, from the ungated root to the front
gate at FF in func mode, and the least over the scan hops alone is 7.0 ps, in
shift mode. The view check compared 2,000 arcs at each corner with no arc
beyond its tolerance: at most 0.0052 ps optimistic (tolerance 0.0063 ps), and
0.91 ps pessimistic at SS against a budget of 1.86 ps, 0.51 ps at FF against
1.11 ps.

5. What was not checked
-----------------------

* The recorded figures are those of the layout before the input hold margin
  (section 1).
* The hold slack at FF is 3.1 ps at sign-off against 5.6 ps on the flow's own
  extraction, 2.5 ps less, inside the 5.4 ps that the ECO margin allows for.
  The comparison of the flow's and sign-off's figures pin by pin
  (``make hold-estimates``) was made on release 1.0, not on this run.
* IR drop is judged at the crossings of a 20 um SoC grid at the worst phase
  for VDD. The V7 arrays, the M8 and M9 straps and the SoC grid's own drop
  are not modelled.
* The deck ran on the windows that the command draws, and the markers of the
  rules that stock blocks break too are not judged.
* LVS on ASAP7 traces metal and vias to the cell pins and extracts no device.
* The timing views and the view check cover functional mode only.
* The fakerams stand in for real memories, so every figure through an SRAM,
  and the macro power, is an estimate.
* Survivors 17, 21 and 25 of the mutant draw stand as in
  ``doc/verification.rst``.
