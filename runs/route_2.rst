Routes 2 and 3: overflow below the eastern bank channel
=======================================================

Route 2 is route 1 with the gap between the stacked registration macros, on
the same netlist. It was started with ``make final``, which runs every
stage that is out of date, so it went on into detailed routing without a
stop at global route. It reached the GDS, and sign-off's slack, clocks and
electrical checks passed on it. Its global route, read afterwards, had not
ended clean.

Cause
-----

The final congestion report of the global route had two gcell edges over
capacity, both on M6::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6              389920         87334           22.40%             1 /  0 /  2
   Total          2999710        556787           18.56%             1 /  0 /  2

They lie at (119.7, 45.0) and (130.5, 45.0) um, just below the pin channel
between bank 2 and bank 3, where the read data of both banks, 256 bits,
turns horizontal. Both edges were over the capacity that is left after the
platform's 25% cut on every layer, with tracks still free, and detailed
routing used them without a marker. The first route already had them, so
the hold buffers of the global route's repair are not the cause.

Fix
---

The cut on M4 and M6, the upper horizontal layers, is 20% in
``flow/global_route.tcl``, for routing only, so that placement still sees
the platform's cut. We tried this at global route on route 2's tree before
making the change:

.. list-table::
   :header-rows: 1

   * - Global route of route 2's tree
     - Edges over capacity
   * - as routed (25% on every layer)
     - 2
   * - 100 rounds against congestion
     - 2
   * - 20% on M4 and M6
     - 0
   * - 20% on M2, M4 and M6
     - 0
   * - an extra cut of 15% or 20% in the mouth alone
     - 63 and 56

A cut in the mouth alone takes capacity away and made it worse, so it was
dropped. Route 3 is route 2 with 20% on M4 and M6.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 3
   * - Edges over capacity at global route
     - 2
     - 0
   * - Setup at global route, SS (ps)
     - +9.8
     - +11.0
   * - Hold at global route, FF (ps)
     - +15.0
     - +15.0
   * - Detailed routing markers
     - 0
     - 0
   * - Setup after extraction, SS (ps)
     - +12.8
     - +13.7
   * - Hold after extraction, FF (ps)
     - +11.6
     - +10.8
   * - Sign-off setup, SS (ps)
     - +19.0
     - +20.0
   * - Sign-off hold, FF (ps)
     - +9.4
     - +9.3
   * - Sign-off clock skew and port skew (ps)
     - 23.6 and 13.0
     - 23.4 and 11.8
   * - Sign-off clock slew at TT (ps)
     - 30.1
     - 30.2
   * - Cells and cell area (um2), tie cells aside
     - 46,014 and 7,065.6
     - 46,023 and 7,068.6

The tightest area of the global route stays at the same mouth, at 99% of
what the router expects detailed routing to fill in route 3 (96% in
route 2). Sign-off ran only its slack, clocks and electrical checks, on
both routes.
