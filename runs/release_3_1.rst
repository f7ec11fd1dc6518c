..
   ---------------------------------------------------------------------------
   release_3_1.rst : release run of Islander-EIS 3.1
   ---------------------------------------------------------------------------

Release 3.1: abort at the last write response
=============================================

Release 3.1 is metal revision 2 of ``islander_eis`` and ``islander_eis_l4``
and metal revision 1 of the grade ``islander_eis_1200``, built as the ECO
levels ``islander_eis_metal2``, ``islander_eis_l4_metal2`` and
``islander_eis_1200_metal1`` (specification section 17,
``runs/eco_3_abort_race.rst``). Releases 2.0, 2.1 and 3.0 keep their RTL,
scripts and configurations, and their databases are the starts of the new
levels.

One clean clone ran the steps below.

1. At commit ``15fff5c``: ``make route views THREADS=8`` with ``ECO=metal2``
   at ``islander_eis`` and with ``DESIGN=islander_eis_1200 ECO=metal1`` side
   by side, then with ``DESIGN=islander_eis_l4 ECO=metal2``. These rebuilt
   release 2.0's two databases and the grade of release 3.0 from their
   scripts, release 2.1's metal-only stage on release 2.0's DEFs, and the
   metal-only stage of release 3.1 on each start (16 minutes).
2. The clone was then checked out at commit ``7de98ef``, which adds only the
   recorded figures in ``runs/signoff.csv`` and the documents, so no stage's
   inputs changed and nothing was built again.
3. ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` at the
   three ECO levels, one sign-off command at a time. Each level's command
   started once the command before had given its verdict, beside that
   level's project scripts (1 hour and 51 minutes in all). Every project
   script passed: 48 at ``islander_eis_metal2``, 43 at
   ``islander_eis_l4_metal2`` and 44 at ``islander_eis_1200_metal1``.

CI ran on commit ``7de98ef`` from a clean clone with an empty ``HOME`` beside
the release run and passed in 1,627 seconds. Figures that touch the fakerams
rest on their typical-only views and are estimates.

1. Released levels rebuilt
--------------------------

Each ECO level's ``rebuilt`` check compares its own committed views and
those of every level that it starts from with the views just built. All
were equal: release 2.0's base and derivative, release 2.1's two ECO levels
and release 3.0's grade.

.. code-block:: text

   islander_eis_metal2       PASS  rebuilt      21 of 21 items passed, 3 s
   islander_eis_l4_metal2    PASS  rebuilt      21 of 21 items passed, 4 s
   islander_eis_1200_metal1  PASS  rebuilt      14 of 14 items passed, 2 s

2. Verdicts
-----------

Every level passed every check with the release bars, with nothing open,
every recorded figure within 2% of ``runs/signoff.csv``, the ``[frozen]``
table held against the start's DEF and the goals of no cell added, removed,
resized or moved and the predicted count of rerouted nets met.

.. code-block:: text

   islander_eis_metal2
   PASS  frozen       14 of 14 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  slack        36 of 36 items passed, 389 s
   PASS  rtl          7 of 7 items passed, 966 s
   PASS  bench        16 of 16 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1508 s
   PASS  gatesim      24 of 24 items passed, 1640 s
   PASS  drc          3 of 3 items passed, 1821 s
   PASS  mutants      2 of 2 items passed, 1884 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis_metal2: 31 passed; not applicable: antenna, levels, faults

   islander_eis_l4_metal2
   SIGNOFF PASS islander_eis_l4_metal2: 31 passed; not applicable: antenna, levels, faults

   islander_eis_1200_metal1
   PASS  frozen       14 of 14 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  slack        36 of 36 items passed, 327 s
   PASS  bench        16 of 16 items passed, 943 s
   PASS  gatesim      24 of 24 items passed, 1361 s
   PASS  drc          3 of 3 items passed, 1565 s
   PASS  mutants      2 of 2 items passed, 1595 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis_1200_metal1: 31 passed; not applicable: antenna, levels, faults

The size check of ``islander_eis_metal2`` now holds the base to its 100,000
cells (a size ratio of 1.0 in its limits) and counted 54,206.

3. Figures against the start levels
-----------------------------------

The table compares each ECO level's release run with that of the block that
it replaces (``runs/release_2_1.rst`` and ``runs/release_3_0.rst``).

The start level's figure is given in parentheses.

======================  =======================  ==========================  ============================
figure                  ``islander_eis_metal2``  ``islander_eis_l4_metal2``  ``islander_eis_1200_metal1``
======================  =======================  ==========================  ============================
setup slack, SS         39.9 ps (40.0)           32.1 ps (32.1)              26.1 ps (26.1)
hold slack, SS and FF   1.9 ps (1.9)             2.3 ps (2.3)                3.3 ps (3.3)
cells, command's count  54,206 (54,541)          59,623 (59,501)             55,254 (55,418)
power at TT             95.51 mW (95.51)         92.24 mW (92.24)            106.86 mW (106.86)
IR drop, VDD and VSS    2.22%, 1.75% (same)      1.81%, 1.82% (same)         2.46%, 1.94% (same)
strip45, per kcycle     2,335 (2,335)            2,930 (2,930)               2,339 (2,339)
warm, per kcycle        2,902 (2,902)            3,916 (3,916)               2,902 (2,902)
mutants                 27 of 30, 20 of 20       30 of 30, 20 of 20          29 of 30, 20 of 20
nets rerouted           7                        7                           6
router and DRC errors   0 and 0                  0 and 0                     0 and 0
======================  =======================  ==========================  ============================

The rerouted ``aborting`` net moves ``rd_axi_rready``'s clock-to-output arc
(``runs/eco_3_abort_race.rst`` section 3). No other figure of the table
moves, and every clock sink arrives within 1 ps of the start's at SS and FF
(``make clock-compare``). The clock reports and pictures of the three levels
are in ``runs/islander_eis_metal2``, ``runs/islander_eis_l4_metal2`` and
``runs/islander_eis_1200_metal1``.

4. Not checked
--------------

* The abort race runs on one 12 x 1 pass with manual roll, and the phase of
  ``ring_clk`` against ``clk`` is held at one value a level. It was not run
  on the routed netlists by itself, only within the sign-off command's
  netlist runs of the whole bench.
* The surviving mutants of the start levels survive again (17, 21 and 25 at
  the base, 12 at the grade), with their reasons in ``doc/verification.rst``.
* The base's ECO level in CI is now metal revision 2, whose CI targets leave
  out the five- and six-lane bench and the stager copy's fault case; the
  release run ran both.
* The limits of releases 2.1 and 3.0 stand (``README.rst`` section 3).
