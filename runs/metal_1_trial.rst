..
   ---------------------------------------------------------------------------
   metal_1_trial.rst : metal revision 1 of the base, a metal-only trial
   ---------------------------------------------------------------------------

Metal 1: a metal-only change on the release 2.0 candidate
=========================================================

Release 2.0 holds spare cell groups and four metal revision tie-cell pairs
(specification section 14), so that a fix after tape-out can be made in
metal alone. This run tried the metal-only ECO stage (``flow/metal_eco.tcl``)
once on the base's release candidate before release. It sets metal revision
1, so that ``ID`` reads 0x45495321. It is a run record, not a release, and
the trial is not a level of the design: ``make signoff`` does not build it.

The trial's files (``eco/metal_trial/``, with its make include and
configuration) left main with release 2.1, whose ECO levels make the same
revision change on both released blocks (``runs/eco_2_metal_1.rst``). The
trial builds from commit ``a2bd530``, the record of release 2.0, with ``make
metal-trial THREADS=4``.

The trial ran as ``make metal-trial THREADS=4`` with its own build folder.
The base that it started from was built from the flow of commit ``61de97f``,
and the trial's files (``eco/metal_trial/``, the stage and
``scripts/def_splice.py``) are those of commit ``bedd61b``, which changes
nothing that the base's layout reads. A rerun of the layout with the last
edits of the stage gave the same DEF, GDS and netlist checksums.

1. Change
---------

``eco/metal_trial/1_rtl.patch`` moves bit 0 of ``revision_cells`` from its
low to its high tie cell, and changes the four ``ID`` expectations of the
testbench's copy to 0x45495321. Make applies it to a copy of ``rtl/`` and
``tb/`` in the build folder, exactly, without fuzz or offset, and
synthesizes the copy as the equivalence reference. ``rewire.tcl`` gives the
layout change as one move, and caps the new wires at M4:

.. code-block:: text

   move u_config_registers.u_revision_cells.u_bit0_low/L u_config_registers.u_revision_cells.u_bit0_high/H

The stage read the base's routed DEF in a session of its own, cleared
dont_touch on the two tie cells alone, moved the net, held the other 62,547
nets as special wires (1,427,715 shapes) and routed the changed net with no
violation. ``scripts/def_splice.py`` put the new wiring into a copy of the
start DEF and found every other line equal to the start. The nets rewired
and their layers are listed below (``12_metal_rewired.txt``).

==============================  ==========================================  ====================
net                             pins after the change                       new wires
==============================  ==========================================  ====================
``u_config_registers._0903_``   ``u_bit0_high/H``, ``_1966_/A``             M1 to M4, V1 to V3
``u_config_registers._0897_``   ``u_bit0_low/L``, no load                   none
==============================  ==========================================  ====================

The low cell keeps the high cell's former net, which has no load. A first
scratch run left it without a net, and the ``frozen`` check counted it as a
removed cell.

2. Sign-off
-----------

``eco/metal_trial/islander_eis_metal_trial.toml`` includes the base's locked
limits and feed points unchanged, names the patched copy's design
description and synthesis, and has a ``[frozen]`` table that starts from the
base's routed DEF and keeps the ports, pins, pin order, outline, placement,
clock tree and base layers, with ``layers`` holding every layer that the
change did not need (V0, V4 to V9, M5 to M9 and Pad). Its goals pin the
change: no cell added, removed, resized or moved, and one net rerouted. The
run ended as follows (25 minutes).

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  slack        36 of 36 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 325 s
   PASS  rtl          7 of 7 items passed, 925 s
   PASS  routing      5 of 5 items passed, 1104 s
   PASS  gatesim      24 of 24 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 1428 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PARTIAL islander_eis_metal_trial (not signed off): 22 passed; not applicable: antenna;
   not run: lock, coverage, mutants, size, power, ir, sdc, rebuilt, levels, faults, record

The 22 checks that passed are frozen, goals, equiv, rtl, bench, gatesim,
design, structure, crossings, placement, macros, grid, routing, drc, lvs,
corners, parasitics, slack, clocks, electrical, constrained and exceptions.
The frozen figures were 0 cells added, removed, resized and moved, and 1 net
rerouted. Setup slack was 39.96 ps and hold slack 1.94 ps, and the bench on
the patched copy read 0x45495321. The ``rtl`` check left 360 of 45,529
compare points to random cycles, as it does on the base. The checks left out
are listed below with the reason.

==========================  ============================================================
check                       reason left out
==========================  ============================================================
lock                        judges the project against its locked files, not the change;
                            the configuration includes the locked limits unchanged
coverage, mutants           grade the bench on the RTL, which the patch changes in one
                            assignment
size                        counts the synthesized cells, not the layout judged
power, ir                   cells, fill and supply wiring are unchanged (``frozen``
                            base layers and ``grid`` pass)
sdc                         the constraints are the base's
rebuilt                     the trial commits no views
levels, faults, record      no hardened block, no fault entry and no recorded figures
antenna                     not applicable: the kit has no antenna rules
==========================  ============================================================

The bench and gate-level runs used the copy of the testbench as it stood when
the run started. Two later edits of the testbench top left its ID checks as
they were, and the patch was made again to apply to the committed top.

The project's own checks of the stage passed and their fault cases failed as
intended: ``metal-held`` (62,547 held nets equal to the start; one wire moved
by a site is named alone), ``metal-rewire-fault`` (a cell that does not exist
stops the stage before any net is held) and ``metal-drc-fault`` (one short
left in the router's report stops the stage).

3. Reaching the spare cells
---------------------------

The trial used no spare cell. The stage reports the nearest spare of each kind
to each rewired cell. Every kind lies in group ``spare_g22``, 19.98 um (the
XOR) to 22.25 um (INVx1) from the revision cells. In two scratch runs outside
the trial, one input of each of the ten spare kinds of that group was joined
to bit 0's net, once with routing up to M7 and once capped at M4. Both routed
all ten with no violation and about 27 um of wire, and left every other net
as in the base. These runs were not signed off.

Held clock wires become special wires in the stage's session and lose their
non-default spacing rule, so a new wire keeps only the LEF's spacing from
them. The ``routing`` check notes the same of every net with a
non-default rule.
