..
   ---------------------------------------------------------------------------
   route_5_ring_clk.rst : ring_clk tree matched to clk's insertion
   ---------------------------------------------------------------------------

Route 5: ring_clk tree matched to the insertion of clk
======================================================

The ring_clk tree of the signed-off block (``signoff_3.rst``) reached its 66
sinks about 170 ps before the clk tree reached its own. Shift mode times
the two clocks as related, so hold repair padded the register crossing, and
the SoC could not balance both clock pins to one figure. This run routed the
block after the tree step was changed (``make route gds THREADS=8`` at commit
``bb7222d``, 4 minutes), then ran the clock report, the hold report across
branches and a session on the crossing paths. The figures before come from
the same commands on a rebuild of commit ``181b395``, whose layout equals
that of ``signoff_3``.

1. Cause
--------

The tree builder gives each clock the shortest tree that meets its skew, so
the 66 ring_clk sinks got four levels and about 100 ps at SS, against
about 280 ps for the 14,552 sinks of clk. With ``ring_clk`` 160 to 200 ps
early, every ring-to-clk path of the crossing needed that much data delay at
FF in shift mode. The worst path at FF before the change:

.. code-block:: text

   Startpoint: u_register_ring.packet[35]$_DFFE_PP_ (clocked by ring_clk)
   Endpoint: u_config_registers.request_wdata[19]$_DFFE_PP_ (clocked by clk)
   Mode: shift  Corner: shift_fast
   u_config_registers.request_wdata[19]$_DFFE_PP_/D  184.61  204.72  20.11 (MET)
   skew +113.0 ps, through hold7204 to hold7209

Over the worst path to every crossing endpoint at both corners, 282 distinct
hold buffers lay on ring-to-clk paths.

2. Fix
------

The tree step (``flow/cts.tcl``, section ring_clk insertion) now puts
BUFx4 SLVT buffers, the tree's own flavour, between the ``ring_clk`` pin and
the root of its tree, one at a time, timing the placed design after each,
until the mean arrival at the ring_clk registers is within half a stage of the
mean at the clk registers at SS. It took 8 stages of about 21 ps, and ended at
279.1 ps against 279.4 ps. Because the stages are the tree's own cells, the
two trees also track each other at FF. The SoC can then balance both clock
pins to one figure (``doc/integration.rst``).

3. Results
----------

The figures before and after are below. Insertion and skew come from the
clock report (``make clock-report``, extracted wires, macro pins included),
hold buffers from the stage report, and the crossing figures from a session
on the routed database with both modes loaded (``report_checks -from
[all_registers -clock ring_clk] -to [all_registers -clock clk]`` and the
reverse, and ``find_timing_paths`` with one path an endpoint for the buffer
count). The func and shift figures of the clock report are equal, since the
clock gates' test enable changes no delay.

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
clk insertion at SS, min to max (ps)           244.0 - 305.9   244.7 - 300.0
clk skew at SS / FF (ps)                       61.8 / 32.8     55.3 / 31.5
ring_clk insertion at SS, min to max (ps)      91.4 - 102.0    263.2 - 273.7
ring_clk insertion at FF, min to max (ps)      57.2 - 65.6     167.5 - 175.9
ring_clk skew at SS / FF (ps)                  10.6 / 8.3      10.5 / 8.4
skew of both clocks at SS / FF (ps)            214.5 / 137.5   55.3 / 31.5
Hold buffers on ring-to-clk paths (shift)      282             6
Hold buffers on clk-to-ring paths (shift)      0               55
Hold buffers in all                            4,791 (3.72%)   4,604 (3.54%)
Worst ring-to-clk hold at FF, shift (ps)       20.1 (6 bufs)   20.9 (none)
Crossing max delay slack, ring to clk (ps)     507.7           747.7
Crossing max delay slack, clk to ring (ps)     747.2           684.8
Setup WNS at SS, func (ps)                     36.8            29.2
Hold WNS at FF (ps)                            11.8            10.1
Cell area (um2)                                10,578          10,541
=============================================  ==============  ==============

The crossing's max delay bound is 943 ps without clock latency, so its slack
only shows how much data delay the paths carry. The padding of the ring-to-clk
paths is gone. The clk-to-ring paths now need the ordinary hold margin, since
their capture clock is no longer 170 ps early, and carry 55 buffers.

4. Not checked
--------------

The whole sign-off did not run on this database; ``signoff_4.rst`` records
the run on the final commit. The setup slack at SS fell by 7.6 ps. The worst
path now ends at ``u_coordinate_generator.source_row[7]`` on the front gate
branch, a clk path that the change does not touch, so the loss was read as the
spread of a new repair and routing rather than an effect of the ring_clk
stages. It was not traced further.
