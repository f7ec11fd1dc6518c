..
   ---------------------------------------------------------------------------
   signoff_4.rst : fourth whole sign-off, at the SoC grid's feed points
   ---------------------------------------------------------------------------

Sign-off 4: the outline goal and the SoC grid's feed points
===========================================================

This run rebuilt the block from a clean checkout of commit ``80cf955`` and
ran ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in 66
minutes: the layout flow to GDS (4 minutes), the sign-off command (35
minutes), then every project script on the same routed database. It is the
first whole run with the locked die-area goal, with IR drop judged at the
crossings of the assumed SoC grid (``power_1_soc_grid.rst``), with the
ring_clk tree delayed to clk's insertion (``route_5_ring_clk.rst``), and with
the hand-off views, the clock report, the hold report and the view check
built by ``make signoff``. Figures that touch the fakerams rest on their
typical-only views and are estimates.

1. Verdict
----------

Every check of the command passed or had nothing to judge:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 663 s
   PASS  clocks       16 of 16 items passed, 1629 s
   PASS  ir           2 of 2 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 1985 s
   PASS  mutants      2 of 2 items passed, 2069 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS islander_eis: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   goals die_area_um2 | 43745 (at most 43750)
   ir drop/VDD | 2.2204 % (at most 3), 15.5 mV at u_tile_cache.u_tag_q2.u_macro (100.957, 163.488)
   ir drop/VSS | 0.70286 % (at most 3), 4.92 mV at u_tile_cache.u_tag_q1.u_macro (87.447, 163.488)
     note: static, with ideal supplies: VDD at the 368 points of power.sources; VSS at the 376 points

Every project script passed, and each fault case failed as it must (section 3).
``runs/signoff.csv`` holds the recorded figures.

2. Figures
----------

The main figures are below, beside those of the third whole run on commit
``c58d378``. Command figures come from ``report.json``, clock figures from the
project's clock report (``runs/clock_report.rst``), and the crossing figures
from a session on the routed database as in ``route_5_ring_clk.rst``.

=========================================  ===================  ===================
Figure                                     Sign-off 3           Sign-off 4
=========================================  ===================  ===================
Setup slack, SS                            44.4 ps              27.7 ps
Hold slack, FF                             9.4 ps               11.8 ps
Die area (goal at most 43,750 um2)         43,745 um2           43,745 um2
IR drop, VDD                               1.09%, fed along M7  2.22% (15.5 mV) at
                                                                368 M8 crossings
IR drop, VSS                               under 1.09%          0.70% (4.9 mV) at
                                                                376 M8 crossings
M7 strap pitch for each net                10.8 um              5.4 um
clk insertion at SS, min to max            244.0 - 305.9 ps     234.4 - 289.1 ps
clk skew at SS / FF                        61.8 / 32.8 ps       54.7 / 44.4 ps
ring_clk insertion at SS, min to max       91.4 - 102.0 ps      247.7 - 260.6 ps
ring_clk insertion at FF, min to max       57.2 - 65.6 ps       162.9 - 166.7 ps
ring_clk skew at SS / FF                   10.6 / 8.3 ps        12.9 / 3.9 ps
Skew of both clocks at SS / FF             214.5 / 137.5 ps     54.7 / 44.4 ps
Command's clock skew, registers            45.5 ps              36.1 ps
Port skew                                  17.6 ps              18.5 ps
Hold buffers                               4,791 (3.72%)        4,543 (3.49%)
Hold buffers on the register crossing      282 ring to clk      18 ring to clk,
                                                                28 clk to ring
Placed cells                               62,193               61,941
Utilization                                56.4%                56.3%
SLVT share                                 10.0%                8.5%
Power, workload at TT                      95.4 mW              95.3 mW
Idle standard-cell power                   10.5%                10.7%
Router / DRC violations                    0 / 0                0 / 0
Lines / branches covered                   99.2% / 98.5%        99.2% / 98.5%
Mutants caught                             27 of 30, 20 of 20   27 of 30, 20 of 20
=========================================  ===================  ===================

The setup slack fell by 16.7 ps. The worst path now runs from the
``rd_axi_rvalid`` pin to ``u_tile_prefetcher.u_source_reader.arvalid``, a
port path whose budget counts from the mean clock arrival. The new tree and
grid moved the tree and the repair, and the loss was not traced further. The
survivors of the mutant draw are 17, 21 and 25 as before
(``doc/verification.rst``).

3. Own scripts
--------------

The project's scripts ran after the command on the same database, as
``make signoff`` runs them.

==========================  ===============================================  =======
script                      result                                           verdict
==========================  ===============================================  =======
clock report, SS            clk 289.1 ps, ring_clk 260.6 ps, skew 54.7 ps    pass
clock report, FF            clk 196.4 ps, ring_clk 166.7 ps, skew 44.4 ps    pass
floorplan check             94 of 94                                         pass
SLVT share                  8.5% of 61,941 cells                             pass
hold buffers                4,543, 3.49% of cell area                        pass
idle power                  10.7% (1.969 of 18.477 mW)                       pass
four-state reset            both starts                                      pass
scan shift                  eight chains of 1,824 to 1,825 flops             pass
SoC feed points             committed file matches the routed DEF            pass
hold across branches        least 15.6 ps, cache to front gate, FF           pass
clock report document       ``runs/clock_report.rst``                        pass
timing view check, SS       2,000 arcs, worst 0.81 ps pessimistic            pass
timing view check, FF       2,000 arcs, worst 0.53 ps pessimistic            pass
==========================  ===============================================  =======

Each fault case was run too and failed as it must: a late macro pin in the
clock report, a turned bank, an SLVT-swapped DEF, a hold-heavy DEF, idle
figures on the load window, root gates shut during reset, a cut scan chain, a
damaged feed point file, DEF and grid, a negative hold slack, four damaged
clock tables, and five damaged timing views. The views were written from the
same database (``build/views/views.txt`` lists nine files). The clock report
document and the unit picture were drawn again from this run's tables and
DEF after two wording and colour fixes of their scripts (commit ``97deb3e``).

4. Notes and what was not checked
---------------------------------

* IR drop is judged at the crossings of a 20 um SoC grid at the worst phase
  for VDD. The V7 arrays, the M8 and M9 straps and the SoC grid's own drop
  are not modelled. VSS at its own worst phase was run at 30 um only.
* The deck ran on 94 of the die's 468 windows, as the command draws them, and
  57,497 markers lie in 13 rules that stock blocks break too.
* The routed netlist was proved equal to the synthesized one at all 272
  outputs, 14,598 register next states and 1,470 macro inputs, with
  ``scan_en`` at 0 and the scan outputs left out. In sign-off 3, 359 compare
  points had rested on random cycles instead.
* LVS on ASAP7 traces metal and vias to the cell pins and extracts no device.
* The view check compares functional-mode arcs only; the views hold no shift
  mode.
