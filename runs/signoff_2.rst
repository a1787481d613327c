Second whole sign-off: SIGNOFF PASS
===================================

The second whole run of ``signoff run signoff/cie.toml --record`` read the
layout of ``make gds`` with the power grid of ``runs/grid_1.rst`` (commit
``e924eca`` in the flow, RTL frozen at ``3794810``): 40,450 synthesized
cells, 49,055 placed.

::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cie: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table:: Before and after the grid change
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 2
   * - setup slack at SS (ps)
     - +24.6
     - +30.6
   * - hold slack at SS / FF (ps)
     - +24.5 / +5.8
     - +33.2 / +11.9
   * - clk arrival at SS, skew, port skew (ps)
     - 217.5, 25.4, 13.3
     - 220.2, 32.3, 16.2
   * - clock-pin slew (ps)
     - 29.5
     - 32.7
   * - static drop, worst rail
     - 3.69% (VDD)
     - 1.01% (VDD, 7.0 mV); VSS 0.67%
   * - power
     - 59.0 mW
     - 59.2 mW (estimate: typical-only SRAM views)
   * - DRC markers outside the stock rules
     - 129
     - 0
   * - placed cells, cell area
     - 48,529, 7,286 um2
     - 49,055, 7,352 um2

The sign-off command passes. The block is not signed off yet, because one
of the project's own checks still fails: the SS view's port timing against
the layout (``signoff/pending``, ``runs/views.rst``).

Project checks on this layout
-----------------------------

``make project_checks`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 16 chains
     - pass
   * - four-state reset, RTL and netlist
     - pass
   * - Vt mix
     - pass, SLVT 6.9%, flops and clock cells LVT
   * - clock tree at SS / FF
     - pass: clk insertion 234.7 / 141.8 ps, skew 32.7 / 26.1 ps; ring_clk
       76.4 / 44.1 ps, skew 1.6 / 1.3 ps
   * - floorplan rules
     - pass, 131 checks; 58.0% over the L
   * - abutted pair at SS / FF
     - pass: worst hold +207.4 / +97.6 ps, worst setup +240.2 / +534.8 ps
   * - view port timing against the layout
     - fail: SS 21 arcs, up to 15.3 ps (``img_data[40]`` hold); TT 2 arcs;
       FF pass
