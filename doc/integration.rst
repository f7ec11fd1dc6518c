.. ===========================================================================
.. integration.rst : notes for placing Islander-EIS in the SoC
.. ===========================================================================

==============================
Islander-EIS integration notes
==============================

The block is the horizon-leveling image stabilizer of the action-camera SoC,
one flat hard macro in ASAP7 with its own clock tree, power grid up to M7 and
scan chains. These notes give what chip integration needs to place, supply,
clock and time it. Figures name the run that made them. The runs are in
``runs/``, and unless stated otherwise the figures come from the release run
of release 1.1 (``runs/release_1_1.rst``).

1 Outline and pins
==================

The outline below is taken from the abstract LEF of that run.

==========================  ==================================================
item                        value
==========================  ==================================================
die                         255.15 x 171.45 um (43,745 um2), long side east-west
core                        2.16 um inside the die on every side
orientation                 R0, AXI4 ports to the north
routing inside the block    M1 to M7, no blockage above M7
supply pins                 VDD and VSS, vertical M7 straps over the core
slot                        between the ISP and the video encoder
==========================  ==================================================

The signal pins are listed below by edge and layer.

=======  =====  ====  ========================================================
edge     layer  pins  ports
=======  =====  ====  ========================================================
north    M5     408   ``rd_axi_*`` on the west half, ``wr_axi_*`` on the east
                      half; the unread ``rd_axi_rid``, ``rd_axi_rlast`` and
                      ``wr_axi_bid`` at the two corners
west     M4     169   ``clk`` at mid-height, ``ring_clk``, ``rst_n``,
                      ``ring_rst_n``, ``imu_*``, ``ring_in_*``,
                      ``ring_out_*``, ``scan_en``, ``scan_in[7:0]``,
                      ``scan_out[7:0]``
=======  =====  ====  ========================================================

2 Clocks
========

``clk`` is the core clock at 1.06 GHz (943 ps). ``ring_clk`` runs at 100 MHz
and has no phase relation to ``clk`` in functional mode. In scan shift both
clocks run at 100 MHz from one source with ``scan_en`` high, and are timed as
related.

The ``ring_clk`` tree is delayed at its pin to the mean insertion of the
``clk`` tree (``runs/route_5_ring_clk.rst``), so both pins take one insertion
figure and the SoC tree can balance them alike. The insertion from each pin
to its flops and SRAM clock pins is given below, with the on-chip variation
derates of the constraints, on extracted wires
(``runs/clock_report.rst``).

============  ======  =====================  =====================
clock         sinks   SS min / mean / max    FF min / mean / max
============  ======  =====================  =====================
``clk``       14,552  232.1 / 249.4 / 290.2  150.1 / 164.3 / 197.0
``ring_clk``      66  246.6 / 257.1 / 260.2  162.3 / 164.9 / 166.6
============  ======  =====================  =====================

The figures are in ps and equal in both modes. The 22 SRAM clock pins are on
``clk`` and lie between 259 and 290 ps at SS. Both pins can be balanced to
the same figure, 249 ps at SS and 164 ps at FF being the means of ``clk``.

The budget is 350 ps at SS to every flop and SRAM clock pin, and 80 ps of skew
with the macro pins. With no pass in flight, three root clock gates stop the
prefetcher, coordinate generator, tile cache, lanes and packer. The roll
estimator, IMU ingress, registers and the clk side of the ring crossing stay
clocked, so the roll follows the IMU between passes, and ``clk`` must keep
running for that.

3 Resets
========

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
is synchronized inside the block, so the clock of its domain must run while it
is low for at least three cycles of that clock. The top must not time them
against a clock. The block bounds each pin to its first synchronizer stage at
943 ps itself.

Each domain enters reset at the second edge of its own clock after its pin
falls (E2), and leaves it at the second edge after the pin rises. Up to E2
the domain works normally and may take transfers. From E2 until it leaves
reset, every ready and valid of the clk domain is low (from release 2.1). In
release 2.0, ``rd_axi_rready``, ``rd_axi_arvalid``, ``wr_axi_awvalid`` and
``wr_axi_wvalid`` fell one edge later, at the third edge (E3). A memory
network whose ports are reset by ``rst_n`` as well is in reset from the first
edge (E1), one ``clk`` edge before the block, so the block lags the network
by one period of ``clk`` (943 ps). ``ring_out_valid`` falls one edge after
the ring node enters reset, at E3 of ``ring_clk``, as in every release, so a
packet that the node was sending leaves cut short. The interface gives each
port edge by edge (:doc:`interface` section 6).

After ``rst_n`` rises, the block sweeps its tag SRAMs before it accepts a
pass, and the ring node refuses register accesses until the sweep has ended.
An AXI master cannot withdraw a transaction that the interconnect has
accepted. Reads that the network accepted before E2 return their beats to a
block whose count of outstanding reads has been cleared, and the read channel
stalls. Software therefore sets ``CONTROL.ABORT`` and waits for
``STATUS.IDLE`` before it resets ``clk`` alone. Where that is not possible,
for example on a watchdog reset, ``rst_n`` must also reset the memory
network's ports to the block, so that no read beat or write response of the
old transfers reaches the block after its reset. Release 2.1 does not change
this rule.

A reset of ``ring_clk`` alone keeps the clk registers. An access that was under
way when the ring reset came may have taken effect without an answer, so
software reads back what it wrote.

4 Power
=======

4.1 SoC grid
------------

The block takes its supplies only at its M7 pins, vertical straps 0.544 um
wide that run the height of the core, one VDD and one VSS strap every 5.4 um.
It assumes the SoC grid below, and sign-off judges its static IR drop with the
supplies fed at the crossings of that grid (specification 12.5,
``runs/power_1_soc_grid.rst``).

==========================  ==================================================
item                        assumed
==========================  ==================================================
M8 straps                   horizontal, 1.6 um wide, VDD and VSS alternating
same-net pitch              20 um (VSS straps midway between VDD straps)
phase                       any; sign-off takes the worst phase for VDD
connection                  a V7 array at every crossing of an M8 strap with
                            an M7 strap of the same net
M9                          above M8, not used by the block
==========================  ==================================================

With that grid the block drops at most 2.22% on VDD and 0.70% on VSS
(``runs/release_1_1.rst``, worst phase for VDD). The four tag SRAMs at the
north edge set the worst point, and the drop there grows with the distance from
the north end of the M7 straps (169.3 um above the south edge) to the last
crossing of a net. The widest same-net M8 pitch that keeps both rails within 3%
at any phase is 30 um (2.99% on VDD and 2.56% on VSS, each at its worst phase).
A strap that only clips the end of an M7 strap feeds nothing. The drop of the
SoC grid itself, its M8 and M9 straps and its V7 arrays, is not in these
figures and adds to them, so the SoC must budget its own share of the supply
drop on top of the block's.

4.2 Power figures
-----------------

Power is given below at TT for the testbench's workload, from the project's
idle-power check on the routed netlist with extracted wires
(``runs/release_1_1.rst``). The load window is the 45 degree strip in flight
(2,889 to 9,505 ns), and the idle window the 6,000 cycles after it
(9,698 to 15,362 ns), with no frame in flight and the IMU streaming at one
beat every 64 cycles, the fastest that the interface allows.

=====================================  ==========  ==========
item                                   full load   idle
=====================================  ==========  ==========
standard cells                         18.48 mW    1.97 mW
fakerams, by their typical views       65.31 mW    2.84 mW
idle share of standard-cell power                  10.7%
=====================================  ==========  ==========

For IR analysis the specification takes 3 mW for each of the eighteen 256x64
macros and 0.8 mW for each tag SRAM (57.2 mW in all), added to the fakerams'
own figures. The sign-off command's power over the whole workload, with those
estimates, is 95.3 mW at TT. Both macro figures are estimates, since the
fakerams are not real memories.

5 Throughput
============

The block's rates at 1.06 GHz are given below from the testbench, which
counts output samples over the intervals stated after the table.

=============================  ===========================  ==================
case                           rate                         required
=============================  ===========================  ==================
45 degree strip, 16 tiles      2.335 samples a cycle,       at least 1.42
(``+test=workload``)           2.48 Gsample/s               (5.3K60)
0 degrees, warm cache          2.902 samples a cycle        2.909 at three
(``+test=warm``)                                            lanes
=============================  ===========================  ==================

For the 45 degree strip, each read is answered 128 clk cycles after its
address, addresses and beats are taken at once, and each write response comes
8 cycles after the burst's last beat. Its samples are counted from the START
packet's last ring byte to the last write response. The warm case is a pass at
0 degrees with ``SCALE`` 1/16, a 256 x 32 output strip over a 32 x 16 source,
and reads answered 16 cycles after their address. It is timed over six output
tiles, from the first burst of tile 1 to the first burst of tile 7, counting
tiles from 0.

The peak is ``32 / ceil(32 / LANES)`` samples a cycle, four at the four lanes
first planned and 2.909 at the three lanes that the size rule chose
(specification 10).

6 Software sequence
===================

For each plane, software waits for ``STATUS.IDLE``, writes the pass registers,
and writes ``CONTROL.START``. It then polls ``STATUS`` until ``DONE`` is set.
The filter registers (``ALPHA``, ``GYRO_K``, ``RATE_K`` and
``HIST_DECIMATION``) act at once. ``FRAME_T0`` and ``ROW_TIME`` give the sensor
timing of the frame and are read at START with the other pass registers.

7 Test
======

Every flop of the design is on one of eight scan chains from ``scan_in[7:0]``
to ``scan_out[7:0]``. The spare flops that release 2.0 adds are on none
(section 12). The chains are stitched by location after placement and
ordered again by the clock tree once it stands, so that consecutive flops
share a leaf of the tree (specification 12.7). Shift runs at 100 MHz.
``scan_en`` selects the scan inputs and holds every clock gate open through its
test enable. Chain 2 starts with the 65 ``ring_clk`` flops and passes a lockup
latch (``scan_lockup_2``, transparent while ``ring_clk`` is low) into its
``clk`` segment, so the tester must drive both clocks from one source in shift.
The chains are listed below (``build/flow/reports/scan_chains_cts.txt`` of
that run).

=====  ==================  =====================================
chain  flops               segments
=====  ==================  =====================================
0      1,825               clk
1      1,824               clk
2      1,825 and a latch   65 ring_clk, lockup latch, 1,760 clk
3      1,825               clk
4      1,824               clk
5      1,824               clk
6      1,824               clk
7      1,824               clk
=====  ==================  =====================================

The scan cells have only an inverting output, so a chain inverts at every
other flop. The project's scan shift simulation flushes a pattern through all
eight chains of the routed netlist (``make scan-shift``).

8 Hand-off views
================

``make signoff`` writes the views below from the routed database into
``build/views`` before the sign-off runs, with ``views.txt`` giving each
file's size and checksum.

==========================  ===========  ==================================
file                        corner       contents
==========================  ===========  ==================================
``islander_eis.gds``        none         layout, cells merged, fakerams as
                                         empty cells
``islander_eis.lef``        none         abstract: outline, pins, M1 to M7
                                         obstructions
``islander_eis_slow.lib``   SS           timing view, functional mode
``islander_eis_fast.lib``   FF           timing view, functional mode
``islander_eis.v``          none         routed netlist without taps and fill
``11_eco.spef``             one          extracted wires, the kit's rules
``func.sdc``                none         functional constraints
``shift.sdc``               none         scan shift constraints
``func_views.sdc``          none         the constraints the views were
                                         written from
==========================  ===========  ==================================

The small views (the abstract LEF, both timing views, the three constraint
files and ``views.txt``) are also committed under ``views/``, where
``make views-commit`` copies them from ``build/views``. Each begins with a
comment line that names the targets that write and commit it. The GDS,
netlist and extracted wires are not committed and are matched by their lines
in the committed ``views.txt``. The GDS is streamed without time stamps, so
the same routed DEF always gives the same checksum. The sign-off's ``rebuilt``
check compares each committed view with the one just built, word for word, and
Liberty figures within 1% or 0.5 ps.

The timing views describe functional mode only. They were written from
``func.sdc`` without its driving cell and with the exceptions of
``constraints/views.sdc``, and hold no shift-mode timing, so scan shift is
timed at the top from the netlist, the extracted wires and ``shift.sdc``. The
views leave out ``rst_n`` and ``ring_rst_n``, because these are asynchronous
at the pins and synchronized inside the block, and ``scan_in[2]``, whose chain
starts in the ring_clk segment and which carries no data while ``scan_en`` is
0. The unread inputs (``rd_axi_rid``, ``rd_axi_rlast``,
``rd_axi_rdata[127:120]``, ``wr_axi_bid``), ``scan_en`` and the constant
outputs have no arcs either. The clk and ring_clk crossings inside the block
are bounded there by one core period and do not appear in the views.

The views' setup and hold values include the block's derates, and their
delays include none, so the top must derate the block instance like any other
cell, by 0.95 early and 1.05 late on cell delays, and must not derate its
checks. ``make abstract-check`` compares every arc with the block's own timing
on the same database (specification 12.6). In that run the views were
at most 0.81 ps pessimistic and 0.0076 ps optimistic. The SRAM models
exist only at the typical corner and are derated by 10% inside the block, so
every figure through an SRAM (for example the setup of ``wr_axi_wready``,
which ends at an output buffer's enable) is an estimate at both corners.

9 Assumptions and estimates
===========================

The following figures rest on estimates or assumptions rather than on the
block alone:

* Every SRAM is a fakeram with a timing view at the typical corner only, which
  the constraints derate by 10% at SS and FF. Setup and hold through an SRAM,
  its clock pin insertion and the timing views' arcs through one are
  estimates.
* Static IR drop takes 3 mW for each 256x64 macro and 0.8 mW for each tag
  SRAM, and assumes the SoC grid of section 4.1. The drop of the SoC grid
  itself adds to the block's.
* Power figures are at TT with the workload of the testbench, whose idle
  window streams the IMU at the fastest rate that the interface allows, so the
  idle figure is a worst case.
* The design rule deck on ASAP7 runs on a share of the die's windows, as the
  sign-off command draws them, and LVS traces metal and vias to the cell pins.

10 Four-lane derivative
=======================

``islander_eis_l4`` is the same block at four lanes (specification section
13), a hard macro of its own with the same ports, pin edges, clocks, resets,
supplies, software sequence and test access as the base. Its figures below
come from its first whole sign-off (``runs/l4_2_signoff.rst``). Release 1.2
rebuilt that layout from a clean checkout (``runs/release_1_2.rst``).

The outline and the differences from the base are listed below.

==========================  ==================================================
item                        value
==========================  ==================================================
die                         259.578 x 174.42 um (45,276 um2), long side
                            east-west, rows and sites fixed
core                        2.16 um inside the die on every side
pins                        as the base: AXI4 on the north edge (M5), the rest
                            on the west edge (M4), ``clk`` at mid-height
supply pins                 VDD and VSS, vertical M7 straps every 5.4 um
views                       ``islander_eis_l4.gds``, ``.lef``, ``_slow.lib``,
                            ``_fast.lib``, ``.v``, ``11_eco.spef`` and the
                            constraints, written to ``build/islander_eis_l4/
                            views``; the small ones committed under
                            ``views/islander_eis_l4``
==========================  ==================================================

The insertion from each clock pin is given below in ps, with the derates of
the constraints, on extracted wires, equal in both modes
(``runs/islander_eis_l4/clock_report.rst``).

============  ======  =====================  =====================
clock         sinks   SS min / mean / max    FF min / mean / max
============  ======  =====================  =====================
``clk``       15,055  256.6 / 275.6 / 316.8  169.6 / 181.6 / 206.4
``ring_clk``      66  289.1 / 294.4 / 296.5  187.0 / 189.2 / 191.2
============  ======  =====================  =====================

The SRAM clock pins lie between 286 and 317 ps at SS. The
``ring_clk`` mean is 18.9 ps later than that of ``clk`` at SS.

Power at TT from the workload run of the routed netlist follows. The idle
window holds no frame in flight, with the IMU streaming as for the base.

=====================================  ==========  ==========
item                                   full load   idle
=====================================  ==========  ==========
standard cells                         20.74 mW    2.10 mW
fakerams, by their typical views       65.24 mW    2.84 mW
idle share of standard-cell power                  10.1%
=====================================  ==========  ==========

With the SoC grid of section 4.1 at the base's phase, the derivative drops
0.79% on VDD and 1.20% on VSS. With the VDD straps moved so that the last one
feeds nothing at the north end, the drop is 1.81% on VDD and 0.89% on VSS.
The rates are 2.930 samples a cycle on the 45 degree strip (3.11 Gsample/s)
and 3.916 from a warm cache at 0 degrees. The eight scan chains hold 1,887
to 1,888 flops each, chain 2 starting with the 65 ``ring_clk`` flops and the
lockup latch, and the instance names of its netlist and views begin with
``u_core.``.

11 Release 1.3: the capability ECO
==================================

Release 1.3 gives both levels revision 2 of the register map (interface
section 2), with ``CAPABILITY`` at index 23 and ``ID`` 0x45495302, by a
functional ECO on each released routed block (section 14 of the specification
at release 1.3's commit ``b2aafc2``). The
ports, pin shapes, pin order, outline, clock tree and placement of every
released cell are those of release 1.2, and the sign-off's ``frozen`` check
holds each ECO level to them. Only the cells of the register read
multiplexer that feed ``ack_rdata`` bits 0 and 1 (bits 0 to 2 at four lanes)
were replaced, and two inverters of the roll estimator (three at four lanes)
that fed only that multiplexer were removed. No register, scan chain or
clock cell changed.

The hand-off views of each ECO level were written to
``build/islander_eis_capability/views`` and
``build/islander_eis_l4_capability/views`` and committed under
``views/islander_eis_capability`` and ``views/islander_eis_l4_capability``.
They stand there in release 1.3's commit and have left main with the ECO
levels (section 12). What changed against release 1.2 is listed below.

=====================  =============================================================
view                   against release 1.2
=====================  =============================================================
LEF abstract           the same pins, shapes and obstructions, with the supply pins
                       first in the file, byte for byte, at both levels
constraints            unchanged (``func.sdc``, ``shift.sdc``, ``func_views.sdc``)
Liberty, SS and FF     new files. The area grows by 2.58 um2 (base) and 2.35 um2
                       (derivative). No arc moved by more than 0.43 ps (base) and
                       0.08 ps (derivative), the largest at a scan output.
netlist                new file, the changed cells included
SPEF                   new file, named ``12_capability.spef`` after the ECO stage
GDS                    new file, the same cell name and outline
=====================  =============================================================

The clock insertion of each ECO level equals release 1.2's. Every clock sink
arrived within 1 ps of its release 1.2 arrival at SS and FF (release 1.3's
``make clock-compare``, figures in ``runs/eco_1_capability.rst``), so a top
balanced to release 1.2 needs no new balance. A top that moves from release
1.2 to 1.3 takes the new Liberty, netlist, SPEF and GDS and keeps its
floorplan and pin connections.

12 Release 2.0: base-layer revision 2
=====================================

Release 2.0 is a new base-layer revision of both levels, laid out again from
the RTL (specification section 14). ``ID`` reads 0x45495320 at both levels,
and ``CAPABILITY`` reads the lane count as in release 1.3, now from the RTL.
The block gains the eight tie cells of its metal revision and groups of
spare cells over its standard-cell area, so that a later fix can be made in
the metal layers alone. Each level's views are written and committed as
sections 8 and 10 describe. The figures of the release come from its run
record (``runs/release_2_0.rst``).

Every view is new. What changed against release 1.3 is listed below.

=====================  =============================================================
view                   against release 1.3
=====================  =============================================================
GDS                    new file, a new base-layer revision of the block
LEF abstract           new file, with the pins, pin order and outline of release 1.3
Liberty, SS and FF     new files
netlist                new file, with the revision and spare cells
SPEF                   new file
constraints            new files (``func.sdc``, ``shift.sdc``, ``func_views.sdc``),
                       with the ports, modes, constraints and port budgets of
                       release 1.3
=====================  =============================================================

The clock tree is built again, so the insertion of each clock may move
within its budget of 350 ps at SS. The figures of each branch are in the
clock reports that the release run writes, ``runs/clock_report.rst`` for the
base and ``runs/islander_eis_l4/clock_report.rst`` for the derivative. The
insertion tables of sections 2 and 10 belong to earlier releases, and a top
balanced to release 1.3 must be balanced again to the new figures.

The pins, pin order and outline of each level equal those of release 1.3.
``make pin-compare`` checks them against release 1.3's abstracts, which are
kept as ``views/release_1_3/islander_eis.lef`` and
``views/release_1_3/islander_eis_l4.lef``. The ports, modes, constraints and
port budgets are unchanged, and so is the register map except ``ID``. A top
that moves from release 1.3 to 2.0 therefore keeps its floorplan and pin
connections, takes every new view and balances its clock tree again.

The spare flops are on no scan chain, so scan test does not cover them, in
use or not (specification section 14.3). A metal-only revision of release
2.0 changes only the metal layers and steps bits 3:0 of ``ID``. Release 2.1
is the first such revision (section 13). The trial of the metal-only stage,
on the base (``runs/metal_1_trial.rst``), is not a release.

Release 1.3's ECO levels, with their patches, ECO stage, configurations and
views, have left main. Release 1.3 builds from its commit by
``git checkout b2aafc2`` and then ``make signoff ECO=capability`` with the
arguments that its release record gives (``runs/release_1_3.rst``).

13 Release 2.1: metal revision 1
================================

Release 2.1 is metal revision 1 of both levels, made in the metal layers
alone on the base layers of release 2.0 (specification section 15). ``ID``
reads 0x45495321 at both levels, and ``CAPABILITY`` reads the lane count as
before. ``rd_axi_rready``, ``rd_axi_arvalid``, ``wr_axi_awvalid`` and
``wr_axi_wvalid`` are gated by the clk domain's reset, so every ready and
valid of the domain is low from its entry into reset (section 3). The gates
are spare cells (specification section 15.2). At four lanes
``rd_axi_rready`` is driven by a spare INVx2 in place of its released output
buffer. No cell is added, removed, resized or moved, and every net that the
change does not touch keeps its wires.

The released blocks are the ECO levels ``islander_eis_metal1`` and
``islander_eis_l4_metal1``, whose top module and GDS cell keep the names
``islander_eis`` and ``islander_eis_l4``. What changes against release 2.0
is listed below.

=====================  =============================================================
view                   against release 2.0
=====================  =============================================================
GDS                    new file, the same cell name and outline, with the base layers
                       of release 2.0
LEF abstract           the same pins, shapes and obstructions, with the supply pins
                       first in the file
constraints            unchanged (``func.sdc``, ``shift.sdc``, ``func_views.sdc``)
Liberty, SS and FF     new files, in which the output arcs of the four gated ports
                       take their gates and wires
netlist                new file, with nine spare cells joined (ten at four lanes)
                       and bit 0 of the metal revision on its high tie cell
SPEF                   new file
=====================  =============================================================

The pins, pin order and outline are those of release 2.0, and so are the
ports, modes, port budgets and register map except ``ID``. The clock tree
and its wires are held, so the clock insertion of each level is that of
release 2.0, every sink within 1 ps of release 2.0's by ``make
clock-compare``, and its clock reports stand (``runs/clock_report.rst`` and
``runs/islander_eis_l4/clock_report.rst``). A top that moves from release
2.0 to 2.1 therefore keeps its floorplan, pin connections and clock balance,
and takes the new Liberty, netlist, extraction and GDS. The rule of section
3 on a reset of ``clk`` alone is unchanged.


14 Release 3.0: the 1.2 GHz speed grade
=======================================

``islander_eis_1200`` is the base block at three lanes with ``clk`` at
833 ps (1.2 GHz), laid out again from the RTL as base-layer revision 3
(specification section 16). It is a hard macro of its own that takes the
base's slot, with the base's ports, pins, outline, resets, supplies, software
sequence and test access. Its figures come from its first layout
(``runs/grade_1_placement.rst``), its clock report
(``runs/islander_eis_1200/clock_report.rst``) and its recorded sign-off
(``runs/grade_2_signoff.rst``).

14.1 Outline, pins and views
----------------------------

The outline and what differs from the base are listed below.

==========================  ==================================================
item                        value
==========================  ==================================================
die                         255.15 x 171.45 um (43,745 um2), release 1.3's
                            outline of ``islander_eis``
pins                        release 1.3's pins and pin order of
                            ``islander_eis``, AXI4 on the north edge (M5),
                            the rest on the west edge (M4)
supply pins                 VDD and VSS, vertical M7 straps every 5.4 um
top module and GDS cell     ``islander_eis_1200``
instance names              every name of the netlist and views begins with
                            ``u_core.``
``ID``                      0x45495330, base-layer revision 3, metal
                            revision 0
``CAPABILITY``              3, as at the base
views                       ``islander_eis_1200.gds``, ``.lef``,
                            ``_slow.lib``, ``_fast.lib``, ``.v``,
                            ``11_eco.spef`` and the constraints, written to
                            ``build/islander_eis_1200/views``, the small ones
                            committed under ``views/islander_eis_1200``
==========================  ==================================================

``make pin-compare DESIGN=islander_eis_1200`` compares the grade's abstract
with release 1.3's abstract of the base (``views/release_1_3/islander_eis.lef``)
under the grade's macro name. It passed with 579 pins
(169 on the west edge, 408 on the north edge and the two supply pins) and
the outline of 255.15 x 171.45 um as in the reference. The views follow
section 8 under the grade's names. A top that holds the base
therefore keeps its floorplan and pin connections, takes the grade's views
and balances its clock tree again to the figures of section 14.2.

14.2 Clocks and port budgets
----------------------------

``clk`` runs at 833 ps, and ``ring_clk`` at 100 MHz as at the base. The port
budgets keep the base's share of the core period, and the uncertainty and
derates keep their values (specification section 16.4). The budgets that the
top must meet are listed below.

===============================  ===========================  ============
ports                            delay outside the block      base, 943 ps
===============================  ===========================  ============
``rd_axi_*``, ``wr_axi_*``       375 ps, inputs and outputs   425 ps
``imu_*``                        415 ps, inputs and outputs   470 ps
``ring_in_*``, ``ring_out_*``    4 ns on ``ring_clk``         4 ns
``scan_in*``, ``scan_out*``      333 ps in functional mode    377 ps
===============================  ===========================  ============

The insertion from each clock pin is given below in ps, with the derates of
the constraints, on extracted wires, equal in both modes and with the macro
pins included.

============  ======  ==================  ==================
clock         sinks   SS min / max        FF min / max
============  ======  ==================  ==================
``clk``       14,552  248.2 / 308.5       160.1 / 203.9
``ring_clk``      66  258.7 / 268.1       163.9 / 169.6
============  ======  ==================  ==================

The skew of ``clk`` is 60.3 ps at SS and 43.9 ps at FF, within the budgets
of 350 ps of insertion at SS and 80 ps of skew. The latest ``clk`` sink is a
cache bank's clock pin (``u_core.u_tile_cache.u_bank_r1_c1.u_macro``). The
``ring_clk`` mean lies 3.0 ps later than that of ``clk`` at SS and 4.6 ps
earlier at FF. The tree is new, so a top balanced to an earlier release must
be balanced again to these figures.

14.3 Resets
-----------

The resets are those of release 2.1 (section 3). Every ready and valid of the
clk domain is low from E2, and a memory network reset by the same pin leads
the block by one period of ``clk``, 833 ps at the grade. The rule on a reset
of ``clk`` alone is unchanged. The read issue rule changes by one cycle at the
limit of 64 outstanding reads (interface section 5.1), and nothing else at
the ports changes.

14.4 Power and the SoC grid
---------------------------

Power at TT from ``make idle-power DESIGN=islander_eis_1200`` on the routed
netlist with extracted wires follows. The load window is the 45 degree strip
in flight (2,879 to 8,715 ns at 833 ps), and the idle window the 6,000
cycles after it (8,908 to 13,912 ns), with no frame in flight and the IMU
streaming as for the base.

=====================================  ==========  ==========
item                                   full load   idle
=====================================  ==========  ==========
standard cells                         21.35 mW    2.45 mW
fakerams, by their typical views       73.51 mW    2.84 mW
idle share of standard-cell power                  11.5%
=====================================  ==========  ==========

For IR analysis the grade takes 3.4 mW for each 256x64 macro and 0.91 mW for
each tag SRAM, the base's estimates scaled by 1200/1060. With those
estimates the sign-off command's power over the whole workload is 106.9 mW
at TT. Both macro figures are estimates, since the fakerams are not real
memories.

The grade assumes the SoC grid of section 4.1 with a same-net pitch of
20 um, and sign-off judges it on that grid with each rail at its own worst
phase. The drop at each pitch is given below, each rail at its own worst
phase.

==============  ======  ======  ==================================
same-net pitch  VDD     VSS     run
==============  ======  ======  ==================================
20 um           2.46%   1.94%   ``runs/grade_2_signoff.rst``
25 um           2.92%   2.40%   ``make ir-wide-grid
                                DESIGN=islander_eis_1200``
==============  ======  ======  ==================================

The scaled estimate of specification section 16.4 gives 3.39% on VDD at
30 um, so the grade's widest pitch is smaller than the base's. The estimate
puts it at about 25 um, and the run at 25 um keeps both rails within 3%. The worst point of both rails lies under the tag
SRAMs at the north edge, as at the base. The drop of the SoC grid itself
adds to these figures.

15 Release 3.1: abort at the last write response
================================================

Release 3.1 is metal revision 2 of both 1.06 GHz levels and metal revision 1
of the grade, each made in the metal layers alone (specification section 17).
``ID`` reads 0x45495322 at ``islander_eis`` and ``islander_eis_l4`` and
0x45495331 at the grade. An ABORT accepted at the edge that takes a pass's
last write response leaves the next pass whole, where the blocks of releases
2.1 and 3.0 can end the next pass with DONE without a read or a write. The
change is two spare gates on the D pin of the packer's completion flag and
the revision tie cells. No cell is added, removed, resized or moved, and
every net that the change does not touch keeps its wires.

The released blocks are the ECO levels ``islander_eis_metal2``,
``islander_eis_l4_metal2`` and ``islander_eis_1200_metal1``, whose top
module and GDS cell keep the names ``islander_eis``, ``islander_eis_l4``
and ``islander_eis_1200``. What changes against the block that each replaces
(release 2.1 at 1.06 GHz, release 3.0 for the grade) is listed below.

=====================  =============================================================
view                   against the block replaced
=====================  =============================================================
GDS                    new file, the same cell name, outline and base layers
LEF abstract           the same pins, shapes and obstructions (the grade's with the
                       supply pins first in the file)
constraints            unchanged
Liberty, SS and FF     new files, with arcs within a few hundredths of a ps of the
                       replaced block's
netlist                new file, with two spare cells joined and the metal revision
                       on its new tie cells
SPEF                   new file
=====================  =============================================================

The pins, ports, modes, port budgets and register map except ``ID`` are
unchanged. The clock tree and its wires are held, and ``make clock-compare``
finds every sink within 1 ps of the replaced block's at SS and FF, so the
clock reports and insertion figures of sections 13 and 14 stand. A top
takes the new GDS, Liberty, netlist and extraction and keeps its floorplan,
connections and clock balance.
