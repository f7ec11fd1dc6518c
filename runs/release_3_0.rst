..
   ---------------------------------------------------------------------------
   release_3_0.rst : release run of Islander-EIS 3.0, the 1.2 GHz grade
   ---------------------------------------------------------------------------

Release 3.0: the 1.2 GHz speed grade
====================================

Release 3.0 is the speed grade ``islander_eis_1200`` of the base block at
833 ps (specification section 16), laid out anew in the base's outline and
pins from a copy of the RTL that takes release 2.1's patches and the grade's
own (``grade_1200/``). The levels of release 2.1 keep their RTL, scripts and
configurations.

One clean checkout of commit ``be39b59`` ran:

1. ``make route views THREADS=8`` at ``islander_eis``, ``islander_eis_l4``
   and ``islander_eis_1200`` side by side, which rebuilt release 2.0's two
   databases from their frozen scripts and laid out the grade from its
   patched copy (5 minutes);
2. ``make route views ECO=metal1`` at both release 2.1 levels side by side,
   which rebuilt their metal-only stage on release 2.0's routed DEFs
   (2 minutes);
3. ``signoff run signoff/LEVEL.toml --only rebuilt`` at ``islander_eis``,
   ``islander_eis_l4``, ``islander_eis_metal1`` and
   ``islander_eis_l4_metal1``, each with its own ``--out``;
4. ``make signoff DESIGN=islander_eis_1200 THREADS=8 SIGNOFF_JOBS=6
   SIGNOFF_ARGS=--release``, which ran the sign-off command with the release
   bars and then every project script on the same database
   (43 minutes, 24 of them in the command). Its 38 project scripts all
   passed.

CI ran on the same commit from a clean clone with an empty ``HOME`` beside
the release run and passed in 1,183 seconds. Figures that touch the fakerams
rest on their typical-only views and are estimates.

1. Released levels rebuilt
--------------------------

Release 2.0's databases and release 2.1's ECO levels rebuilt exactly. Each
``rebuilt`` check found the committed LEF, Liberty, constraints and
``views.txt`` (with the sizes and checksums of the GDS, netlist and
extraction) equal to those just built, and each ECO level's configuration
compares release 2.0's views again beside its own (SG-1).

.. code-block:: text

   rebuilt islander_eis: PASS  rebuilt      7 of 7 items passed, 1 s
   rebuilt islander_eis_l4: PASS  rebuilt      7 of 7 items passed, 1 s
   rebuilt islander_eis_metal1: PASS  rebuilt      14 of 14 items passed, 1 s
   rebuilt islander_eis_l4_metal1: PASS  rebuilt      14 of 14 items passed, 1 s

2. Verdict
----------

The grade passed every check with the release bars: nothing open, the
committed views equal to those just built, and every recorded figure within
2% of ``runs/signoff.csv`` (its rows came from the recorded run of
``runs/grade_2_signoff.rst``). The figures equal the recorded run's: setup
26.1 ps, hold 3.3 ps, IR 2.46% on VDD, 55,418 cells and 2,339 samples per
kcycle on the 45 degree strip. The mutants check left mutant 12 as before
(``runs/grade_3_mutants.rst``) and caught 29 of 30 and 20 of 20.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        16 of 16 items passed, 325 s
   PASS  slack        36 of 36 items passed, 486 s
   PASS  gatesim      24 of 24 items passed, 1190 s
   PASS  ir           2 of 2 items passed, 1286 s
   PASS  drc          3 of 3 items passed, 1393 s
   PASS  mutants      2 of 2 items passed, 1443 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS islander_eis_1200: 30 passed; not applicable: frozen, antenna, levels, faults

3. The grade against release 2.1's base
---------------------------------------

The table compares the grade's release run with the base's ECO level of
release 2.1 (``runs/release_2_1.rst``). Rates are samples a cycle on the
45 degree strip (workload) and in the warm run, and in Gsample/s at each
level's clock.

===============================  ==========================  ==========================
figure                           ``islander_eis_metal1``     ``islander_eis_1200``
===============================  ==========================  ==========================
clk period                       943 ps (1.06 GHz)           833 ps (1.20 GHz)
setup slack, SS                  40.0 ps                     26.1 ps
hold slack, SS and FF            1.9 ps                      3.3 ps
smallest port setup slack, SS    51.2 ps, ``rd_axi_rvalid``  38.9 ps, ``rd_axi_rvalid``
smallest port hold slack, SS     27.5 ps, ``wr_axi_bvalid``  36.0 ps, ``wr_axi_bvalid``
smallest port hold slack, FF     11.3 ps, ``scan_in[5]``     13.3 ps, ``scan_in[7]``
SLVT share of cells              8.2%                        14.0%
clk insertion, SS                301.4 ps                    308.5 ps
clk skew, SS                     46.4 ps                     60.3 ps
hold buffers                     0.85% (1,185)               0.88% (1,273)
idle standard-cell power         11.1%                       11.5%
IR drop, 20 um grid              VDD 2.22%, VSS 1.75%        VDD 2.46%, VSS 1.94%
IR drop, 25 um grid              not run                     VDD 2.92%, VSS 2.40%
cells, sign-off command's count  54,541                      55,418
die                              43,745 um2                  43,745 um2
strip45 rate                     2.335 a cycle, 2.48 GS/s    2.339 a cycle, 2.81 GS/s
warm rate                        2.902 a cycle, 3.08 GS/s    2.902 a cycle, 3.48 GS/s
mutants, general and control     27 of 30, 20 of 20          29 of 30, 20 of 20
===============================  ==========================  ==========================

The grade's port figures are read from the sign-off command's SS and FF
tables of the ``rst_n``, ``ring_rst_n`` and ring ports aside, whose budgets
do not scale. The grade's worst setup path is the coordinate generator's
multiplier, launched 47 ps after its capture across the front gate's branch
and the ungated root (``runs/grade_2_signoff.rst``), and its worst hold is a
shift-mode path from the ring node's packet into the register index at FF.
The 25 um figure is the run of ``make ir-wide-grid DESIGN=islander_eis_1200``
on the working tree's layout, which the release rebuilt with the same
``views.txt``. The mutant figures of the grade are those of the bench with
the two added passes (``runs/grade_3_mutants.rst``).

4. Not checked
--------------

* Mutant 12 of the grade's general draw (a lock table entry's sequence bit)
  still survives. Its effect at three lanes was reasoned to be a delay at
  most, and was not shown by a simulation.
* The reset-entry check at the grade catches an ungated ``wr_axi_wvalid``
  or ``wr_axi_awvalid``, and not an ungated ``rd_axi_rready`` or
  ``rd_axi_arvalid``, since the clk_reset run's reset meets no read transfer
  at the third edge.
* The IR figures leave out the SoC grid's own drop and the V7 arrays, and
  the 25 um grid was run at each rail's worst phase only.
* Five and six lanes, the four-lane grade and the grade's ECO levels do not
  exist; the grade was signed off at 833 ps only, and its closing period
  below that was not searched.
