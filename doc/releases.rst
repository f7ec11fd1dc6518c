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
``runs/``, ``doc/`` and ``README.rst``, which the build does not read, so
either one rebuilds the same block. Git tags may exist in a working copy, but
nothing in the repository depends on them.

The RTL was frozen at commit ``c58d378`` (2026-12-21), and every release below
is built from that RTL.

1 Releases
==========

The table lists every release, newest first.

=======  ===========  ============  ==========================  ==========
release  built        record        run record                  date
=======  ===========  ============  ==========================  ==========
1.0      ``3eb2c51``  ``3130030``   ``runs/release_1_0.rst``    2026-12-21
=======  ===========  ============  ==========================  ==========

2 Changes
=========

2.1 Release 1.0
---------------

First release. The routed block, its hand-off views, clock report and view
check come from one clean-checkout run that gave SIGNOFF PASS with 29 checks,
every target of the specification met and the die-area goal of 43,750 um2
met at 43,745 um2.
