..
   ---------------------------------------------------------------------------
   signoff_3.rst : third whole sign-off, on the frozen RTL
   ---------------------------------------------------------------------------

Sign-off 3: the frozen RTL, signed off
======================================

This run rebuilt the block from a clean checkout of commit ``c58d378``
(``make route gds THREADS=8``, 4 minutes), then ran ``signoff run
signoff/islander_eis.toml -j 6 --record`` on the routed DEF and the streamed
GDS, in 37 minutes, and then the project's own scripts on the routed DEF, its
netlist and its extracted wires, as ``make signoff`` runs them. It is the first
whole run with the front root gate (``route_4_front_gate.rst``). Figures that
touch the fakerams rest on their typical-only views and are estimates.

A first attempt on commit ``7f7ca32`` was stopped after five minutes. The
command's elaboration rejected the assertion ``req_valid |=> ##1 ack`` in the
registers (``Unsupported: Implication with sequence expression``), so design,
bench, coverage and gatesim could not build. The assertion became two one-cycle
implications, and ``--only lock,design,bench`` passed before this run started.

1. Verdict
----------

Every check of the command passed or had nothing to judge:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 584 s
   PASS  clocks       16 of 16 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 1647 s
   PASS  gatesim      24 of 24 items passed, 1740 s
   PASS  drc          3 of 3 items passed, 2114 s
   PASS  mutants      2 of 2 items passed, 2189 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS islander_eis: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts all passed on the routed block (section 3).

2. Figures
----------

The main figures of the run are below (``report.json``), beside those of the
second whole run on commit ``fc77ee4``.

===============================  ==============  ==============
Figure                           Sign-off 2      Sign-off 3
===============================  ==============  ==============
Setup slack, func SS             28.0 ps         44.4 ps
Hold slack, func FF              6.8 ps          9.4 ps
Clock latency, registers         223.9 ps        242.3 ps
Clock skew, registers            30.4 ps         45.5 ps
Port skew                        7.0 ps          17.6 ps
Clock slew at TT                 31.7 ps         26.1 ps
Placed cells                     61,869          62,193
Synthesized cells                54,433          53,902
Utilization                      56.1%           56.4%
Die area                         43,842 um2      43,745 um2
Router violations                0               0
DRC violations                   0               0 (48,131 stock markers)
Static IR drop                   1.06%           1.09% (7.6 mV)
Power, workload at TT            97.5 mW         95.4 mW
Lines covered                    99.0%           99.2%
Branches covered                 98.3%           98.5%
Mutants caught, general draw     27 of 30        27 of 30
Mutants caught, control logic    19 of 20        20 of 20
===============================  ==============  ==============

The survivors of the general draw are 17 and 21 of the prefetcher's far test
and modulo-3 sum, as before, and 25, the front gate's enable stuck at 1, which
changes only power (``doc/verification.rst``).

3. Own scripts
--------------

The project's own scripts ran after the command on the same database.

==========================  ====================================  =======
script                      result                                verdict
==========================  ====================================  =======
clock report, SS            305.9 ps insertion, 61.8 ps skew      pass
clock report, FF            194.7 ps insertion, 32.8 ps skew      pass
floorplan check             94 of 94                              pass
SLVT share                  10.0% of 62,193 cells                 pass
hold buffers                4,791, 3.72% of cell area             pass
idle power                  10.5%                           pass
four-state reset            both starts                           pass
scan shift                  eight chains                          pass
==========================  ====================================  =======

Each script's fault case was run too and failed as it must: a late macro pin in
the clock report, a turned bank in the floorplan check, an SLVT-swapped DEF,
a hold-heavy DEF, idle figures moved onto the load window, root gates shut
during reset, and a cut scan chain. ``make views`` then wrote the hand-off
views from the same routed database in 16 seconds.

4. Notes and what was not checked
---------------------------------

* The deck ran on 94 of the die's 468 windows, as the command draws them.
* IR drop was judged with the supplies fed over every M7 pin shape, since no
  bump or pad position of the SoC grid is given.
* The equivalence of the routed netlist rests, for 359 of 45,529 compare
  points in the lanes' interpolation registers, on 20,000 random cycles rather
  than a proof. The placed netlist in CI is proved by the team's own checker.
* LVS on ASAP7 traces metal and vias to the cell pins and extracts no device.
* Insertion and skew from the project's report (305.9 and 61.8 ps) are larger
  than the command's (242.3 and 45.5 ps), because the report includes the
  SRAM clock pins and the 5% late derate.
