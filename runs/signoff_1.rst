..
   ---------------------------------------------------------------------------
   signoff_1.rst : first whole sign-off of the routed block
   ---------------------------------------------------------------------------

Sign-off 1: the routed block
============================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran from a clean checkout of the
repository at the whole RTL with three lanes. It rebuilt the flow from the
floorplan on (synthesis was current), streamed the GDS, ran the whole sign-off
on the routed DEF in 52 minutes with 4 cores, and then the project's clock and
floorplan checks. Figures that touch the fakerams rest on their typical-only
views and are estimates.

1. Verdict
----------

The command ended in ``SIGNOFF FAIL`` with 25 checks passed. Every check of
the layout passed. The three that failed ask for entries in the configuration:

.. code-block:: text

   FAIL  structure    3 of 6 items passed
         fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_2
         fail constant_output: 54 constant outputs not listed ...: rd_axi_arburst[0], ...
         fail unread_input: 17 unread inputs not listed ...: rd_axi_rdata[120], ...
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 3084 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
         to u_ring_reset.stage1_n (ring_clk), rst_n (asynchronous) to u_clk_reset.stage1_n (clk),
         u_register_ring.answer (clk) to u_register_ring.u_answer_sync.stage1 (ring_clk) and 5 more
   ERROR record       runs/signoff.csv has no row for islander_eis

The latch is the lockup latch between the ring_clk and clk segments of chain 2.
The constant outputs are the AXI fields that the design ties, and the unread
inputs include the zero bits 127 to 120 of the read data. The crossings are
the two reset synchronizers and the ring handshake, whose draft entries the
command wrote to ``crossings/unlisted.toml``. The record needs one run with
``--record``.

2. Figures
----------

The main figures of the run are below.

===============================  ==============================
Figure                           Value
===============================  ==============================
Setup slack, worst mode/corner   56.6 ps
Hold slack, worst mode/corner    5.7 ps
Die area                         43,833 um2
Cell area                        10,524 um2
Signal wire length               506,220 um
Router violations                0
DRC                              pass, 94 of 468 windows
LVS                              pass, fakerams as black boxes
Static IR drop                   pass, fed over the M7 pins
Power                            97.8 mW
Sustained rate (45 degrees)      2,336 samples per kcycle
Insertion at SS (own report)     274.6 ps
Skew at SS (own report)          55.6 ps
===============================  ==============================

The clock report, its fault case, the floorplan check and its fault case all
passed after the command. Equivalence of the routed netlist passed with
``scan_en`` held at 0.

3. Not checked
--------------

DRC ran on a fifth of the die's windows, as the command draws them, and left
out 50,022 markers of 14 rules that stock blocks also break. The IR drop was
judged with the supplies fed over every M7 pin, since the configuration names
no bump or pad as a source. The lock check found no shared lock beside this
checkout and compared nothing.
