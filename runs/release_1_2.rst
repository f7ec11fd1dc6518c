..
   ---------------------------------------------------------------------------
   release_1_2.rst : release runs of Islander-EIS 1.2, both levels
   ---------------------------------------------------------------------------

Release 1.2: the four-lane derivative beside the unchanged base
===============================================================

Release 1.2 keeps the RTL frozen at commit ``c58d378`` and hardens it at two
levels: the base ``islander_eis`` at three lanes, unchanged from release 1.1,
and the derivative ``islander_eis_l4`` at four lanes (specification section
13, ``doc/releases.rst``). One clean checkout of commit ``2592902`` built both
routed blocks and their views (``make route gds views THREADS=8``, then the
same with ``DESIGN=islander_eis_l4``), and then ran, one after the other,
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` for each
level: the sign-off command with the release bars (nothing may be open, the
figures are compared with ``runs/signoff.csv`` and the committed views with
the ones just built), then every project script on the same routed database.
Figures that touch the fakerams rest on their typical-only views and are
estimates.

A first release run, from a clean checkout of commit ``f2276fa``, gave SIGNOFF
PASS at the base with 30 checks, and every project script passed but one: the
comparison of the committed cases with generated ones (``make cases-check``)
stopped before it compared anything, because it wrote its log into
``build/bench``, which no earlier step of a clean checkout makes.

.. code-block:: text

   == cases-check
   /bin/bash: line 1: build/bench/cases.log: No such file or directory
   cases-check: fail

The derivative's run on that checkout was stopped, the script now makes its
folder first (commit ``2592902``), and both levels were run again from a new
clean checkout. The base's figures of the two runs are the same.

1. Verdicts
-----------

The base's run passed every check with the release bars, and its slack
figures equal those of the renewed record:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  ir           2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1341 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis: 30 passed; not applicable: frozen, antenna, levels, faults

   rebuilt views/views.txt | equals build/views/views.txt
   record setup_slack_ns | 0.017701, recorded as 0.017701 (within 0.0189)
   record hold_slack_ns | 0.00313, recorded as 0.00313 (within 0.0189)
   record die_area_um2 | 43745, recorded as 43746 (within 875)
   ir drop/VDD | 2.2207 % (at most 3), 15.5 mV at u_tile_cache.u_tag_q2.u_macro (100.957, 163.488)

Every project script then passed on the base's routed database, and each
fault case failed as it must:

.. code-block:: text

   11_eco clock report: pass
   floorplan: 94 passed, 0 failed
   check-slvt: PASS, SLVT share 9.7 % within 32 %
   check-hold-buffers: PASS, hold buffers 0.98 % of cell area, under 10 %
   idle-power: PASS, idle standard-cell power 10.7 % of full load, at most 15 %
   reset-four-state dr5_start: RESET PASS, exit 0
   scan-shift: PASS, 14595 flops in 8 chains shift the pattern to scan_out
   soc-feed-points: PASS, signoff/islander_eis.soc_grid.toml matches build/flow/11_eco.def
   hold branches: pass, 25 pairs, 3 SRAM groups and 13 scan hop pairs in build/handoff/hold_branches.rst
   check-abstract slow: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 1.859 ps, 0 not matched
   hold-census: 1328 hold buffers and 14596 scan hops in build/census/11_eco/census.rst
   gds-fault: the stale technology file is caught
   cases-check: PASS, 50 cases in tests/cases as generated

The derivative's run passed every check with the release bars, its figures
equal to those recorded by its first whole sign-off:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  ir           2 of 2 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  mutants      2 of 2 items passed, 1516 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis_l4: 30 passed; not applicable: frozen, antenna, levels, faults

   size cells | 59412 cells (at most 1.18e+05), buffers and ties aside; 118000 planned
   goals bench_strip45_samples_per_kcycle | 2930 (at least 1420)
   goals bench_warm_samples_per_kcycle | 3916 (at least 3880)
   goals die_area_um2 | 45276 (at most 45300)
   record setup_slack_ns | 0.023832, recorded as 0.023832 (within 0.0189)
   record hold_slack_ns | 0.003245, recorded as 0.003245 (within 0.0189)
   ir drop/VDD | 0.78757 % (at most 3), 5.51 mV at u_core.u_tile_cache.u_tag_q2.u_macro (105.385, 166.464)
   ir drop/VSS | 1.1989 % (at most 3), 8.39 mV at u_core.u_tile_cache.u_tag_q2.u_macro (105.385, 166.464)

Every project script then passed on the derivative's routed database, and
each fault case failed as it must:

.. code-block:: text

   11_eco   slow: clk insertion up to 316.8 ps at u_core.u_tile_cache.u_bank_r0_c0.u_macro/clk
   11_eco clock report: pass
   floorplan: 94 passed, 0 failed
   check-slvt: PASS, SLVT share 8.6 % within 32 %
   check-hold-buffers: PASS, hold buffers 0.89 % of cell area, under 10 %
   idle-power: PASS, idle standard-cell power 10.1 % of full load, at most 15 %
   reset-four-state dr5_start: RESET PASS, exit 0
   scan-shift: PASS, 15098 flops in 8 chains shift the pattern to scan_out
   soc-feed-points: PASS, signoff/islander_eis_l4.soc_grid.toml matches build/islander_eis_l4/flow/11_eco.def
   hold branches: pass, 25 pairs, 3 SRAM groups and 14 scan hop pairs in build/islander_eis_l4/handoff/hold_branches.rst
   check-abstract slow: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 3.949 ps, 0 not matched
   hold-census: 1302 hold buffers and 15099 scan hops in build/islander_eis_l4/census/11_eco/census.rst
   gds-fault: the stale technology file is caught
   cases-check: PASS, 50 cases in tests/cases/l4 as generated

The views of both levels were written from their released databases before
the command ran, and each ``views.txt`` equals the committed one, the GDS,
netlist and extraction checksums included. The clock reports
(``runs/clock_report.rst``, ``runs/islander_eis_l4/clock_report.rst``) and
pictures were written by these runs.

2. The base against release 1.1
-------------------------------

The base's layout was rebuilt from the clean checkout with the flow library
that now serves both levels. Every view in its ``views.txt``, the GDS,
netlist and extraction included, has the size and checksum of release 1.1,
and the command's ``rebuilt`` check found every committed view equal to the
one just built. The record check compared the figures with those renewed from
the release 1.1 layout (R6-1).

The bench ran on the base's design description with the bench tops that now
choose the level by a define. Its runs in the command's ``bench`` check are
compared below with those of the release 1.1 run, run by run. Every run
printed the same ``FIGURE`` lines and the same verdict.

==================  ====================================================  ==========  ==========
run                 FIGURE lines, release 1.1 and release 1.2             1.1         1.2
==================  ====================================================  ==========  ==========
workload            strip45_samples_per_kcycle 2335, cycles 7015,         BENCH PASS  BENCH PASS
                    load 2889 to 9505 ns, idle 9698 to 15362 ns
angles              none                                                  BENCH PASS  BENCH PASS
shutter             none                                                  BENCH PASS  BENCH PASS
frame               none                                                  BENCH PASS  BENCH PASS
stress, seed 1      none                                                  BENCH PASS  BENCH PASS
abort               none                                                  BENCH PASS  BENCH PASS
clk_reset           none                                                  BENCH PASS  BENCH PASS
ring_reset          none                                                  BENCH PASS  BENCH PASS
ring_handshake      none                                                  BENCH PASS  BENCH PASS
registers           none                                                  BENCH PASS  BENCH PASS
history             none                                                  BENCH PASS  BENCH PASS
warm                warm_samples_per_kcycle 2902                          BENCH PASS  BENCH PASS
==================  ====================================================  ==========  ==========

3. The derivative against the base
----------------------------------

The table compares the two levels from their release runs. Slack, area,
wire, IR and the command's skews come from each run's ``report.json``,
insertion from the clock report, hold buffers from ``make hold-census`` and
``make check-hold-buffers``, idle share from ``make idle-power``, power by
class from ``make power-classes`` on the command's power at the sign-off
workload (TT), and the cells by unit from the first synthesis with the
hierarchy kept (specification section 13.2).

=========================================  =======================  =======================
figure                                     ``islander_eis``         ``islander_eis_l4``
=========================================  =======================  =======================
lanes                                      3                        4
cells, first synthesis                     53,924                   59,548
coordinate generator                       13,744                   14,874
tile prefetcher                            12,623                   12,797
bilinear lanes, all                        10,644                   14,344
roll estimator                             6,695                    6,763
tile cache                                 4,416                    5,311
output packer                              2,542                    2,231
other units and top                        3,260                    3,228
cells, the command's synthesis             53,902                   59,526
placed cells                               58,829                   64,770
standard-cell area                         10,300.1 um2             11,098.1 um2
die area (goal)                            43,745 um2 (43,750)      45,276 um2 (45,300)
utilization, routed                        55.7%                    55.7%
peak rate, warm run                        2,902 per kcycle         3,916 per kcycle
sustained rate, 45 degree strip            2,335 per kcycle         2,930 per kcycle
setup slack, func SS / FF                  17.7 / 222.9 ps          23.8 / 233.7 ps
setup slack, shift SS / FF                 603.5 / 735.3 ps         556.4 / 705.0 ps
hold slack, func SS / FF                   23.6 / 3.1 ps            26.6 / 3.2 ps
hold slack, shift SS / FF                  23.6 / 3.1 ps            26.6 / 3.2 ps
clk insertion at SS / FF, max              290.2 / 197.0 ps         316.8 / 206.4 ps
ring_clk insertion at SS / FF, max         260.2 / 166.6 ps         296.5 / 191.2 ps
clk skew with SRAM pins, SS / FF           58.1 / 46.9 ps           60.2 / 36.8 ps
clock skew, command                        39.6 ps                  41.0 ps
port skew, command                         20.0 ps                  19.8 ps
hold buffers                               1,328 (0.98%)            1,302 (0.89%)
on scan inputs / D pins / SRAM inputs      395 / 478 / 364          459 / 311 / 310
before other logic                         91                       222
put in after the tree / global route / ECO 1,262 / 34 / 32          1,195 / 88 / 19
SLVT share of cells                        9.7%                     8.6%
idle standard-cell power                   10.7%                    10.1%
IR drop, VDD / VSS                         2.22% / 0.70%            0.79% / 1.20%
wire length                                532.8 mm                 586.0 mm
router / DRC violations                    0 / 0                    0 / 0
scan chain lengths                         1,824 x 5, 1,825 x 3     1,887 x 6, 1,888 x 2
select path slack, worst lane              150.5 ps                 143.9 ps
=========================================  =======================  =======================

The derivative's lanes add 3,700 cells and its select registers and lane
positions 2,000 more, on a die 3.5% larger at the same utilization. Its peak
rate is 3,916 per kcycle, 2.1% under four samples a cycle for the output
buffer turnaround (specification section 13.6). Its IR figures are lower
than the base's because the taller die puts the grid's last VDD crossing
3.8 um below the north end of the M7 straps, where the base's is a whole
pitch below it. With the VDD straps at their worst phase the derivative
drops 1.81% (``runs/l4_2_signoff.rst``).

Standard-cell power at the sign-off workload by class follows, in mW at TT.
The SRAMs draw 29.3 mW in the base and 26.2 mW in the derivative by their
typical views. The derivative finishes the strip in 5,273 ns against
6,616 ns, so a smaller share of its workload run (14,809 against 16,149 ns)
is under load.

=================  ===========  ===========
class              base         derivative
=================  ===========  ===========
clock buffers      2.670        2.594
clock gates        0.789        0.795
flops              2.845        2.803
hold buffers       0.050        0.052
other logic        2.468        2.614
leakage, included  0.123        0.122
standard cells     8.823        8.857
=================  ===========  ===========

4. What was not checked
-----------------------

* The derivative's recorded figures come from its first whole sign-off on
  the same layout (``runs/l4_2_signoff.rst``), so its record check compares
  the release with a run of the same database.
* The IR drop of either level is judged at the crossings of a 20 um SoC grid.
  The V7 arrays, the M8 and M9 straps and the SoC grid's own drop are not
  modelled, and the derivative's worst phase for VSS was not run.
* The deck ran on the windows that the command draws, and the markers of the
  rules that stock blocks break too are not judged.
* LVS on ASAP7 traces metal and vias to the cell pins and extracts no device.
* The timing views and the view check cover functional mode only.
* The fakerams stand in for real memories, so every figure through an SRAM,
  and the macro power, is an estimate.
* The survivors of the mutant draw stand as in ``doc/verification.rst``: 17,
  21 and 25 at the base, and 5, 14, 18, 91 and 95 at the derivative, which
  have no better tests.
* The floorplan trials of ``runs/l4_1_floorplan.rst`` were judged at global
  route on one placement seed.
