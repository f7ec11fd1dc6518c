..
   ---------------------------------------------------------------------------
   grade_1_placement.rst : first placement and layout of the 1.2 GHz grade
   ---------------------------------------------------------------------------

Grade 1: first placement at 833 ps
==================================

This run took the grade ``islander_eis_1200`` from commit ``da23a85``
through synthesis and placement (``make place DESIGN=islander_eis_1200
THREADS=8``), then through the clock tree, routing and the hold ECO with the
base's settings unchanged (``make route``), and read the routed design with
``make select-paths``, ``make clock-report`` and ``signoff run
signoff/islander_eis_1200.toml --only slack,electrical`` (its own ``--out``).
The RTL is release 2.1's with the grade's patch: the wrapper, ``ID``
0x45495330 and the read issue decision on the registered count of
outstanding reads (SG-3). Figures that touch the fakerams rest on their
typical-only views and are estimates.

1. Synthesis and placement
--------------------------

Synthesis gave 55,565 cells, 14,595 of them registers, and estimated a miss
of 44 ps at 833 ps on the path from the source reader's ``fill_row`` to
``rd_axi_rready``. The placed design, with ideal clocks and placement
parasitics, failed six endpoints:

=======================================================  =========  ==========================================
Endpoint                                                 Slack      Cause
=======================================================  =========  ==========================================
``u_tile_cache.bank_address[26]``                        -120.6 ps  fill beat from the prefetcher's strip
``u_tile_cache.credits[1]``                              -120.6 ps  same, through the credit adder
``u_tile_cache.bank_address[25]``                        -45.3 ps   credit count to the fill address mux
``u_tile_cache.bank_address[30]``                        -41.8 ps   same
``g_lane[0].u_lane.top[16]``                             -22.3 ps   first interpolation product
``g_lane[0].u_lane.top[14]``                             -6.3 ps    same
=======================================================  =========  ==========================================

The two worst paths start at ``u_source_reader.fill_row[0]`` in the
prefetcher, north of the banks, and end in the tile cache's fill address in
the select band. Placement repairs slew and load only, so the wire across the
bank row was left on single-drive repair inverters with 146 ps of slew and
110 to 160 ps a stage:

.. code-block:: text

   u_source_reader.fill_row[0]$_DFFE_PP_/QN (SDFHx1_SL)        60.91
   u_tile_cache._06851_/Y (AND4x1_L)                          380.58
   rebuffer3373/Y (INVx2_L)   22.25 fF  146.77 ps slew        463.50
   rebuffer3375/Y (INVx1_R)    9.76 fF  145.99 ps slew        623.49
   rebuffer3376/Y (INVx1_R)    7.90 fF  146.70 ps slew        734.09
   u_tile_cache.bank_address[26]$_DFFE_PP_/D                  860.95
   slack (VIOLATED)                                          -120.60

Timing repair runs after the tree with the flow's 10 ps setup margin, and it
sized and buffered these wires: the tree stage ended at 10.7 ps on the same
estimate. The lane paths are the horizontal product of the first
interpolation stage, as at 943 ps (``runs/place_1_real_rtl.rst``).

2. Layout
---------

The following table gives the flow's own figures by stage and the sign-off
command's at the end.

=======================  ===========  ==========  ==========  =========
Stage                    Setup SS     Hold SS     Hold FF     Cells
=======================  ===========  ==========  ==========  =========
7_place (ideal clocks)   -120.6 ps    n/a         n/a         59,010
8_cts                    10.7 ps      25.0 ps     10.3 ps     60,781
9_global_route           19.4 ps      24.9 ps     1.2 ps      n/a
11_eco (extracted)       21.1 ps      23.7 ps     5.8 ps      60,847
sign-off, slack          26.1 ps      24.4 ps     3.6 ps      n/a
=======================  ===========  ==========  ==========  =========

The sign-off command's ``slack`` and ``electrical`` checks passed (36 and 13
items). Its worst setup path is the coordinate generator's multiplier
(``operand_b[3]`` to ``product[32]``, 26.1 ps), then the tile prefetch
stepper into the group tile locator (30.4 ps), the roll estimator's
multiplier (``operand_b[1]`` to ``product[30]``, 31.6 ps) and a lane's
second interpolation stage (32.8 ps). 30 endpoints of 31,808 lie under
40 ps. The worst hold at FF is the output stager's word into an output
buffer's data pin (3.6 ps). Global routing ended with 50 gcell edges 51 tracks
over their adjusted capacity in the lanes' part of the select band, every one
with free tracks left (release 2.0's base: 24 on 24), and detailed routing
left no violation and no antenna fault.

3. Ports
--------

Every port keeps the planned 15 ps at SS and 10 ps at FF beyond its budget
(SG-3). The smallest slacks by port are listed below.

=======================  =========================================  =========
Port                     Worst path                                 Slack
=======================  =========================================  =========
``rd_axi_rvalid``        to ``u_source_reader.outstanding[6]``      38.9 ps SS
``imu_valid``            to the ingress clock gate's enable         49.6 ps SS
``wr_axi_wready``        to the packer's descriptor valid           52.8 ps SS
``rd_axi_arready``       to ``u_source_reader.arvalid``             66.8 ps SS
``rd_axi_rready``        from ``u_source_reader.fill_row[2]``       76.0 ps SS
``wr_axi_awvalid``       from the reset synchronizer                158.8 ps SS
``wr_axi_wvalid``        from the reset synchronizer                202.4 ps SS
``scan_in[7]``           hold into a row table entry                13.3 ps FF
``rd_axi_rdata[100]``    hold into ``fill_data[100]``               14.6 ps FF
``rd_axi_arready``       hold into ``outstanding[1]``               21.6 ps FF
=======================  =========================================  =========

The registered count takes ``rd_axi_rvalid`` off the issue decision, so its
worst path now ends at the count itself. ``rd_axi_arready`` still reaches
``arvalid``, through the held-address term, with 66.8 ps. No hold buffer
stands on ``rd_axi_arready``: the port meets one input buffer and two gates,
and holds with 21.6 ps at FF, so the padding that SG-3 places ahead of the
merge with ``rvalid`` is not needed. The gated write handshakes, about 0 ps
short by the plan's scaling, have 158.8 and 202.4 ps, because their last gate
now stands beside the port in a new layout.

4. Select path and clock
------------------------

``make select-paths`` reads the worst bank-to-operand path of each lane on
the routed design: 97.4, 107.0 and 76.0 ps at SS, against the plan's 40 ps.
The bank clock pins arrive 17.2 ps after the operand registers on average
(291.7 against 274.5 ps at SS), where release 2.0's base had 13.6 ps. The
clock report passes: clk insertion up to 308.5 ps and skew 60.3 ps at SS,
203.9 and 43.9 ps at FF, both within 350 and 80 ps, macro pins included. SLVT
cells are 14.0% of the cells and hold buffers 0.88% of the cell area.

5. Decision
-----------

The first layout at 833 ps meets every setup and hold bar of sign-off with
the base's layout settings, so steps 2 to 4 of the closure plan (the bank
clock pins through the tree, threshold voltage, sizing, placement, clock
arrivals and RTL changes beyond SG-3) were not taken. The grade keeps the
base's settings, and the next run is a whole sign-off with ``--record``.

The setup paths script (``make setup-paths``) compares two sign-off runs of
one level by instance name; release 2.1's names lack the wrapper's
``u_core`` prefix, so it was not run against the base here. It is run on
this slack run and the recorded run in ``runs/grade_2_signoff.rst``.
