..
   ---------------------------------------------------------------------------
   route_4_front_gate.rst : front root gate and gated register writes
   ---------------------------------------------------------------------------

Route 4: front root gate and gated register writes
==================================================

The routed block of route 3 and of the second whole sign-off drew 32.2 to
32.8% of its full-load standard-cell power with no frame in flight, against
at most 15%. This run routed the RTL after the change of the clock plan that
answers it (``make route gds clock-report THREADS=8`` at commit ``a515a3c``,
4 minutes), then ran the idle-power check on the routed netlist and its
extracted wires.

1. Cause
--------

Power by instance on the routed block of route 3, at TT, showed where the idle
power went (``report_power -instances`` on the idle window):

.. code-block:: text

   group          idle mW   of which
   clock network    3.38    tree under the ungated root, about 11,500 sinks
   sequential       2.28    prefetcher 0.83, registers 0.54, roll 0.46, coordinates 0.40
   combinational    0.50    roll estimator 0.28

A flop that sees every clock edge costs about 1.35 uW at TT. Synthesis had
left 1,510 of them on the ungated root. The prefetcher's lock table and fill
state (512 bits) have one enable a bit, which no clock gate can share. The
404 register bits had write enables that read the ring node's held request
fields, which lie on the crossing's max-delay path, and synthesis gives no
clock gate to an enable on an exception path (its log counted 396 bits with
a late or untimed enable).

2. Fix
------

The prefetcher and coordinate generator now hang on a third root gate, the
front gate, which is open in reset, during a pass, sweep or abort, and while a
roll query is open (specification 8, review R3-1 to R3-11). The registers copy
the request fields into clk flops before they decode them, so every register
write enable is timed to clk. Synthesis now reports 1,048 clock gates and no
bit with a late or untimed enable.

3. Results
----------

The figures before and after are below (``reports/11_eco_summary.txt``,
``reports/clock_11_eco.txt`` and the idle-power check, extracted wires).

==============================  ==============  ==============
Figure                          Route 3         Route 4
==============================  ==============  ==============
Setup WNS at SS (ps)            22.6            36.8
Hold WNS at FF (ps)             8.2             11.8
Hold buffers (area share)       4,467 (3.4%)    4,791 (3.7%)
SLVT share of cells             9.8%            10.0%
Cell area (um2)                 10,526          10,578
Insertion at SS (ps)            280.5           305.9
Skew at SS (ps)                 63.9            61.8
Global route overflow           0               0
Router violations               0               0
Idle cell power (mW, TT)        6.16            1.95
Full-load cell power (mW, TT)   18.78           18.52
Idle share of full load         32.8%           10.5%
==============================  ==============  ==============

The placed design, with its power estimated from placement, read 9.4% in a
later ``make idle-power`` at four threads, against 23.6% before the change.

The three root gates stand side by side at (125.6, 74.8) to (127.7, 74.5) um,
the first row clear of the banks near the die centre. The front branch holds
8,884 sinks and the ungated root 3,219. The latest sink is the bank r3_c1
clock pin at 305.9 ps, 44 ps inside the 350 ps budget. Placement with ideal
clocks read -95.5 ps on a prefetcher-to-cache credit path, whose full adder
was left driving a 215 ps slew. Repair after the tree took it to +11.4 ps and
routing to +36.8 ps.

4. Not run here
---------------

The sign-off command did not run on this database. The whole sign-off of the
frozen RTL follows in ``signoff_3.rst``. The idle-power figure rests on the
typical-only fakeram views (macro power is left out of the ratio) and on the
bench's idle window, which streams the IMU at one beat in 64 cycles, the
specification's maximum.
