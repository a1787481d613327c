Route 1: the SRAM clocks and the stacked macros
===============================================

Route 1 took the netlist of ``make synth`` in the working tree of
``626bde4`` (40,327 cells) from the placement of place 2 through the clock
tree, global and detailed routing. Two things were decided on it: how the
SRAMs are clocked, and a gap between the stacked registration macros.

SRAM clocks
-----------

Left on the clock net, the SRAMs get a macro tree of their own from the tree
builder, which clocks them well ahead of the flops. We first took their
clock pins off the net before the tree and hung them on the register tree
after it, each through a buffer of its own fed from the net that feeds the
nearest leaf buffer. The SRAMs then came out late instead. A clock pin of a
fakeram is 25 fF, and the nearest leaf buffer was up to 51 um away, which is
about 1 kohm on M4 and M5, so the wire alone adds some 30 ps. With the
buffer at the pin, the long wire loaded the feeding net instead and made
its whole branch late.

The fix puts each SRAM clock pin behind a dont_touch buffer before the tree
(``flow/cts.tcl``). The tree builder keeps the buffer and balances it like
any other sink, wire and load included. Figures after repair, at SS, on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Skew of clk (ps)
     - SRAMs against the register mean (ps)
   * - hung after the tree, buffer at the pin
     - 46.4
     - +13.7 to +40.1
   * - hung after the tree, buffer beside the leaf buffer
     - 25.4
     - +18.0 to +37.3
   * - behind its own buffer before the tree
     - 23.0
     - +2.7 to +10.4

The pass-through registers get their own branch the same way: 198 flops of
the coordinate skid buffer and east register, and 18 of the ring node. Their
latencies came out within 2.0 ps of each other at SS and 2.8 ps at FF.

Global route
------------

No overflow. Setup +11.0 ps at SS, at a twiddle multiplier of the FFT
(``u_registration.u_engine_b.u_stage1.g_multiply.re_cosine[29]``), and hold
+15.0 ps at FF, which is the repair's margin. The tree read 228 to 252 ps at
SS, 24.5 ps of skew, with the port registers within 12.1 ps of the mean.

The stacked macros
------------------

Detailed routing left two markers, both at the seam between the two
registration macros of a column::

   violation type: Metal Spacing
           srcs: net:_08687_ inst:u_registration.u_template1.u_macro
           bbox = (37.7220, 90.8160) - (37.7460, 90.8640) on Layer M4
   violation type: Metal Spacing
           srcs: net:_08719_ inst:u_registration.u_transpose1.u_macro
           bbox = (45.7460, 90.8160) - (45.7700, 90.8640) on Layer M4

The lowest pin of a fakeram7_256x32 (``rd_out[0]``) lies 48 nm above its
lower edge. The floorplan stacked the two macros of each column edge to
edge, so that pin of the upper macro can only be reached within M4 spacing
of the lower macro's obstruction. This is a fault of the floorplan:
``flow/macros.tcl`` now leaves one macro halo (1 um) between the two macros
of a column. Route 2 has no marker there.

Not run on route 1: the fill, the final report and the GDS.
