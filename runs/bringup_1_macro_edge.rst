..
   ---------------------------------------------------------------------------
   bringup_1_macro_edge.rst : macros pushed over the core edge
   ---------------------------------------------------------------------------

Bring-up 1: macros over the core edge
=====================================

The first pass of the flow ran on the stand-in RTL used for bring-up, which has
the real top-level ports, the macro, clock gate and synchronizer wrappers and
about 51,000 cells, and is kept outside the repository. Placement finished, but
the flow checks failed on the macro rule:

.. code-block:: text

   macro u_output_packer.u_outbuf_1.u_ram lies outside the core
   macro u_tile_cache.u_tag_q0.u_ram lies outside the core
   [INFO MPL-0035] Macro u_tile_cache.u_tag_q0.u_ram placed. Bounding box
     (64.186um, 153.504um), (69.696um, 164.704um). Orientation R0

The core ends at 164.700 um. The tag SRAMs and the output buffers were asked to
stand flush with the north edge, and the macro placer moved each up by up to one
M4 track pitch to put its pins on tracks. The flush edges now stand one M4
pitch (48 nm) inside the core, and the checks pass.

The figures before and after the fix are below.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
Macros outside the core       5           0
Setup WNS at SS (ps)          -33.9       not read
Setup TNS at SS (ps)          -279.9      not read
============================  ==========  ==========

The timing of the fixed run was not reported, since the next change followed at
once. Hold, routing and DRC are not reached at this stage.
