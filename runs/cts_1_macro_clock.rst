..
   ---------------------------------------------------------------------------
   cts_1_macro_clock.rst : SRAM clock pins on the register tree
   ---------------------------------------------------------------------------

Clock tree 1: SRAM clock pins on the register tree
==================================================

These runs built the clock tree of the stand-in RTL (53,790 cells, 22 SRAMs)
from its placement, with the trunk on M6 and M7, SLVT buffers, clock wires
estimated on M5 and a tree skew bound of 40 ps. The SRAM clock pins leave the
net while the tree is built, so that the tree builder gives them no macro tree
of their own. The question was how to hang them on the register tree afterwards
so that the 80 ps skew budget holds with the macro pins included. Figures come
from ``make clock-report`` at SS, late arrivals with the 5% derate, on
estimated wires. They rest on the fakeram's typical-only views and are
estimates.

1. Tries and causes
-------------------

Each way of joining the pins was judged by the clock report, and the spread of
the macro pins was read against the registers' 219 to 245 ps.

The first try put each pin on the nearest leaf net of its branch. The 25 fF
pin and up to 50 um of wire landed on nets sized for registers. One leaf net
of the cache gate carried four SRAMs, its slew rose to 54 ps, and its registers
came 50 ps late:

.. code-block:: text

   clkbuf_leaf_0__1092_/Y (BUFx12f_ASAP7_75t_SL)   58.77 fF   54.14 ps slew
   clkbuf_leaf_1__1092_/Y (BUFx12f_ASAP7_75t_SL)   66.46 ps
   slow: skew 88.4 ps, from u_tile_cache.u_bank_r4_c0.u_macro/clk (207.7)
         to u_tile_cache.bank_wdata[124]$_SDFFE_PP0P_/CLK (296.0)

A buffer of its own at each pin, fed from the net whose timed arrival came
nearest the mean, chose the root gate's output for most SRAMs. Each choice
looked right alone, and together they loaded the ICGx2 root gate with 20 long
wires, so the whole cache branch moved to 449 ps. With the root net excluded
and one SRAM for each net, the spread was still 203 to 302 ps, because a trial
that is timed alone misses the loads that later pins add.

A stand-in scan flop at each pin let the tree builder balance that place as a
register. The pin then took the stand-in's leaf, and the leaf's registers paid
for its 25 fF again (262 to 337 ps). With a buffer in the stand-in's place the
pin load left the leaf, but the buffer is one stage more than a register sees,
so the SRAMs came 45 to 90 ps late. The south row's clock pins sit at the die's
south edge in the channel mouths, and legalization pushed their stand-ins up to
42 um away to the band, where the tree built their leaves.

2. Fix
------

The stand-in flop stays, and is fixed after a legalization limited to 4 um
(the south mouths still need up to 42 um). After the tree, a BUFx6f SLVT buffer
takes the stand-in's place and drives the pin, fed from the net one stage above
the stand-in's leaf, so the extra stage is paid once. The figures of each try
are below.

==============================================  ===============  ==========  ======
Attachment                                      SRAM pins (ps)   Skew (ps)   Result
==============================================  ===============  ==========  ======
Nearest leaf net                                207 to 287       88.4        miss
Own buffer, timed choice of net                 203 to 466       262.0       miss
Own buffer, no root net, one SRAM a net         203 to 302       99.6        miss
Stand-in flop, pin on its leaf                  262 to 337       118.4       miss
Stand-in flop, buffer on the leaf               292 to 337       117.3       miss
Stand-in flop fixed, buffer one stage up        249 to 294       65.1        pass
==============================================  ===============  ==========  ======

The last run came out at 294 ps of insertion at SS, 65 ps of skew at SS and
50 ps at FF. Setup met by 0.6 ps at SS, and hold missed only at four outputs
that the stand-in RTL wires straight from ``wr_axi_bid``, which the whole RTL
does not have.

3. Not checked
--------------

The clock report here rests on placement estimates. Routed figures are in
``route_1_stand_in.rst`` and ``route_2_whole_rtl.rst``.
