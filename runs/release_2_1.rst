..
   ---------------------------------------------------------------------------
   release_2_1.rst : release runs of Islander-EIS 2.1, both ECO levels
   ---------------------------------------------------------------------------

Release 2.1: metal revision 1 of both levels
============================================

Release 2.1 is metal revision 1 on the base layers of release 2.0, at the
ECO levels ``islander_eis_metal1`` (base, three lanes) and
``islander_eis_l4_metal1`` (four lanes), described in specification section
15 and recorded by ``runs/eco_2_metal_1.rst``. Release 2.0's RTL and the
scripts that build its databases are unchanged; the change is a patch applied
to a copy and a metal-only stage on each released routed DEF.

One clean checkout of commit ``806b4a3`` ran:

1. ``make route views THREADS=8`` and ``make route views
   DESIGN=islander_eis_l4 THREADS=8`` side by side, which rebuilt both
   release 2.0 databases and their views from the frozen scripts (5 minutes);
2. ``signoff run signoff/islander_eis.toml --only rebuilt`` and the same with
   ``signoff/islander_eis_l4.toml``, each with its own ``--out``;
3. ``make signoff ECO=metal1 THREADS=8 SIGNOFF_JOBS=6
   SIGNOFF_ARGS=--release``, which applied the patches, synthesized the
   patched copy, ran the metal-only stage on the base's rebuilt routed DEF,
   wrote the views, ran the sign-off command with the release bars and then
   every project script on the same database (59 minutes, 32
   of them in the sign-off command);
4. the same with ``DESIGN=islander_eis_l4``, started once the base's command
   had given its verdict (59 minutes, 31 of them in the command).

Figures that touch the fakerams rest on their typical-only views and are
estimates.

1. Release 2.0 rebuilt
----------------------

Both release 2.0 databases rebuilt exactly: each ``rebuilt`` check found the
committed LEF, Liberty, constraints and ``views.txt`` (the sizes and checksums
of the GDS, netlist and extraction among them) equal to those just built.
Each ECO level's configuration compares release 2.0's views again, beside its
own.

.. code-block:: text

   signoff 1.6d: islander_eis (block, asap7); logs in build/signoff/rebuilt_base
   PASS  rebuilt      7 of 7 items passed, 1 s
   signoff 1.6d: islander_eis_l4 (block, asap7); logs in build/signoff/rebuilt_l4
   PASS  rebuilt      7 of 7 items passed, 1 s

2. Verdicts
-----------

Both ECO levels passed every check with the release bars: nothing open, the
committed views of the ECO level and of release 2.0 equal to those just
built, and every recorded figure within 2% of ``runs/signoff.csv`` (its rows
came from the recorded runs of ``runs/eco_2_metal_1.rst``).

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  frozen       14 of 14 items passed, 232 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  equiv        6 of 6 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 1736 s
   PASS  mutants      2 of 2 items passed, 1806 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis_metal1: 31 passed; not applicable: antenna, levels, faults

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  frozen       14 of 14 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  slack        36 of 36 items passed, 612 s
   PASS  gatesim      24 of 24 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 1819 s
   PASS  mutants      2 of 2 items passed, 1831 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis_l4_metal1: 31 passed; not applicable: antenna, levels, faults

Every project script passed at both levels after the command, 47 targets at
the base and 42 at four lanes, among them the clock comparison with release 2.0 (every sink
within 1 ps), the held-wiring check of the spliced DEF with its fault
cases, the clock spacing of the new wires, the spare cells with those in use,
the revision cells, the pin comparison with release 1.3's abstracts, the
reset-entry fault case on release 2.0's RTL, the held-writes and ring reset
fault cases, and at the base the bench at five and six lanes with the fault
case of the stager copy's assertion and the spacing fault case. The run
wrote the ECO levels' clock reports and pictures under
``runs/islander_eis_metal1`` and ``runs/islander_eis_l4_metal1``.

3. Against release 2.0
----------------------

The main figures of each ECO level against its release 2.0 level are given
below. Everything that the layout decides equals release 2.0's, because no
cell moved and only the change's nets were routed again.

======================  ================  ================  ================  ================
figure                  ``islander_eis``  ``_metal1``       ``_l4``           ``_l4_metal1``
======================  ================  ================  ================  ================
setup slack             40.0 ps           40.0 ps           32.1 ps           32.1 ps
hold slack              1.94 ps           1.94 ps           2.24 ps           2.27 ps
cell area               10,317.9 um2      10,317.9 um2      11,149.1 um2      11,149.1 um2
die area                43,745 um2        43,745 um2        45,276 um2        45,276 um2
wire length             522,386 um        522,732 um        587,736 um        588,088 um
power, full load        95.51 mW          95.51 mW          92.24 mW          92.24 mW
cells, synthesis        53,851            54,541            59,802            59,501
strip45, per kcycle     2,335             2,335             2,930             2,930
warm, per kcycle        2,902             2,902             3,916             3,916
IR drop, worst rail     2.22%             2.22%             1.82%             1.82%
nets rerouted           (start)           22                (start)           22
======================  ================  ================  ================  ================

The command's cell count comes from its own synthesis of the patched RTL, so
it moves although no cell of the layout does. The hold slack at four lanes
differs from release 2.0's by 0.03 ps, and the worst paths of both levels
are not among the changed ones. The slack of the four gated ports is
given in ``runs/eco_2_metal_1.rst`` section 5.

4. Not checked
--------------

Five and six lanes are in no layout and were run on the RTL only
(``doc/verification.rst`` section 6.2). The metal change needs masks for M1
to M7, because seven rerouted nets lost their M6 and M7 wires. The LEF of
each ECO level holds the same pins, shapes and obstructions as release
2.0's, with the supply pins listed first, so it is not byte-equal to it.
What each check leaves out is in its notes in the run's ``report.json``, as
in release 2.0's runs.
