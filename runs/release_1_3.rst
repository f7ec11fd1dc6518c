..
   ---------------------------------------------------------------------------
   release_1_3.rst : release runs of Islander-EIS 1.3, both ECO levels
   ---------------------------------------------------------------------------

Release 1.3: the capability ECO on both released blocks
=======================================================

Release 1.3 is the capability ECO (specification section 14,
``runs/eco_1_capability.rst``) made on both routed blocks of release 1.2: the
ECO levels ``islander_eis_capability`` (base, three lanes) and
``islander_eis_l4_capability`` (four lanes). The frozen RTL of commit
``c58d378`` and the scripts that build release 1.2's databases are unchanged;
the ECO's patch changes a copy of the RTL and bench.

One clean checkout of commit ``b2aafc2`` ran, one after the other:

1. ``make route views THREADS=8`` and ``make route views
   DESIGN=islander_eis_l4 THREADS=8`` side by side, which rebuilt both
   release 1.2 databases and their views from the frozen scripts (4 minutes);
2. ``signoff run signoff/islander_eis.toml --only rebuilt`` and the same with
   ``signoff/islander_eis_l4.toml``, each with its own ``--out``;
3. ``make signoff ECO=capability THREADS=8 SIGNOFF_JOBS=6
   SIGNOFF_ARGS=--release``, which applied the patch, synthesized the patched
   copy, ran the ECO stage on the base's rebuilt database, wrote the views,
   ran the sign-off command with the release bars (nothing may be open, the
   figures are compared with ``runs/signoff.csv`` and the committed views
   with the ones just built), and then every project script on the same
   database (51 minutes);
4. the same with ``DESIGN=islander_eis_l4`` once the base's command had ended
   (52 minutes).

Figures that touch the fakerams rest on their typical-only views and are
estimates. The run wrote the ECO levels' clock reports under ``runs/``, which
differ from those committed before only in the commit that they name, and
pictures equal to those committed.

1. Release 1.2 rebuilt
----------------------

Both release 1.2 databases rebuilt exactly: each ``rebuilt`` check found the
committed LEF, Liberty, constraints and ``views.txt`` (the sizes and
checksums of the GDS, netlist and extraction among them) equal to those just
built.

.. code-block:: text

   signoff 1.6d: islander_eis (block, asap7); logs in build/signoff/rebuilt_base
   PASS  rebuilt      7 of 7 items passed, 1 s
   signoff 1.6d: islander_eis_l4 (block, asap7); logs in build/signoff/rebuilt_l4
   PASS  rebuilt      7 of 7 items passed, 1 s

   rebuilt views/views.txt equals build/views/views.txt
   rebuilt views/islander_eis_l4/views.txt equals build/islander_eis_l4/views/views.txt

Each run passes only the one check that it was asked for, and the command
calls it SIGNOFF PARTIAL for that reason.

2. Verdicts
-----------

2.1 Base, ``islander_eis_capability``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   eco: 78 cone cells added, 0 repair cells added, 32 cells removed
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 190 s
           note: placement: frozen.except allows 32 changes
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  slack        36 of 36 items passed, 355 s
   PASS  bench        16 of 16 items passed, 914 s
   PASS  rtl          7 of 7 items passed, 1231 s
   PASS  gatesim      24 of 24 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1560 s
   PASS  ir           2 of 2 items passed, 1598 s
   PASS  mutants      2 of 2 items passed, 1643 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis_capability: 31 passed; not applicable: antenna, levels, faults

   record setup_slack_ns 0.018119, recorded as 0.018119 (within 0.0189)
   record hold_slack_ns 0.00313, recorded as 0.00313 (within 0.0189)
   ir drop/VDD 2.2207 % (at most 3), 15.5 mV at u_tile_cache.u_tag_q2.u_macro (100.957, 163.488)
   ir drop/VSS 0.70286 % (at most 3), 4.92 mV at u_tile_cache.u_tag_q1.u_macro (87.447, 163.488)
   clock-compare: PASS, every sink within 1.0 ps (largest +0.61 ps at SS, +0.34 ps at FF)

Every project script then passed on the same database, and each fault case
failed as it must:

.. code-block:: text

   12_capability clock report: pass
   clock-compare: PASS, every sink within 1.0 ps
   check-slvt: PASS, SLVT share 9.7 % within 32 %
   check-hold-buffers: PASS, hold buffers 0.98 % of cell area, under 10 %
   idle-power: PASS, idle standard-cell power 10.7 % of full load, at most 15 %
   scan-shift: PASS, 14595 flops in 8 chains shift the pattern to scan_out
   soc-feed-points: PASS, signoff/islander_eis_capability.soc_grid.toml matches build/islander_eis_capability/flow/12_capability.def
   hold branches: pass, 25 pairs, 3 SRAM groups and 13 scan hop pairs in build/islander_eis_capability/handoff/hold_branches.rst
   check-abstract slow: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 1.859 ps, 0 not matched
   check-abstract fast: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 1.108 ps, 0 not matched
   hold-census: 1328 hold buffers and 14596 scan hops in build/islander_eis_capability/census/12_capability/census.rst
   cases-check: PASS, 55 cases in tests/cases as generated
   patch-fault: the changed context is refused

2.2 Four lanes, ``islander_eis_l4_capability``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   eco: 84 cone cells added, 0 repair cells added, 45 cells removed
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 232 s
           note: placement: frozen.except allows 45 changes
   PASS  slack        36 of 36 items passed, 448 s
   PASS  equiv        6 of 6 items passed, 453 s
   PASS  bench        16 of 16 items passed, 946 s
   PASS  rtl          7 of 7 items passed, 957 s
   PASS  ir           2 of 2 items passed, 1403 s
   PASS  gatesim      24 of 24 items passed, 1414 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  mutants      2 of 2 items passed, 1668 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis_l4_capability: 31 passed; not applicable: antenna, levels, faults

   record setup_slack_ns 0.023832, recorded as 0.023832 (within 0.0189)
   record hold_slack_ns 0.003245, recorded as 0.003245 (within 0.0189)
   ir drop/VDD 1.8159 % (at most 3), 12.7 mV at u_core.u_tile_cache.u_tag_q2.u_macro (105.385, 166.464)
   ir drop/VSS 1.8246 % (at most 3), 12.8 mV at u_core.u_tile_cache.u_tag_q2.u_macro (105.385, 166.464)
   mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   goals cells_moved 0 (at most 0); cells_removed 45 (45 to 45); cells_added 84 (at most 168)

Every project script then passed on the same database, and each fault case
failed as it must:

.. code-block:: text

   12_capability clock report: pass
     slow: 15121 sinks, 0 missing, 0 added, largest difference +0.45 ps at u_core.u_config_registers.cfg_center_x[27]$_DFFE_PP_/CLK (late), 0 over 1.0 ps
     fast: 15121 sinks, 0 missing, 0 added, largest difference +0.21 ps at u_core.u_config_registers.cfg_frame_t0[10]$_DFFE_PP_/CLK (late), 0 over 1.0 ps
   clock-compare: PASS, every sink within 1.0 ps
   check-slvt: PASS, SLVT share 8.6 % within 32 %
   check-hold-buffers: PASS, hold buffers 0.89 % of cell area, under 10 %
   idle-power: PASS, idle standard-cell power 10.1 % of full load, at most 15 %
   scan-shift: PASS, 15098 flops in 8 chains shift the pattern to scan_out
   soc-feed-points: PASS, signoff/islander_eis_l4_capability.soc_grid.toml matches build/islander_eis_l4_capability/flow/12_capability.def
   hold branches: pass, 25 pairs, 3 SRAM groups and 14 scan hop pairs in build/islander_eis_l4_capability/handoff/hold_branches.rst
   check-abstract slow: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 3.949 ps, 0 not matched
   check-abstract fast: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 0.977 ps, 0 not matched
   hold-census: 1302 hold buffers and 15099 scan hops in build/islander_eis_l4_capability/census/12_capability/census.rst
   cases-check: PASS, 55 cases in tests/cases/l4 as generated
   patch-fault: the changed context is refused

3. Against release 1.2
----------------------

Each ECO level's figures against those of its released block
(``runs/release_1_2.rst``):

============================  ================  ================  ================  ================
figure                        base 1.2          base ECO          four lanes 1.2    four-lane ECO
============================  ================  ================  ================  ================
setup slack, worst            17.7 ps           18.1 ps           23.8 ps           23.8 ps
hold slack, worst             3.1 ps            3.1 ps            3.2 ps            3.2 ps
die area                      43,745 um2        43,745 um2        45,276 um2        45,276 um2
standard-cell area            10,300.1 um2      10,302.7 um2      11,098.1 um2      11,100.4 um2
cells, command's synthesis    53,902            54,337            59,526            59,281
wire length                   532,795 um        533,007 um        585,984 um        586,296 um
power                         95.334 mW         95.335 mW         92.216 mW         92.216 mW
IR drop VDD / VSS             2.22% / 0.70%     2.22% / 0.70%     0.79% / 1.20%     1.82% / 1.82%
clk insertion / skew, SS      290.2 / 58.1 ps   290.2 / 58.1 ps   316.8 / 60.2 ps   316.8 / 60.2 ps
hold buffers                  1,328             1,328             1,302             1,302
SLVT share                    9.7%              9.7%              8.6%              8.6%
idle standard-cell power      10.7%             10.7%             10.1%             10.1%
mutants, general / control    27/30, 20/20      27/30, 20/20      27/30, 18/20      30/30, 20/20
============================  ================  ================  ================  ================

The base columns are ``islander_eis`` (release 1.2) and
``islander_eis_capability``, the four-lane ones ``islander_eis_l4`` and
``islander_eis_l4_capability``.

The ECO moved the base's worst setup slack by 0.4 ps, through wires of
neighbouring nets that the incremental route moved (220 nets rerouted), and
the four-lane level's IR figures by the move to each rail's worst phase of
the SoC grid (``runs/ir_2_l4_phase.rst``), not by the ECO. The sign-off
command's own synthesis of the patched copy gives 435 more cells at the base
and 245 fewer at four lanes than that of the frozen RTL; the layout keeps
release 1.2's cells but for those listed in ``runs/eco_1_capability.rst``.
The four-lane level's mutant figures at release 1.2 predate the tests added
for its five survivors (``doc/verification.rst`` section 4).

4. Not checked
--------------

* The ``rtl`` check leaves compare points of the lanes' interpolation
  registers to 64 random runs of 20,000 cycles rather than a proof (361 of
  45,529 at the base, 433 of 47,038 at four lanes). The ``equiv`` check proves each
  changed layout against its patched synthesis in full.
* The frozen check does not compare wires. The rerouted nets are judged
  through slack, the clock comparison with release 1.2 and the routing and
  DRC checks.
* The four-lane level's feed-point file puts each rail at its own worst
  phase, which no single physical grid does at once.
* The deck ran on 94 of the die's 468 windows, as the command draws them.
  LVS on ASAP7 traces metal and vias to the cell pins and extracts no device.
* The IR figures leave out the SoC grid's own drop, and the fakerams are
  estimates of real memories.
