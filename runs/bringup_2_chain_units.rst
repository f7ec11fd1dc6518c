..
   ---------------------------------------------------------------------------
   bringup_2_chain_units.rst : scan flops lost from the chains
   ---------------------------------------------------------------------------

Bring-up 2: scan flops lost from the chains
===========================================

The stand-in RTL took the team's ``sync_2ff``, whose stages have a synchronous
reset, so the stitching script was taught to find a synchronizer's first stage
through the reset gate and to keep its second stage right behind it. The next
run placed with a setup WNS of -511.9 ps, and the flow checks failed:

.. code-block:: text

   Warning: There are 251 unconstrained endpoints.
     u_config_registers.regs[10][28]$_SDFFE_PP0P_/SI
     ...
   g_lane[2].u_bilinear_lane.word_of[1]$_DFF_P_/D  860.54 1372.47 -511.93 (VIOLATED)

Two first stages can reach one flop through a shared gate, so that flop was
taken as the second stage of both and stood in two chain units. The units then
held 10,083 flops for 9,812, the last band filled up early, and 251 flops were
never stitched. Their open SI pins left the timing-driven placement with
unconstrained ends, which it spread badly. A second stage now follows one
leader only, a unit never repeats a flop, and the script stops if the units do
not hold every flop exactly once. A register that nothing reads also gets a net
on its output, so that the next flop in its chain can take it.

The figures before and after the fix are below.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Scan flops on the chains        9,561       9,812
Unconstrained endpoints         251         0
Setup WNS at SS (ps)            -511.9      -36.7
Setup TNS at SS (ps)            -4,531.8    -328.6
==============================  ==========  ==========

Hold, routing and DRC are not reached at this stage.
