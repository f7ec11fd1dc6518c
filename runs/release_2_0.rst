..
   ---------------------------------------------------------------------------
   release_2_0.rst : release runs of Islander-EIS 2.0, both levels
   ---------------------------------------------------------------------------

Release 2.0: base-layer revision 2 of both levels
=================================================

Release 2.0 is a new base-layer revision of ``islander_eis`` (base, three
lanes) and ``islander_eis_l4`` (four lanes), described in specification
section 14. Its RTL holds ``CAPABILITY`` and the ``ID`` fields, each level
holds spare cell groups and four metal revision tie-cell pairs, and the pins
and outline are release 1.3's. The figures were recorded by
``runs/signoff_6.rst``.

One clean checkout of commit ``49ef6e8`` ran, one whole sign-off at a time:

1. ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release``, which
   synthesized and laid out the base from its committed files, wrote its
   views, ran the sign-off command with the release bars (nothing may be
   open, the figures are compared with ``runs/signoff.csv`` and the committed
   views with those just built), and then every project script on the same
   database (53 minutes, 25 of them in the sign-off command);
2. ``make route views DESIGN=islander_eis_l4 THREADS=8`` beside the base's
   command, which built the derivative's database and views;
3. ``make signoff DESIGN=islander_eis_l4 THREADS=8 SIGNOFF_JOBS=6
   SIGNOFF_ARGS=--release`` once the base's command had ended (53 minutes, 29 of them in the sign-off command).

Figures that touch the fakerams rest on their typical-only views and are
estimates.

1. Verdicts
-----------

Both levels passed every check with the release bars: nothing open, the
committed views equal to those just built, and every recorded figure within
2% of ``runs/signoff.csv`` (its rows came from ``runs/signoff_6.rst``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 545 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 617 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis_l4: 30 passed; not applicable: frozen, antenna, levels, faults

Every project script passed at both levels after the command, among them the
pin comparison with release 1.3's abstract and the spare, revision cell and
front gate checks, each with its fault case seen to fail:

.. code-block:: text

   check-pins: PASS, 579 pins and the outline of 255.15 x 171.45 um as in the reference
   spare-cells: PASS, 42 groups, every logic cell within 24.3 um, spare area 0.47 %
   revision-cells: PASS, metal revision 0, eight cells fixed in pairs side by side
   front-gate rtl: FRONT GATE PASS, exit 0
   idle-power: PASS, idle standard-cell power 11.1 % of full load, at most 15 %

   check-pins: PASS, 579 pins and the outline of 259.578 x 174.42 um as in the reference
   spare-cells: PASS, 41 groups, every logic cell within 24.8 um, spare area 0.42 %
   revision-cells: PASS, metal revision 0, eight cells fixed in pairs side by side
   front-gate rtl: FRONT GATE PASS, exit 0
   idle-power: PASS, idle standard-cell power 10.0 % of full load, at most 15 %

The run wrote the clock reports and pictures under ``runs/`` and
``runs/islander_eis_l4/``, which are committed with this record.

2. Against release 1.3
----------------------

The table below gives each level's release figures against release 1.3's
(``runs/release_1_3.rst``, its ECO levels).

==============================  ===============  ===============  ===============  ===============
figure                          base 1.3         base 2.0         four lanes 1.3   four lanes 2.0
==============================  ===============  ===============  ===============  ===============
ID                              0x45495302       0x45495320       0x45495302       0x45495320
setup slack                     18.1 ps          40.0 ps          23.8 ps          32.1 ps
hold slack                      3.1 ps           1.9 ps           3.2 ps           2.2 ps
cells (command's synthesis)     54,337           53,851           59,281           59,802
die area                        43,745 um2       43,745 um2       45,276 um2       45,276 um2
pins and pin order              release 1.2's    release 1.3's    release 1.2's    release 1.3's
clk insertion at SS             290.2 ps         301.4 ps         316.8 ps         311.1 ps
clk skew at SS                  58.1 ps          46.4 ps          60.2 ps          51.5 ps
IR drop VDD, VSS                2.22%, 0.70%     2.22%, 1.75%     1.82%, 1.82%     1.81%, 1.82%
idle power share                10.7%            11.1%            10.1%            10.0%
SLVT share                      9.7%             8.2%             8.6%             8.5%
hold buffers                    0.98%            0.85%            0.89%            0.91%
spare groups, worst reach       none             42, 24.3 um      none             41, 24.8 um
mutants (general, control)      27/30, 20/20     27/30, 20/20     30/30, 20/20     30/30, 20/20
==============================  ===============  ===============  ===============  ===============

The base's VSS drop is now judged at that rail's own worst phase of the SoC
grid, as the derivative's already was. The clock insertion moved by up to
11 ps at SS, within the 350 ps budget, so a top balanced to release 1.3
takes the new clock reports (``doc/integration.rst`` section 12).

3. Not checked
--------------

The trial of the metal-only stage (``runs/metal_1_trial.rst``) is not part
of the release and left eleven checks out, each with its reason. The ``rtl``
check rests part of each level's lane interpolation on random cycles rather
than a proof. The IR figures leave out the SoC grid's own drop. The pins and
outline were compared with release 1.3's abstracts, not with the SoC's own
views of the slot. ``antenna`` is not applicable, as the kit has no antenna
rules.
