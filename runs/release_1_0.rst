..
   ---------------------------------------------------------------------------
   release_1_0.rst : release run of Islander-EIS 1.0
   ---------------------------------------------------------------------------

Release 1.0
===========

This run rebuilt the block from a clean checkout of commit ``3eb2c51`` and
ran ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` in
64 minutes: the layout flow to GDS, the sign-off command with the
release bars (nothing may be open, and the figures are compared with
``runs/signoff.csv``), then every project script, the hand-off views, the
clock report, the hold report and the view check on the same routed
database. The commit that adds this record (``3130030``, listed in
``doc/releases.rst``) differs from ``3eb2c51`` only in ``runs/``, ``doc/`` and
the README.
Figures that touch the fakerams rest on their typical-only views and are
estimates.

1. Verdict
----------

The command passed every check with the release bars:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   goals die_area_um2 | 43745 (at most 43750)
   ir drop/VDD | 2.2204 % (at most 3), 15.5 mV at u_tile_cache.u_tag_q2.u_macro (100.957, 163.488)
   ir drop/VSS | 0.70286 % (at most 3), 4.92 mV at u_tile_cache.u_tag_q1.u_macro (87.447, 163.488)
   record setup_slack_ns | 0.02774, recorded as 0.02774 (within 0.0189)

Every project script passed on the same database, and each fault case failed
as it must, with the same figures as in ``signoff_4.rst``: clock report,
floorplan check (94 of 94), SLVT share (8.5%), hold buffers (3.49%), idle
power (10.7%), four-state reset, scan shift through eight chains, SoC feed
points, hold across branches, the clock report document and the view check at
both corners. Only the GDS's checksum differs from the fourth run's, since a
GDS records the time it was written.

2. Figures against sign-off 4
-----------------------------

The layout flow repeats exactly at a fixed thread count, so every figure of
``report.json`` equals that of ``signoff_4.rst`` except the RTL simulation's
run time (5.2 s before, 4.5 s now). The main figures follow, with the run
that sets each limit.

=========================================  ===================  ===================
Figure                                     Sign-off 4           Release 1.0
=========================================  ===================  ===================
Setup slack, SS                            27.7 ps              27.7 ps
Hold slack, FF                             11.8 ps              11.8 ps
Die area (goal at most 43,750 um2)         43,745 um2           43,745 um2
IR drop, VDD / VSS                         2.22% / 0.70%        2.22% / 0.70%
clk insertion at SS / FF, max              289.1 / 196.4 ps     289.1 / 196.4 ps
ring_clk insertion at SS / FF, max         260.6 / 166.7 ps     260.6 / 166.7 ps
clk skew at SS / FF                        54.7 / 44.4 ps       54.7 / 44.4 ps
Hold buffers                               4,543 (3.49%)        4,543 (3.49%)
Idle standard-cell power                   10.7%                10.7%
Sustained rate, 45 degree strip            2.335 a cycle        2.335 a cycle
Peak rate, warm cache                      2.902 a cycle        2.902 a cycle
Power, workload at TT                      95.3 mW              95.3 mW
Router / DRC violations                    0 / 0                0 / 0
Lines / branches covered                   99.2% / 98.5%        99.2% / 98.5%
Mutants caught                             27 of 30, 20 of 20   27 of 30, 20 of 20
=========================================  ===================  ===================

3. Hand-off
-----------

The views were written from the released database into ``build/views``, as
listed in its ``views.txt`` below (size in bytes and the start of each file's
SHA-256).

.. code-block:: text

   islander_eis.gds            129187466  8cc3ed01416b3597
   islander_eis.lef                98060  5a716b2f0d7ecb7c
   islander_eis_slow.lib         1428303  ff3f0eda6594b7d3
   islander_eis_fast.lib         1415210  612f6858cc49c03a
   islander_eis.v               31595754  4fabbc13262e8c66
   11_eco.spef                  85088053  5230a82a3944ed6a
   func.sdc                         4426  2b137cb99eac99b5
   shift.sdc                        4035  c2729430d8e1e251
   func_views.sdc                   5449  92c8b78dcb71b6ed

The clock report of the released database, with its section on hold across the
clock branches, is ``runs/clock_report.rst`` with ``runs/clock_tree.png``, and
the README's picture is ``runs/layout.png``, all written by this run. The least
hold slack across clock branches is 15.6 ps, from the cache gate to the front
gate at FF in func mode. The view check compared 2,000 arcs at each corner: no
arc beyond its tolerance, at most 0.0076 ps optimistic (tolerance 0.0101 ps)
and 0.81 ps pessimistic at SS against a budget of 3.28 ps, 0.53 ps at FF
against 0.78 ps.

4. What was not checked
-----------------------

* IR drop is judged at the crossings of a 20 um SoC grid at the worst phase
  for VDD. The V7 arrays, the M8 and M9 straps and the SoC grid's own drop
  are not modelled.
* The deck ran on 94 of the die's 468 windows, as the command draws them, and
  the markers of 13 rules that stock blocks break too are not judged.
* LVS on ASAP7 traces metal and vias to the cell pins and extracts no device.
* The timing views and the view check cover functional mode only.
* The fakerams stand in for real memories, so every figure through an SRAM,
  and the macro power, is an estimate.
* Survivors 17, 21 and 25 of the mutant draw stand as in
  ``doc/verification.rst``.
