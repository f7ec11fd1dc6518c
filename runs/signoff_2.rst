..
   ---------------------------------------------------------------------------
   signoff_2.rst : second whole sign-off, recorded
   ---------------------------------------------------------------------------

Sign-off 2: the routed block, recorded
======================================

This run rebuilt the block from a clean checkout of commit ``fc77ee4``
(``make route gds THREADS=8``), then ran ``signoff run
signoff/islander_eis.toml -j 6 --record`` on the routed DEF and the streamed
GDS, in 40 minutes. It differs from the first run by the structure and
crossing entries of the configuration and by the reset of the write queue's
head. Figures that touch the fakerams rest on their typical-only views and
are estimates.

1. Verdict
----------

Every check of the command passed but ``record``, which failed only because
the pending row for it had nothing left to fail under once the run wrote its
figures:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row islander_eis:record: remove the row
   SIGNOFF FAIL islander_eis (not signed off): 28 passed; failed: record

The row is now removed and ``runs/signoff.csv`` holds the run's figures. The
layout flow has changed since this commit (SLVT clock gates of ICGx2 and up
behind the tree, a 15 ps hold margin), so the next whole run records again.

2. Figures
----------

The main figures of the run are below (``report.json``).

===============================  ==============
Figure                           Value
===============================  ==============
Setup slack, func SS             28.0 ps
Hold slack, func FF              6.8 ps
Clock latency, registers         223.9 ps
Clock skew, registers            30.4 ps
Port skew                        7.0 ps
Clock slew at TT                 31.7 ps
Placed cells                     61,869
Utilization                      56.1%
Die area                         43,842 um2
Router violations                0
DRC violations                   0 (48,586 stock markers)
Static IR drop                   1.06% (7.4 mV)
Power                            97.5 mW
===============================  ==============

3. Not checked
--------------

DRC ran on 94 of the die's 468 windows, as the command draws them. The IR
drop was judged with the supplies fed over every M7 pin shape. The project's
own checks did not run in this session on this layout: the idle-power miss
stands in ``signoff/pending`` with the figure of the first routed block.
