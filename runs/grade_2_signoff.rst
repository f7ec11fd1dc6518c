..
   ---------------------------------------------------------------------------
   grade_2_signoff.rst : whole recorded sign-off of the 1.2 GHz grade
   ---------------------------------------------------------------------------

Grade 2: whole sign-off at 833 ps
=================================

This run signed off the grade's first layout (``runs/grade_1_placement.rst``)
as a whole: ``make signoff DESIGN=islander_eis_1200 THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` in the working tree at commit ``76b6778``, whose
grade sources equal those of ``da23a85``. Make found the routed database and
views up to date, so the command read the same layout as the first record,
and the project's scripts then ran on it. The command took 29 minutes.
Figures that touch the fakerams rest on their typical-only views and are
estimates.

1. Verdict
----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 486 s
   PASS  ir           2 of 2 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 1650 s
   PASS  mutants      2 of 2 items passed, 1713 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS islander_eis_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 20 recorded figures are the grade's rows of ``runs/signoff.csv``, which
the release run compares with its own.

2. Figures
----------

The sign-off command's figures and those of the project's scripts are given
below.

==================================  =================  ===========================================
figure                              limit              measured
==================================  =================  ===========================================
setup slack, func                   at least 0         26.1 ps at SS, coordinate generator's
                                                       multiplier
hold slack                          at least 0         24.4 ps at SS, 3.6 ps at FF (func), 3.3 ps
                                                       at FF (shift)
port skew at port registers, SS     at most 41.7 ps    17.8 ps (clk, 654 registers)
clock slew                          at most 60 ps      31.7 ps at TT
cells                               at most 110,000    55,418
die area                            at most 43,750     43,745 um2
sustained rate, 45 degree strip     at least 1,420     2,339 samples per kcycle
static IR drop, 20 um grid          at most 3%         VDD 2.46%, VSS 1.94%
lines and branches covered          at least 90%       99.17% and 98.52%
mutants, general draw               at least 85%       29 of 30
mutants, control logic              at least 70%       19 of 20, and one more proved equivalent
gate-level runs                     all pass           24 of 24, synthesized and routed
power, workload at TT                                  106.9 mW, of which 96.7 mW in the macros
SLVT share of cells                 at most 32%        14.0%
hold buffers                        under 10% of area  0.88%
idle standard-cell power            at most 15%        11.5%
==================================  =================  ===========================================

3. Worst setup paths
--------------------

``make setup-paths DESIGN=islander_eis_1200 SETUP_BEFORE=build/signoff/g1200_slack1``
compares this run with the slack run of the first layout. The two read the
same layout, and the five worst ends are equal in both:

.. code-block:: text

   rank   slack  launch capture  skew  setup     um  start -> end
      1    26.1   266.7   219.6 -47.1   29.3   22.6  u_coordinate_generator.operand_b[3] -> product[32]
      2    26.8   260.1   220.8 -39.3   23.9    8.8  u_coordinate_generator.fetch_1_tile[4] -> fetch_2_offset_x[17]
      3    29.8   266.7   219.9 -46.8   19.1   21.4  u_coordinate_generator.operand_b[3] -> product[28]
      4    30.4   266.7   219.8 -46.9   31.9   22.0  u_coordinate_generator.operand_b[3] -> product[33]
      5    30.4   269.1   225.6 -43.5   29.6   13.4  u_prefetch_stepper.lane_x[0][22] -> u_group_tiles.locate_x_lower[3]

The coordinate generator's multiplier is launched 47 ps after it is
captured, across the front clock gate's branch and the ungated root, as the
plan expected of the roll estimator's multiplier (whose worst end has 31.6
ps). Those 47 ps are the first reserve of the grade's period. The worst path
limits the grade's closing period to about 807 ps (833 ps less 26.1 ps),
with every other path as laid out.

4. Surviving mutants
--------------------

The general draw left mutant 12 (bit 5 of one lock table entry's sequence
number read inverted) and the control draw mutant 95 (the locate stage of
the group tiles loading while stalled). The base's draws did not contain
them. They are treated in ``runs/grade_3_mutants.rst``.
