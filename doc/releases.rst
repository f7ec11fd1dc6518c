.. ===========================================================================
.. releases.rst : release log of Islander-EIS
.. ===========================================================================

=========================
Islander-EIS release log
=========================

A release of Islander-EIS is the routed block that one ``make signoff`` run with
the sign-off command's release bars built from a clean checkout. Each release
is named here by two commits: the commit that the release run built, and the
commit that adds the run's record to ``runs/``. The two differ only in
``runs/``, ``doc/`` and the README files, which the build does not read, so
either one rebuilds the same block. Git tags may exist in a working copy, but
nothing in the repository depends on them.

The RTL was frozen at commit ``c58d378`` (2026-12-21), and releases 1.0 to
1.3 are built from that RTL. Release 1.3 changed each released block by an
ECO: a patch that make applied to a copy of the RTL, and a layout stage on
the released block's routed database. Release 2.0 is a new base-layer
revision, whose RTL holds that change and which is laid out anew. Release
2.1 is metal revision 1 on release 2.0's base layers, made in metal alone on
its routed databases, with its RTL change as a patch applied to a copy, so
that make still rebuilds release 2.0 from its frozen RTL and scripts.
Release 3.0 adds a third level, the 1.2 GHz speed grade, laid out anew from
a copy that takes release 2.1's patches and its own, so that every earlier
level still builds from the same checkout.
Release 3.1 is a metal revision of every delivered level, made in metal
alone on the routed databases of releases 2.1 and 3.0, with its change as a
patch after theirs, so that those releases still build from the same
checkout.

A release that main no longer builds is built from its commit: check out the
commit named in the table and run the release run's commands given in its
run record. For release 1.3 that is ``git checkout b2aafc2``, then ``make
route views`` at both levels and ``make signoff ECO=capability`` (with and
without ``DESIGN=islander_eis_l4``), as ``runs/release_1_3.rst`` gives them.

1 Releases
==========

The table lists every release, newest first.

=======  ===========  ============  ==========================  ==========
release  built        record        run record                  date
=======  ===========  ============  ==========================  ==========
3.1      ``7de98ef``  see below     ``runs/release_3_1.rst``    2026-12-23
3.0      ``be39b59``  ``a814d1e``   ``runs/release_3_0.rst``    2026-12-23
2.1      ``806b4a3``  ``2a4834e``   ``runs/release_2_1.rst``    2026-12-23
2.0      ``49ef6e8``  ``a2bd530``   ``runs/release_2_0.rst``    2026-12-22
1.3      ``b2aafc2``  ``f69d41e``   ``runs/release_1_3.rst``    2026-12-22
1.2      ``2592902``  ``e591c4f``   ``runs/release_1_2.rst``    2026-12-22
1.1      ``6978294``  ``c7feed3``   ``runs/release_1_1.rst``    2026-12-22
1.0      ``3eb2c51``  ``3130030``   ``runs/release_1_0.rst``    2026-12-21
=======  ===========  ============  ==========================  ==========

The record commit of the newest release is the commit that adds its run
record, which ``git log --diff-filter=A -- runs/release_3_1.rst`` names. It
is written into this table by the next release.

2 Changes
=========

2.1 Release 3.1
---------------

Metal revision 2 of ``islander_eis`` and ``islander_eis_l4`` (``ID``
0x45495322) and metal revision 1 of the grade (``ID`` 0x45495331), built as
the ECO levels ``islander_eis_metal2``, ``islander_eis_l4_metal2`` and
``islander_eis_1200_metal1`` (specification section 17). An ABORT accepted
at the edge that takes a pass's last write response left the packer's
completion flag set behind its closed clock gate, and the next pass ended
with DONE without a read or a write. The flag now takes its next state ANDed
with the complement of ``aborting``, through two spare gates at each level.
The ``abort`` run sweeps the race over 21 spacings and runs the pass again
after each (``doc/design_review.rst`` AR-1). The size check of the base's
limits holds the 100,000 cells that the README gives. Releases 2.1 and 3.0
rebuild equal in the release checkout.

2.2 Release 3.0
---------------

The 1.2 GHz speed grade ``islander_eis_1200`` (specification section 16), a
new base-layer revision laid out anew at 833 ps in the base's outline and
pins, with release 2.1's function and ``ID`` 0x45495330. Its RTL and bench
are release 2.1's patched copy with the grade's own patches in
``grade_1200/``, so that ``rtl/`` and ``tb/`` stay as released and release
2.1's levels rebuild unchanged. The read issue decision takes the registered
count of outstanding reads, so that ``rd_axi_rvalid`` and ``rd_axi_arready``
no longer reach it, and a read beat frees its slot one cycle later. The
grade's bench checks that latency, and two passes added to its stress run
catch one of the two mutants that its first draw left. The first layout met
every bar of sign-off with the base's layout settings
(``runs/grade_1_placement.rst``, ``runs/grade_2_signoff.rst``), and a 25 um
SoC grid keeps both rails within 3% (``doc/design_review.rst`` SG-1 to
SG-5). The levels of release 2.1 are unchanged and rebuild equal in the
release checkout.

2.3 Release 2.1
---------------

Metal revision 1 on the base layers of release 2.0, at both levels
(specification section 15). ``rd_axi_rready``, ``rd_axi_arvalid``,
``wr_axi_awvalid`` and ``wr_axi_wvalid`` are gated by the clk domain's reset,
so that no port takes a transfer once the domain is in reset, and ``ID``
reads 0x45495321. The change is made by the metal-only stage with spare
gates on each released routed DEF, with no cell added, removed, resized or
moved, and the released blocks are the ECO levels ``islander_eis_metal1`` and
``islander_eis_l4_metal1`` (``runs/eco_2_metal_1.rst``). The RTL and bench
patch in ``eco/metal_1/`` also carries a fix of the lane range at five and
six lanes, in no layout. Pins, pin order, outline, clock insertion and the
abstract's content are those of release 2.0, while the GDS, Liberty, netlist
and extraction are new (``doc/integration.rst`` section 13). The documents
state the reset entry per domain, the lane range and the frame limits
(``doc/design_review.rst`` FR-1 to FR-3, MR-1 to MR-7 and R9-1). The metal
trial's files left main and build from commit ``a2bd530``.

2.4 Release 2.0
---------------

A new base-layer revision of both levels (specification section 14). The
read-only register ``CAPABILITY`` and the ``ID`` fields are in the RTL, and
``ID`` reads 0x45495320 (base-layer revision 2, metal revision 0). Each
level holds spare cell groups, spread over the standard-cell area, and four
metal revision tie-cell pairs beside the register block, so that a fix can
be made in metal alone and software can read it. The flow's settings stand
by stage in each level's setup, floorplan, clock and ECO files, and the flow
gains a spare cell stage and a metal-only ECO stage, tried once on the base
(``runs/metal_1_trial.rst``). Pins, pin order and outline are those of
release 1.3 at each level. Every view is new, and the clock insertion moved
within its budget (``doc/integration.rst`` section 12). The front clock gate
has a bench of its own, and the cases added for the four-lane survivors
assert that they reach their conditions (``doc/design_review.rst`` R8-1 to
R8-5 and RS-1 to RS-5). The ECO levels of release 1.3 left main.

2.5 Release 1.3
---------------

A functional ECO on both released blocks of release 1.2. The read-only
register ``CAPABILITY`` at index 23 gives the lane count (3 or 4), and
``ID`` reads 0x45495302, revision 2, so that software can tell the level and
revision of the block that it drives (specification section 14 at commit ``b2aafc2``). The change
is the capability ECO (``eco/capability/``): a patch of the RTL and bench,
applied to a copy, and a layout stage on each routed database of release 1.2
that rebuilds the changed read multiplexer's cones with the released
placement, pins, outline and clock tree kept. The released blocks are the ECO
levels ``islander_eis_capability`` and ``islander_eis_l4_capability``, each
with its own sign-off configuration, ``[frozen]`` table, goals and committed
views. The four-lane ECO level's IR is judged with each rail at its worst
phase of the SoC grid. The five mutants that survived at four lanes are
caught by five new cases and a register check. The LEF, pins, outline and
clock insertion are those of release 1.2; the Liberty, netlist, extraction
and GDS change (``doc/integration.rst`` section 11, ``doc/design_review.rst``
R7-1 to R7-4 and CAP-1 to CAP-7).

2.6 Release 1.2
---------------

A release of two levels from the same frozen RTL. The base ``islander_eis``
is rebuilt unchanged, and its views equal those of release 1.1. The four-lane
derivative ``islander_eis_l4`` is added, at the planned peak of four samples
a cycle, with its own fixed outline, settings, case data, sign-off
configuration and committed views (``views/islander_eis_l4``), signed off at
the specification's targets. Each level has its own release run. The
base's recorded figures are renewed from the release 1.1 layout, the GDS
stage stops on any unexpected warning of the merge, and the setup loss from
release 1.0 to 1.1 is traced to one input path (``doc/design_review.rst``,
R6-1 to R6-3, and DV-1 to DV-5 for the derivative's plan).

2.7 Release 1.1
---------------

A recovery release with the RTL unchanged. The scan chains are ordered by the
clock tree once it stands, so that consecutive flops share a leaf of the tree.
The hold margins of the layout flow follow from measured differences between
each stage's estimate and the routed figure, hold repair pads only the pins
under its margin and may use the kit's delay cells, and the input ports keep
10 ps more hold slack than internal pins. Hold buffers fell from 4,543 (3.49%
of standard-cell area) to 1,328. The small hand-off views are committed under
``views/`` and compared with the rebuilt ones at sign-off, releases are named
by commits in this log, and the hold section of the clock report explains why
its func and shift figures agree and adds the scan hops alone
(``doc/design_review.rst``, R5-1 to R5-3).

2.8 Release 1.0
---------------

First release. The routed block, its hand-off views, clock report and view
check come from one clean-checkout run that gave SIGNOFF PASS with 29 checks,
every target of the specification met and the die-area goal of 43,750 um2
met at 43,745 um2.
