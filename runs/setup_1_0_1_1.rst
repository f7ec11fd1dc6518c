..
   ---------------------------------------------------------------------------
   setup_1_0_1_1.rst : setup slack at SS from release 1.0 to 1.1
   ---------------------------------------------------------------------------

Setup 1: the worst setup paths of release 1.0 and 1.1
=====================================================

Release 1.1 signed off with 17.7 ps of setup slack at SS, against 27.7 ps for
release 1.0 (``release_1_0.rst``, ``release_1_1.rst``). Both figures are the
functional mode, which is the worst mode at SS in both releases. This record
names the five worst setup paths of each release from the sign-off timing
tables and finds what took the 10.0 ps. The whole loss sits on one input path,
and it comes from the hold buffers that layout repair put on it.

1. Cause
--------

The worst path of both releases runs from the input port ``rd_axi_rvalid``
to ``u_tile_prefetcher.u_source_reader.arvalid$_SDFF_PP0_/D``. Its slack fell
from 27.7 to 17.7 ps. The next path of release 1.1 has 35.0 ps, so every
other path of the block stayed above release 1.0's worst.

Two hold buffers stand in front of the D pin in both releases. In release 1.0
they are a BUFx4 and a BUFx2 (70.4 ps), in release 1.1 a BUFx2 and the delay
cell HB2xp67 (80.6 ps). The delay cell's slower edge at the D pin also raises
the flop's setup time from 21.0 to 23.5 ps. The clocks and the logic ahead of
the buffers give back 2.7 ps. The sign-off path reports read:

.. code-block:: text

   release 1.0
        1    0.6089    0.0151    0.0408    1.0428 v hold8404/Y (BUFx4_ASAP7_75t_R)
        1    0.5132    0.0104    0.0296    1.0725 v hold10308/Y (BUFx2_ASAP7_75t_R)
                                -0.0210    1.1003   library setup time
                                           0.0277   slack (MET)
   release 1.1
        1    0.4715    0.0102    0.0297    1.0282 v hold8110/Y (BUFx2_ASAP7_75t_R)
        1    0.5209    0.0202    0.0509    1.0791 v hold7098/Y (HB2xp67_ASAP7_75t_R)
                                -0.0235    1.0968   library setup time
                                           0.0177   slack (MET)

The buffers serve the hold path into the same D pin from another input,
``rd_axi_arready``. Release 1.1 added an input hold margin to layout repair
(``constraints/repair.sdc``, commit ``049dfab``), which takes the functional
inputs' earliest arrival 10 ps before the mean clock edge. The sign-off run of
``signoff_5.rst`` had the same flow without that margin. There the pin had
one HB1xp67 (29.4 ps) and 43.2 ps of setup slack, so the margin took 25.5 ps
of setup from this path. The hold slack of the pin at FF was 24.2 ps in
release 1.0, 13.4 ps in ``signoff_5`` and 27.5 ps in release 1.1.

The scan order and placement are not the cause. All ten paths end at D pins,
and the scan order rewires scan inputs only. The layouts of the two releases
are byte for byte the same up to ``7_place``, and the start and end of the
worst path did not move between them.

2. Worst paths
--------------

The tables list the five worst setup ends of each release at SS in the
functional mode, with the slack of the same end in the other release. Launch
is the clock arrival at the start's clock pin, or for an input port at its
reference pin. Capture is the arrival at the end's clock pin. Distance is
from the start to the end in the routed DEF. The stage is where the
difference between the releases arose, from section 3.

The five worst paths of release 1.0 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 34 8 8 10 12 8 12

   * - start
     - end
     - 1.0 (ps)
     - 1.1 (ps)
     - hold buffers (ps)
     - launch / capture (ps)
     - distance (um)
     - stage
   * - ``rd_axi_rvalid``
     - ``u_tile_prefetcher.u_source_reader.arvalid$_SDFF_PP0_/D``
     - 27.7
     - 17.7
     - 2, 70.4
     - 253.1 / 206.3
     - 74.4
     - 8_cts
   * - ``u_roll_estimator.operand_b[1]$_DFF_P_/QN``
     - ``u_roll_estimator.product[25]$_DFF_P_/D``
     - 28.9
     - 36.6
     - none
     - 260.4 / 213.2
     - 12.8
     - 8_cts, 11_eco
   * - ``u_roll_estimator.operand_b[1]$_DFF_P_/QN``
     - ``u_roll_estimator.product[22]$_DFF_P_/D``
     - 30.1
     - 37.0
     - none
     - 260.4 / 213.2
     - 13.5
     - 9_global_route, 11_eco
   * - ``u_roll_estimator.operand_b[1]$_DFF_P_/QN``
     - ``u_roll_estimator.product[26]$_DFF_P_/D``
     - 30.5
     - 42.4
     - none
     - 260.4 / 213.2
     - 13.4
     - 9_global_route, 11_eco
   * - ``u_roll_estimator.operand_b[1]$_DFF_P_/QN``
     - ``u_roll_estimator.product[31]$_DFF_P_/D``
     - 32.0
     - 44.0
     - none
     - 260.4 / 213.3
     - 14.5
     - every stage

The five worst paths of release 1.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 34 8 8 10 12 8 12

   * - start
     - end
     - 1.1 (ps)
     - 1.0 (ps)
     - hold buffers (ps)
     - launch / capture (ps)
     - distance (um)
     - stage
   * - ``rd_axi_rvalid``
     - ``u_tile_prefetcher.u_source_reader.arvalid$_SDFF_PP0_/D``
     - 17.7
     - 27.7
     - 2, 80.6
     - 251.4 / 205.3
     - 74.4
     - 8_cts
   * - ``g_lane[0].u_lane.blend_fy[2]$_DFFE_PP_/QN``
     - ``g_lane[0].u_lane.top_part[25]$_DFFE_PP_/D``
     - 35.0
     - 63.4
     - none
     - 263.5 / 220.4
     - 16.2
     - 9_global_route
   * - ``u_roll_estimator.operand_b[7]$_DFF_P_/QN``
     - ``u_roll_estimator.product[25]$_DFF_P_/D``
     - 36.6
     - 28.9
     - none
     - 257.2 / 211.3
     - 17.3
     - 8_cts, 11_eco
   * - ``u_roll_estimator.operand_b[7]$_DFF_P_/QN``
     - ``u_roll_estimator.product[22]$_DFF_P_/D``
     - 37.0
     - 30.1
     - none
     - 257.2 / 211.3
     - 15.8
     - 9_global_route, 11_eco
   * - ``u_coordinate_generator.operand_b[7]$_DFF_P_/QN``
     - ``u_coordinate_generator.product[30]$_DFF_P_/D``
     - 37.1
     - 49.9
     - none
     - 252.2 / 213.4
     - 17.9
     - 9_global_route

Three ends are in both lists, so the ten paths have seven ends. The change of
each end from release 1.0 to 1.1 is split below into its parts, which add up
to the change of slack (capture, less launch, data and setup time, plus
uncertainty and reconvergence). Data includes the input's external delay and
the hold buffers. A start is compared only where both releases start the path
at the same pin.

==========================================================  ======  ======  ======  ======  =======  ======  ========  ======
end                                                         slack   data    holds   launch  capture  setup   start um  end um
==========================================================  ======  ======  ======  ======  =======  ======  ========  ======
``u_tile_prefetcher.u_source_reader.arvalid$_SDFF_PP0_/D``  -10.0   +8.3    +10.2   -1.7    -1.0     +2.5    0.0       0.0
``u_roll_estimator.product[25]$_DFF_P_/D``                  +7.7    -6.2    0       -3.2    -1.9     -0.5    -         0.1
``u_roll_estimator.product[22]$_DFF_P_/D``                  +6.9    -6.4    0       -3.2    -1.9     +0.7    -         0.4
``u_roll_estimator.product[26]$_DFF_P_/D``                  +11.9   -11.3   0       -3.2    -2.0     +0.3    -         0.5
``u_roll_estimator.product[31]$_DFF_P_/D``                  +12.0   -10.3   0       -3.3    -2.0     -0.6    0.2       0.4
``g_lane[0].u_lane.top_part[25]$_DFFE_PP_/D``               -28.4   +28.2   0       -0.4    -0.1     +0.2    -         0.0
``u_coordinate_generator.product[30]$_DFF_P_/D``            -12.8   -1.2    0       -1.7    -0.7     +14.9   -         0.0
==========================================================  ======  ======  ======  ======  =======  ======  ========  ======

Two ends lost slack without hold buffers, and both stay above 35 ps. The lane
path's data grew 28.2 ps. Its start is the same flop in both releases and
moved 4.2 um. The coordinate generator's flop became an SDFHx1 and is now
reached by a rising edge, with a setup time of 34.3 ps against 19.4 ps.

3. Stages
---------

Each end was timed again at each stage of both flows, at the slow corner with
the flow's own constraints and parasitic estimates (placement at ``7_place``
and ``8_cts``, global routes at ``9_global_route``, the flow's extraction at
``11_eco``). Clocks are ideal at ``7_place``. The last column is sign-off. Each
cell holds release 1.0, then release 1.1, in ps.

==========================================================  ===========  ===========  ==============  ===========  ===========
end                                                         7_place      8_cts        9_global_route  11_eco       sign-off
==========================================================  ===========  ===========  ==============  ===========  ===========
``u_tile_prefetcher.u_source_reader.arvalid$_SDFF_PP0_/D``  47.0 / 47.0  31.4 / 2.1   23.3 / 13.0     28.6 / 17.1  27.7 / 17.7
``u_roll_estimator.product[25]$_DFF_P_/D``                  14.9 / 14.9  33.2 / 37.2  22.4 / 26.3     24.4 / 31.5  28.9 / 36.6
``u_roll_estimator.product[22]$_DFF_P_/D``                  15.2 / 15.2  40.9 / 37.0  22.1 / 26.4     24.8 / 31.6  30.1 / 37.0
``u_roll_estimator.product[26]$_DFF_P_/D``                  25.2 / 25.2  51.2 / 32.1  22.7 / 28.8     25.7 / 36.1  30.5 / 42.4
``u_roll_estimator.product[31]$_DFF_P_/D``                  1.8 / 1.8    25.9 / 29.3  24.5 / 30.4     27.3 / 37.0  32.0 / 44.0
``g_lane[0].u_lane.top_part[25]$_DFFE_PP_/D``               56.1 / 56.1  48.9 / 55.5  47.3 / 22.5     56.1 / 24.9  63.4 / 35.0
``u_coordinate_generator.product[30]$_DFF_P_/D``            -1.5 / -1.5  33.2 / 31.8  36.5 / 16.3     42.9 / 28.2  49.9 / 37.1
==========================================================  ===========  ===========  ==============  ===========  ===========

The worst path parted at the clock tree stage, where hold repair put one cell
on it: a BUFx4 of 35.0 ps in release 1.0 and the HB2xp67 of 53.6 ps in
release 1.1, both on placement estimates. The global route stage added the
BUFx2 in both releases, and from there on the gap stayed at 10 to 11.5 ps.
The figures of the flow's stage reports agree where they name the same path
(2.10, 12.98 and 17.08 ps for the worst path of release 1.1).

4. Finding
----------

The setup loss from release 1.0 to 1.1 is the hold buffering of
``u_tile_prefetcher.u_source_reader.arvalid$_SDFF_PP0_/D``, put in by the input
hold margin of layout repair. It is neither the scan order nor placement. The
other worst paths of release 1.0 gained 7 to 12 ps in release 1.1. The margin
serves the timing view check, which allows a view a tenth of the block's
smallest port slack as pessimism, and it applies to every functional input. A
margin kept to the ports that set the smallest port slack may give back most
of the 10 ps. That was not tried.

5. Method
---------

``make setup-paths`` compares two sign-off runs (``SETUP_BEFORE`` and
``SETUP_AFTER``, a run's folder under ``build/signoff``) from their
``sta.tsv``, ``setup.rpt`` and routed DEF, and ``make setup-paths-fault``
shows that a path report whose slack disagrees with its table stops it. A
run's ``setup.rpt`` holds its own five worst paths of each group only. The
paths of the other ends were reported with ``report_checks -to END
-format full_clock_expanded`` on each run's ``final.odb``, ``SS.spef`` and
``effective.sdc`` in OpenROAD, which the sign-off's timing runs on, and
passed in with ``SETUP_BEFORE_PATHS`` and ``SETUP_AFTER_PATHS``. The layout
tool's own timer was tried first and missed the sign-off by up to 3.4 ps on
some paths, which the script's 0.5 ps check caught. The stage figures of
section 3 come from the layout tool on each stage's DEF (the database at
``9_global_route``, for its routes), read with the flow's settings,
constraints and scenes and estimated as the flow's stage report does.

6. Not checked
--------------

* Only the functional mode at SS was compared. Shift mode at SS has 603.5 ps
  in release 1.1 and 614.4 ps in release 1.0, and FF was not compared.
* The part of the delay cell choice and the part of the 10 ps margin itself
  were not separated, since no layout has the margin without delay cells.
* In the release 1.0 build, ``8_cts.odb`` and ``11_eco.odb`` were written
  again after the release run. Its stage figures therefore use the stage
  DEFs, the global route database and the extraction of the release run.
* The stage figures are the flow's estimates, not sign-off. Section 3 uses
  them for where a path moved, and the tables of section 2 use sign-off.
* The OpenROAD path reports of section 2 and the stage timing of section 3
  were made by hand outside the make targets, so a later comparison has to
  repeat them in the same way.
