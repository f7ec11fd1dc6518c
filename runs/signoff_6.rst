..
   ---------------------------------------------------------------------------
   signoff_6.rst : whole sign-offs that recorded release 2.0's figures
   ---------------------------------------------------------------------------

Sign-off 6: the base-layer respin recorded at both levels
=========================================================

Release 2.0 changes the RTL (``CAPABILITY``, the ``ID`` fields, the revision
tie cells) and the layout (spare cell groups, revision cells beside the
register block, pins and outline placed from release 1.3's abstracts), so
both levels were laid out anew and their figures recorded before the release
runs. Each level ran ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` in a clean clone of its commit, which built it from
synthesis: the base at commit ``73b0f58`` (55 minutes, 28 of them in the
sign-off command), the derivative at commit ``811ec1b``, whose layout inputs
equal ``73b0f58``'s, once the base's command had ended (38 minutes in the
command and the flow).

1. Verdicts
-----------

The command passed every check at both levels, the rebuilt views included,
and wrote the rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  drc          3 of 3 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1677 s
   SIGNOFF PASS islander_eis: 29 passed; not applicable: frozen, antenna, levels, faults, record

   SIGNOFF PASS islander_eis_l4: 29 passed; not applicable: frozen, antenna, levels, faults, record

At the base, four project scripts failed on the recorded database. The hold
report across clock branches stopped on the spare flops, which have no clock
branch (``hold-branches`` and its fault case, and ``clock-document``, which
reads its section), and the unit picture counted the 462 spare cells as
cells of no known unit, against at most 20 (``pictures``):

.. code-block:: text

   Error: hold_branches.tcl, 97 hold branches: register spare_g0_dffhqnx1 has no clock branch
   unit-picture: FAIL, 470 cells of no known unit, at most 20 allowed

The hold report now passes over the tied-off spare flops by the spare prefix
(commit ``61de97f``), and the picture draws the spares as a class of their
own (commit ``901926f``). Neither change touches the layout. The four
targets were run again in the base's clone at commit ``901926f`` on the same
database and passed:

.. code-block:: text

   hold branches: pass, 25 pairs, 3 SRAM groups and 13 scan hop pairs in build/handoff/hold_branches.rst
   clock_document: runs/clock_report.rst written, verdict pass

The derivative's run already had the hold report's fix. Every other project
script passed at the base, the spare, revision, pin and front gate checks
and their fault cases included.

2. Figures
----------

The recorded figures of both levels against release 1.3's are given below.
Release 1.3's come from ``runs/release_1_3.rst`` (its ECO levels).

==============================  ===============  ===============  ===============  ===============
figure                          base 1.3         base 2.0         four lanes 1.3   four lanes 2.0
==============================  ===============  ===============  ===============  ===============
setup slack                     18.1 ps          40.0 ps          23.8 ps          32.1 ps
hold slack                      3.1 ps           1.9 ps           3.2 ps           2.2 ps
cells (command's synthesis)     54,337           53,851           59,281           59,802
standard-cell area              10,303 um2       10,318 um2       11,100 um2       11,149 um2
wire length                     533,007 um       522,386 um       586,296 um       587,740 um
power, workload at TT           95.3 mW          95.5 mW          92.2 mW          92.2 mW
IR drop VDD, VSS                2.22%, 0.70%     2.22%, 1.75%     1.82%, 1.82%     1.81%, 1.82%
clk insertion at SS             290.2 ps         301.4 ps         316.8 ps         311.1 ps
clk skew at SS                  58.1 ps          46.4 ps          60.2 ps          51.5 ps
SLVT share                      9.7%             8.2%             8.6%             8.5%
hold buffers                    0.98%            0.85%            0.89%            0.91%
spare groups, worst reach       none             42, 24.3 um      none             41, 24.8 um
==============================  ===============  ===============  ===============  ===============

The base's VSS drop rose from 0.70% to 1.75% because release 2.0 judges
both rails at their own worst phase of the SoC grid (``scripts/power.mk``),
where release 1.3 judged the base's VSS at the phase of VDD's worst. The
spare cells take 0.47% and 0.42% of the standard-cell area, and the cells of
the respin's layout moved the critical paths: setup slack rose at both
levels, and hold slack at FF fell by about 1 ps, still positive. Figures that
touch the fakerams rest on their typical-only views and are estimates.

3. Not checked
--------------

The derivative's project scripts ran in its clone on the recorded database:
SLVT 8.5%, hold buffers 0.91%, idle standard-cell power 10.0% of full load
(2.08 of 20.83 mW at TT), and the rest as listed in the release record.
``antenna`` is not applicable, as the kit has no antenna rules.
