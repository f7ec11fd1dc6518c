..
   ---------------------------------------------------------------------------
   eco_1_capability.rst : the capability ECO on both released blocks
   ---------------------------------------------------------------------------

ECO 1: the CAPABILITY register on both released blocks
======================================================

Release 1.2 reads ``ID`` 0x45495301 and zero at index 23 at both levels, so
software cannot tell the lane count or the revision of the block that it
drives (``doc/design_review.rst``, R7-1). The capability ECO adds the
read-only register ``CAPABILITY`` at index 23, whose bits 3:0 give the lane
count, and raises ``ID`` to 0x45495302 (specification section 14). It is made
on the routed databases of release 1.2, whose RTL and scripts stay as they
are, at two ECO levels: ``islander_eis_capability`` on the base and
``islander_eis_l4_capability`` on the four-lane derivative.

Each level was built and signed off whole with its figures recorded:
``make signoff ECO=capability THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` and the same with ``DESIGN=islander_eis_l4``. The
four-lane level ran from the working tree of commit ``2d4f058`` with the
change later committed as ``1ccdf99`` (the scan shift check takes an ECO
level's chains from the released flow, since the ECO writes no chain
report), and the base from the working tree of commit ``3f0d2b9``, which holds that
change and differs from it in documents only
(section 3.1). Both gave SIGNOFF PASS with 30 checks, ``frozen`` among them,
and every project script passed, each fault case included. The base's first
recorded run, before that change, failed only in the scan shift check, which
found no chain report.

1. The patch
------------

``eco/capability/`` holds two patches, which make applies in name order to a
copy of ``rtl/`` and ``tb/`` in the ECO level's build folder
(``make patch ECO=capability``). A hunk that does not apply exactly, without
fuzz or offset, stops the build, and ``make patch-fault`` shows that a
released file whose context has changed is refused.

* ``1_rtl.patch`` gives ``config_registers`` a parameter ``LANES``, which the
  top passes down, a read of ``CAPABILITY`` = ``{28'd0, 4'(LANES)}`` at index
  23, and ``BLOCK_ID`` 0x45495302. A write to index 23 changes nothing, as
  before.
* ``2_bench.patch`` makes the testbench expect ``ID`` 0x45495302 in its four
  places, ``CAPABILITY`` = ``LANES`` among the reset values and after writes
  of all ones, and zero at indices 24 to 31.

The reference model does not read registers, so it has no patch.

The released bench run on the patched RTL fails in the runs ``clk_reset``,
``ring_handshake`` and ``registers`` (seven errors), and the patched bench
passes all twelve runs at both levels (``make bench ECO=capability``, with
``DESIGN=islander_eis_l4`` for the derivative).

2. The ECO stage
----------------

``eco/capability/layout.tcl`` is the stage ``12_capability`` of each ECO
level, with its settings in ``eco/capability/islander_eis.tcl`` and
``islander_eis_l4.tcl`` and a stamp of its own, run on the routed database
of release 1.2 (``11_eco``), which make rebuilds in the level's own folder
from the frozen scripts. The stage reads the patched synthesis, copies the
fan-in cones of the registers whose next state the patch changes
(``ack_rdata`` bits 0 and 1, and bit 2 at four lanes;
``scripts/eco_cones.py``) into the database, removes the start cells that
fed only the old read multiplexer, places the new cells in free sites next
to their loads with every start cell locked and dont_touch, routes the
changed nets incrementally, repairs hold on the changed endpoints to the
flow's ECO hold margin of 5.4 ps and setup where the change cost it, fills,
and writes the database, DEF, netlist, extraction, GDS and views. The
stage's lines read:

.. code-block:: text

   islander_eis_capability
   eco-cones: 78 cells, 78 nets, 41 leaves, 2 registers
   eco: released block at setup 17.1 ps, hold 5.6 ps
   eco: routed change at setup 17.1 ps, hold 5.6 ps, changed endpoints at hold 52.4 ps
   eco: 78 cone cells added, 0 repair cells added, 32 cells removed
   eco: final design at setup 17.1 ps, hold 5.6 ps (released 17.1 ps, 5.6 ps)

   islander_eis_l4_capability
   eco-cones: 84 cells, 84 nets, 57 leaves, 3 registers
   eco: released block at setup 14.8 ps, hold 5.6 ps
   eco: routed change at setup 14.8 ps, hold 5.6 ps, changed endpoints at hold 49.3 ps
   eco: 84 cone cells added, 0 repair cells added, 45 cells removed
   eco: final design at setup 14.8 ps, hold 5.6 ps (released 14.8 ps, 5.6 ps)

These are the flow's own figures on its extraction, before the sign-off
command. Every changed endpoint kept more than 5.4 ps of hold, so no repair
cell was added at either level. The stage took under two minutes a level.

2.1 Cells added and removed
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The added cells are named ``u_config_registers.eco_capability_cell_N`` (with
``u_core.`` in front at four lanes), all in the register block's area, and
are listed with their places in ``reports/12_capability_cells.txt`` of each
level's flow folder, all in or beside the configuration registers.

=================================  ==================  ===================
                                   base                four lanes
=================================  ==================  ===================
cone cells added                   78                  84
of them inverters                  40                  37
repair cells added                 0                   0
start cells removed                32                  45
of them in ``config_registers``    30                  42
of them in ``u_roll_estimator``    2 inverters         3 inverters
goal on cells added                at most 156         at most 168
=================================  ==================  ===================

The removed ``config_registers`` cells are the gates of the old read
multiplexer that fed only the changed ``ack_rdata`` bits. The removed
inverters of ``u_roll_estimator`` drove ``roll_current`` bits into that
multiplexer alone, so the change left them without a load. Each removed cell
is named, with that reason, in ``[frozen] except`` of the level's
configuration, which matches no other cell. The goals bound the cells added
to twice the changed cone of the patched netlist.

2.2 Changed endpoints
^^^^^^^^^^^^^^^^^^^^^

Setup and hold slack at the changed registers, from the flow's extraction,
before (release 1.2) and after the ECO, in ps:

=========================================  ===============  ==============
endpoint (``.../D``)                       setup            hold
=========================================  ===============  ==============
base ``ack_rdata[0]``                      283.7 to 247.0   60.1 to 52.5
base ``ack_rdata[1]``                      302.9 to 244.9   65.9 to 52.4
four lanes ``ack_rdata[0]``                297.1 to 262.6   44.0 to 64.8
four lanes ``ack_rdata[1]``                273.1 to 159.8   58.3 to 49.3
four lanes ``ack_rdata[2]``                240.7 to 265.9   56.5 to 53.4
=========================================  ===============  ==============

The worst slacks of the block did not move in the flow's figures. In the
sign-off command's figures the base's setup slack rose from 17.7 to 18.1 ps
(section 3): the incremental route moved wires of neighbouring nets, which
the frozen check counts as rerouted nets.

3. Sign-off of the ECO levels
-----------------------------

3.1 Base, ``islander_eis_capability``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first recorded run, from the working tree of commit ``2d4f058``, gave
SIGNOFF PASS with 30 checks and wrote the level's rows of
``runs/signoff.csv``. Its log stayed on a build machine that was replaced, so
the run was made again in the same way from the working tree of commit
``3f0d2b9`` (its changes since ``2d4f058``: the chain report of the scan
shift check, and documents). It gave the same verdict and wrote the same 20
figures, row for row. Its lines read:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 159 s
           note: placement: frozen.except allows 32 changes
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  clocks       16 of 16 items passed, 623 s
   PASS  bench        16 of 16 items passed, 696 s
   PASS  rtl          7 of 7 items passed, 803 s
   PASS  coverage     3 of 3 items passed, 984 s
   PASS  ir           2 of 2 items passed, 1147 s
   PASS  gatesim      24 of 24 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1525 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS islander_eis_capability: 30 passed; not applicable: antenna, levels, faults, record

   frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes; 0 except names that match no change
            cells_added 78, cells_removed 32, cells_resized 0, cells_moved 0, nets_rerouted 220
   goals    cells_moved 0 (at most 0); cells_removed 32 (32 to 32); cells_added 78 (at most 156)
   ir       drop/VDD 2.2207 % (at most 3), 15.5 mV at u_tile_cache.u_tag_q2.u_macro
            drop/VSS 0.70286 % (at most 3), 4.92 mV at u_tile_cache.u_tag_q1.u_macro
   mutants  27 of 30 caught (17, 21 and 25 survive); 20 of 20 caught in control logic
   coverage 99.172 % of lines, 98.518 % of branches
   figures: setup_slack_ns=0.018119 hold_slack_ns=0.00313 synth_cells=54337 die_area_um2=43745
            cell_area_um2=10303 wire_length_um=5.3301e+05 power_mw=95.335

The three survivors are the base's of ``doc/verification.rst`` section 2, on
the same lines with the same changes. The release run repeats this level
whole from a clean checkout (``runs/release_1_3.rst``).

3.2 Four lanes, ``islander_eis_l4_capability``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The command's verdict and the lines that concern the ECO read:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 168 s
           note: placement: frozen.except allows 45 changes
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  rtl          7 of 7 items passed, 819 s
           note: not a full proof: 433 of 47038 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  gatesim      24 of 24 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 1441 s
   PASS  mutants      2 of 2 items passed, 1458 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS islander_eis_l4_capability: 30 passed; not applicable: antenna, levels, faults, record

   frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes; 0 except names that match no change
            cells_added 84, cells_removed 45, cells_resized 0, cells_moved 0, nets_rerouted 256
   goals    cells_moved 0 (at most 0); cells_removed 45 (45 to 45); cells_added 84 (at most 168)
   equiv    15101 of 15101 registers' next states proved equal to the synthesised netlist
   rtl      14667 of 15100 registers' next states proved equal to the RTL; 0 differences in 64 random runs
   ir       drop/VDD 1.8159 % (at most 3); drop/VSS 1.8246 % (at most 3), at u_core.u_tile_cache.u_tag_q2.u_macro
   mutants  30 of 30 caught; 20 of 20 caught in control logic
   coverage 99.16 % of lines, 98.49 % of branches
   figures: setup_slack_ns=0.023832 hold_slack_ns=0.003245 synth_cells=59281 die_area_um2=45276
            cell_area_um2=11100 wire_length_um=5.863e+05 power_mw=92.216

The ``ir`` figures take the derivative's own feed-point file, with each rail
at its worst phase of the 20 um SoC grid (``runs/ir_2_l4_phase.rst``). The
``rtl`` check proves all but 433 compare points, in the lanes'
interpolation registers, which rest on random runs; the ``equiv`` check
proves the changed layout equal to the patched synthesis in full.

3.3 Project scripts
^^^^^^^^^^^^^^^^^^^

Every project script ran on each ECO level's routed database after the
command, each fault case failing as it must. The base's verdict lines read:

.. code-block:: text

   12_capability clock report: pass
   check-slvt: PASS, SLVT share 9.7 % within 32 %
   check-hold-buffers: PASS, hold buffers 0.98 % of cell area, under 10 %
   idle-power: PASS, idle standard-cell power 10.7 % of full load, at most 15 %
   reset-four-state unknown_start: RESET PASS, exit 0
   reset-four-state dr5_start: RESET PASS, exit 0
   scan-shift: PASS, 14595 flops in 8 chains shift the pattern to scan_out
   soc-feed-points: PASS, signoff/islander_eis_capability.soc_grid.toml matches build/islander_eis_capability/flow/12_capability.def
   hold branches: pass, 25 pairs, 3 SRAM groups and 13 scan hop pairs in build/islander_eis_capability/handoff/hold_branches.rst
   check-abstract slow: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 1.859 ps, 0 not matched
   check-abstract fast: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 1.108 ps, 0 not matched
   cases-check: PASS, 55 cases in tests/cases as generated
   patch-fault: the changed context is refused

The four-lane level's lines are the same but for its figures: SLVT 8.6%,
hold buffers 0.89%, idle 10.1%, 15,098 flops shifted, 14 scan hop pairs, the
view check's pessimistic budgets of 3.949 and 0.977 ps, and 55 cases in
``tests/cases/l4``.

4. Clock against release 1.2
----------------------------

``make clock-compare ECO=capability`` compares each clock sink's arrival in
the ECO level's clock report with release 1.2's, at SS and FF, and fails on
a sink over 1 ps apart, a lost sink or an added one;
``make clock-compare-fault`` shows a register 2 ps late and a lost sink
caught.

.. code-block:: text

   islander_eis_capability
     slow: 14618 sinks, 0 missing, 0 added, largest difference +0.61 ps at u_config_registers.alpha[14]$_SDFFE_PP0P_/CLK (late), 0 over 1.0 ps
     fast: 14618 sinks, 0 missing, 0 added, largest difference +0.34 ps at u_config_registers.alpha[10]$_SDFFE_PP1P_/CLK (late), 0 over 1.0 ps
   clock-compare: PASS, every sink within 1.0 ps

   islander_eis_l4_capability
     slow: 15121 sinks, 0 missing, 0 added, largest difference +0.45 ps at u_core.u_config_registers.cfg_center_x[27]$_DFFE_PP_/CLK (late), 0 over 1.0 ps
     fast: 15121 sinks, 0 missing, 0 added, largest difference +0.21 ps at u_core.u_config_registers.cfg_frame_t0[10]$_DFFE_PP_/CLK (late), 0 over 1.0 ps
   clock-compare: PASS, every sink within 1.0 ps

Both largest differences lie at registers of ``config_registers``, the
unit that the ECO changed. The clock reports of the ECO levels are
``runs/islander_eis_capability/clock_report.rst`` and
``runs/islander_eis_l4_capability/clock_report.rst``; insertion and skew
equal release 1.2's to the tenth of a ps (clk 290.2 ps and 58.1 ps at the
base, 316.8 ps and 60.2 ps at four lanes, at SS).

5. Views
--------

The ECO levels' small views are committed under
``views/islander_eis_capability/`` and ``views/islander_eis_l4_capability/``
and compared by the ``rebuilt`` check. Their LEF and constraints equal
release 1.2's. The Liberty views differ in arcs by at most 0.43 ps (base)
and 0.08 ps (four lanes), and in area by 2.58 and 2.35 um2; the netlist,
extraction and GDS change with the cells (``doc/integration.rst`` section
11).

6. Picture
----------

The base's routed block with the 78 new cells marked
(``make pictures ECO=capability``), as white squares: they sit among the
configuration registers in the north-west, between 36.2 and 54.2 um east
and 115.7 and 129.7 um north of the die's corner.

.. image:: islander_eis_capability/eco_cells.png
   :width: 480

The four-lane block's picture is
``runs/islander_eis_l4_capability/eco_cells.png``.

7. Not checked
--------------

* The ``rtl`` check leaves compare points of the lanes' interpolation
  registers to 64 random runs of 20,000 cycles rather than a proof: 361 of
  45,529 at the base (in the release run) and 433 of 47,038 at four lanes.
  The base's sign-off 3 had 359 such points (``runs/signoff_3.rst``). The
  ``equiv`` check proves the changed layout against the patched synthesis
  in full at both levels.
* The derivative's feed-point file places VDD and VSS at the same offset,
  each at its own worst phase. No single physical grid puts both nets there,
  so the file is a per-rail worst case, not one grid.
* The frozen check does not compare wires: the 220 and 256 rerouted nets are
  judged only through slack, the clock comparison and the routing and DRC
  checks.
