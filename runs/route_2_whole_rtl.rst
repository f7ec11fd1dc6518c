..
   ---------------------------------------------------------------------------
   route_2_whole_rtl.rst : the whole RTL routed
   ---------------------------------------------------------------------------

Route 2: the whole RTL routed
=============================

These runs took the whole RTL at three lanes from synthesis to the routed,
filled database and its GDS (``make route gds clock-report``, 8 threads, about
four minutes). Every figure rests on the fakeram's typical-only views with a
10% derate, and is an estimate.

1. Root gates on a tap
----------------------

The first run stopped at the end of the clock tree stage:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    TAP_TAPCELL_ROW_270_5351 (TAPCELL_ASAP7_75t_R) overlaps u_cache_gate.u_icg (ICGx2_ASAP7_75t_SL)

The root gates were fixed at the site nearest the die centre, and on this
floorplan a tap stands there. They are now placed there, legalized with the
rest, and fixed afterwards. They settled at (126.6, 74.8) and (127.6, 75.1) um,
just under the north bank row.

2. Ports without buffers
------------------------

The routed block then met setup by 24.0 ps at SS and hold by 6.9 ps at FF.
Sign-off's ``slack`` check agreed within 1 ps (23.4 and 7.6 ps), but its
``electrical`` check failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 533 s
         fail port_buffers: 33 ports meet logic with no buffer or pad between: imu_ready,
         imu_valid, rd_axi_arready, rd_axi_rready, rd_axi_rresp[0] and 28 more

Placement buffers only the ports whose wires break a limit. The clock tree
stage now runs ``buffer_ports`` first, which put 277 input and 226 output
buffers in. ``scan_en`` is held in both modes and keeps the inverter at the
root of its tree. The worst setup slack at SS rose from 24.0 to 49.9 ps,
which this run did not trace to its cause.

3. Results
----------

The figures before and after the port buffers are below (``reports/11_eco_summary.txt``,
extracted wires, and ``reports/clock_11_eco.txt``).

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
Standard cells                  61,257        61,917
Cell area (um2)                 10,458        10,524
Utilization                     56.0%         56.2%
Hold buffers (area share)       3,735 (3.0%)  3,838 (3.0%)
SLVT share of cells             9.1%          10.2%
Setup WNS at SS (ps)            24.0          49.9
Hold WNS at FF (ps)             6.9           6.1
Global route overflow           0             0
Router violations               0             0
Insertion at SS (ps)            255.9         274.6
Skew at SS (ps)                 39.4          55.6
Sign-off slack                  pass          pass
Sign-off electrical             fail          pass
==============================  ============  ============

The global route left 27 gcell edges above the 25% reserve and none above
the real tracks. The tightest spot, at (156, 46) um, is the band just above
the read-data edge of bank r4 c1. Detailed routing took 22 seconds and ended
with no violation, and the antenna check found nothing. The ECO stage found
no miss on the extracted wires and changed nothing. Sign-off read 56.6 ps of
setup slack and 5.7 ps of hold slack on the routed DEF.

The latest clock pin is that of bank r5 c1 at the south edge, 274.6 ps at SS,
and the earliest register is in the prefetcher at 219.0 ps. The routed clock
tree is drawn in ``route_clock_tree.png``.

The worst setup path of the flow's own report is a ring_clk to clk crossing,
62 ps inside its 943 ps bound, and it carries thirteen hold buffers:

.. code-block:: text

   u_register_ring.packet[12]$_DFFE_PP_/QN      96.42
   hold9923 ... hold6950 (7 buffers)           322.59
   u_config_registers._2426_ ... _3309_        692.69
   hold7484 ... hold10282 (6 buffers)          866.42
   u_config_registers.ack_rdata[14]$_DFFE_PP_/D  required 928.94

Shift mode times the two clocks as related, and the ring_clk tree (96 ps at
SS) is about 130 ps shorter than the clk tree, so hold repair pads every
crossing path in that mode. A ring_clk tree delayed to the clk insertion would
take those buffers out.

4. Not checked
--------------

These runs checked slack and electrical rules alone. The whole sign-off is
recorded in ``signoff_1.rst``.
